Hand-off views: derates of the timing models, stand-alone SDCs
==============================================================

The hand-off of release 1.0 had two faults. Its Liberty models were up to
71 ps optimistic in late clock-to-output at SS (``llr_i[0]``) and their
hold requirements on ``smp_i[0]`` and ``ahb_hwdata[0]`` were 64 and 48 ps
below the flat timing with the sign-off derates, with nothing in the views
or the notes that would bring a chip run back to the block's own figures.
Its SDCs sourced the sign-off tool's SDC library by an absolute path that
the chip team does not have. Every run below is on the routed database of
release 1.0 (``7_eco.odb``, ``7_eco.spef`` and ``7_eco.gds`` of commit
734e5e0) and its sign-off run, from the working tree of 67fbc30 with the
changes of this record, at 3 threads.

Derates in the models
---------------------

Each timing model session now writes the model twice, with the sign-off
derates and after ``unset_timing_derate``, and compares them
(``liberty_check.txt``)::

    llr_i[0] rising_edge first value with derates 434.65710 ps, without 434.65710 ps
    smp_i[0] setup_rising first value with derates -156.42093 ps, without -156.42093 ps
    smp_i[0] hold_rising first value with derates 185.69925 ps, without 185.69925 ps
    models with and without the sign-off derates: identical

A model written with a plain 5% derate on every cell and net is identical
as well. ``write_timing_model`` does not honour ``set_timing_derate``, so
the derates must be applied by the chip. The setup and hold arcs are
differences of a data delay and a clock latency, often negative, so no
multiplying derate on them gives back the sign-off figure. The integration
notes, section Hand-off views, now give a cell delay derate for the
clock-to-output arcs and a setup and hold uncertainty at each clock pin of
the block, per corner. Their values stand in ``flow/handoff.mk``, which
passes them to the check. The first run, with 1.05 and 0.95 and no
uncertainty, showed what was missing::

    handoff-liberty: FAIL ss: 73 arcs beyond 1.0 ps: smp_valid setup rise optimistic by 29.87 ps, ...
      rst_n setup rise optimistic by 42.39 ps, ... rst_n hold rise optimistic by 24.58 ps, ...
      llr_i[0] min rise optimistic by 14.83 ps, ... ahb_hresp max rise optimistic by 1.24 ps, ...

The early clock-to-output needs a derate below 0.95 because each output
has one arc, the late one, and the worst of the inputs is ``rst_n``. The
figures in the notes leave 5.4 ps at SS and 2.6 ps at FF on the tightest
compared arc, for the bits that are not compared.

The models are still written from the functional SDC with
``set_driving_cell`` and ``set_load`` held back, and the flat timing now
leaves out the driving cell of the two clock ports only, so that both sides
start the clock at the block's pin. The check covers one bit of every bus
and every single-bit port but the clocks and ``scan_en``, 84 arcs per
corner, with the scan ports for hold alone.

.. list-table:: Optimism of the models against the sign-off timing, worse of rise and fall (ps, positive is optimistic)
   :header-rows: 1

   * - arc
     - SS, release 1.0
     - SS, with chip derates
     - FF, release 1.0
     - FF, with chip derates
   * - ``smp_i[0]`` setup
     - -6.8
     - -16.5
     - +2.3
     - -11.9
   * - ``smp_i[0]`` hold
     - +64.3
     - -13.0
     - +29.1
     - -9.4
   * - ``ahb_hwdata[0]`` setup
     - +7.2
     - -6.2
     - +7.9
     - -4.2
   * - ``ahb_hwdata[0]`` hold
     - +48.4
     - -9.3
     - +22.5
     - -4.7
   * - ``llr_i[0]`` clock to output, late
     - +71.4
     - -8.5
     - +32.9
     - -4.8
   * - ``llr_i[0]`` clock to output, early
     - -3.1
     - -8.1
     - +4.9
     - -5.8
   * - ``ahb_hrdata[0]`` clock to output, late
     - +55.4
     - -5.7
     - +25.7
     - -2.8
   * - ``ahb_hrdata[0]`` clock to output, early
     - -5.3
     - -7.0
     - +0.6
     - -5.4

