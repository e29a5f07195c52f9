Runs
====

Each run of the block flow that decided something has a record beside this
file. Timing is at the SS corner (WC libraries, 0.63 V, 100 C) with 5% OCV
and the SDC's uncertainty. Up to placement the clocks are ideal and wires
are estimated from the placement. The SRAM models have a typical view only,
so every figure on a macro path is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `First synthesis <first_synthesis.rst>`_ (M = 4)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 17,561
   * - `First placement <first_placement.rst>`_, supplies open
     - placement, CI checks failed
     - 0
     - 0
     - -7.3
     - not run
     - not run
     - 18,016
   * - `First placement <first_placement.rst>`_, scan_en unbuffered
     - placement
     - 0
     - 0
     - +1.9
     - 0
     - not run
     - 18,041
   * - `First placement <first_placement.rst>`_, flow SDC
     - placement
     - 0
     - 0
     - -4.9
     - 0
     - not run
     - 18,035
   * - `First route <first_route.rst>`_, SRAM pins off their gates
     - clock tree, stopped in hold repair
     - -151
     - -669
     - -499
     - not run
     - not run
     - not kept
   * - `First route <first_route.rst>`_, SRAMs on their gates
     - global route, 6 slew violations
     - 0 (+66)
     - 0
     - +6.9
     - 0
     - not run
     - 18,816
   * - `First route <first_route.rst>`_, hold margin 8 ps
     - final, 58 slew violations
     - 0 (+20)
     - 0
     - +0.1
     - 0
     - 0
     - 18,816
   * - `First route <first_route.rst>`_, hold margin 15 ps
     - global route, stopped in detailed route
     - 0 (+36)
     - 0
     - +14.2
     - 0
     - not run
     - 18,963
   * - `First route <first_route.rst>`_, setup margin 50 ps
     - final, 33 slew violations
     - 0 (+8.7)
     - 0
     - +7.1
     - 0
     - 0
     - 18,963
   * - `ECO <eco.rst>`_, slew and scan_out buffers
     - ECO, no slew violations
     - 0 (+23.6)
     - 0
     - +7.0
     - not reported
     - 0
     - 18,965
   * - `First sign-off <first_signoff.rst>`_, signoff run on the final
       database
     - sign-off, electrical open
     - 0 (+8.7)
     - 0
     - +7.1
     - 0
     - 0
     - 18,903

   * - `Closure <closure.rst>`_, trial placement with a fanout limit of 24
     - placement
     - -60.8
     - -1,414
     - +2.1
     - not run
     - not run
     - not kept
   * - `Closure <closure.rst>`_, trial placement with the 256 ps slew limit
     - placement, then clock tree
     - 0 (+89.6)
     - 0
     - +2.1
     - not run
     - not run
     - not kept
   * - `Clean sign-off <clean_signoff.rst>`_, first run (8308d5b)
     - sign-off passed, 4 own checks failed
     - 0 (+15.2)
     - 0
     - +5.0
     - 0
     - 0
     - 18,480
   * - `Clean sign-off <clean_signoff.rst>`_, second run (825c07f)
     - sign-off failed on clock slew at TT
     - 0 (+29.2)
     - 0
     - +9.9
     - 0
     - 0
     - 18,387
   * - `Clean sign-off <clean_signoff.rst>`_, third run (734e5e0, release 1.0)
     - sign-off passed, skew check failed
     - 0 (+27.8)
     - 0
     - +9.7
     - 0
     - 0
     - 18,481
   * - `Clock tree <clock_tree.rst>`_, first build (34486ad)
     - stopped in the tree stage on the spare flops' tied clocks
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - `Clock tree <clock_tree.rst>`_, first build with the spare fix
     - sign-off failed on clock slew at TT
     - 0 (+27.5)
     - 0
     - +9.6
     - 0
     - 0
     - 18,530
   * - `Clock tree <clock_tree.rst>`_, every clock net split at TT
     - tree stage, stopped (latest sink +125 ps)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - `Clock tree <clock_tree.rst>`_, far sinks capped at the cluster size
     - tree stage, stopped (792 delay buffers)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
   * - `Clock tree <clock_tree.rst>`_, leaves split at TT
     - final (flow extraction)
     - 0 (+12.1)
     - 0
     - +0.5
     - 0
     - 0
     - 18,585
   * - `Release 1.1 <release_1.1.rst>`_ (43aa8b7)
     - sign-off passed, every own check passed
     - 0 (+30.3)
     - 0
     - +9.1
     - 0
     - 0
     - 18,534
   * - `Release 1.2 <release_1.2.rst>`_, first ECO build (on a clean build of 8a878ec)
     - ECO sign-off failed on frozen, routing, drc and record
     - 0 (+8.9)
     - 0
     - +9.1
     - 0
     - 33 markers by sign-off
     - 18,534
   * - `Release 1.2 <release_1.2.rst>`_ (ba61a09), release 1.1 layer
     - sign-off passed, every own check passed
     - 0 (+30.3)
     - 0
     - +9.1
     - 0
     - 0
     - 18,534
   * - `Release 1.2 <release_1.2.rst>`_ (ba61a09), metal ECO
     - ECO sign-off open (frozen, routing, drc)
     - 0 (+8.9)
     - 0
     - +9.1
     - 0
     - 33 markers by sign-off
     - 18,534
   * - Release 1.2 (8f77e31, clean run), metal ECO with the lookup behind
       ``s1_pilot``
     - ECO sign-off failed on slack and electrical
     - -64.1
     - -180
     - +9.1
     - 0
     - 0
     - 18,534
   * - `Release 1.2 <release_1.2.rst>`_ (555188f, clean run), release 1.1
       layer
     - sign-off passed, every own check passed
     - 0 (+30.3)
     - 0
     - +9.1
     - 0
     - 0
     - 18,534
   * - `Release 1.2 <release_1.2.rst>`_ (555188f, clean run), metal ECO
       with the lookup ahead of ``s1_pilot``
     - ECO sign-off passed, every own check passed, hand-off built
     - 0 (+29.8)
     - 0
     - +2.4
     - 0
     - 0
     - 18,534
   * - `Release 1.3 <release_1.3.rst>`_ (a730661, clean run)
     - releases 1.1 and 1.2 rebuilt equal to their digests and signed off;
       release 1.3 detailed route stopped at its 10th iteration (M2
       obstructions at the spares)
     - 0 (+65.1, global route)
     - 0
     - +15.0 (global route)
     - 0
     - 435 (stopped)
     - 18,580
   * - `Release 1.3 <release_1.3.rst>`_ (2ed1c3f, from global route on)
     - detailed route stopped at its 11th iteration (double-width trunk
       rule)
     - 0 (+67.8, global route)
     - 0
     - +14.6 (global route)
     - 0
     - 138 (stopped)
     - 18,574
   * - `Release 1.3 <release_1.3.rst>`_ (cf609b3, from the clock tree
       stage on)
     - routed and extracted before the ECO stage, no sign-off
     - 0 (+47.3)
     - 0
     - -3.4
     - 0
     - 0
     - 18,574
   * - `Release 1.3 <release_1.3.rst>`_ (83e5003, clean run)
     - routed; ECO stage failed in three attempts (``DRT-1231``), no
       sign-off of the layout
     - 0 (+46.7)
     - 0
     - +8.6
     - 0
     - 0
     - 18,596
   * - `Release 1.3 <release_1.3.rst>`_ (a6b2235, fresh clone; ECO stage and
       sign-off of 1969d1a)
     - routed ECO database, SIGNOFF PASS; own checks 18 of 20 (SRAM clock
       offset and spare tracks pending)
     - 0 (+51.3)
     - 0
     - +8.8
     - 0
     - 0
     - 18,588
   * - `Release 1.3 <release_1.3.rst>`_ (c82b453, ``make signoff`` from the
       placement of the build of 1969d1a)
     - routed ECO database, SIGNOFF PASS; releases 1.1 and 1.2 rebuilt
       equal to their digests and signed off; own checks 19 of 20 (spare
       tracks pending)
     - 0 (+52.9)
     - 0
     - +10.5
     - 0
     - 0
     - 18,593
   * - `Release 1.3 <release_1.3.rst>`_ (c82b453, ECO stage trial with M2
       obstructions at the spare pins)
     - ECO detailed route stopped at its 7th iteration, 51 shorts of tie
       nets against the obstructions
     - not timed
     - not timed
     - not timed
     - not measured
     - 55 (stopped)
     - not measured

Area is cell and macro area as placed (the first row is the synthesized
netlist before scan). Hold is the worst hold slack before the clock tree,
where no hold repair has run yet. From the clock tree on, the stages time
the SS and FF corners together with propagated clocks, hold is the worst
at either corner (FF after repair), and WNS gives the worst setup slack in
parentheses where it is positive. DRC is the router's own count after
detailed routing. The final rows are timed on the extracted SPEF, read for
each corner. The clean runs give sign-off's own figures, worst over modes
and corners, and the area as placed in the ECO database.

The floorplan check was seen to fail on a mirrored macro
(`Floorplan check <floorplan_check.rst>`_), and each CI check of the place
stage on its own bad input (`CI checks <ci_checks.rst>`_).
