Nihal-FTNR integration notes
============================

The demodulator ASIC carries four instances of ``ftnr``, one per carrier.
Each is a hard block of ASAP7 standard cells and 14 SRAM macros, shaped as
a 5:1 strip that sits between the carrier demodulator to the north and the
next carrier's LDPC decoder to the south. Samples come in from timing
recovery on the west edge and LLRs leave on the east edge toward the
deinterleaver. These notes give what the chip team needs to place, route,
time and verify the block from the hand-off views alone. What the block
does at its ports is in the interface document, and its inside in the
specification.

Measured figures come from the routed ECO database of the release 1.3
build of c82b453 (``make signoff``: the flow, ``signoff run`` with SIGNOFF
PASS and the project's own checks on that database). They stand only in the tables
and paragraphs that name that run, so that a later run can replace them in
place.

Release 1.3 is handed over. It is a respin of all layers with the function
of release 1.2, which was a metal-only ECO of release 1.1 (new pilot words
and a REVISION register), so the chip sees the following against release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.1
   * - ``ftnr.lef``, ``pins.csv``, ``macros.csv``
     - none in outline, pin names, pin shapes, pin order and macro masters
       and places. ``make handoff-pins`` compares them with the committed
       release 1.1 table (``signoff/release_1.1_pins.txt``).
   * - ``ftnr.gds``
     - new: every layer, with a new clock tree
   * - ``ftnr.v``, ``ftnr_physical.v``
     - new
   * - ``ftnr.spef``
     - new
   * - ``ftnr_ss.lib``, ``ftnr_tt.lib``, ``ftnr_ff.lib``
     - new, written from the release 1.3 database and checked against its
       own timing, as in the section Timing models
   * - SDCs
     - none in content
   * - register map
     - REVISION at 0x3F8 reads 0x00000103 (release 1.2: 0x00000102, release
       1.1: 0, the value of an unmapped word)

The hand-off of the release 1.3 build of c82b453 passed ``make handoff``:
the pin and macro tables equal release 1.1's, the Liberty models at SS and
FF within 1.35 ps of the block's own timing with the chip derates below,
and each mode's SDC within 0.0009 ps of sign-off's port slacks.

Release 1.3 and release 1.2 differ in function only where the interface
says so (Samples and LLRs: the snapshot clear at a fabric reset).

The measured figures below are those of the runs that they name.

.. contents::
   :local:
   :depth: 1


Outline and orientation
-----------------------

- Die 414.18 x 82.89 um (34,331.4 um2), origin at its lower-left corner.
  The abstract has ``CLASS BLOCK``, ``FOREIGN ftnr 0 0`` and no ``ORIGIN``
  offset.
- Core 413.10 x 81.81 um, from (0.54, 0.54) to (413.64, 82.35), on the
  row grid.
- The outline has been fixed since RTL freeze (the specification, sections
  Floorplan and RTL freeze).
- The 14 SRAMs stand in one row along the south edge, 0.576 um above it,
  from x = 128.25 um to the east end of the core. The west 127.7 um of the
  strip holds standard cells only.

All four orientations that keep the strip horizontal are legal for the
block's layout. They differ in where the pins end up:

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - orientation
     - pin sides after placement
     - use
   * - R0 (N)
     - as built, with samples and scan west, LLRs east, and ``clk``,
       ``rst_n`` and AHB on the north edge, the AHB group at its west end
     - the floorplan of the requirements
   * - MX (FS)
     - north and south swap, so ``clk``, ``rst_n`` and AHB face south with
       the AHB group still at the west end, the SRAM row runs along the
       north edge, and the west and east pin orders run the other way
     - a strip whose carrier demodulator lies to its south
   * - MY (FN)
     - west and east swap, so samples and scan enter on the east edge,
       LLRs leave on the west edge, and the AHB group sits at the east end
       of the north edge
     - not expected, since data would flow east to west
   * - R180 (S)
     - both swaps
     - not expected, for the same reason

The chip must keep ``clk``, ``rst_n`` and the AHB pins on the edge that
faces the carrier's demodulator, the samples on the side of timing recovery
and the LLRs on the side of the deinterleaver. With the neighbours that the
requirements give, this leaves R0, and MX for a strip whose demodulator
lies to its south. A
rotation by 90 degrees is not supported, because the strip would no longer
fit its slot and the M9 straps would run across the direction of the layer.
The abstract has no ``SYMMETRY`` statement, so each instance's orientation
is set in the chip floorplan and not left to a placer. Mirroring changes
neither the extraction nor the timing views.


Pins
----

The block has 147 signal pins on its north, west and east edges and none on
the south edge. Every pin is a 0.024 x 0.084 um shape at the die edge, at a
pitch of 0.096 um within its group. Pins on the west and east edges are on
M4 and pins on the north edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 36 8

   * - ports
     - pins
     - edge
     - position
     - layer
   * - ``smp_valid``, ``smp_sof``, ``smp_i[7:0]``, ``smp_q[7:0]``
     - 18
     - west
     - 42.7 to 44.4 um above the south edge
     - M4
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 25
     - west
     - 39.1 to 41.4 um above the south edge
     - M4
   * - ``llr_valid``, ``llr_sof``, ``llr_i[5:0]``, ``llr_q[5:0]``
     - 14
     - east
     - 44.6 to 45.8 um above the south edge
     - M4
   * - ``clk``, ``rst_n``
     - 2
     - north
     - middle, 207.1 to 207.2 um from the west edge
     - M5
   * - ``hclk``, ``hrst_n``
     - 2
     - north
     - west end, 59.8 to 59.9 um from the west edge
     - M5
   * - ``ahb_*``
     - 86
     - north
     - west end, 51.6 to 59.7 um from the west edge
     - M5
   * - ``VDD``, ``VSS``
     - 19 straps each
     - over the core
     - see section Supply
     - M9

Positions are for R0. The tables below give every pin with its centre
along the edge and every macro with its lower-left corner and orientation.
They are generated from the routed database by ``make handoff``, which also
writes them as ``pins.csv`` and ``macros.csv``.

.. include:: integration_tables.rst


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - clock
     - frequency
     - pin
     - domain
   * - ``clk``
     - 800 MHz (1.25 ns)
     - middle of the north edge
     - core (samples, detector, LLRs), scan chains 2 to 11
   * - ``hclk``
     - 200 MHz (5.0 ns)
     - west end of the north edge
     - fabric (AHB slave), scan chains 0 and 1

The two clocks are asynchronous. Every path between them is one of the
listed crossings of the specification (section Clock crossings), bounded to
one ``clk`` period with no hold check, so the chip may run them from
unrelated sources. Each clock drives a balanced tree of its own inside the
block, with the SRAM clock pins balanced with the registers. The chip treats the ``clk`` and ``hclk`` pins of each instance
as sinks with the insertion delay below.

.. list-table:: Clock arrival, ``make check-clock-tree`` and the sign-off run of the release 1.3 build of c82b453 (ps)
   :header-rows: 1
   :widths: 32 10 10 10 10 10 18

   * - sinks
     - corner
     - min
     - mean
     - max
     - skew
     - from
   * - ``clk``, 6,706 registers
     - SS
     - 269.4
     - 290.4
     - 317.3
     - 47.9
     - check-clock-tree
   * - ``clk``, 6,706 registers
     - FF
     - 170.3
     - 186.2
     - 205.3
     - 35.0
     - check-clock-tree
   * - ``clk``, 14 SRAMs
     - SS
     - 288.7
     - 298.6
     - 306.3
     - 17.7
     - check-clock-tree
   * - ``clk``, 14 SRAMs
     - FF
     - 182.0
     - 187.4
     - 195.1
     - 13.1
     - check-clock-tree
   * - ``hclk``, 1,037 registers
     - SS
     - 182.8
     - 191.7
     - 206.6
     - 23.8
     - check-clock-tree
   * - ``hclk``, 1,037 registers
     - FF
     - 100.5
     - 106.2
     - 114.2
     - 13.6
     - check-clock-tree
   * - ``clk``, budget reference
     - SS / FF
     -
     - 268.4 / 172.9
     -
     - 18.1 / 13.9
     - sign-off
   * - ``hclk``, budget reference
     - SS / FF
     -
     - 176.5 / 98.4
     -
     - 14.1 / 7.7
     - sign-off

The check-clock-tree rows are the late arrival of the rising edge at the
clock pins, with the 5% derate of the constraints and a ``BUFx2_ASAP7_75t_R``
driving the clock pin. Skew is max less min over the group.

The budget reference rows are what the port budgets count from. For each
clock the constraints take the mean over all its registers of the arrival
midway between early and late, and refer every port delay to the clock pin
of the register nearest that mean. The skew column of these rows is the
largest distance of a port register from the mean (70 port registers on
``clk``, 1,029 on ``hclk``), which the sign-off holds to 62.5 ps on ``clk``
and 250 ps on ``hclk`` in the functional mode.

The SRAM clock pins arrive within 15.9 ps of the register mean at SS and
8.9 ps at FF, inside the block's own 20 ps target.


Resets
------

Both resets are active low and synchronous at the pins. The chip releases
``rst_n`` on an edge of ``clk`` and ``hrst_n`` on an edge of ``hclk``,
within the input budgets of the section Port budgets. Inside its own
domain neither reset passes a synchronizer. Each reaches the other domain
through one, for the handshakes only.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n``
     - 16 ``clk`` cycles (20 ns)
     - the core, with its detector pipeline, configuration in force,
       adapted taps, frame counter and flags
   * - ``hrst_n``
     - 4 ``hclk`` cycles (20 ns)
     - the fabric (AHB slave and its registers), while the core keeps
       running on its configuration

The effect of each reset alone and of both, including the automatic
reload after a core reset, is given in the interface document, section
Resets. A shorter reset is not supported. The resets may be asserted in
any order, alone or together, in every instance independently.


Port budgets
------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` (the clock pins too) and
every output drives 10 fF, in both modes. Port delays count from the budget
reference of their clock (section Clocks), so the chip's register at the
far end of a port path is expected to see its clock at about the mean
arrival of the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - ports
     - clock
     - input delay max / min (ps)
     - output delay max / min (ps)
     - mode
   * - ``smp_valid``, ``smp_sof``, ``smp_i``, ``smp_q``
     - ``clk``
     - 500 / 0
     -
     - func and shift
   * - ``rst_n``
     - ``clk``
     - 625 / 0
     -
     - func and shift
   * - ``llr_valid``, ``llr_sof``, ``llr_i``, ``llr_q``
     - ``clk``
     -
     - 625 / 0
     - func and shift
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - 2,500 / 0
     -
     - func and shift
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     -
     - 2,500 / 0
     - func and shift
   * - ``hrst_n``
     - ``hclk``
     - 2,500 / 0
     -
     - func and shift
   * - ``scan_in``, ``scan_out``
     - that of the chain
     - 0 / 0
     - 0 / 0
     - func, setup cut, hold timed
   * - ``scan_in``, ``scan_out``
     - that of the chain
     - 5,000 / 0
     - 5,000 / 0
     - shift
   * - ``scan_en``
     -
     -
     -
     - held by case analysis, 0 in func and 1 in shift

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - clock
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1,250 ps
     - 10,000 ps
     - 38 ps
     - 8 ps
   * - ``hclk``
     - 5,000 ps
     - 10,000 ps
     - 150 ps
     - 8 ps

The block is timed with 5% OCV on cells and nets (derates 0.95 and 1.05)
and 10% on the SRAM cells. An input delay of 500 ps leaves the chip 500 ps
from the clock at the reference to the sample at the pin, and an output
delay of 625 ps leaves it 625 ps from the pin to its capturing register,
setup included. The minimum delays of 0 mean that the block meets hold when
an input changes at the reference, and that an output can change as early
as the reference, which the chip's receiving register must allow for in
its hold check. ``rst_n`` keeps half the ``clk`` period inside the block,
because it goes straight to the input stage and the output registers at
the two ends of the strip.


Supply
------

The block's supply pins are its M9 straps. Every strap is 1.6 um wide and
81.83 um long, from 0.53 um above the south edge to 0.53 um below the north
edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - net
     - straps
     - pitch
     - left edges in R0 (um)
   * - ``VSS``
     - 19
     - 21.6 um
     - 3.74 + 21.6k, k = 0 to 18 (last at 392.54)
   * - ``VDD``
     - 19
     - 21.6 um
     - 6.94 + 21.6k, k = 0 to 18 (last at 395.74)

In each pair the ``VSS`` strap lies 3.2 um west of the ``VDD`` strap. The
pattern is not symmetric about the middle of the block, because the last
pair ends 16.84 um short of the east edge. An instance in MY or R180 has
its first ``VDD`` strap 16.84 um and its first ``VSS`` strap 20.04 um from
its west edge, so the chip's M9 grid must be aligned to each instance for
its own orientation. Below M9 the block has its own grid (the specification,
section Floorplan), with M8 straps at 10.8 um under the whole strip.

What the chip must do:

- Connect every M9 strap of both nets. The block's drop was computed with a
  supply at each of the 38 straps, and a chip grid that feeds only some of
  them does not match that figure.
- Reach the straps either with its own vertical M9 straps that continue the
  block's straps beyond the north or south edge at the same x, or from
  horizontal straps on the Pad layer above the block, with V9 vias on every
  strap. The block uses neither the Pad layer nor V9. Neither way has been
  run at the chip level.
- Budget its own drop to the block's pins against what the block leaves of
  the specification's 3% per rail. The drops add, so the chip's share is
  the 3% less the block's own drop below.

.. list-table:: Static IR drop, sign-off run of the release 1.3 build of c82b453
   :header-rows: 1
   :widths: 12 22 36 30

   * - net
     - block's own drop
     - worst point
     - left for the chip
   * - ``VDD``
     - 0.647% (4.53 mV)
     - ``u_llr1/u_macro`` at (409.43, 21.74) um
     - 2.35%
   * - ``VSS``
     - 0.687% (4.81 mV)
     - ``u_llr1/u_macro`` at (409.43, 21.36) um
     - 2.31%

The drop is static, from ideal supplies at the 19 M9 straps of each net, at
the power of the workload in the section Power (TT). It is an estimate,
because the SRAM power is. The worst point lies at the east end, 12 um
beyond the last strap pair.


Keep-outs and layers
--------------------

Inside the block, signals use M1 to M7 (routed on M2 to M7) and M8 and M9
carry power only. The abstract obstructs M1 to M8 over the whole outline
(from 0.067 um above the south edge to the north edge, full width) and the
threshold-voltage implant layers (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``,
``SLVTN``, ``SLVTP``) over the same area. M9 is not obstructed, since an
obstruction there would cover the supply pins. The routed database has no
shape on M9 other than the straps.

- The chip must not route over the block on M1 to M8.
- Chip wires on M9 between the straps, or on the Pad layer, are not in the
  block's extraction. We have not measured their coupling into the block.
- The abstract carries no halo. The chip's own macro spacing applies, and
  the chip must keep M4 access in front of the west and east pin groups
  and M5 access in front of the north groups.
- The south edge has no pins. It faces the next carrier's LDPC decoder in
  R0.


Scan
----

Scan is full scan with twelve chains, each within one clock domain. In
shift mode both clocks run at 100 MHz (10 ns in the shift constraints) with
``scan_en`` at 1, which also opens every clock gate of the block. The
tester gets half of each shift cycle at the ports (section Port budgets).
``scan_en`` has no timing budget of its own and must be settled well ahead
of the first shift edge. In functional operation it is held at 0.

The chain lengths below are from the routed ECO database of the release
1.3 build of c82b453.

.. list-table:: Scan chains, ``make check-scan`` on the routed ECO database of the release 1.3 build of c82b453
   :header-rows: 1
   :widths: 30 12 12 46

   * - ports
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``hclk``
     - 518
     - true
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``hclk``
     - 519
     - inverted
   * - bits 2, 4, 7 and 9
     - ``clk``
     - 670
     - true
   * - bits 3, 5, 6, 8, 10 and 11
     - ``clk``
     - 671
     - inverted

- Every scan flop is an ``SDFHx1_ASAP7_75t_L``, which has only an inverting
  output, so the bit inverts at every stage. A chain of odd length comes
  out inverted.
- The chains were stitched again after the clock tree was built, leaf net
  by leaf net (the specification, section Clock gating and scan), so the
  order that placement stitched no longer holds. The order of each chain
  is that of the routed netlist ``ftnr.v``, traced from ``scan_in``
  through the SI pins to ``scan_out``. The hand-off has no separate chain
  file.
- Every ``scan_out`` pin is driven by a buffer of its own next to the pin.
- The sign-off covers two modes, functional and shift. There is no capture
  mode of its own.


Configuration
-------------

Each instance has its own AHB-Lite slave on ``hclk``, with 32-bit data,
word transfers only and zero-wait OKAY responses. It decodes 12 address
bits, so each instance takes a 4 KB window of the chip's map. The ``ID`` register reads
the same in every instance, so only the address map tells them apart.

After both resets, software writes the configuration registers and then
APPLY, and waits for APPLY_PENDING to fall and CORE_CONFIGURED to rise. The
core loads the configuration at a frame start once its older bank is free,
or at once when no sample has arrived for 2,048 core cycles. The
registers, the rules of a load and the behaviour of each reset are given
in the interface document, sections Register map, Applying a configuration
and Resets.


Power
-----

.. list-table:: Power of one instance at the testbench workload, sign-off run of the release 1.3 build of c82b453
   :header-rows: 1
   :widths: 50 50

   * - part
     - power (mW)
   * - total
     - 70.16
   * - 14 SRAMs (estimate)
     - 48.00
   * - clock tree
     - 2.87
   * - sequential cells
     - 4.89
   * - combinational cells
     - 14.41
   * - leakage, included above
     - 1.99
   * - four instances at the same workload
     - about 281

The workload is the testbench's run ``test=workload``, which writes a
configuration and then sends samples at the full rate of one pair every
two cycles (400 Msym/s) for most of its 7,800 core cycles (9,750 ns). Power
is taken in the functional mode at TT, with ``clk`` at 1.25 ns and ``hclk``
at 5 ns. The activity comes from a simulation without cell delays, so
glitch power is left out.


Typical-only SRAM views
-----------------------

The platform gives the SRAM macros (``fakeram_256x64``, ``fakeram7_256x32``)
a LEF and a single typical Liberty view, and no layout. The following
therefore rest on a model and not on the memory release:

- Timing of every path to or from an SRAM at SS and FF. The typical view is
  used at every corner with a 10% derate either way. No port arc of the
  block's Liberty models passes through an SRAM, since every port meets a
  register, but the block's internal SRAM paths rest on this view.
- SRAM power, about two thirds of the block's, and with it the IR drop.
- The SRAM cells in ``ftnr.gds``, which are empty. The chip team must merge
  the memory release's layout of both macros. The GDS places each macro
  as a reference to an empty cell named after its master, at the position
  of the macro placement table, so the release's cell of that name takes
  its place when merged.
- DRC and LVS of the block. In the sign-off run of the release 1.3 build
  of c82b453 the SRAMs were black boxes taken as their LEF pins. The DRC
  deck ran on 76 of the die's 378 windows and reported 44,433 markers, all
  in 17 rules that stock ASAP7 blocks break too, and none in any other
  rule. ASAP7 has no LVS deck, so
  the metal and vias of the GDS were traced to the cells' pins and no
  device was extracted.

The chip's DRC and LVS on the merged layout are the first checks of the
block with its SRAMs in place. When corner views of the SRAMs are
available, the SRAM paths must be timed again with them.


Hand-off views
--------------

``make handoff`` builds every view from the signed-off database, its SPEF
and its GDS into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents and use
   * - ``ftnr.gds``
     - layout, top cell ``ftnr``, standard cells merged, SRAM cells empty
   * - ``gds_macros.txt``
     - the macro cells found in the GDS and which of them are empty
   * - ``ftnr.lef``
     - abstract for chip floorplan, placement and routing, with the
       outline, 147 signal pins, M9 supply pins and obstructions
   * - ``ftnr_ss.lib``, ``ftnr_tt.lib``, ``ftnr_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), functional mode with ``scan_en`` at 0
   * - ``ftnr.v``
     - netlist without fill, decap and tap cells, for flat timing,
       equivalence, simulation and the scan chain order
   * - ``ftnr_physical.v``
     - netlist with every cell and its supply connections, for chip LVS
   * - ``ftnr.spef``
     - extracted parasitics, one file for SS, TT and FF, since ASAP7 has
       one set of RC rules
   * - ``ftnr_func_ss.sdc``, ``ftnr_func_ff.sdc``,
       ``ftnr_shift_ss.sdc``, ``ftnr_shift_ff.sdc``
     - the block's constraints as signed off, one file per mode and corner,
       with every value resolved to a number
   * - ``pins.csv``, ``macros.csv``
     - pin order and macro placement, as in the tables of the section Pins
   * - ``liberty_check.txt``
     - the Liberty models, with the derates below, against the block's own
       timing of the same port paths
   * - ``sdc_check.txt``
     - the port slacks of the hand-off SDCs against those of the sign-off
   * - ``README.txt``
     - the list of views with their sizes and these caveats

Timing models
~~~~~~~~~~~~~

The models carry no derate, because ``write_timing_model`` leaves
``set_timing_derate`` out. A model written with the sign-off derates is
identical to one written without them, which ``liberty_check.txt`` shows
again on every hand-off. The chip must therefore apply the following to
each instance of the block, in place of its own derates on those cells.
The clock pin uncertainty comes on top of the chip's own uncertainty of
that clock.

.. list-table:: Derates of the block's instances at chip level
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - clock-to-output, late and early (cell delay)
     - setup and hold, ``clk`` pin (ps)
     - setup and hold, ``hclk`` pin (ps)
     - SDC commands
   * - SS
     - 1.07 and 0.90
     - 50 and 30
     - 45 and 20
     - ``set_timing_derate -cell_delay`` on the instance,
       ``set_clock_uncertainty`` on its pins
   * - FF
     - 1.07 and 0.90
     - 30 and 20
     - 25 and 12
     - as at SS

A multiplying derate can't stand for the setup and hold arcs. Each is a
difference of the data delay and the clock latency inside the block and
is often negative, while sign-off derates both parts apart. The block's
5% takes 0.05 of their sum, which is why a fixed uncertainty per clock
pin replaces it. The early derate lies below 0.95 because each output has
one clock-to-output arc, the late one, which also serves the early
analysis. ``make handoff-check`` applies exactly these figures to the
models and compares one bit of every bus and every single-bit port but
the clocks and ``scan_en`` (the scan ports for hold, the only check they
have in the functional mode) at SS and FF. No arc may come out better for
the chip than the block's sign-off timing by more than 1 ps. The margin
that each corner leaves is the last line of its part of
``liberty_check.txt``.

Further caveats:

- Each corner is written in a session of its own with only that corner's
  libraries loaded, because with several corners loaded the fast view took
  the slow clock-to-output.
- The models were written without a driving cell at any input and without
  a load at the outputs. The chip supplies its own. In particular, the
  arcs start at the clock pin itself. The chip's clock driver, its net and
  the slew that they give at the pin add to every arc, as they do in the
  chip's timing of any cell. The block's sign-off took a
  ``BUFx2_ASAP7_75t_R`` there.
- Setup and hold are scalar constraints against the clock at the block's
  pin and do not follow the slew at a data pin.
- The insertion delay of ``clk`` and ``hclk`` is given as min and max clock
  tree path arcs. The models must be used with propagated clocks, because
  with ideal clocks these arcs are taken off every arc.

Constraints
~~~~~~~~~~~

The sign-off constraints count every port budget from the clock arrival at
the register nearest the mean arrival of its clock, through a procedure of
the sign-off tool. The hand-off SDCs are written from a session that reads
the sign-off constraints on the signed-off database with the sign-off
run's parasitics and libraries. Every command is written again as the
timer took it, with its objects by name and its values as numbers, and
with the comments of the project's own files. A port delay with a
reference register becomes a plain delay on the clock. An input delay
gets the late arrival at that register added for its maximum and the early
one for its minimum, and an output delay gets them taken off. Because the
arrival differs between the corners, there is one file per mode and
corner. Each file names the database, the parasitics and the commit that
it was resolved from in its first lines. It sources no file and sets the
clocks propagated itself.

``make handoff-sdc-check`` reads each file in a mount namespace of its
own, in which ``/opt/signoff`` is hidden, on the same database, parasitics
and libraries. It fails when a file sources anything or names ``/opt``,
when it reads with a message, or when a port's worst setup or hold slack
differs by more than 0.01 ps from the slack of the sign-off constraints.
The files carry values to 0.1 fs and the sign-off run's slacks to 1 fs, so
a larger difference means a changed constraint and not rounding. The same
make target compares the slacks of every output port with those of the
sign-off run itself, and every other constraint as the timer holds it with
that of the sign-off constraints. ``sdc_check.txt`` gives the figures.
Sign-off extracts its own parasitics, with its own via resistances, and
the reference arrivals are taken on those. With ``ftnr.spef`` the port
slacks have not been compared.

The sign-off libraries differ from the platform's in one respect. The clock
gate cells lose their ``when`` conditions, which in the shift mode, with
``scan_en`` at 1, move the ``hclk`` tree by a few ps. A chip flow with the
platform's libraries sees port slacks on ``hclk`` in the shift mode that
differ from sign-off by that much.