The release 1.0 columns are the models without derates against sign-off
with the clock driver counted on the flat side only (that release's
``liberty_check.txt``). The new columns come from ``liberty_check.txt`` of
this run::

    handoff-liberty: ss pass, 84 arcs, worst optimism with the chip derates -5.42 ps, worst difference on the model's basis 0.00 ps
    handoff-liberty: ff pass, 84 arcs, worst optimism with the chip derates -2.60 ps, worst difference on the model's basis 0.01 ps

Stand-alone SDCs
----------------

The SDC of each mode is now read on the database at SS and at FF with the
sign-off run's parasitics and libraries, and every constraint command is
written again with its objects by name and its values as numbers. A port
delay with a reference register gets the late arrival at that register
added for its maximum and the early one for its minimum. The four files
(``ftnr_func_ss.sdc`` and so on) source nothing. ``make handoff-sdc-check``
reads each in a mount namespace in which ``/opt/signoff`` is an empty file
system and compares port slacks (``sdc_check.txt``)::

    handoff-sdc: ftnr_func_ss.sdc pass    224 port slacks, worst difference 0.0003 ps, 195 of the sign-off run
    handoff-sdc: ftnr_func_ff.sdc pass    224 port slacks, worst difference 0.0003 ps, 194 of the sign-off run
    handoff-sdc: ftnr_shift_ss.sdc pass   248 port slacks, worst difference 0.0008 ps, 219 of the sign-off run
    handoff-sdc: ftnr_shift_ff.sdc pass   248 port slacks, worst difference 0.0009 ps, 218 of the sign-off run

The tolerance is 0.01 ps. The files give values to 0.1 fs and the sign-off
run records slacks to 1 fs, so rounding stays well below it. The first
run read the platform's libraries and failed in the shift mode at SS on
every ``hclk`` output (``ahb_hrdata[0]`` setup slack 7212.17 ps, sign-off
7216.30 ps). Sign-off reads its own copies of the sequential libraries, in
which the clock gates have no ``when`` conditions, and with ``scan_en`` at
1 the conditions move the ``hclk`` tree. The sessions now take sign-off's
copies.

Bad inputs
----------

``make handoff-bad-inputs`` adds to the earlier cases:

- the SS model with its tightest arc moved to 5 ps better than the sign-off
  timing (``tests/cases/liberty_optimistic_arc.py``), which fails
  ``handoff-liberty``
- the functional SDC at SS with a ``source`` line, which fails before any
  session starts
- the same SDC with its first maximum input delay 5 ps later
  (``tests/cases/sdc_port_delay_moved.py``), which fails the slack
  comparison
- the shift SDC at SS with a constraint on a port that the block does not
  have, which fails on the message when it is read

Each fails with its own line, for example::

    handoff-liberty: FAIL ss: 2 arcs beyond 1.0 ps: rst_n hold rise optimistic by 5.00 ps,
      rst_n hold rise -10.42 ps off the flat timing on the model's basis
    handoff-sdc: FAIL ftnr_func_ss_moved.sdc: smp_i[0] max slack 454.4410 ps, -5.0002 ps off the sign-off SDC
    handoff-sdc: FAIL ftnr_shift_ss_unmatched.sdc reads with 2 messages, the first: [WARNING STA-0366] port 'scan_spare' not found.
    handoff-bad-inputs: every check failed on its bad input

Not checked
-----------

- The recipe of the notes was applied in OpenSTA only. Whether another
  timer applies a pin uncertainty to the checks of a Liberty cell in the
  same way was not tried.
- Only one bit of each bus is compared, and the rst_n and ahb_hresp arcs
  leave the least spare.
- The models and SDCs were not read into a chip-level flow, since the
  project has no top level. The TT model and a TT SDC are not compared,
  since sign-off times no typical corner for setup and hold.
- The scan ports' setup in the shift mode has no model, since the models
  are functional.
- The SDCs were compared with the sign-off run's own parasitics only. With
  the hand-off's ``ftnr.spef``, extracted by the flow with other via
  resistances, no slack was compared.
