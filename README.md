# Nihal-FTNR

Nihal-FTNR is the faster-than-Nyquist channel-shortening detector of one
carrier of the gateway demodulator. It takes 8-bit I/Q soft samples, shortens
the channel to a 5-tap target with an adaptive 12-tap prefilter on each rail,
and runs max-log M-BCJR forward and backward recursions over the 16-state
target trellis, giving one 6-bit LLR per rail per symbol in symbol order at a
fixed latency. An AHB-Lite slave on the fabric clock holds the configuration
and status. The block is hardened once in ASAP7 at 800 MHz, with 14 SRAM
macros of the new release, and placed four times on the demodulator ASIC.

![routed block](runs/release_1.3_route.png)

The picture is the routed ECO database of release 1.3 (M = 4), build of
c82b453: the SRAM row along the south edge, prefilter and AHB slave at the
west end, recursions and combiner above the row, with the M7 to M9 power
straps over the whole strip.

## Status

The sources are release 1.3, a respin of every layer with the function of
release 1.2 and the snapshot clear rule of the specification (Handshakes),
REVISION (0x3F8) reading 0x00000103 from revision cells, a `clk` tree built
by script for hand-off with the SRAM gates on taps of their own
(specification, Clocking), a revised spare mix and fewer routing tracks
over the spare groups. Release 1.3 gives **SIGNOFF PASS** (29 checks) and
meets every clock tree target, but one of the project's own targets is
missed and stands in `signoff/pending`, so **release 1.3 is not signed
off** under the project's rule: 40 of 2,912 spare-cell pins have fewer
than two free M2 tracks (one output has none). See
[Release 1.3](runs/release_1.3.rst). Releases 1.1 and 1.2 stay signed off,
and the same run rebuilt both equal to their released layouts.

Every release 1.3 figure below comes from the build of c82b453: one `make
signoff` (release 1.3 at 6 threads, the rebuild of releases 1.1 and 1.2
at 8), which took synthesis, floorplan and placement from the build of
1969d1a, whose stage hashes it computed again and found equal, and the
clock tree stage, which ran in the same work tree just before (`make` of
its database); it ran everything after that stage itself. The placement of
the build of 1969d1a comes from a fresh clone of a6b2235 with an empty
build folder. Later commits change documents, run records, pictures and
the model, the bench cases and the run list (387c675, no RTL or flow
change).

- Sign-off: setup +52.9 ps at SS, hold +10.5 ps at FF, no slew, capacitance
  or clock-pin slew miss, 0 router violations, 0 opens, DRC and LVS clean
  as far as the kit's deck and tracing reach, IR drop 0.69%, 70.2 mW.
- Own checks: 18 of 20 pass in the run and 19 of 20 with `check-spares`
  rerun on the same database (in the run it found no placement spare
  table, a report that had not been copied with the placement);
  `check-spare-tracks` fails as above (a trial that held M2 tracks at the
  spare pins during the ECO stage's route left 51 tie-net shorts and was
  stopped). The `clk` tree gives registers at
  269.4 to 317.3 ps at SS, skew 47.9 ps at SS and 35.0 ps at FF, SRAM pins
  within 15.9 ps of the register mean (limit 20 ps; 26.0 ps in the build
  of 1969d1a), `hclk` skew 23.8 ps, and 57.2 ps on the slowest clock net at
  TT.
- Releases 1.1 and 1.2, rebuilt in the same run from e29988e: all 43
  layers equal to each release's digest, SIGNOFF PASS (27 and 29 checks),
  18 of 18 own checks each, recorded figures equal to the committed ones.
- `make -j2 handoff` passed on the release 1.3 database (see Hand-off).
- Bench case `snapshot_clear_events` (387c675, no RTL change): an overrun
  after a capture with CLEAR and before its clear must read 1 in STATUS
  at the next snapshot. `make test` on 387c675 passed (bench 16 of 16,
  lines 98.7%, branches 96.9%, mutants 90% and 100%, as in the build of
  c82b453), and `make bench-random` 48 of 48. The bench with the clear
  taking `kept_events & flag_events` instead of `|` fails (4 mismatches,
  OVERRUN read 0). The build of c82b453 ran its netlists without this
  case, and no netlist has run it since.
