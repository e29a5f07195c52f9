Release 1.3
===========

Release 1.3 is a respin of every layer. The sources carry the function of
release 1.2 (pilot words ``32'h5A827999`` and ``32'h6ED9EBA1``, pilot lookup
in E0, REVISION at 0x3F8), REVISION reads 0x00000103 from revision cells,
the ``clk`` tree is built by script for hand-off, the spare mix takes a
second NOR2 for the XOR, and global routing gets fewer tracks over the
spare groups (specification, Releases, Clocking, Spare cells, Revision
cells). Releases 1.1 and 1.2 are rebuilt from e29988e in the same ``make
signoff`` (specification, Rebuild of releases 1.1 and 1.2).

The sources also carry the snapshot clear rule of the specification
(Handshakes): with CLEAR, the core clears the sticky flags 24 cycles after
it sees the request fall, or at the next capture, and only while it sees
the fabric running, so a fabric reset no longer loses them (design review
rows K1 to K3, bench case ``snapshot_clear_reset``).

Release 1.3 gives **SIGNOFF PASS** on the routed ECO database of the build
of c82b453 below, which also meets the SRAM clock offset that the build of
1969d1a missed. One of the project's own targets is still missed there
(free tracks at spare pins), so it is not signed off under the project's
rule. The last builds are below, newest first, and the earlier routes of
this release after them.

Build of c82b453
----------------

c82b453 gives the SRAM gates taps of their own and holds each SRAM pin to
the ``clk`` register mean (`Clock tree <clock_tree.rst>`_, section SRAM
taps). Its stages up to placement read the same files as those of
1969d1a, so this build did not start from an empty build folder: a work
tree of c82b453 was given the results of synthesis, floorplan and
placement of the build of 1969d1a, the stage hashes were computed again
from c82b453's files and came out equal, and the tree stage ran on its
own from that placement (3.0 minutes). ``make signoff`` then ran from the
repair after the tree, with the rebuild of releases 1.1 and 1.2 beside it
at 8 threads. The tree stage::

    clock trunk: 131 leaf buffers, 53 taps in 8 slices (7 for SRAM gates), 525 trunk sinks
    clock slew: 33 leaves split against 35 ps at TT
    clock taps: 17 taps split against 12 sinks, 2 columns upsized
    clock balance: 128 delay buffers, 0 mixed drivers left alone

The repair after the tree inserted 734 hold buffers (648 in the build of
1969d1a). Global routing ended with no overflow (M2 42.1%, M3 32.8%),
setup +60.7 ps at SS and hold +15.0 ps at FF on its estimate. The detailed
router took 26,285 violations to 4,552, 3,262, 69, 13, 13 and 0 in 45.8
minutes. On the routed database with the flow's SPEF, the SRAM pins were
within 15.8 ps of the register mean at SS. The ECO stage added 21 slew
buffers and 1 hold buffer, took every signal wire off and routed it again
(27,087 violations to 0 in 58.5 minutes)::

    new cells 22, resized or moved cells 0, listed pins 0, wires removed 68527
    router violations 0
    slow  setup worst slack      52.9 ps
    fast  hold  worst slack      10.5 ps

Sign-off on that database (``signoff run --record -j 6``)::

    PASS  routing      6 of 6 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 973 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  mutants      2 of 2 items passed, 1215 s
    SIGNOFF PASS ftnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.3 (1969d1a)
     - release 1.3 (c82b453)
   * - setup, worst over modes and corners (ps)
     - +51.3
     - +52.9 (SS, ``u_forward/surv_state[12]`` to ``cand_metric_q[118]``)
   * - hold, worst (ps)
     - +8.8
     - +10.5 (FF, ``u_combiner/word[2]`` to ``u_llr0`` ``wd_in[2]``)
   * - clock-pin slew at TT (ps)
     - 41.1
     - 40.8
   * - ``clk`` port registers from the mean at SS (ps)
     - 6.1 of 62.5
     - 18.1 of 62.5
   * - power at TT (mW)
     - 70.1 (clock 2.9)
     - 70.2 (clock 2.87)
   * - IR drop, worst rail
     - 0.69% (``VSS``, 4.81 mV)
     - 0.69% (``VSS``, 4.81 mV)
   * - synthesized cells
     - 68,632
     - 68,632
   * - cell area placed (um2)
     - 9,399.0
     - 9,404.1
   * - signal wire (um)
     - 569,506
     - 573,735
   * - DRC markers in the 17 rules that stock blocks break (not judged)
     - 44,080
     - 44,433

