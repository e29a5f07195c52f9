include = "signoff/ftnr_common.toml"
name = "ftnr-eco"
design = "eco/design.json"

# RELEASE 1.2 ECO
# The pilot words and the REVISION register change by a metal-only ECO on
# the routed database of release 1.1, which the same build makes first.
[files]
synth = "build/flow/results/8_0_synth.v"
odb = "build/flow/results/8_metal_eco.odb"
gds = "build/flow/results/8_metal_eco.gds"

[frozen]
start = "build/flow/results/7_eco.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change of release 1.1 routed on M2 to M4; three touched nets lose their M5 wiring, so the base layers and every layer from V5 up are kept"

# FAULTS
# The release 1.2 copy built with the release 1.1 words must fail the bench
# on the release 1.2 cases.
[[fault]]
patch = "tests/cases/eco_release_1.1_words.patch"
build = "make eco-src"
fails = "bench"

# The release 1.2 copy without the REVISION register must fail the bench on
# the release 1.2 cases.
[[fault]]
patch = "tests/cases/eco_release_1.1_revision.patch"
build = "make eco-src"
fails = "bench"