- CI (`.ci/run`, empty HOME) passed on c82b453, in a fresh clone: 7
  passed, 0 failed, 22.9 minutes, and again on c1f3366 (documents and
  run records changed since): 7 passed, 0 failed, 25.1 minutes, and on
  22cdd50 (with `snapshot_clear_events`): 7 passed, 0 failed, 21.6
  minutes.

| target | limit | release 1.3 (build of c82b453) | release 1.2 (run of 555188f) | from |
|---|---|---|---|---|
| throughput | 400 Msym/s (LLR pairs per us) | 400 | 400 | bench `test=workload` |
| sample-in to LLR-out latency | at most 2,100 cycles | 1,560 (1,559 for odd arrivals), every LLR checked | 1,560, every LLR checked | bench, every run |
| port outputs against the reference model | bit- and cycle-exact | 12 of 12 runs exact on the RTL, and on the synthesized and ECO netlists from 3 random starts and all ones; 48 of 48 random-start RTL runs; with the case `snapshot_clear_events` (387c675): 12 of 12 RTL runs and 48 of 48 random-start RTL runs, not run on the netlists | 12 of 12 runs exact on the release 1.2 RTL and cases, and on both netlists | bench, gatesim, `make bench-random` |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | 90% (27 of 30), 100% (20 of 20) | mutants |
| coverage | 90% lines and branches | 98.7% lines, 96.9% branches | 98.7% lines, 96.8% branches | coverage |
| core clock setup | 1.25 ns at SS, 5% OCV, 38 ps | +52.9 ps worst (SS) | +29.8 ps worst (SS) | slack, extracted |
| hold | 0 at every corner | +10.5 ps worst (FF) | +2.4 ps worst (FF) | slack, extracted |
| fabric clock and shift mode | 5.0 ns func, 10 ns shift | met (shift setup +750 ps at SS) | met (shift setup +641 ps at SS) | slack |
| slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 293 ps of 320, worst capacitance 18.2 of 23.0 fF; every port buffered | met, worst slew 287.9 ps of 320 | electrical |
| clock-pin slew | 60 ps at TT | 40.8 ps | 46.5 ps | clocks |
| static IR drop | at most 3% per rail | 0.69% (4.8 mV) from the M9 pins | 0.69% (4.8 mV) | ir |
| DRC, LVS, routing | clean | clean: 0 router violations, 0 of 69,547 nets open, LVS clean, deck clean on the 76 of 378 windows that it ran | clean, likewise | drc, lvs, routing |
| equivalence, RTL match, crossings | clean | pass; the one-bit revision fault caught by equiv | pass | equiv, rtl, crossings, faults |
| power |  | 70.2 mW (48.0 mW SRAMs, estimate; clock 2.87 mW) | 70.2 mW | power |
| size | about 47,000 cells, 14 macros | 68,632 synthesized at M = 4; 14 macros | 68,263 synthesized | size |
| outline | frozen at RTL freeze, die at most 34,332 um2 | die 414.18 x 82.89 um (34,331 um2), pins and macros as release 1.1; 55.0% placed | unchanged | placement, goals, `make check-floorplan` |
| SLVT share | at most 35% of cells | 20.5% | 21.2% | `make check-slvt` |
| macros of the new release only | no `fakeram_256x128` | 12 `fakeram_256x64`, 2 `fakeram7_256x32` in the database and in the GDS | unchanged | `make check-macros-gds` |
| scan | chains of at most 800 flops | 12 chains, at most 671, all shift correctly | 12 chains, all shift correctly | `make check-scan` |
| reset | no unknown output after reset | none unknown | none unknown | `make check-reset-x` |
| clock tree | project targets: `clk` insertion 350 ps, skew 60 ps, SRAM pins within 20 ps of the register mean, clock nets 60 ps at TT, `hclk` skew 31.2 ps | `clk` 269.4 to 317.3 ps at SS, skew 47.9 (SS) and 35.0 (FF); SRAM pins within 15.9 ps (8.9 at FF); slowest net 57.2 ps; `hclk` 23.8 ps | `clk` 379 to 496 ps, skew 116.4; `hclk` 31.2 | `make check-clock-tree` |
| timing exceptions | only crossings and scan ports | all in the allowed classes | unchanged | `make check-exceptions` |
| library arcs | none unmatched between corners | none used | none used | `make check-corner-arcs` |
| routing layers | signals M1 to M7 | M2 to M7, none on M8 or M9 | M2 to M7 | routing |
| spare cells | for metal-only changes | 864 in 72 groups, fixed, tied and unconnected; **40 of 2,912 pins with fewer than 2 free M2 tracks** | 100 used, 764 left | `make check-spares`, `make check-spare-tracks` |

