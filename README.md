# Nihal-FTNR

Nihal-FTNR is the faster-than-Nyquist channel-shortening detector of one
carrier of the gateway demodulator. It takes 8-bit I/Q soft samples, shortens
the channel to a 5-tap target with an adaptive 12-tap prefilter on each rail,
and runs max-log M-BCJR forward and backward recursions over the 16-state
target trellis, giving one 6-bit LLR per rail per symbol in symbol order at a
fixed latency. An AHB-Lite slave on the fabric clock holds the configuration
and status. The block is hardened once in ASAP7 at 800 MHz, with 14 SRAM
macros of the new release, and placed four times on the demodulator ASIC.

![routed block](runs/routed.png)

The picture is the routed block of release 1.1 (M = 4, the ECO database of 43aa8b7): the SRAM row along
the south edge, prefilter and AHB slave at the west end, recursions and
combiner above the row, with the M7 to M9 power straps over the whole strip.

## Status

Release 1.1 rests on commit 43aa8b7. One `make signoff` on a fresh clone of
that commit, with an empty build folder, built every stage from the RTL to
the ECO's GDS and ran every check in 117 minutes. It gave **SIGNOFF PASS**
(28 checks passed, `lock` judged) on `7_eco.odb` and its GDS, and all 18 own
checks passed on the same database, each also on its bad inputs
([Release 1.1](runs/release_1.1.rst)). The block is therefore **signed off**
as release 1.1, and `signoff/pending` is empty. `make handoff` on the same
database passed its view checks.

| target | limit | measured (release 1.1, 43aa8b7) | from |
|---|---|---|---|
| throughput | 400 Msym/s (LLR pairs per us) | 400 | bench `test=workload` |
| sample-in to LLR-out latency | at most 2,100 cycles | 1,560 (1,559 for odd arrivals), every LLR checked | bench, every run |
| port outputs against the reference model | bit- and cycle-exact | 12 of 12 runs exact on the RTL, and on the synthesized and final netlists from 3 random starts and all ones | bench, gatesim, [Bench runs](runs/bench_results.rst) |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | mutants |
| coverage | 90% lines and branches | 98.7% lines, 96.7% branches | coverage |
| core clock setup | 1.25 ns at SS, 5% OCV, 38 ps | +30.3 ps worst (SS) | slack, extracted |
| hold | 0 at every corner | +9.1 ps worst (FF) | slack, extracted |
| fabric clock and shift mode | 5.0 ns func, 10 ns shift | met (shift setup +642 ps at SS) | slack |
| slew, capacitance, port buffers | Liberty and SDC limits | met, worst slew 288 ps of 320; every port buffered | electrical |
| clock-pin slew | 60 ps at TT | 46.5 ps | clocks |
| static IR drop | at most 3% per rail | 0.69% (4.8 mV) from the M9 pins | ir |
| DRC, LVS, routing | clean | clean, 0 router violations | drc, lvs, routing |
| equivalence, RTL match, crossings | clean | pass | equiv, rtl, crossings |
| power | | 70.4 mW (48.0 mW SRAMs, estimate; clock 2.9 mW) | power |
| size | about 47,000 cells, 14 macros | 67,281 synthesized at M = 4; 14 macros | size |
| outline | frozen at RTL freeze, die at most 34,332 um2 | die 414.18 x 82.89 um (34,331 um2); 55.0% placed | placement, goals, `make check-floorplan` |
| SLVT share | at most 35% of cells | 21.2% | `make check-slvt` |
| macros of the new release only | no `fakeram_256x128` | 12 `fakeram_256x64`, 2 `fakeram7_256x32` in the database and in the GDS | `make check-macros-gds` |
| scan | chains of at most 800 flops | 12 chains, at most 670, all shift correctly | `make check-scan` |
| reset | no unknown output after reset | none in 1,600 `clk` and 399 `hclk` samples | `make check-reset-x` |
| clock tree | project limit: register skew 125 ps | `clk` 379 to 496 ps at SS (skew 116.4), 222 to 321 at FF (98.1); `hclk` skew 31.2 at SS; SRAMs within 18 ps of the register mean; clock tree in [Clock tree](runs/clock_tree.rst) | `make check-clock-tree` |
| timing exceptions | only crossings and scan ports | 2,488 endpoints in func, 2,464 in shift, all in the allowed classes | `make check-exceptions` |
| library arcs | none unmatched between corners | none used | `make check-corner-arcs` |
| routing layers | signals M1 to M7 | M2 to M7, none on M8 or M9 | routing |
| spare cells | for metal-only changes | 864 in 72 groups, fixed, tied and unconnected | `make check-spares` |

The SRAM views are typical only, so every figure on an SRAM path, SRAM
power and the drop are estimates. The table of every bench run, on the RTL
and on both netlists, is in [Bench runs](runs/bench_results.rst).

The cell count is 43% above the requirements' estimate. M is 4, the smallest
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

Release 1.0 closed the frozen outline, the library arcs at FF, the scan
order by clock leaf, the exception table, the reset cases, the CI installs
and the first hand-off views ([Closure](runs/closure.rst),
[Release 1.0](runs/release_1.0.rst)).

Open items and known weaknesses:
- ECO pin access: a detailed route started on the routed block can stop on
  a pin that no edit touched (`DRT-1231`). The ECO lists the pin, clears
  the wires around it and routes again. The release 1.1 build needed that
  once, on `u_backward/u_branch_metric/branch[374]` D (release 1.0: once,
  on a scan-enable pin).
- The trunk of the `clk` tree has nets up to 178 ps of slew at TT after
  routing. No sink sees it, and the tree has no non-default rule.
- The clock gates are not moved towards their sinks and the tree uses one
  buffer size; neither was tried.
- The FF Liberty check passes with 2.6 ps of margin, and the hand-off SDCs
  were read in OpenROAD only. The models carry no derate, since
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

## Hand-off

`make handoff` builds the views for chip integration from the signed-off
database into `build/handoff/`: the merged GDS, a LEF abstract, Liberty
models at SS, TT and FF, the netlist with and without physical cells, the
SPEF, each mode's SDC, the pin order and the macro placement. The
integration notes (doc/integration.rst) tell the chip team how to use them.
None of these files is committed.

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
| `signoff/` | sign-off configuration; `ftnr.limits.toml` is the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator
5, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, KLayout's Python module (`$PYTHON_EXE`), Icarus
Verilog, and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls after installing its
Debian packages. It runs the model's self-check, checks that the committed
cases are what the generator gives, runs
`signoff run signoff/ftnr.toml --only lock,design,bench,mutants,coverage`,
takes the flow through placement with its own checks, runs
`signoff run --early` on the placed database, checks the floorplan and scan
targets, and runs the project's own checks (`check-macros`, `check-slvt`,
`check-scan`, `check-reset-x`, `check-exceptions`, `check-corner-arcs`,
`check-spares`) on
the placed database. It takes about 25 minutes.

`make signoff` rebuilds every stage whose inputs changed, to the ECO's GDS,
runs `signoff run signoff/ftnr.toml --record`, and runs every own check on
the ECO database, each also on its bad inputs (`make final-checks`). From a
clean checkout it takes about 2 hours on 8 threads (117 minutes for release 1.1). `make handoff`
then builds the hand-off views.

Other targets: `make cases`, `make bench`, `make bench-random`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make route`, `make final`, `make eco`, `make early`, `make check-floorplan`
and the single checks of `make final-checks`. The build folder is `build/`.
Every stage is redone when the content of its inputs changes.