The own checks on the same database (``make final-checks``)::

    final checks: 18 passed, 2 failed

``check-spares`` failed because the build folder lacked the placement's
spare table (``3_place_spares.txt``): only the stage results had been
copied, not the stage reports. With the placement reports of the build of
1969d1a copied in, it passed on the same database (864 spares in 72
groups, fixed, the others tied low and unconnected); its bad inputs had
passed in the run. ``check-spare-tracks`` fails as before, and stays a
pending row::

    check-spare-tracks: FAIL, 40 pins below 2 free M2 tracks: spare_10_0_aoi22/A1 spare_11_1_aoi21/A2 ...

One of the 40, the output ``spare_12_1_oai22/Y``, has no free track. The
clock tree meets every limit of ``make check-clock-tree``::

    clk register skew at SS                          47.9 ps  limit   60.0 ps  pass
    hclk register skew at SS                         23.8 ps  limit   31.2 ps  pass
    clk SRAM pins from the register mean at SS       15.9 ps  limit   20.0 ps  pass
    clk register skew at FF                          35.0 ps  limit   60.0 ps  pass
    hclk register skew at FF                         13.6 ps  limit   31.2 ps  pass
    clk SRAM pins from the register mean at FF        8.9 ps  limit   20.0 ps  pass
    clk register insertion at SS                    317.3 ps  limit  350.0 ps  pass
    slowest clock net at TT: clkbuf_column_2_net, 57.2 ps at TT, 64.0 ps at SS, of 879 tree nets

The ``clk`` registers span 269.4 to 317.3 ps at SS, against 267.9 to
306.6 ps in the build of 1969d1a: the register skew rose from 38.7 to
47.9 ps, and the slowest clock net is now the column that feeds the
``u_win0`` SRAM tap (57.2 ps, 2.8 ps under the limit). Both are inside
their limits; neither was traced further.

The rebuild of releases 1.1 and 1.2 in the same run (``make releases``,
from e29988e at 8 threads; 144 minutes from synthesis to the release 1.2
GDS, 178 minutes to its end)::

    release-tools: the tools and platform are those of the digests
    layer-digest: all 43 layers equal to signoff/release_1.1_layers.txt (62.0 s)
    SIGNOFF PASS ftnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    final checks: 18 passed, 0 failed
    SIGNOFF PASS ftnr-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    final checks: 18 passed, 0 failed
    layer-digest: all 43 layers equal to signoff/release_1.2_layers.txt (54.4 s)
    release-record: the figures recorded for releases 1.1 and 1.2 equal the committed ones

Each of those checks also failed on its bad input in the same run.

``make -j2 handoff`` then ran on the release 1.3 database and passed::

    handoff-liberty: ss pass, 84 arcs, worst optimism with the chip derates -1.35 ps, worst difference on the model's basis 0.01 ps
    handoff-liberty: ff pass, 84 arcs, worst optimism with the chip derates -1.13 ps, worst difference on the model's basis 0.00 ps
    250 port slacks compared, worst difference 0.0009 ps (tolerance 0.01 ps); 222 port slacks of the sign-off run compared; constraints other than port delays identical: yes
    handoff-sdc: ftnr_shift_ff.sdc pass
    handoff-pins: pass, 0 differences from signoff/release_1.1_pins.txt (149 LEF pins, 147 pin rows, 14 macros)
    handoff-pins-bad: the moved pin ahb_hwrite failed the comparison

The other three SDCs (``func`` at SS and FF, ``shift`` at SS) passed the
same way, within 0.0002 to 0.0009 ps.

Stage times in minutes: clock tree 3.0 (before ``make signoff``), repair
after the tree 2.0, global route 5.5, detailed route 45.8, final 2.1, ECO
58.5, ECO GDS 0.4.

Spare tracks in the ECO stage (trial)
-------------------------------------

