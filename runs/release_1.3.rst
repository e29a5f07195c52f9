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

Release 1.3 is **not signed off**. The clean ``make signoff`` of a730661
(fresh clone, empty build folder, started 00:33) rebuilt and signed off
releases 1.1 and 1.2, but its release 1.3 route was stopped: the detailed
router stayed at 427 to 435 violations from its 8th iteration on. The
cause and the run that followed are below.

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
RELEASE_1_2_LINES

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
build of 2ed1c3f took the synthesis, placement and clock tree databases
of the clean run of a730661, whose hashes matched, and was run from global
route on at 6 threads: ``make eco``, ``signoff run --record``, ``make
final-checks``, the clock tree picture and the worst setup paths. It is not
a clean ``make signoff``.

RELEASE_1_3_RESULTS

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

NOT_DONE