The release 1.2 column comes from the clean run of 555188f, which signed
off releases 1.1 and 1.2; the runs of a730661 and c82b453 rebuilt both
equal to their digests and recorded figures.

One `make signoff THREADS=8` of 555188f in a fresh clone with an empty
build folder built release 1.1 from its own sources, compared it with the
release 1.1 layer digest, signed it off, applied the release 1.2 ECO stage
and signed off the result, in 178 minutes; `make handoff` then ran on that
run's ECO database ([Release 1.2](runs/release_1.2.rst)). Every figure of
this paragraph and of the release 1.2 column above comes from that run.
Later commits change only documentation, run records and the picture.

- Release 1.1: **SIGNOFF PASS** (28 checks, `lock` judged), 18 of 18 own
  checks, all 43 GDS layers equal to the release 1.1 digest, recorded
  figures equal to the committed ones. Release 1.1 stays **signed off**.
- Release 1.2 (pilot words and the REVISION register at 0x3F8): **SIGNOFF
  PASS** (30 checks), nothing pending, so release 1.2 is **signed off**.
  The pilot lookup moved a cycle ahead of `s1_pilot` (specification,
  Metal-only ECO), and the pilot paths now have over 500 ps at SS. Setup
  is +29.8 ps at SS on a release 1.1 path of the forward recursion, and
  hold +2.4 ps at FF on the REVISION term's input path. `frozen` holds V5 to M9 with no cell added, removed,
  resized or moved; 100 spares used, 163 nets routed, 88 gates swept; 18 of
  18 own checks pass on the ECO database; `make mask-list` finds 9 changed
  masks (M1 to M5, V1 to V4).
- `make handoff` on that run's ECO database passed, the Liberty check at SS
  and FF and each mode's SDC check included (see Hand-off).

The SRAM views are typical only, so every figure on an SRAM path, SRAM
power and the drop are estimates. The table of every bench run, on the RTL
and on both netlists, is in [Bench runs](runs/bench_results.rst).

The cell count (68,632 in release 1.3) is 46% above the requirements'
estimate. M is 4, the smallest
allowed value; the specification (sections Sizes, Sizing parameter) gives
the count by unit and the reasons.

Closed in release 1.1 ([Release 1.1](runs/release_1.1.rst)):
- The clock tree meets the project's 125 ps register skew (116.4 ps at SS)
  and sign-off's 60 ps clock-pin slew at TT (46.5 ps). The tree stage
  moves far sinks, splits leaves that are slow at TT and delays early
  leaves ([Clock tree](runs/clock_tree.rst)).
- 864 spare cells (72 groups of 12) stand in the standard-cell area for
  metal-only changes, with their own check.
- The Liberty models are checked on one bit of every port at SS and FF
  with the derates that the integration notes give the chip, and each
  mode's SDC reads on its own with every value a number.

Closed in release 1.2 ([Release 1.2](runs/release_1.2.rst), run of 555188f):
- The pilot words change as a metal-only ECO. The pilot lookup moves a
  cycle ahead, from behind `s1_pilot` (stage E+1, which had no room) to
  its input (stage E0, from `in_pilot[4:0]` and `in_rail`), so the adder
  reads `s1_pilot` through an inverter pair. 100 spare cells are wired as
  the new lookup and the REVISION term, 88 gates of the old lookup are
  swept to tie nets, and 163 nets are routed with every other net held; no
  cell is added, removed, resized or moved. The patch is computed from the
  two syntheses by script, and both releases build from one commit.