The ECO stage routes every signal wire again, so a trial held the tracks
that ``make check-spare-tracks`` counts during that route only, on the
final database of the build of c82b453 (same ECO stage otherwise, 6
threads). Before its detailed route, M2 obstructions one track wide and
120 nm long were put over the middle of each unused spare pin and open
revision output, on the two tracks nearest the middle of the pin; a tied
input kept one track open for its tie net, and a window that would cover
another pin's open track or another cell's M1 pin moved to the next
track. The obstructions were to be taken off after the route::

    spare tracks: 4834 M2 windows held, 2438 left open beside other pins, 2088 tracks open for tie nets, 711 pins with fewer held windows

Every pin found access (no ``DRT-1231``), but the router did not converge:
27,813 violations, then 3,486, 2,412, 145, 59, 55 and 55, against 0 by
the seventh iteration without the obstructions. All 51 shorts left after
the fifth iteration were tie nets (``spare_*_low``) against held windows:
a tie net runs along a row of its group's inputs on M2 and crosses the
windows held over the other pins of the group. The run was stopped in its
seventh iteration. The next step would keep the tie nets' wires from the
main route and hold only windows clear of them; it was not tried.

Build of a6b2235 and 1969d1a
----------------------------

A fresh clone of a6b2235 with an empty build folder ran the release 1.3
steps of ``make signoff`` one after another at 6 threads: the flow from
synthesis, sign-off and the own checks. The rebuild of releases 1.1 and
1.2 was not part of it. Synthesis gave 68,646 cells (18,276 SLVT, 26.6%).
The tree stage::

    clock gates: 14 SRAM gates moved, 86 register gates moved, 366 copies added
    clock trunk: 131 leaf buffers, 48 taps in 8 slices, 525 trunk sinks
    clock slew: 33 leaves split against 35 ps at TT
    clock taps: 15 taps split against 12 sinks, 2 columns upsized
    clock balance: 195 delay buffers, 0 mixed drivers left alone

The repair after the tree inserted 648 hold buffers. Global routing ended
with no overflow (M2 41.4%, M3 32.3%), setup +61.1 ps at SS and hold
+14.6 ps at FF on its estimate. The detailed router fell from 26,141
violations to 4,218, 3,221, 150, 14, 1 and 0. On the routed database with
the flow's SPEF, setup is +44.0 ps at SS and hold +8.7 ps at FF, and the
clock tree meets every limit but the SRAM offset (23.9 ps at SS against
20 ps, `Clock tree <clock_tree.rst>`_).

Its ECO stage added 20 slew buffers and 2 hold buffers and routed their
nets and neighbours again, as in the build of 83e5003 below, and stopped
the same way::

    [ERROR DRT-1231] Pin u_prefilter/coef_hold_i\[38\]$_DFF_P_/SE does not have access point

We stopped it in its second attempt. The ECO stage now takes every signal
wire off and routes it again along its guide, keeping the clock wires
(1969d1a). The stages before it read nothing that changed, so the same
build folder went on from the routed database with the ECO stage of
1969d1a::

    new cells 22, resized or moved cells 0, listed pins 0, wires removed 68453
    router violations 0
    slow  setup worst slack      51.3 ps
    fast  hold  worst slack       8.8 ps

The router took 26,552 violations to 0 in about an hour, as long as the
first detailed route. Sign-off ran on that database with ``-j 10``, beside
the own checks::

    PASS  routing      6 of 6 items passed, 875 s
    PASS  ir           2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 963 s
    PASS  faults       3 of 3 items passed, 132 s
    SIGNOFF PASS ftnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.2 (555188f)
     - release 1.3 (1969d1a)
   * - setup, worst over modes and corners (ps)
     - +29.8
     - +51.3 (``u_backward/u_branch_metric/bank_q`` to ``branch[63]``)
   * - hold, worst (ps)
     - +2.4
     - +8.8 (FF, ``u_product/word_data[19]`` to ``u_win0_q`` ``wd_in[19]``)
   * - clock-pin slew at TT (ps)
     - 46.5
     - 41.1
   * - ``clk`` port registers from the mean at SS (ps)
     -
     - 6.1 of 62.5
   * - power at TT (mW)
     - 70.2
     - 70.1 (clock 2.9)
   * - IR drop, worst rail
     - 0.69%
     - 0.69% (``VSS``, 4.81 mV)
   * - synthesized cells
     - 68,263
     - 68,632
   * - cell area placed (um2)
     - 9,404.5 (release 1.1)
     - 9,399.0
   * - signal wire (um)
     - 572,497 (release 1.1)
     - 569,506

