Release 1.2
===========

Release 1.2 changes the pilot words to ``32'h5A827999`` on rail I and
``32'h6ED9EBA1`` on rail Q and adds the read-only REVISION register at
0x3F8 (0x00000102; release 1.1 reads 0 there), as a metal-only ECO on the
routed database of release 1.1 and its spare cells. The RTL and testbench
change is ``eco/release_1.2.patch``, applied to a copy of the frozen
sources, and the ECO is the scripted stage ``make metal-eco``
(specification, Metal-only ECO).

Every figure below comes from one ``make signoff THREADS=8`` of commit
555188f in a fresh clone with an empty build folder: 178 minutes, exit 0,
bad-input checks included. ``make -j4 handoff`` then ran in the same clone
on that run's ECO database. Commits after 555188f change only documentation,
run records, the picture and ``runs/signoff.csv``; no build input. The
clone's parent folder held the locked limits, so ``lock`` was judged.

Release 1.2 is **signed off**: SIGNOFF PASS, with nothing pending. The
records of the earlier release 1.2 runs (ba61a09, 8f77e31) are the earlier
versions of this file.

Sign-off
--------

Release 1.1 from its own sources::

    layer-digest: all 43 layers equal to signoff/release_1.1_layers.txt (51.0 s)
    SIGNOFF PASS ftnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final checks: 18 passed, 0 failed
    base-digest-bad: 90/0 hash differs, no other layer

Its recorded figures (setup +30.3 ps, hold +9.1 ps, power 70.37 mW, wire
572,497 um, 67,281 synthesized cells) are equal to those that the clean run
of 8f77e31 recorded: ``--record`` rewrote ``runs/signoff.csv`` and no
``ftnr`` row changed. ``record`` itself reports "written, not compared"
under ``--record``, so the comparison is the diff of the committed file.

Release 1.2 on ``8_metal_eco``::

    check_patch_drive: 141 nets, 0 with an estimated far-pin slew over 320 ps
    check_patch_function: 14 changed registers, 0 differ
    patch-drive-bad: the long net is stopped
    patch-function-bad: the moved load is caught
    SIGNOFF PASS ftnr-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    final checks: 18 passed, 0 failed
    changed layers: 9
    mask-list-bad: 90/0 changed by 15.1160 um2, no other layer

``frozen`` holds ``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order``, ``outline`` and the layers V5, M6, V6, M7, V7, M8,
V8 and M9, each with 0 changes: 0 cells added, removed, resized or moved,
251 nets rerouted (163 routed, 88 removed with their swept drivers).
``routing``: 0 of 69,849 signal nets open, 0 violations, 0 shorts.
``equiv``: 7,748 of 7,748 registers and 48 of 48 outputs proved equal to
the resynthesized release 1.2 RTL. ``bench`` (16 items) passes on the
release 1.2 RTL and ``gatesim`` (24 items) on its synthesized netlist and
the ECO netlist, each from three random starts and all ones. ``lvs``,
``drc``, ``mutants``, ``coverage``, ``faults``, ``ir`` and ``power`` pass.
The ``drc`` deck ran 258 rules on 76 of the die's 378 windows (sign-off's
own sample), and 45,108 markers in 17 rule classes that stock blocks break
too are not judged; the deck was not run on the other windows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - 8f77e31 (clean run)
     - 555188f (this run)
   * - pilot lookup
     - behind ``s1_pilot``, in stage E+1: an inverter pair and five or six
       x1 spares in front of the unchanged adder
     - ahead of ``s1_pilot``, in stage E0, from ``in_pilot[4:0]`` and
       ``in_rail``; the adder reads ``s1_pilot`` through an inverter pair
   * - changed registers
     - 9
     - 14: the five ``s1_pilot``, ``s2_desired[8:2]``, ``ahb_hrdata[8]``
       and ``ahb_hrdata[1]``
   * - spares used
     - 120
     - 100: INVx4 28, NOR2x2 16, OAI21x1 14, AOI21x1 13, AOI22x1 11,
       NAND2x2 9, OAI22x1 9
   * - gates swept (tied low)
     - not in its record
     - 88: 87 gates of the old lookup behind ``s1_pilot`` (4 of them
       placement buffers) and the inverter that fed ``s1_pilot[1]``
   * - nets routed
     - 177
     - 163 (100 new, 41 existing, 22 tie nets)
   * - new wiring
     - 6,720 um on M2 to M5 (M5 217 um), 1,409 VIA12 landings
     - 5,175 um on M2 to M5 (M2 1,258, M3 2,009, M4 1,699, M5 208), 1,267
       VIA12 landings, no M1 wire
   * - setup, worst (SS, sign-off)
     - -64.1 ps, ``s1_pilot[4]`` to ``s2_desired[8]``, 4 endpoints
     - +29.8 ps, ``u_forward/surv_state[4]`` to ``cand_metric_q[57]`` (a
       release 1.1 path; the pilot paths have over 500 ps, below)
   * - hold, worst (FF, sign-off)
     - +9.1 ps
     - +2.4 ps, ``ahb_hwrite`` to ``u_ahb_regs/ahb_hrdata[8]`` (the
       REVISION term)
   * - slew, worst (SS, sign-off)
     - 424 ps on 4 patch pins (limit 320)
     - 287.9 ps at ``u_window_ctrl/place4859/A`` (not a patch net); the
       worst patch net 286.9 ps (flow extraction)
   * - capacitance, worst (sign-off)
     - not in its record
     - 16.55 fF of 23.04 at ``u_combiner/_08271_/Y`` (not a patch net)
   * - line-end markers repaired
     - 86 in 55 nets
     - 76 in 46 nets, 0 left, 0 other nets changed
   * - ``frozen`` layers
     - V5 to M9, passed
     - V5 to M9, passed
   * - power (TT workload)
     - 70.22 mW
     - 70.20 mW
   * - sign-off
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF PASS (30 checks)

