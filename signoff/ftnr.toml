include = "signoff/ftnr_common.toml"
design = "design.json"

# The ECO database by default; -D stage=3_place judges an earlier one, and
# -D results=FOLDER a saved copy of the flow's results.
[vars]
stage = "7_eco"
results = "build/flow/results"

[files]
synth = "build/flow/results/1_synth.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# FAULTS
# Release 1.3 built with the pilot words of release 1.1 must fail the bench.
[[fault]]
patch = "tests/cases/release_1.1_words.patch"
fails = "bench"

# The revision cells built for the release 1.2 word must fail the bench.
[[fault]]
patch = "tests/cases/revision_1.2.patch"
fails = "bench"

# One revision bit moved to the other cell of its pair in the synthesized
# netlist, as a metal-only change would wire it, must fail the equivalence
# of the routed netlist with the synthesized one.
[[fault]]
name = "revision_bit_netlist"
build = "python3 tests/cases/revision_bit_netlist.py build/flow/results/1_synth.v"
fails = "equiv"