The own checks ran on the same database (``make final-checks``)::

    final checks: 15 passed, 5 failed

``check-scan``, ``check-reset-x`` and the scan bad input of
``check-bad-inputs`` could not build the ECO netlist, because the
simulation models had no ``ICGx5_ASAP7_75t_L``, the SRAM clock gate of
release 1.3 (``%Error-MODMISSING``). With the model added (c906f55) they
passed on the same database: 12 chains of 518 to 671 flops shift with 0
wrong bits, no unknown output after reset, and every bad input fails.
The other two failures stand as pending rows::

    clk SRAM pins from the register mean at SS       26.0 ps  limit   20.0 ps  FAIL
    check-spare-tracks: FAIL, 41 pins below 2 free M2 tracks: spare_10_0_aoi22/A1 ...

The SRAM offset was first put down to the tap change, with the gates of
windows 0 and 1 on the taps of the most loaded column; that reading was
wrong (`Clock tree <clock_tree.rst>`_, section SRAM taps). The spare tracks were measured on a routed release 1.3
database for the first time; release 1.1, routed without the reduced
capacity over the groups, had 205 such pins.

``make -j4 handoff`` then ran on that database and passed::

    handoff-liberty: ss pass, 84 arcs, worst optimism with the chip derates -1.24 ps, worst difference on the model's basis 0.00 ps
    handoff-liberty: ff pass, 84 arcs, worst optimism with the chip derates -1.14 ps, worst difference on the model's basis 0.00 ps
    handoff-pins: pass, 0 differences from signoff/release_1.1_pins.txt (149 LEF pins, 147 pin rows, 14 macros)
    handoff-pins-bad: the moved pin ahb_hwrite failed the comparison

The REVISION term no longer lengthens the ``ahb_hwrite`` arc as in release
1.2 (section Liberty margin below), and the worst optimism falls from
-1.80 ps to -1.24 ps at SS.

Clean run of 83e5003
--------------------

