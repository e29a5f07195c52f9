Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each row below is a
fault they showed with a failing case, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named by
their plusargs (``test=workload`` and so on). A second set of cases was worked
through the plan later (rows C1 to C3), and the changed plan was reviewed
again (rows from D1 on). The release 1.2 change, new pilot words made as a
metal-only ECO on the release 1.1 layout, was reviewed the same way (rows E1
to E8). The first sign-off run of release 1.2 showed five more faults (rows F1
to F5), and the changed plan that answers them, with the REVISION register,
was reviewed again (rows G1 to G8). Moving the pilot lookup ahead of
``s1_pilot`` changed the plan of release 1.2 again, and that plan was reviewed
the same way (rows H1 to H6). Release 1.3, a base-layer respin with the
release 1.2 function in the sources, revision cells, a new clock tree and a
rebuild of releases 1.1 and 1.2 from their own commit, was reviewed the same
way (rows J1 to J12). The clearing of the sticky flags after a snapshot
with CLEAR was changed in release 1.3, so that a fabric reset no longer
loses them, and the changed handshake was reviewed the same way (rows K1 to
K3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The LLR of step 0 of a window needs the forward metrics after step
       255 of the window before, which sit in the buffer that the forward pass
       is overwriting. One LLR in 256 per rail was wrong.
     - serious
     - The forward recursion keeps the survivors after step 255 of each
       window in flip-flops. The backward seed and the combiner's step 0 take
       them from there.
     - ``test=boundary``, ``test=workload``
   * - R2
     - With frames shorter than 512 symbols and an APPLY in every frame, a
       third configuration overwrote a bank still needed by the backward
       pass.
     - serious
     - A load waits for a frame start at which the replaced bank has no step
       in a window with a fill, forward or backward role.
     - ``test=short_frames``
   * - R3
     - A fabric reset alone was read by the core as a new APPLY, and a core
       reset alone left the fabric refusing writes.
     - serious
     - Four-phase level handshake cleared at both ends by either reset. A
       core reset reloads the fabric registers once (see C3).
     - ``test=core_reset``, ``test=fabric_reset``,
       ``test=handshake_resets``
   * - R4
     - APPLY never completed without a frame start.
     - serious
     - The core loads at once after 1,024 slots without a valid step.
     - ``test=apply_idle``
   * - R5
     - Reset synchronizers lost the first AHB transfer and the first pairs
       after each reset.
     - serious
     - Both resets are synchronous at the pins and registered along the data
       flow. Each reset is synchronized into the other domain for the
       handshakes only.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets``
   * - R6
     - M = 5 or 6 did not fit the recursion loop or the stored word.
     - serious
     - The normalizing subtract is in stage 1. The stored metric is reduced
       to 8 or 6 bits at M = 5 or 6, in the RTL and the model alike. Only an
       M whose loop meets 1.25 ns at placement is a candidate.
     - run records First synthesis (cells by unit) and First placement
       (loop +154 ps at SS), unit synthesis of the loop at M = 5 (-24 ps)
   * - R7
     - The band over the forward-metric macros overfilled, and the macro row
       with the default halo did not fit the strip.
     - serious
     - Forward unit over windows 0 and 1, backward unit over windows 2 and
       3, combiner over the forward-metric macros. Pin channels of 8 um,
       pair backs 2 um apart, halo set to those gaps.
     - run record First placement (regions at 39.5 to 55%, no overflow)
   * - R8
     - With M7 only over the macros, the west end was fed along M6 and
       dropped 12% at 100 um.
     - serious
     - M7, M8 and M9 straps over the whole strip.
     - signoff ir at the first full pass (not run yet)
   * - m1
     - The latency depends on the arrival phase.
     - minor
     - 1,559 edges for an odd arrival edge, 1,560 for an even one.
     - every run (latency checked on every LLR)
   * - m2
     - Overrun detection by slot occupancy missed cases.
     - minor
     - Two valid pairs in consecutive cycles set the flag and drop the
       second.
     - ``test=gaps``
   * - m3
     - Registers behind a clock gate kept their power-up state in reset.
     - minor
     - The synchronous reset is part of every gate's enable.
     - signoff gatesim (not run yet)
   * - m4
     - A write right after APPLY and a second APPLY were undefined.
     - minor
     - The first gets ERROR, the second is ignored.
     - ``test=ahb``
   * - m5
     - The forward-metric and LLR ping-pong buffers have a narrow offset
       window.
     - minor
     - The timing plan fixes the offsets (forward write and combiner read at
       13, LLR write and read at 20) and derives the windows. Assertions in
       the window controller hold them.
     - every run
   * - m6
     - The output pass read the LLR buffer unguarded after a core reset.
     - minor
     - The output is gated by the window flag, and the combiner writes empty
       steps with valid low.
     - ``test=core_reset``
   * - m7
     - Macro clocks ran every cycle.
     - minor
     - Each SRAM wrapper gates its macro clock with the chip enable.
     - signoff power (not run yet)
   * - C1
     - A frame start at slot 0 of period 3 found window 0 free and loaded
       its bank, while the backward pass's step 0 of window 0 was still in
       the branch-metric pipeline. The target taps also changed under the
       last samples of the old frame still in the prefilter.
     - serious
     - A bank is in use until its last step has left the backward
       branch-metric unit (the rule also excludes window q-3 in the first 16
       slots of a period). The load copies the configuration in one cycle at
       the load slot and the target taps switch when the load step reaches
       the product stage.
     - ``test=short_frames``, ``test=boundary``
   * - C2
     - A fabric reset during a pending APPLY cleared the configuration
       registers while the core, which had not yet seen the request fall,
       could load them.
     - serious
     - The request clears at the first edge of a fabric reset and the
       configuration registers only after three low edges, so a load that
       the core has decided reads stable data. The minimum ``hrst_n`` length
       is 4 ``hclk`` cycles.
     - ``test=fabric_reset``, ``test=handshake_resets``
   * - C3
     - After a core reset the core reloaded a half-written configuration and
       refused the rest of it.
     - serious
     - The reload after a core reset happens only when no configuration
       register was written since the last APPLY (MODIFIED is 0). Otherwise
       CORE_CONFIGURED stays 0 and the registers stay writable until APPLY.
     - ``test=dirty_reset``
   * - D1
     - The forward set after step 255 of window w is registered at offset 9
       of period w+2, while the combiner still needs the set of window w-2
       for its step 0 at offsets 11 to 13. Two registers that shift at
       capture give step 0 its own window's set.
     - serious
     - Three held sets: the forward's latest set and two copies in the
       combiner.
     - ``test=boundary``, ``test=workload``
   * - D2
     - At M = 5 and 6 the combiner's path metric reaches 18,644, which wraps
       in 15 bits and flips the LLR's sign.
     - serious
     - Path metrics and L1 - L0 are exact, 16 bits signed.
     - ``model/gen_cases.py --compare-m``
   * - D3
     - The edge at which a load takes effect was not fixed, so a build could
       give slot s the old bank with the new target taps, or slot s-1 the new
       bank with old products.
     - serious
     - The timing plan gives the decision, copy and switch edges. The bank
       bit travels with the step from the input stage, and the target taps
       switch when the load step reaches the product stage.
     - ``test=short_frames``, ``test=gaps``
   * - D4
     - A configuration write meeting the automatic reload in one cycle was
       loaded as a configuration that software never applied.
     - minor
     - The write wins, sets MODIFIED, and no reload happens.
     - ``test=dirty_reset``
   * - D5
     - A minimum-length core reset could end before the fabric dropped its
       request, and the core acted on the stale request.
     - minor
     - The core acts on a request only after it has seen it at 0 since its
       reset.
     - ``test=handshake_resets``
   * - D6
     - A core reset right after a snapshot acknowledge could change the
       captured words while the fabric copied them.
     - minor
     - The capture registers are not reset by ``rst_n``, and the fabric
       copies only while its own request is high. Such a snapshot completes.
     - ``test=handshake_resets``
   * - D7
     - A flag event in the cycle of a snapshot with CLEAR could be lost.
     - minor
     - Captured values are those before the capture edge, and an event in
       that cycle sets its flag again after the clear.
     - ``test=ahb``
   * - D8
     - The scan port width and the split of chains between the domains were
       not given, and the pin order depends on them.
     - minor
     - N is fixed at the first synthesis from the flop count of each domain,
       and the interface lists the bits per domain.
     - run records First synthesis and First placement (12 chains)

   * - E1
     - An adder pin moved to a new net keeps the via and wire of its old net
       if only the new nets are routed, which shorts the two nets. Tie nets
       that gain swept inputs and the dead nets behind them are shorted the
       same way.
     - serious
     - Every net whose pins change loses its wire and is routed again, and a
       net left without pins is removed. The other nets are held as they
       were routed.
     - sign-off of release 1.2 (routing, lvs, frozen)
   * - E2
     - The patch gates are spread over up to 27 spare groups in the west
       end, so the path from the pilot index registers to the desired-output
       registers grows by 0.5 to 0.65 ns at SS, and the ECO can repair
       nothing.
     - serious
     - The pilot index registers each drive one INVx4 of the patch, the
       mapping prefers the shallowest result, and spares are chosen for the
       earliest estimated arrival at the adder (Liberty drive, platform wire
       RC). The placed estimate is checked before routing.
     - sign-off of release 1.2 (slack)
   * - E3
     - A default mapping needs up to 33 OAI21x1, every one in the west end.
     - serious
     - The mapping raises the area of the masters that set the number of
       groups used, round by round, and fails when a master runs out.
     - patch report of the ECO stage
   * - E4
     - ABC stops on a library of the spare masters alone, which has no
       buffer (status B).
     - minor
     - The mapping uses ABC's ``map`` on the spare library, and any cell
       outside the spare masters fails the stage.
     - patch report of the ECO stage
   * - E5
     - An AOI21x1 driving a long net passes its 23 fF capacitance limit and
       the slew limit.
     - minor
     - The spare choice weighs the estimated load of each net against the
       driver's limit.
     - sign-off of release 1.2 (electrical)
   * - E6
     - Release 1.2 needs pilot windows that release 1.1 never produced, and
       synthesis may have merged logic that agrees only on reachable windows,
       so the unchanged adder may not give the new function.
     - serious
     - New boundary values are solved for every state of the cut registers,
       and equivalence with the resynthesized release 1.2 RTL is proved for
       every target value.
     - sign-off of release 1.2 (equiv, rtl)
   * - E7
     - A gate of the pilot logic that also drives a live load (the rail
       register's inverter feeding the next stage or a scan input) would be
       swept with the rest.
     - minor
     - A gate is swept only when every load of its output is moved or
       swept, repeated until nothing changes.
     - sign-off of release 1.2 (equiv, structure), scan shift check
   * - E8
     - With zero target taps the desired output is 0 for both word sets, so
       weak cases pass on the release 1.1 netlist.
     - minor
     - Each release keeps its own cases with nonzero targets, and sign-off
       of release 1.2 plants the release 1.1 words in its copy, which the
       bench must fail.
     - sign-off of release 1.2 (bench, faults)

   * - F1
     - The specification held M1 exactly, but every ASAP7 cell pin is an M1
       shape and a connection to a spare lands a VIA12 on it, so the sign-off
       of release 1.2 failed ``frozen`` on 201 nets with no M1 wire added.
     - serious
     - M1 is a changed mask. The ECO adds no M1 wire, and its M1 changes are
       the via landings on the pins that it connects or sweeps. ``frozen``
       holds the layers above the ECO's routing layers.
     - sign-off of release 1.2 (frozen), ``make mask-list``
   * - F2
     - New wires met held wires corner to corner (33 corner-spacing markers,
       19 in the kit's deck), because the router keeps only plain spacing to
       the special wiring that holds the other nets. Every marker was a new
       line end, mostly a via landing with a short router patch, facing a
       held line end on the next track 0 to 8 nm along it.
     - serious
     - The spliced database is checked by the router's checker and each
       marker is repaired on the new wire alone.
     - ``eco_route.txt`` of the ECO stage, sign-off of release 1.2
       (routing, drc)
   * - F3
     - The ECO routed on M2 to M7, so no layer above M1 could be held.
     - minor
     - The patch takes its inputs from nets without wiring above M4 where
       such a net carries the value. The route on M2 to M4 alone left shorts
       on M2, so the ECO routes on M2 to M5, and ``frozen`` holds V5 and
       above.
     - sign-off of release 1.2 (frozen layers), ``8_1_patch_upper_nets.txt``
   * - F4
     - The mapping used AOI21 and OAI21 about 20 times each, one per spare
       group, so the patch spread over the west end and became the worst
       setup path of the block (+8.9 ps, was +30.3).
     - serious
     - The mapping counts the functions that a spare gives with inputs left
       on its tie net, and each gate is placed on one of the spares nearest
       its present place.
     - sign-off of release 1.2 (slack), patch report of the ECO stage
   * - F5
     - The ID register is the same in both releases, so software cannot tell
       them apart.
     - minor
     - Release 1.2 adds the read-only REVISION register at 0x3F8 (0x00000102).
       In release 1.1 the address is unmapped and reads 0.
     - ``test=ahb`` and ``test=fabric_reset`` of both releases, model check,
       sign-off of release 1.2 (faults)
   * - G1
     - The frozen start is the release 1.1 database rebuilt by the same run,
       not the masks that were released. A tool change between the two
       builds would move the base, and the ECO, ``frozen`` and the mask list
       would all pass against the moved base.
     - serious
     - Not fixed. The build pins the tool versions of the machine and the
       thread counts, and release 1.1 signs off again from the same run
       within its record's tolerance. A per-layer digest of the released
       GDS, checked before the ECO, is added with row H1's plan: a
       difference is printed layer by layer and stands in the pending list.
       In the clean run of 555188f all 43 layers were equal.
     - ``record`` of the release 1.1 sign-off in the same run, ``make
       base-digest`` and ``make base-digest-bad``
   * - G2
     - A touched net that had wiring above M4 loses it when the ECO routes it
       again on M2 to M4. The AHB address nets from the north edge run on M5.
     - serious
     - The patch takes its inputs from other nets with the same value where
       one exists. Every routed net with wiring above M4 is listed (three
       in release 1.2, all on M5), and ``frozen`` holds only the layers that
       no touched net used (V5 and above). Keeping the old wiring and
       routing only a branch to it is not done.
     - ``8_1_patch_upper_nets.txt``, sign-off of release 1.2 (frozen)
   * - G3
     - The change search compares the next state at the register inputs. A
       change in a clock gate's enable, or in an output port's logic, would
       not be found there.
     - minor
     - Release 1.2 changes neither. Sign-off's equivalence check compares
       every register, clock gate and output, so such a change fails it.
     - sign-off of release 1.2 (equiv)
   * - G4
     - Registers whose cones differ in structure but that the solver cannot
       decide within its limit are not patched. Those in the multiply and
       recursion cones are hard for SAT.
     - minor
     - They are listed in the patch report and left to sign-off's
       equivalence check, whose failure would stop the release.
     - sign-off of release 1.2 (equiv)
   * - G5
     - The REVISION term might decode only part of the address, so that
       other addresses read 0x00000102.
     - minor
     - None needed. The term holds all 12 address bits, the transfer size,
       ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hready`` and
       ``hrst_n``, and the solver proves the patched read data equal to the
       changed RTL.
     - patch report of the ECO stage, sign-off of release 1.2 (equiv)
   * - G6
     - The specification said a spare's pins carry no via until it is used,
       but its inputs are routed to the tie net.
     - minor
     - Corrected. An input that leaves its tie net loses the tie's landing
       and gets one of its new net.
     - ``make mask-list`` (M1 row)
   * - G7
     - No timing bar stops the ECO stage before routing.
     - minor
     - The placed estimate of every placement variant is reported and the
       best is kept. Sign-off of release 1.2 judges the routed result.
     - sign-off of release 1.2 (slack)
   * - G8
     - A marker that can only be cleared by moving a held wire has no next
       step.
     - minor
     - A spare whose output has fewer than three free M2 tracks is left out
       of the patch, which cleared the five shorts seen at spare outputs. A
       marker still left stays in the pending list with its figure.
     - sign-off of release 1.2 (routing, drc)
   * - H1
     - The plan wired a cut output that equals a register to the second
       inverter after it. The scan flops drive only ``QN``, so counted from
       the stored bit that inverter carries the inverse. On rail I at n = 4
       with targets (8, 4, 2, 1, 0) the adder would form d = +18 for -18, and
       every pilot update would move the taps the wrong way.
     - serious
     - The stage takes every register's value from the Liberty function of
       the flop's output net (``QN``), so the inverter count is from that
       net, and the specification now says so. The kept patch is also
       checked before routing: the changed registers' next states in the
       patched netlist are compared with the changed design over 512 random
       lanes, and the stage stops on a difference.
     - ``8_1_patch_function.txt``, ``make patch-function-bad``, sign-off of
       release 1.2 (equiv, gatesim)
   * - H2
     - The size of the new lookup and the place where its gates start were
       not given. Mapped onto the spare masters it takes about 80 to 100
       gates, which the plan never counted against the free spares.
     - serious
     - Every gate starts at the centre of the patch's fixed pins. The stage
       counts the spares needed by master against the free ones and stops
       when a master runs short, and the patch report lists both counts.
     - patch report of the ECO stage (``spares_used_by_master``,
       ``spares_left_by_master``)
   * - H3
     - The slew rule gave one length per spare master, for one pin load, and
       no rule for nets driven by unchanged flops or tie cells. One mapped net
       drives eight pins.
     - minor
     - The check judges every net that the patch connects by its own pin
       load, pin places and driver, flops included. Tie nets hold a constant
       and are left out.
     - ``8_1_patch_drive.txt``, ``make patch-drive-bad``, sign-off of release
       1.2 (electrical)
   * - H4
     - The free-track screen covers the output pins of spares only, while an
       input that leaves its tie net also lands a new via.
     - minor
     - Not changed. The M2 shorts of the M2 to M4 route were all at spare
       outputs, and the line-end repair clears markers at new wires. A short
       at an input would fail ``routing`` or ``drc``.
     - sign-off of release 1.2 (routing, drc)
   * - H5
     - The reductions of a spare with tied inputs hold only for inputs tied
       low, which the plan did not state.
     - minor
     - Stated. Every spare input sits on a ``TIELOx1`` output, which ``make
       check-spares`` holds, and the mapping's result is compared with the
       changed design before routing (row H1).
     - ``make check-spares``, ``8_1_patch_function.txt``
   * - H6
     - The bench lists only bits 15 to 0 as readable at 0x3F8, where ID lists
       all 32.
     - minor
     - None needed. The list gives the bits that may be set, so bits 31 to
       16 must read 0, and the reads of 0x3F8 in the ``ahb`` and
       ``fabric_reset`` cases expect exactly 0x00000102.
     - ``test=ahb`` and ``test=fabric_reset`` of release 1.2
   * - J1
     - A later release that changes REVISION (0x103 to 0x104 flips bits 0,
       1 and 2) would go through the metal ECO stage of release 1.2, which
       compares the two netlists register by register and patches the read
       data bits with spares, as it did for release 1.2's REVISION term. No
       step of that stage moves a net from one tie pin to the other, and
       both cells are ``dont_touch``.
     - serious
     - Open. The specification now says that a bit is flipped by a pin move
       on the routed database, which lifts ``dont_touch`` on the pair and
       the bit net, moves the pin, routes the bit net on M2 and restores
       ``dont_touch``, ahead of the register comparison. That step is not
       written yet, since the ECO scripts are not part of the release 1.3
       tree, and no flip has been routed, so the mask set M1, V1 and M2 is
       an expectation.
     - not covered yet
   * - J2
     - The open pin of a revision pair carries no via, so other nets' M2
       wiring can cover it. ``dont_touch`` on the pair was set only at
       placement.
     - serious
     - Partly fixed. The cells are ``dont_touch`` from placement on, ahead
       of the first tie fanout repair in global routing, and ``make
       check-spare-tracks`` counts the free M2 tracks at the 32 open
       revision outputs as well as at the spares. M2 obstructions over the
       open outputs during routing were tried and dropped, since the
       detailed router was left with 427 violations against them. A trial
       flip (``make revision-flip``) shows whether a bit can be moved.
     - ``make check-spare-tracks`` and ``make revision-flip`` on the routed
       release 1.3 database
   * - J3
     - The release 1.2 ECO gives each undecided output 5 s of Yices. Rebuilt
       beside release 1.3 on a loaded machine, an output decided in 4 s
       before may time out, be left unpatched and give a different GDS.
     - serious
     - Not changed, since the release 1.2 scripts are the signed ones and
       are rebuilt as they are. A difference shows in the release 1.2 layer
       digest, which is compared in every ``make signoff``, and in the
       copy's own equivalence check.
     - ``make release-digest`` in ``make signoff``
   * - J4
     - A thread count given on the command line of ``make signoff`` passes
       to the copy's make through ``MAKEFLAGS``, and a change of tools or
       platform changes the digests, with nothing to say why.
     - serious
     - The copy's make starts with ``MAKEFLAGS``, ``MFLAGS``, ``MAKELEVEL``
       and ``MAKEOVERRIDES`` cleared and ``THREADS=8`` given. The tool
       versions and a hash of the platform are committed beside the
       digests (``signoff/release_tools.txt``) and compared before the
       rebuild, which fails that step on a difference and still builds.
       The digests are of merged polygons, so record order does not count.
     - ``make release-tools``, ``make release-tools-bad``
   * - J5
     - A ``git archive`` copy inside the work tree answers git queries with
       the release 1.3 commit.
     - minor
     - The copy is a detached ``git worktree`` of the full hash, and its
       tree hash is checked before the build.
     - ``make release-src``
   * - J6
     - The copy's lock check is reported as not applicable.
     - minor
     - Not changed. The copy has no lock folder beside it, and the build
       must not name one. Its locked limits file is compared byte for byte
       with this tree's, whose lock check release 1.3 runs.
     - ``make release-src``, sign-off of release 1.3 (lock)
   * - J7
     - With gates at their sinks, gated ``hclk`` registers sit one gate
       stage behind ungated ones under the tree builder's leaves.
     - minor
     - Not changed. The estimate in the clock tree stage gave 23.6 ps of
       ``hclk`` skew at SS against the 31.2 ps of release 1.1.
     - ``make check-clock-tree`` on the routed release 1.3 database
   * - J8
     - The plan named ``ICGx2`` and ``ICGx4`` gates in two places, counted 6
       cells where its list gave 7, and gave figures measured before the
       feed buffers were added.
     - minor
     - The specification names ``ICGx4`` for register gates and ``ICGx5``
       for SRAM gates in both places and 7 cells, and gives the figures of
       the tree with feed buffers.
     - clock tree stage of release 1.3 (``4_1_cts_tree``)
   * - J9
     - Stitching the chains again by leaf may end a chain on a
       synchronizer's first stage.
     - minor
     - Not changed. The chain ends are kept by the restitch, and sign-off's
       ``crossings`` fails a chain that ends on a first stage.
     - sign-off of release 1.3 (crossings)
   * - J10
     - A patch that flips the wrong revision bit passes the mask list and
       the equivalence with the patched RTL.
     - minor
     - The REVISION value of each release is given once in the
       specification, and the bench's ``ahb`` and ``fabric_reset`` cases
       read 0x3F8 against it on the final netlist.
     - gatesim on the final netlist
   * - J11
     - The SRAM limit held the SRAM mean to the register mean, so seven
       macros 25 ps early and seven 25 ps late would pass.
     - minor
     - Every SRAM clock pin must lie within 20 ps of the register mean at SS
       and at FF.
     - ``make check-clock-tree``
   * - J12
     - Fewer routing tracks over a spare group limit how many tracks are
       used, not which, so the tracks over an output pin can still fill.
     - minor
     - Not fixed. The M2 obstructions of row J2 held those tracks but left
       the detailed router with 427 violations (187 M2 shorts) in the clean
       run of a730661, so only the reduced capacity over the groups stays,
       and the check reports the pins that it leaves short of free tracks.
       Obstructions on two tracks a pin in the ECO stage alone, with one
       track open at each tied input, were tried on the build of c82b453:
       the router kept 51 shorts of the tie nets against them and the
       trial was stopped.
     - ``make check-spare-tracks``
   * - K1
     - With the flags cleared two cycles after the core sees the request
       fall, a fabric reset whose first edge is 2 or 3 ``hclk`` edges after
       the fabric's copy resets the copy before software can read
       SNAPSHOT_PENDING at 0, and the overrun and SAT_Y flags are lost.
     - serious
     - The core clears the flags 24 cycles after it sees the request fall,
       or at the next capture, with the fabric seen running throughout. A
       reset sampled up to the end of the first STATUS read that can return
       SNAPSHOT_PENDING at 0 reaches the core at least four cycles before
       that and clears nothing.
     - ``test=gaps,snapshot_clear_reset``
   * - K2
     - The specification gave the order in which ``hrst_n`` and the dropped
       request reach the core's synchronizers the wrong way round.
     - minor
     - The port and crossing bounds bring ``hrst_n`` to the synchronizer at
       least one ``clk`` period before the request, and the specification
       says so.
     - sign-off of release 1.3 (timing of the crossing bounds)
   * - K3
     - A SNAPSHOT dropped by a core reset, or ignored during one, leaves the
       previous snapshot in STATUS, so software that counts flags after
       SNAPSHOT_PENDING falls counts them twice.
     - minor
     - Not changed in the design. The interface states what a dropped or
       ignored SNAPSHOT leaves in the registers.
     - ``test=core_reset,core_reset_snapshot``