- Before routing, the stage checks every patch net's drive against the
  longest wire that its driver can drive within the slew limit at SS, and
  the patch's function against the changed design; each check was seen to
  fail on its own bad input. The worst patch net's slew is 286.9 ps (424 ps
  in the run of 8f77e31).
- The rebuilt release 1.1 GDS is compared layer by layer with a committed
  digest of the release 1.1 GDS before the ECO (all 43 layers equal), and
  the comparison was seen to fail on a changed digest.
- Release 1.2 has its own cases, bench, mutants and coverage on its RTL, a
  sign-off configuration (`signoff/ftnr_eco.toml`) with a frozen table
  whose start is the release 1.1 database, and its own hand-off views.

Open in release 1.2 (run of 555188f):
- Hold at FF is +2.4 ps on `ahb_hwrite` to `ahb_hrdata[8]`, the REVISION
  term's path (release 1.1: +9.1 ps). It passes, with little margin.
- M5 and V4 change, because three touched nets had M5 wiring that is routed
  again. Keeping their wiring and routing only a branch is not done
  (design review row G2).
- The free-track screen covers spare outputs only, not inputs that leave
  their tie net (design review row H4); no short was found at an input.

Release 1.0 closed the frozen outline, the library arcs at FF, the scan
order by clock leaf, the exception table, the reset cases, the CI installs
and the first hand-off views ([Closure](runs/closure.rst),
[Release 1.0](runs/release_1.0.rst)).

Open items and known weaknesses of release 1.1, for a later base-layer
release:
- ECO pin access: a detailed route started on the routed block can stop on
  a pin that no edit touched (`DRT-1231`). The release 1.1 build needed one
  retry with the wires around the pin cleared; release 1.3 stopped on a new
  pin in each of three such retries, so its ECO stage now routes every
  signal wire again along its guide (1969d1a).
- The trunk of the `clk` tree had nets up to 178 ps of slew at TT after
  routing, and no non-default rule. Release 1.3 replaces the tree (gates at
  their sinks, buffer sizes by level, double spacing on the trunk, taps
  split after the leaf split, SRAM gates on taps of their own); it meets
  every clock tree target (slowest clock net 57.2 ps at TT, SRAM pins within
  15.9 ps of the register mean).
- The FF Liberty check passes with 2.6 ps of margin in release 1.1 (1.8 ps
  at SS and FF in release 1.2, on the setup arc of `ahb_hwrite`, traced to
  the longer REVISION path under the chip's fixed `hclk` uncertainty, see
  [Release 1.3](runs/release_1.3.rst); 1.35 ps at SS in release 1.3), and the
  hand-off SDCs were read in OpenROAD only. The models carry no derate, since
  `write_timing_model` leaves it out, so the chip must apply the derates of
  the integration notes.