The clean ``make signoff`` of 83e5003 (fresh clone, empty build folder)
routed release 1.3 clean (26,619 violations down to 0 in six iterations)
with the clock tree of cf609b3, and missed the same two clock limits
(``hclk`` skew 34.6 ps at SS, ``clkbuf_tap_19_net`` 75.6 ps at TT, before
the ECO stage). Its ECO stage then failed. Each of its three attempts
stopped in the second iteration on one pin that no edit had touched, a new
one each time, after the attempt before had taken the wires off the nets
around the last one::

    [ERROR DRT-1231] Pin u_window_ctrl/win_addr\[28\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_backward/u_branch_metric/branch\[33\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_combiner/fwd_branch_a\[9\]$_DFF_P_/SI does not have access point

Sign-off then found no ECO database and failed every layout check (6
passed: lock, design, bench, coverage, mutants, size). We stopped the rebuild
of releases 1.1 and 1.2 in that run, to free its eight threads, before it
finished, so these builds give no new figure for them; e29988e is unchanged
since the clean run of a730661 below rebuilt both equal to their digests.
Its own checks were stopped as well, since they started the ECO stage
again.

Releases 1.1 and 1.2 in the clean run of a730661
------------------------------------------------

The work tree of e29988e was checked out by ``make release-src`` and built
by its own ``make signoff`` at 8 threads, beside the release 1.3 build at 6
threads (and, for its first hour, a CI run)::

    release-tools: the tools and platform are those of the digests
    release-tools: FAIL, the tools or the platform differ from build/checks/release_tools_bad.txt
    layer-digest: all 43 layers equal to signoff/release_1.1_layers.txt (51.6 s)
    SIGNOFF PASS ftnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    final checks: 18 passed, 0 failed
    base-digest-bad: 90/0 hash differs, no other layer
    SIGNOFF PASS ftnr-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    final checks: 18 passed, 0 failed
    changed layers: 9
    mask-list-bad: 90/0 changed by 15.1160 um2, no other layer
    layer-digest: all 43 layers equal to signoff/release_1.2_layers.txt (48.8 s)
    release-digest-bad: 90/0 hash differs, no other layer
    release-record: the figures recorded for releases 1.1 and 1.2 equal the committed ones
    release-record: FAIL, the recorded figures of releases 1.1 and 1.2 changed

The last line is the bad input of ``release-record`` (one figure changed
in a copy of the committed file), which must fail. Both releases are
therefore rebuilt equal to the released layouts in every layer, sign off
again and record the same figures. The copy's own build took 144 minutes
from synthesis to the release 1.2 GDS, next to the release 1.3 build and
a CI run on the same 15 cores. The ten worst setup paths of the rebuilt
release 1.2 at SS, on the flow's SPEF (``make worst-paths``), are given
below beside those of release 1.3.

``lock`` is not applicable in the work tree, since no lock folder stands
beside it (design review row J6). The copy's locked limits file was
compared byte for byte with this tree's before the build.

Release 1.3 route in the clean run of a730661
---------------------------------------------

Synthesis kept the 64 revision cells (68,349 cells in all), placement put
each pair side by side, and the clock tree stage built the tree of the
plan::

    clock gates: 14 SRAM gates moved, 86 register gates moved, 365 copies added
    clock trunk: 132 leaf buffers, 47 taps in 8 slices, 525 trunk sinks
    clock slew: 29 leaves split against 35 ps at TT
    clock balance: 311 delay buffers, 0 mixed drivers left alone

On the tree stage's estimate it met every clock limit but the SRAM pins
(`Clock tree <clock_tree.rst>`_). The repair after the tree inserted 714
hold buffers, and global routing ended with no overflow, setup +65.1 ps at
SS and hold +15.0 ps at FF on its estimate.

That run's global route also placed an M2 obstruction 0.12 um wide over
the middle of each open spare and revision output (2,880 shapes), so that
no other net would cover the tracks there. The detailed router could not
route around them::

    [INFO DRT-0199]   Number of violations = 435.
    Viol/Layer          M2     M3     M4     M5
    Metal Spacing       63      3     21      2
    Rect Only            6      0     48     75
    Short              187      0      0      0
    eolKeepOut          30      0      0      0

Every short listed the obstruction as one source, with a spare's tie net
(``spare_0_3_low``) or a net of a cell beside a spare on the other side,
since the window reaches the access points of neighbouring pins. The count
fell by about 8 an iteration, so we stopped the route at its 10th
iteration. The obstructions were dropped (2ed1c3f), and the reduced M2 and
M3 capacity over the groups stays. Global routing without them gave the
platform's M2 capacity again (656,887 against 2,752,266 with them).

Release 1.3 of 2ed1c3f
----------------------

The stages up to the clock tree do not read the changed script, so the
build of 2ed1c3f took the synthesis, placement and clock tree databases of
the clean run of a730661, whose hashes matched, and ran from global route
on at 6 threads. Global routing ended with no overflow, setup +67.8 ps at
SS and hold +14.6 ps at FF. The detailed router fell from 27,067 to 140
violations by its 9th iteration and then stayed at 138::

    Viol/Layer          M2     M4     M5
    EOL                  0      1      0
    Metal Spacing        1     15      0
    Rect Only            0     39     78
    eolKeepOut           1      3      0

Nearly all of them were on the trunk nets (``clkbuf_column_1_net`` 21,
``clkbuf_branch_0_net`` 18, ``clkbuf_slice_0_net`` 12 and so on). The
trunk rule asked for double width, and the width tables of the platform's
layers allow only 24 nm and then 120 nm on M4 and M5, so the router's
wide jogs there broke the rectangle and spacing rules. We stopped the
route and took the width out of the rule (cf609b3), keeping double
spacing on the trunk and the taps.

Release 1.3 of cf609b3
----------------------

The build of cf609b3 took the placement of the clean run of a730661, whose
hashes matched, and ran from the clock tree stage on at 6 threads, to the
routed and extracted database before the ECO stage (``make final``). It is
not a clean ``make signoff`` and runs no sign-off.

The detailed router fell from 26,512 violations to 4,247, 62, 4 and 0, and
the final stage wrote the database, the flow's SPEF and the GDS (picture
``release_1.3_route.png``). On that database before the ECO stage, with
the flow's SPEF::

    slow  setup worst slack      47.3 ps
    slow  hold  worst slack      -3.4 ps
    fast  hold  worst slack      -3.8 ps
    clk   SS     registers  6698    7-9 |    281.3    297.0    322.9    41.7
    clk   FF     registers  6698    7-9 |    177.0    188.5    209.2    32.2
    clk   SS     srams        14    7-8 |    285.6    298.0    315.0    29.4
    hclk  SS     registers  1037    5-6 |    160.2    182.0    203.6    43.4
    hclk  FF     registers  1037    5-6 |     89.8    101.6    114.9    25.1
    slowest clock net at TT: clkbuf_tap_19_net, 60.2 ps at TT, 72.4 ps at SS, of 1035 tree nets
    check-clock-tree: FAIL, hclk register skew at SS 43.4 ps over 31.2 ps; clock net slew at TT 60.2 ps over 60.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO database, run of 555188f)
     - release 1.3 (routed, before ECO, build of cf609b3)
     - limit
   * - ``clk`` register insertion at SS (ps)
     - 379.3 to 495.7
     - 281.3 to 322.9
     - 350
   * - ``clk`` register skew at SS / FF (ps)
     - 116.4 / 98.1
     - 41.7 / 32.2
     - 60 / 60
   * - SRAM pins from the register mean at SS / FF (ps)
     - mean 17.3 / 0.5
     - at most 18.0 / 12.9
     - 20 / 20
   * - worst clock net slew at TT (ps)
     - 178 on a trunk net (first build)
     - 60.2 on a tap net
     - 60
   * - ``hclk`` register skew at SS / FF (ps)
     - 31.2 / 21.9
     - 43.4 / 25.1
     - 31.2
   * - ``clk`` buffers and dummy loads
     - 709 and 128
     - 491 and 0
     -
   * - levels from the pin to the registers
     - 8 to 12
     - 7 to 9
     -