The cause of the setup miss was the place of the lookup, not its mapping:
the three earlier attempts mapped and placed a patch in stage E+1, where
the release 1.1 pilot paths had 340 ps, and the patch's inverter pair and
five or six x1 spares took about 400 ps. Release 1.2 looks the pilot
symbols up a cycle earlier, where the path from the input unit to
``s1_pilot`` had over a nanosecond (specification, Metal-only ECO).

Timing through the patch
------------------------

``flow/report_pilot_paths.tcl`` times the two stages on the routed,
extracted databases (the flow's extraction, slow and fast corners), for
release 1.1 on ``7_eco`` and release 1.2 on ``8_metal_eco``, in ps; the
worst endpoint of each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - check
     - release 1.1
     - release 1.2
   * - E0 (``in_pilot``, ``in_rail`` to ``s1_pilot``)
     - setup, slow
     - +1,047.1 (``s1_pilot[4]``)
     - +515.5 (``s1_pilot[0]``)
   * - E+1 (``s1_pilot`` to ``s2_desired``)
     - setup, slow
     - +340.2 (``s2_desired[8]``)
     - +529.3 (``s2_desired[8]``)
   * - E0
     - hold, fast
     - +33.1 (``s1_pilot[0]``)
     - +94.7 (``s1_pilot[0]``)
   * - E+1
     - hold, fast
     - +126.2 (``s2_desired[7]``)
     - +89.6 (``s2_desired[8]``)

The release 1.2 E0 path: ``in_rail`` QN (10 loads), two INVx4, NOR2x2,
AOI21x1, AOI21x1, AOI22x1, AOI22x1 into ``s1_pilot[0]`` D, arriving at
1,071 ps. The E+1 path: ``s1_pilot[4]`` QN, two INVx4, then the unchanged
adder, arriving at 1,052 ps.

Patch nets (``8_metal_eco_patch_nets.txt``, 163 nets, flow extraction at
the slow corner): worst slew 286.9 ps on ``net3`` (a port buffer's BUFx2
net that gained one patch input; 12 pins, 31.1 fF), then 253.8 ps on
``eco_c0_x1_n`` (INVx4, 10 pins, 103.7 um, 38.7 fF), 228.0 ps on
``eco_c0_004`` (OAI22x1, 60.4 um) and 224.6 ps on ``eco_t0_09`` (NOR2x2,
76.2 um). The largest load is on the tie nets (``spare_3_3_low``, 173 pins,
108 fF, 116 ps), which hold a constant. Sign-off's electrical check, on
every pin of the block, passes at every corner and mode.

ECO stage
---------

The stage is scripted end to end (``make metal-eco``); no list or netlist
was edited by hand. The 14 changed registers fall into three parts: the
five ``s1_pilot`` flops, whose new next state is a function of the six
``in_pilot[4:0]`` and ``in_rail`` bits (the new lookup); the seven
``s2_desired`` flops, whose cut at the adder's inputs finds single
``s1_pilot`` bits, so that the adder's inputs are wired to ``s1_pilot``
through an inverter pair; and the two read data bits of the REVISION
term. 24 placement variants were mapped and timed with
placement parasitics, from +424.3 to +545.4 ps on the patch; one (.15)
failed the drive check and was dropped; .13 (+545.4 ps) was kept.

Drive check before routing (``8_1_patch_drive.txt``): 141 nets, each with
its own driver, pin load and pin places, against the longest wire that its
driver can drive within 320 ps at SS with that load; 0 over. The model's
worst estimate was 306.7 ps on ``eco_c0_x1_n`` (extracted after routing:
253.8 ps). Its bad input (``tests/cases/patch_drive_long_net.edits``, an
AOI21x1 driving 158 um) was stopped at 427 ps.

Function check before routing (``8_1_patch_function.txt``): the next state
of the 14 changed registers in the patched netlist against the changed
design over 512 random lanes, 0 differ. Its bad input (one patch load
moved to another patch net) was caught: ``s1_pilot[0]`` differed in 276 of
512 lanes.

Route (``eco_route.txt``): 163 nets listed and routed with 69,600 nets
held, 0 router violations, 0 listed nets open, 0 instances changed, 0
other nets changed, 0 block vias added; new vias M1-M2 1,267, M2-M3 3,381,
M3-M4 2,032, M4-M5 453. The repair found 77 Corner Spacing markers on
listed nets, repaired 76 (65 line ends extended, 11 end patches dropped),
one went with a nearby repair, and none was left; one Corner Spacing on M3
was found after repair and not again in its own box, and sign-off's
``routing`` and ``drc`` found none. Three touched nets had M5
wiring and are routed again (``8_1_patch_upper_nets.txt``: ``net7``,
``u_ahb_regs/_1380_``, ``u_prefilter/_00117_``), so V4 and M5 change.

Existing nets that the patch changed, 41 in all, none a clock net (their
drivers are flops' QN, inverters, port buffers and AHB decode gates; the
clock tree's nets are in no list, and ``frozen`` ``clock_tree`` passed):

- ``in_pilot[4:0]`` and ``in_rail`` flop outputs (``u_input/_021_`` to
  ``_025_``, ``u_input/_010_``): each gains one INVx4 input of the new
  lookup; ``_022_`` also loses the swept inverter that fed
  ``s1_pilot[1]``.
- ``in_pilot[0]``, ``[2]``, ``[3]``, ``[4]`` (INVx1 outputs): each loses
  its ``s1_pilot`` D pin, which now takes the lookup's output; their other
  loads stay.
- The five ``s1_pilot`` QN nets (``u_prefilter/_01687_``, ``_01686_``,
  ``_01685_``, ``_00116_``, ``_00117_``): each gains one INVx4 input, the
  first of the pair that feeds the adder, and loses the old lookup's gates
  (``_00117_``, 11) or a placement buffer (the other four), which are
  swept.
- ``s1_rail`` QN (``u_prefilter/pilot_word[16]``) and its inverter's
  output (``u_prefilter/_03761_``): lose 5 and 10 gates of the old lookup;
  their other loads stay.
- 24 nets of the AHB slave: 16 buffered port nets (``net1``, ``net3``,
  ``net4``, ``net7``, ``net12``, ``net13``, ``net15``, ``net17``,
  ``net18``, ``net34``, ``net5051``, ``net5054``, ``net6636``,
  ``net6698``, ``net6976``, ``net7105``) and 6 decode nets
  (``u_ahb_regs/_0013_``, ``_1564_``, ``_1566_``, ``_1614_``, ``_1663_``,
  ``net5046``) each gain one input of the REVISION term; the old read data
  nets of bits 8 and 1 (``u_ahb_regs/_1380_``, ``_3040_``) move their flop's
  D pin to the term's output and feed the term.
- The 22 tie nets gain the inputs of the swept gates.

Masks
-----

``make mask-list`` (XOR of ``7_eco.gds`` and ``8_metal_eco.gds``, in um2):
M1 0.08 (via landings, 445 polygons), V1 0.43, M2 25.87, V2 1.43, M3
40.19, V3 0.98, M4 48.18, V4 0.26, M5 5.27; every other layer, V5 to M9
and every pin and label layer, unchanged. ``make base-digest`` found all 43
layers of the rebuilt ``7_eco.gds`` equal to the committed digest of the
release 1.1 GDS (``signoff/release_1.1_layers.txt``, generated from the
release 1.1 GDS of the clean run of 8f77e31), so the ECO's base is that
GDS, layer by layer.

Hand-off
--------

``make -j4 handoff`` ran in the same clone on ``8_metal_eco`` with the
sign-off run's parasitics and Liberty copies (``HANDOFF_SIGNOFF`` of
``build/signoff/release_1.2``), exit 0::

    handoff-liberty: ss pass, 84 arcs, worst optimism with the chip derates -1.80 ps, worst difference on the model's basis 0.00 ps
    handoff-liberty: ff pass, 84 arcs, worst optimism with the chip derates -1.82 ps, worst difference on the model's basis 0.01 ps
    handoff-sdc: ftnr_func_ss.sdc pass    (224 port slacks, worst difference 0.0005 ps)
    handoff-sdc: ftnr_func_ff.sdc pass    (224 port slacks, worst difference 0.0001 ps)
    handoff-sdc: ftnr_shift_ss.sdc pass   (248 port slacks, worst difference 0.0005 ps)
    handoff-sdc: ftnr_shift_ff.sdc pass   (248 port slacks, worst difference 0.0009 ps)

The LEF has 147 signal pins on M4 and M5 and the supply pins on M9; the
netlist has 69,903 instances (167,755 with fill, decap and taps); the pin
and macro tables did not change. Each Liberty model is written in a
session of its own corner: the FF model's clock-to-output on ``llr_i[0]``
is 266.8 ps, against 446.9 ps at SS. The margin of the Liberty check is
1.80 ps at SS and 1.82 ps at FF, against 5.52 and 2.65 ps for release 1.1.

What failed or went unchecked
-----------------------------

- Hold at FF is +2.4 ps on ``ahb_hwrite`` to ``ahb_hrdata[8]`` (the
  REVISION term's input side), against +9.1 ps in release 1.1. It passes,
  but the margin is thin, and a chip that adds hold uncertainty at the
  block's pins must judge it with the hand-off views.
- The free-track screen covers spare outputs only, not inputs that leave
  their tie net (design review row H4). No short was found at an input.
- The upper wiring of touched nets is routed again rather than kept
  (design review row G2): M5 and V4 change on three nets.
- The Liberty check's margin fell to 1.80 ps at SS and 1.82 ps at FF
  (release 1.1: 5.52 and 2.65 ps), both on the falling setup arc of
  ``ahb_hwrite``, which the REVISION term reads. It passes; why the chip's
  derates cover this arc by less than before was not traced.
- ``record`` compares nothing under ``--record``; the release 1.1 figures
  were compared with the committed file by its diff, as above.
- The pilot path figures are from the flow's extraction, not sign-off's;
  sign-off judged every path and found the worst elsewhere.
- Kept open for a later base-layer release: the ``clk`` trunk slew (178
  ps at TT, no non-default rule, 13 levels), clock gates not moved to their
  sinks, the FF Liberty margin of 2.6 ps, the SDCs read in OpenROAD only,
  the ECO route's listed-pin retry (``DRT-1231``), spares whose pins are
  not landed above M1, no MUX2 in the spare mix, and the upper wiring of
  touched nets routed again rather than kept (design review row G2).