- Three mutants survive. Each is shown to change no port output: bit 0 of
  the squared-target table cannot reach the metric (the metric drops four
  low bits and the other term is even), the normalizing clamp at 8191 is
  unreachable at M = 4 (the survivors' spread is at most 7,126), and an
  LLR-buffer write during the output read is rewritten by the combiner
  before it is read again.
- The RTL does not compile in Icarus (variable part-selects and concurrent
  assertions), so the four-state reset run uses the netlist.
- The SRAM cells of the GDS are empty, since the platform has no layout of
  the fakerams; the chip merges the memory release's layout.
- The spare cells' pins are not landed above M1, so every metal-only
  change lands new VIA12s on M1 pins, and the spare mix has no MUX2.
- A REVISION bit flip has a trial stage (`make revision-flip`) that has not
  been run (design review row J1).

## Hand-off

`make handoff` builds the views for chip integration from the signed-off
database into `build/handoff/`: the merged GDS, a LEF abstract, Liberty
models at SS, TT and FF, the netlist with and without physical cells, the
SPEF, each mode's SDC, the pin order and the macro placement. The
integration notes (doc/integration.rst) tell the chip team how to use them.
None of these files is committed. For release 1.3, `make -j2 handoff` ran
on the routed ECO database of the build of c82b453, with that run's
sign-off parasitics, and passed: the Liberty models at SS and FF against
the block's own timing with the chip's derates (84 arcs each, worst
optimism -1.35 and -1.13 ps, against -1.80 and -1.82 ps for release 1.2),
each mode's SDC at SS and FF read on its own without the sign-off tool's
files (port slacks within 0.0009 ps of sign-off), the LEF and GDS checks,
and the pin and macro tables, equal to release 1.1's (`make handoff-pins`:
0 differences in 149 LEF pins, 147 pin rows and 14 macros; a pin moved by
one track fails it). Each Liberty model is written in a session of its own
corner, from constraints without the clock port's driving cell.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ftnr` |
| `tb/` | self-checking top-level testbench, and `tb/random_start.mk` for RTL runs from random starts (`tb/models/` has SRAM and clock-gate models for those runs only) |
| `model/` | reference model, case generator and its self-check |
| `tests/cases/` | generated bench cases, and bad inputs for the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the Tcl stages: floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS, hand-off views |
| `scripts/` | the project's own checks (floorplan, macros, SLVT, scan shift, four-state reset, clock tree, corner arcs, exceptions, spare cells), the clock tree level table and picture, and table generators |
| `signoff/` | sign-off configuration of release 1.3 (`ftnr.toml` with `ftnr_common.toml`); `ftnr.limits.toml` is the specification's locked limits; `pending` lists the open items; the layer digests of the released 1.1 and 1.2 GDS, the tools they were built with, and the release 1.1 pin table of the hand-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, recorded sign-off figures |

Release 1.2 was a metal-only ECO of release 1.1. Its scripts, patch and
configuration stay in the tree: `eco/`, `flow/metal_eco.mk`,
`flow/eco_*.tcl`, `flow/eco_*.py`, `flow/check_patch_*.py`,
`flow/report_patch_nets.tcl`, `flow/report_pilot_paths.tcl`,
`scripts/masks.mk`, `scripts/compare_masks.py`, `signoff/ftnr_eco.toml`, and
their bad inputs in `tests/cases/` (`eco_release_1.1_*.patch`,
`mask_list_bad.py`, `patch_drive_long_net.edits`). Release 1.3 is built from
synthesis and needs none of them, so neither the build nor CI reads them.
They run at commit e29988e, where `make releases` runs them to rebuild
release 1.2.

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator
5, Yosys with `read_slang` and its ABC (`yosys-abc`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, KLayout's
Python module (`$PYTHON_EXE`), Icarus Verilog, Python 3, git with the
full history of this repository, and, for the rebuild of release 1.2 only,
the SMT solver Yices (`yices-smt2`).

## Use

The test command is `make ci`, which `.ci/run` calls after installing its
Debian packages. It runs the model's self-check, checks that the committed
cases are what the generator gives, runs
`signoff run signoff/ftnr.toml --only lock,design,bench,mutants,coverage`,
takes the flow through placement with its own checks, runs
`signoff run --early` on the placed database, checks the floorplan and scan
targets, and runs the project's own checks (`check-macros`, `check-slvt`,
`check-scan`, `check-reset-x`, `check-exceptions`, `check-corner-arcs`,
`check-spares`) on the placed database. It took 22.9 minutes for
c82b453 on an otherwise idle machine (31.3 minutes for dec7837, beside
other runs).

`make signoff` runs two builds side by side. Releases 1.1 and 1.2 are
rebuilt in a work tree of e29988e by that commit's own `make signoff` at 8
threads (`make releases`), and compared with their layer digests and
recorded figures. Release 1.3 is built from these sources at 6 threads to
its routed ECO database, signed off with `signoff run signoff/ftnr.toml
--record`, and held to every own check, each also on its bad inputs
(`make final-checks`). The clock tree picture and the ten worst setup paths
of releases 1.2 and 1.3 come last. `make handoff` then builds the hand-off
views of release 1.3 and compares its pins with release 1.1's.

Other targets: `make releases`, `make cases`, `make bench`, `make bench-random`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make route`, `make final`, `make eco`, `make early`, `make check-floorplan`
and the single checks of `make final-checks`. The build folder is `build/`.
Every stage is redone when the content of its inputs changes.