The ``clk`` tree meets its insertion, skew and SRAM targets after routing.
Two targets are missed: one tap net is 0.2 ps over the 60 ps slew limit at
TT, and the ``hclk`` skew grew from 30.2 ps on the tree stage's estimate to
43.4 ps at SS after routing. Both stand as pending rows. The figures come
from the flow's own extraction of a database that the ECO stage has not
repaired (hold is -3.4 ps there), so they are not sign-off figures.

Ten worst setup paths
---------------------

At SS on the flow's SPEF, launch is the launching register's late clock
arrival and capture the capturing register's early one, both from the
pin, as the timer uses them. Release 1.2, rebuilt in the run of a730661::

    rank     slack    launch   capture  startpoint -> endpoint
    1         29.8     489.1     352.6  u_forward/surv_state[4]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[57]$_DFF_P_/D
    2         30.2     489.1     352.5  u_forward/surv_state[4]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[56]$_DFF_P_/D
    3         36.4     412.6     351.3  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[296]$_DFF_P_/D
    4         37.2     489.1     352.8  u_forward/surv_state[4]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[58]$_DFF_P_/D
    5         38.5     412.6     350.7  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[217]$_DFF_P_/D
    6         38.6     453.5     353.4  u_forward/u_branch_metric/bank_q$_DFF_P_/QN -> u_forward/u_branch_metric/branch[259]$_DFF_P_/D
    7         41.3     412.6     357.0  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[297]$_DFF_P_/D
    8         44.2     453.5     352.5  u_forward/u_branch_metric/bank_q$_DFF_P_/QN -> u_forward/u_branch_metric/branch[349]$_DFF_P_/D
    9         44.4     453.5     355.7  u_forward/u_branch_metric/bank_q$_DFF_P_/QN -> u_forward/u_branch_metric/branch[141]$_DFF_P_/D
    10        45.8     453.5     352.2  u_forward/u_branch_metric/bank_q$_DFF_P_/QN -> u_forward/u_branch_metric/branch[296]$_DFF_P_/D

