Release 1.1
===========

Release 1.1 is a new base-layer release of the release 1.0 RTL. It brings
the clock tree inside the project's skew limit and the clock slew limit,
carries 864 spare cells for metal-only changes, and writes hand-off models
and SDCs that stand alone. It rests on one ``make signoff`` of commit
43aa8b7 in a fresh clone, with an empty build folder, on 8 threads. The
clone's parent folder holds the project's locked limits, so ``lock`` was
judged. The commits after 43aa8b7 change only documents, run records,
pictures, ``runs/signoff.csv`` (written by that run's ``--record``) and
``signoff/pending``.

Sign-off
--------

``signoff run signoff/ftnr.toml --record`` on that run's ``7_eco`` database
and GDS::

    SIGNOFF PASS ftnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same database (``make final-checks``)::

    final checks: 18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``check-macros``, ``check-macros-gds``
     - pass, 14 macros of the release in the database and the GDS
   * - ``check-slvt``
     - pass
   * - ``check-scan``
     - pass, 12 chains shift
   * - ``check-reset-x``
     - pass
   * - ``check-clock-tree``
     - pass, ``clk`` register skew 116.4 ps at SS and 98.1 at FF, ``hclk``
       31.2 and 21.9, limit 125
   * - ``check-corner-arcs``
     - pass, no cell with unmatched arcs
   * - ``check-exceptions``
     - pass, 2,488 excepted endpoints in func and 2,464 in shift, every one
       in an allowed class
   * - ``check-spares``
     - pass, 864 spares in 72 groups, fixed, tied low and unconnected
   * - ``bench-random``
     - pass, 48 RTL runs (12 cases from 4 random starts)
   * - bad inputs of each check
     - every check failed on its own bad input

The ECO's first detailed route stopped on a pin that no edit touched::

    [ERROR DRT-1231] Pin u_backward/u_branch_metric/branch\[374\]$_DFF_P_/D does not have access point

The stage listed the pin and the second attempt, with the wires around it
removed, routed clean. That is one retry, as in release 1.0, on another pin
(release 1.0 stopped on ``u_ahb_regs/snapshot[171]`` SE). The ECO stage took
32.1 minutes with both attempts.

Hand-off
--------

``make handoff`` on that run's ``7_eco.odb``, SPEF and GDS, 17 minutes at
4 threads, then ``make handoff-bad-inputs``::

    handoff-gds: pass
    handoff-lef: pass
    handoff-liberty: ss pass, 84 arcs, worst optimism with the chip derates -5.52 ps, worst difference on the model's basis 0.01 ps
    handoff-liberty: ff pass, 84 arcs, worst optimism with the chip derates -2.64 ps, worst difference on the model's basis 0.00 ps
    handoff-sdc: ftnr_func_ss.sdc pass
    handoff-sdc: ftnr_func_ff.sdc pass
    handoff-sdc: ftnr_shift_ss.sdc pass
    handoff-sdc: ftnr_shift_ff.sdc pass
    handoff-bad-inputs: every check failed on its bad input

The Liberty check compares one bit of every bus and every single-bit port,
setup, hold and clock-to-output, at SS and FF, and fails a model that is
more than 1 ps better for the chip than the block's sign-off timing with the
derates of the integration notes applied (section Timing models). The
models carry no derate, since ``write_timing_model`` leaves
``set_timing_derate`` out (`Hand-off views <handoff_views.rst>`_). Each SDC
was read with the sign-off command's files out of sight and gave the port
slacks of sign-off within 0.001 ps (224 to 248 port slacks a mode and
corner). The FF margin of 2.6 ps is small, and the SDCs were read in
OpenROAD only.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (734e5e0)
     - release 1.1 (43aa8b7)
   * - setup slack, worst (ps)
     - +27.8
     - +30.3
   * - hold slack, worst (ps)
     - +9.7
     - +9.1
   * - shift mode setup at SS (ps)
     - +639
     - +642
   * - worst signal slew (ps, limit 320)
     - 307
     - 288 (``u_window_ctrl/place4859/A`` at SS)
   * - worst clock pin slew at TT (ps, limit 60)
     - 41.6
     - 46.5 (``u_forward/fm_wdata[16]`` CLK)
   * - static IR drop
     - 0.69% (4.8 mV)
     - 0.69% (4.8 mV)
   * - power, clock power (mW)
     - 71.0, 3.53
     - 70.4, 2.89
   * - ``clk`` register insertion at SS, min / mean / max (ps)
     - 335 / 403 / 487
     - 379 / 416 / 496
   * - ``clk`` register skew at SS / FF (ps, limit 125)
     - 152.4 / 114.4
     - 116.4 / 98.1
   * - ``hclk`` register skew at SS / FF (ps)
     - not recorded
     - 31.2 / 21.9
   * - SRAM mean against the register mean at SS (ps)
     - 11.2
     - 17.3
   * - ``clk`` tree buffers and dummy loads
     - 812 and 548
     - 709 and 128
   * - hold buffers in the ECO database
     - 1,526
     - 1,431
   * - spare cells
     - 0
     - 864
   * - cells placed, cell area (um2)
     - 69,465 and 9,352.0
     - 69,889 and 9,404.5
   * - synthesized cells
     - 67,281
     - 67,281

Setup, IR drop and the worst signal slew are as good as in release 1.0 or
better. Hold is 0.6 ps worse. Both builds repair hold to a 10 ps margin at
FF on the flow's own extraction, and sign-off reads both just under it.
The clock pin slew is 4.9 ps worse and 13.5 ps inside its limit, because
the leaf clusters are larger than the tree builder's default. With 864 spares in,
the placed count rose by only 424, because the new tree has 103 fewer
buffers and 420 fewer dummy loads, and the ECO database 95 fewer hold
buffers.
The tree is described in `Clock tree <clock_tree.rst>`_, with its levels
and a picture.

Hold buffers are the cells named ``hold*`` in ``7_eco.v``. The tree and
skew figures come from ``make check-clock-tree`` and ``make
clock-tree-picture``, the others from sign-off.

Stage times in minutes: synthesis 3.0, floorplan 0.2, global placement 9.5,
placement with the spares 2.2, clock tree 3.8, repair after the tree 2.5,
global route 7.0, detailed route 27.4, final 2.2, ECO 32.1 (two attempts),
ECO GDS 0.2, sign-off about 14, own checks about 10. The whole target took
117 minutes.

Not checked
-----------

- The views were not read into a chip-level flow, since the project has no
  top level.
- Every figure on an SRAM path, SRAM power and the drop rest on the
  typical-only SRAM views and are estimates.
- The spare cells were not yet used for a change, so whether their mix and
  spread serve a real metal-only change is untested.