In release 1.2 the worst paths launch 60 to 136 ps later than they
capture, the spread of the release 1.1 tree. Release 1.3, on the routed database of cf609b3 before its ECO stage::

    rank     slack    launch   capture  startpoint -> endpoint
    1         47.3     315.1     243.0  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[401]$_DFF_P_/D
    2         50.0     315.1     242.3  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[204]$_DFF_P_/D
    3         50.2     315.1     243.2  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[152]$_DFF_P_/D
    4         52.7     315.1     242.7  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[334]$_DFF_P_/D
    5         53.4     299.1     248.2  u_forward/surv_state[4]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[41]$_DFF_P_/D
    6         54.3     315.1     242.6  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[154]$_DFF_P_/D
    7         58.2     315.1     243.6  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[402]$_DFF_P_/D
    8         59.4     315.1     243.4  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[230]$_DFF_P_/D
    9         59.4     315.1     242.6  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[336]$_DFF_P_/D
    10        59.9     315.1     242.4  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[386]$_DFF_P_/D

The worst path gains 17.5 ps, and its launch and capture arrivals are 72 ps
apart against 136 ps in release 1.2.

On the routed ECO database of the build of 1969d1a, with its own SPEF::

    rank     slack    launch   capture  startpoint -> endpoint
    1         51.3     288.5     241.8  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[63]$_DFF_P_/D
    2         54.4     278.8     239.1  u_forward/surv_state[9]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[86]$_DFF_P_/D
    3         54.9     288.5     240.7  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[61]$_DFF_P_/D
    4         60.0     278.8     238.8  u_forward/surv_state[9]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[88]$_DFF_P_/D
    5         61.2     288.5     241.6  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[373]$_DFF_P_/D
    6         61.7     288.5     240.8  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[374]$_DFF_P_/D
    7         63.5     278.8     243.6  u_forward/surv_state[9]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[87]$_DFF_P_/D
    8         64.3     288.5     242.6  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[269]$_DFF_P_/D
    9         64.8     288.5     241.3  u_backward/u_branch_metric/bank_q$_DFF_P_/QN -> u_backward/u_branch_metric/branch[375]$_DFF_P_/D
    10        65.0     278.5     229.1  u_forward/surv_state[12]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[118]$_DFF_P_/D

The worst path is +51.3 ps, and its launch and capture arrivals are 47 ps
apart.

On the routed ECO database of the build of c82b453, with its own SPEF
(the rebuilt release 1.2 of the same run gave the release 1.2 table above
again, path for path)::

    rank     slack    launch   capture  startpoint -> endpoint
    1         52.9     284.8     231.9  u_forward/surv_state[12]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[118]$_DFF_P_/D
    2         53.1     287.0     238.9  u_backward/u_branch_metric/branch_first$_SDFF_PN0_/QN -> u_backward/cand_metric_q[87]$_DFF_P_/D
    3         56.1     285.1     243.9  u_forward/surv_state[9]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[86]$_DFF_P_/D
    4         56.7     287.0     239.4  u_backward/u_branch_metric/branch_first$_SDFF_PN0_/QN -> u_backward/cand_metric_q[85]$_DFF_P_/D
    5         57.4     287.0     240.4  u_backward/u_branch_metric/branch_first$_SDFF_PN0_/QN -> u_backward/cand_metric_q[86]$_DFF_P_/D
    6         58.2     287.0     240.1  u_backward/u_branch_metric/branch_first$_SDFF_PN0_/QN -> u_backward/cand_metric_q[42]$_DFF_P_/D
    7         61.2     285.1     245.8  u_forward/surv_state[9]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[87]$_DFF_P_/D
    8         61.4     285.1     243.4  u_forward/surv_state[9]$_SDFF_PN1_/QN -> u_forward/cand_metric_q[88]$_DFF_P_/D
    9         65.2     287.0     238.8  u_backward/u_branch_metric/branch_first$_SDFF_PN0_/QN -> u_backward/cand_metric_q[88]$_DFF_P_/D
    10        67.0     287.0     240.8  u_backward/u_branch_metric/branch_first$_SDFF_PN0_/QN -> u_backward/cand_metric_q[84]$_DFF_P_/D

The worst path is +52.9 ps, and its launch and capture arrivals are 53 ps
apart.

Liberty margin on the ``ahb_hwrite`` setup arc
----------------------------------------------

The release 1.2 hand-off's Liberty check passed with its worst optimism at
-1.80 ps (SS) and -1.82 ps (FF), both on the falling ``ahb_hwrite`` setup
arc. We traced it on the databases of the clean run of 555188f with their
own SPEF, in OpenROAD with the platform's libraries, as the check does.
The model is exact: the arc is a scalar (328.05 ps at SS, 155.65 ps at FF)
equal to the flat timing on the model's basis, from the same endpoint
(``u_ahb_regs/ahb_hrdata[8]$_SDFF_PN0_/D``). The margin is spent by the
chip's recipe. The fixed ``hclk`` setup uncertainty of the integration
notes (45 ps at SS, 25 ps at FF) stands in for what sign-off adds on this
arc: the ``BUFx2`` driving cell at the input and 5% OCV, late on the data
and early on the capture clock. The OCV part grows with the path, and the
REVISION term of release 1.2 made this path 116.2 ps longer at SS and
57.3 ps longer at FF (the ``ahb_hwrite`` inverter drives a second load,
6.08 fF against 0.61 fF, and the read mux output reaches D through two
spare gates on ECO wiring, 62.2 ps against 10.9 ps).

.. list-table::
   :header-rows: 1

   * - corner, release
     - data (ps)
     - basis
     - sign-off
     - driving cell
     - data OCV
     - clock OCV
     - optimism
   * - SS, 1.1
     - 384.10
     - 222.77
     - 260.04
     - 7.73
     - 19.59
     - 9.95
     - -7.73
   * - SS, 1.2
     - 500.28
     - 328.05
     - 371.25
     - 7.85
     - 25.40
     - 9.95
     - -1.80
   * - FF, 1.1
     - 210.30
     - 106.95
     - 127.33
     - 3.68
     - 10.70
     - 6.00
     - -4.62
   * - FF, 1.2
     - 263.98
     - 155.65
     - 178.83
     - 3.71
     - 13.39
     - 6.09
     - -1.82

Release 1.3 builds the REVISION read from the revision cells into the
read mux at synthesis, so the term's spare gates and ECO wiring are gone
from this path. The figures use the flow's SPEF and the platform's
libraries, not sign-off's own extraction.

Not done or not checked
-----------------------

- The build of c82b453 ran the whole ``make signoff`` target, but not
  from an empty build folder: synthesis, floorplan and placement were
  taken from the build of 1969d1a after their stage hashes came out equal,
  and the tree stage ran on its own just before. Its placement comes from
  the fresh clone of a6b2235, so the chain starts from synthesis in an
  empty build folder, but no single ``make signoff`` has yet taken release
  1.3 from an empty build folder to a signed-off database.
- In that build ``check-spares`` failed for want of the placement report
  that was not copied, and passed on a rerun on the same database.
- ``check-spare-tracks`` fails on 40 pins (pending). M2 obstructions over
  the spare pins during routing were tried in release 1.3's first builds
  and left the router with 427 violations (design review row J12). A
  trial in the ECO stage is in the section Spare tracks in the ECO stage
  (trial); it did not converge, and its script is not in the tree.
- The register skew of ``clk`` rose from 38.7 to 47.9 ps with the SRAM
  taps, and the slowest clock net is 57.2 ps at TT; the cause of either
  rise was not traced.
- The build of 1969d1a ran the release 1.3 steps of ``make signoff``, not
  the whole target: its stages up to the routed database ran at a6b2235
  (inputs equal to those of 1969d1a by stage hashes), and the ECO stage
  onward ran at 1969d1a.
- The revision bit flip (``make revision-flip``) has not been run, so the
  masks that one bit changes (M1, V1 and M2 expected) are not measured
  (design review row J1).
- The release 1.2 ECO gives undecided outputs 5 s of Yices each, so a
  loaded machine could rebuild a different release 1.2 (row J3). The run of
  a730661 rebuilt it equal to its digest next to two other builds.
- The ECO stage now routes every signal wire again, about an hour here; a
  smaller reroute stopped on ``DRT-1231`` in every attempt.
- Kept open as listed for this release: SDCs read in OpenROAD only, and the
  upper wiring of touched nets routed again in a metal ECO (row G2).
