Clock tree
==========

Release 1.0 passed sign-off but missed the project's own register skew
limit, 152.4 ps at SS against 125 ps (``make check-clock-tree``). The tree
builder balances the 43 gate groups of ``clk`` only coarsely, so the
registers saw 335 to 487 ps at SS. Release 1.1 rebuilds the tree stage
(``flow/cts_tree.tcl``, ``flow/clock_balance.tcl``) from the same placement
settings. Three builds were routed for it, and two further trials stopped
in the tree stage. They are summarized below.

Leaf clusters and balance
-------------------------

The tree builder now makes leaf clusters of at most 20 sinks within 50 um.
A sink more than 30 um from its leaf buffer moves to the nearest leaf buffer
below the same gate, or to a new buffer fed from the same net. Leaves whose
earliest sink lies more than 70 ps before the latest sink of their clock get
``BUFx2_ASAP7_75t_L`` delay buffers in front of their driver. The clock
wires are priced on M3 from the tree stage to global route, since the router
gives the leaf nets 86% of their wire on M2 and M3 (release 1.0 leaf nets:
M2 6,993 um, M3 4,888 um, M4 1,743 um).

First build with spares
-----------------------

The first clean build of 34486ad stopped in the tree stage::

    Error: cts_tree.tcl, 48 clock balance: no late arrival at spare_16_1_flop/CLK

The spare flops have their clock tied low, and the balance took every
register clock pin as a sink. The balance, ``check-clock-tree`` and the level
table now leave out clock pins on a tie net, and fail on such a pin outside
the spares. With that change the build went through and sign-off failed
one item::

    FAIL  clocks       14 of 16 items passed, 280 s
            fail slew/func/TT: 74.654 ps (at most 60), u_window_ctrl/fwd_hold[11]$_DFF_P_/CLK; 11 of 7734 pins over
    SIGNOFF FAIL ftnr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register skew passed (113.5 ps at SS). The 11 pins sit on one leaf,
``clknet_leaf_5_clk_regs``, with 23 sinks over a 48 by 23 um box. On the
tree stage's M3 estimate at TT its slowest sink read 38.9 ps. After routing
it had 129.5 um of wire (M2 36.9, M3 66.9, M4 25.7) for 71 um of half
perimeter, and 74.7 ps. Over all 552 leaf nets the routed slew was a median
1.07 times the estimate, at most 1.4 times except on that leaf (1.9 times).

Leaf split at TT
----------------

The tree stage now loads TT as a third corner and splits each leaf whose
slowest sink is over 35 ps there. The far half of its sinks, cut at the
median of the longer side of their box, go to a copy of the leaf buffer at
their centre, fed from the same net, so that no sink gains a level. 35 ps
leaves 1.7 times the estimate under the 60 ps limit. Built from the
placement of the first build, the stage split 3 leaves::

    clock slew round 1: worst sink 40.5 ps at TT on clknet_leaf_4_clk_regs, 3 leaves split
    clock slew round 2: worst sink 33.6 ps at TT on clknet_leaf_48_clk_regs, 0 leaves split

After routing (``6_final``, flow extraction) the slowest clock pin read
46.6 ps at TT and the register skew 116.0 ps at SS.

Two other fixes were tried in the tree stage and not routed:

- Splitting every clock net over 35 ps, the trunk included. The trunk's last
  levels drive up to nine leaf buffers over up to 181 um (306 ps at TT on
  the M3 estimate), and each copy loaded the net above it. After six
  rounds 85 nets were split, the root still read 133 ps, and the latest
  sink moved from 464 to 590 ps. The router puts those nets on M4 to M7,
  where they read 178 ps at most, and their slew reaches the leaves only
  through the leaf buffers' delay. We kept the split to the leaves.
- Letting no leaf take more far sinks than a cluster holds. That left 33
  far-sink buffers on the trunk nets, the balance then needed 792 delay
  buffers against 143, and the latest sink moved from 464 to 503 ps.

Release 1.1
-----------

The release build of 43aa8b7 (`Release 1.1 <release_1.1.rst>`_) split the
same 3 leaves and passed both limits on the ECO database::

    clocks slew/func/TT pass 46.494 ps (at most 60), u_forward/fm_wdata[16]$_DFF_P_/CLK; 0 of 7734 pins over
    clk register skew at SS                         116.4 ps  limit  125.0 ps  pass
    hclk register skew at SS                         31.2 ps  limit  125.0 ps  pass

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (734e5e0)
     - first build (34486ad)
     - release 1.1 (43aa8b7)
   * - ``clk`` register insertion at SS, min / mean / max (ps)
     - 335 / 403 / 487
     - 376 / 412 / 489
     - 379 / 416 / 496
   * - ``clk`` register skew at SS / FF (ps)
     - 152.4 / 114.4
     - 113.5 / 96.0
     - 116.4 / 98.1
   * - ``hclk`` register skew at SS / FF (ps)
     - not recorded
     - 30.5 / 21.0
     - 31.2 / 21.9
   * - SRAM mean against the register mean at SS / FF (ps)
     - 11.2 / not recorded
     - 23.2 / 5.2
     - 17.3 / 0.5
   * - ``clk`` buffers and dummy loads
     - 812 and 548
     - 701 and 128
     - 709 and 128
   * - ``hclk`` buffers and dummy loads
     - not recorded
     - 223 and 51
     - 223 and 51
   * - hold buffers in the ECO database
     - 1,526
     - 1,409
     - 1,431
   * - clock power (mW)
     - 3.53
     - 2.86
     - 2.89
   * - worst clock pin slew at TT (ps, limit 60)
     - 41.6
     - 74.7
     - 46.5

The ``clk`` buffers include the delay buffers of the balance (148
``BUFx2_ASAP7_75t_L`` in the release build). The registers are 8 to 12
cells below the ``clk`` pin, which enters at the middle of the north edge
of the 414 um strip. The levels of the release build (``make
clock-tree-picture``, late rise at SS at the cell inputs)::

    clock level  cells  bufs gates leafdr  dummy |   wire um   regs srams |    mean     max
    clk       1      2     2     0      0      0 |      64.8      0     0 |    30.7    32.0
    clk       2      3     3     0      0      0 |     112.8      0     0 |    76.7    81.9
    clk       3      3     3     0      0      0 |     195.9      0     0 |   113.8   134.8
    clk       4      6     6     0      0      0 |     371.9      0     0 |   175.8   201.9
    clk       5     18     9     8      0      1 |     374.4      0     0 |   235.9   252.6
    clk       6     25    18     7      0      0 |     804.2      0     0 |   267.7   296.9
    clk       7     41    32     7      0      2 |    1830.1      0     0 |   301.3   372.2
    clk       8    188   133     6     39     10 |    3457.2    772     0 |   336.7   401.0
    clk       9    245    53    11    175      6 |    7755.9   2949    10 |   371.9   427.0
    clk      10    237    24     2    158     53 |    5147.5   2476     2 |   379.9   455.3
    clk      11     82     8     2     30     42 |     629.9    373     2 |   401.5   456.6
    clk      12     24     0     0     16      8 |     242.7    128     0 |   418.6   421.9

Four levels of ``BUFx12`` come before the first clock gates, which the
clock reaches about 236 ps after the pin at SS. The clock wire by layer (routed, um)::

    clock nets    count        M2        M3        M4        M5        M6        M7      total      HPWL
    clk   trunk     321     113.6     163.5    4095.5    2109.5     790.1       3.7     7275.9    6105.3
    clk   leaf      432    6570.5    5393.4    1742.6      25.2      21.9       0.0    13753.6    9544.5

The leaf nets stay 87% on M2 and M3, as the M3 price assumes. The trunk
runs 85% on M4 and M5, where the M3 price is pessimistic. The picture
(``runs/clock_tree.png``) shows the gates, buffers and leaf net boxes of
each clock by level over the placement.

.. image:: clock_tree.png


Release 1.3
-----------

Release 1.3 replaces the tree of ``clk`` (specification, Clocking). The
ideas were judged in the clock tree stage alone, on the placement of the
release 1.2 build of 555188f, with ``make check-clock-tree`` on the
placement estimate (clock wires priced on M3) and the release 1.3 limits.
Four ideas were tried, each from what the one before showed::

    trial  tree                                               clk late at SS (ps)   skew SS / FF   SRAM pins (ps)
    A      tree builder on the clk net, gates copied to 24      not finished: 485 of the gates over 35 ps at TT,
           registers in 30 um as ICGx2, BUFx16f trunk           1,020 delay buffers asked in one round, latest 435 ps
    C      as A with ICGx4 gates, no balance                    263.0 to 400.3        137.3 / 115.0   318.1 to 410.3
    E      H-tree by script, gates of 32 in 40 um, no balance   295.9 to 367.7         71.8 /  43.7   322.0 to 351.7
    G2     as E with 20 in 30 um, feed buffers, balance          308.2 to 341.5         33.3 /  24.4   310.8 to 347.3

- In trial C the tree builder put its root buffer 64 um from the pin, which
  the port reached only at 60.7 ps, and hung one gate on a leaf buffer
  100 um away. Its levels were not balanced across the gates (gate clock
  pins from 245.2 to 352.0 ps at SS).
- Trial E, the scripted H-tree, put every register at the same depth. Its
  spread came from gates that drove 32 registers (up to 68.8 ps at TT) and
  from the taps' loads. Taken through the tree stage's repair and global
  routing, the latest register read 321.5 ps on the global route, 46 ps
  under the tree stage's estimate, since the trunk runs on M4 to M7 rather
  than M3, and setup stood at +62.3 ps at SS and hold at +15.0 ps at FF.
- Trial G (smaller groups and the balance, without feeds) gave 318.2 to
  349.4 ps but a root net of 174 ps at TT over 130 um of M3 price, so the
  feed buffers halve the root's arms in G2. G2 left the ``hclk`` port net
  at 65.8 ps, since the tree builder placed the ``hclk`` root far from the
  pin, so ``hclk`` got a root buffer under its pin as well.

On its own placement, the tree stage of release 1.3 (build of the sources
of a730661) gave::

    clk   SS     registers  6698    7-9 |    314.7    329.0    348.4    33.6
    clk   FF     registers  6698    7-9 |    205.6    216.1    230.4    24.8
    clk   SS     srams        14    7-8 |    316.6    331.1    349.7    33.2
    hclk  SS     registers  1037    5-6 |    174.1    191.3    204.3    30.2
    slowest clock net at TT: clkbuf_root_net, 58.0 ps at TT, 60.4 ps at SS, of 1035 tree nets
    clk SRAM pins from the register mean at SS       20.8 ps  limit   20.0 ps  FAIL
    clk trunk nets with a non-default rule             17 of 17 trunk nets

Every limit but the SRAM pins was met there, the latest SRAM being 0.8 ps
over, and the tree was routed. After the repair of the clock tree stage the
block had 714 hold buffers. Global routing gave the latest register
326.8 ps of network latency at SS on its own estimate (322.4 ps in the
build of 2ed1c3f, whose global route had no obstructions).

Neither of the first two routes finished (`Release 1.3 <release_1.3.rst>`_).
The second one stopped on the trunk itself: a rule of double width breaks
the width tables of M4 and M5 (24 nm, then 120 nm), and the router kept 138
violations on the trunk nets. The trunk rule is now double spacing alone.
With double spacing alone, the build of cf609b3 routed clean. On its routed
database before the ECO stage, with the flow's SPEF, the ``clk`` registers
are at 281.3 to 322.9 ps at SS (skew 41.7 ps; 32.2 ps at FF), the SRAM pins
within 18.0 ps of the register mean, and every trunk net carries its rule.
The slowest clock net is a tap net at 60.2 ps at TT, 0.2 ps over, and the
``hclk`` skew is 43.4 ps at SS against 31.2 ps. The full comparison with
release 1.1 is in the release 1.3 record.

Taps over their limit and the ``hclk`` window
---------------------------------------------

The build of 83e5003 (sources with the snapshot clear change, the tree of
cf609b3) repeated both misses on its routed database before the ECO stage,
with the flow's SPEF::

    hclk register skew at SS                         34.6 ps  limit   31.2 ps  FAIL
    slowest clock net at TT: clkbuf_tap_19_net, 75.6 ps at TT, 92.6 ps at SS, of 1204 tree nets

On the tree stage's estimate the same tap read 74.5 ps, so here the M3
price did not overstate it. The tap drove 24 clock gates, twice the tap
limit, and five more taps drove 13 to 18. The taps are cut at 12 sinks
when the trunk is built, but the leaf split at TT that follows hangs each
copy of a gate on its gate's tap net. For ``hclk``, the balance window
(30 ps, the ``clk`` value) left the estimate at 30.2 ps against a 31.2 ps
limit, with nothing for routing to spend.

Two changes followed (a6b2235). After the leaf split, a tap over 12 loads
is cut in two the same way as a leaf, its copy fed from the same column and
given the taps' spacing rule; every tap then moves to the centre of its
loads, and a column that drives more than 10 taps takes ``BUFx24``. The
``hclk`` leaves are balanced to 15 ps. On the placement of 3c69385 the tree
stage's estimate gave:

.. list-table::
   :header-rows: 1

   * - figure (tree stage estimate, same placement)
     - before
     - taps split
     - taps split, re-centred, column upsized
   * - slowest tap net at TT (ps)
     - 90.9 (23 loads)
     - 72.9 (11 loads, tap off centre)
     - 38.0
   * - slowest column net at TT (ps)
     - 52.7
     - 78.9 (16 taps)
     - 68.6 (16 taps, ``BUFx24``)
   * - ``clk`` insertion at SS (ps)
     - 360.0
     - 350.0
     - 345.2
   * - ``hclk`` skew at SS (ps)
     - 26.2
     - 21.8
     - 22.1

On the routed databases before the ECO stage, with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - 83e5003
     - a6b2235
     - limit
   * - ``clk`` register insertion at SS (ps)
     - 284.9 to 331.0
     - 268.2 to 307.0
     - 350
   * - ``clk`` register skew at SS / FF (ps)
     - 46.1 / 32.9
     - 38.8 / 25.9
     - 60
   * - SRAM pins from the register mean at SS / FF (ps)
     - 19.1 / 9.7
     - 23.9 / 14.4
     - 20
   * - slowest clock net at TT (ps)
     - 75.6 (``clkbuf_tap_19_net``)
     - 54.4 (``clkbuf_column_0_net``)
     - 60
   * - ``hclk`` register skew at SS / FF (ps)
     - 34.6 / 19.6
     - 23.3 / 12.7
     - 31.2

Both misses are closed there, and the SRAM offset is now over its limit.
The SRAM gates of windows 0 and 1 reach their clock pins at 243 to 253 ps
at SS, against 217 to 233 ps for the others, and the balance does not hold
an SRAM to the register mean. The latest SRAM (``u_win0_q``, 314.3 ps) is
the latest ``clk`` sink of the block. The cause is in the section SRAM
taps below.

On the routed ECO database of the build of 1969d1a, with its own SPEF
(``make final-checks``), the figures hardly move: ``clk`` registers at
267.9 to 306.6 ps at SS, skew 38.7 ps at SS and 25.4 ps at FF, SRAM pins
up to 26.0 ps from the register mean at SS (14.4 ps at FF), slowest clock
net 54.6 ps at TT (``clkbuf_column_0_net``), ``hclk`` skew 23.6 ps at SS,
17 of 17 trunk nets with their rule, 373 ``clk`` buffers, 414 gates and
no dummy load.

SRAM taps
---------

The first reading of the SRAM offset, that the gates of windows 0 and 1
hang on taps of the most loaded column (``clkbuf_column_0``, 16 taps), was
wrong. In the level table of the
ECO database of 1969d1a (``make clock-tree-picture``), the gates of
``u_win0_i`` and ``u_win0_q`` hang on ``clkbuf_tap_20`` below
``clkbuf_column_2``, not on ``clkbuf_column_0``, and that tap's input is
reached at 213.0 ps at SS, in the middle of the 190.7 to 222.8 ps of all
taps. Two things set the SRAM pins apart:

- An SRAM gate and its 25 fF macro pin take 57 to 61 ps at SS from the
  gate's clock pin, against about 38 ps for a register gate or leaf buffer
  and its registers. On a tap shared with register gates, an SRAM pin is
  about 20 ps later than the registers of that tap.
- The leaf balance delays leaves to within 30 ps of the latest sink of
  ``clk``, and the latest sink was an SRAM (``u_win0_q``, 316.5 ps). The
  early SRAMs (``u_llr0``, 274.4 ps) were inside that window and got no
  delay, so the 14 SRAM pins spread over 42.2 ps, more than the 40 ps that
  a 20 ps offset either side of the register mean allows.

Two changes follow (c82b453). The trunk gives the SRAM gates of each slice
taps of their own, one for each pair of neighbouring gates, fed from the
column like the other taps, so that every SRAM pin stays 7 cells below the
``clk`` pin and the SRAM taps, lightly loaded, are faster. The leaf balance
takes the window from the latest register, not the latest sink, and
delays an SRAM gate while its pin is more than half a delay buffer before
the mean of the ``clk`` registers. On the placement of the build of
1969d1a (same placement in both columns), the tree stage's estimate
(``make check-clock-tree`` with no SPEF):

.. list-table::
   :header-rows: 1

   * - figure (tree stage estimate)
     - 1969d1a
     - c82b453
   * - taps (of them for SRAM gates)
     - 48 (0)
     - 53 (7)
   * - delay buffers of the balance
     - 195
     - 128
   * - ``clk`` registers at SS, min / mean / max (ps)
     - 308.4 / 325.0 / 341.6
     - 306.5 / 324.5 / 342.5
   * - SRAM pins at SS, min / max (ps)
     - 310.4 / 347.2
     - 324.2 / 337.9
   * - SRAM pins from the register mean at SS / FF (ps)
     - 22.2 / 14.2
     - 13.4 / 4.7
   * - ``clk`` register skew at SS / FF (ps)
     - 33.2 / 27.4
     - 35.9 / 29.3
   * - hold buffers of the repair after the tree
     - 648
     - 734

On the routed ECO databases of both builds, each with its own SPEF
(``make check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1969d1a, ECO
     - c82b453, ECO
     - limit
   * - ``clk`` registers at SS, min / mean / max (ps)
     - 267.9 / 290.5 / 306.6
     - 269.4 / 290.4 / 317.3
     - 350
   * - SRAM pins at SS, min / max (ps)
     - 274.4 / 316.5
     - 288.7 / 306.3
     -
   * - SRAM pins from the register mean at SS / FF (ps)
     - 26.0 / 14.4
     - 15.9 / 8.9
     - 20
   * - ``clk`` register skew at SS / FF (ps)
     - 38.7 / 25.4
     - 47.9 / 35.0
     - 60
   * - slowest clock net at TT (ps)
     - 54.6 (``clkbuf_column_0_net``)
     - 57.2 (``clkbuf_column_2_net``)
     - 60
   * - ``hclk`` register skew at SS / FF (ps)
     - 23.6 / 12.9
     - 23.8 / 13.6
     - 31.2
   * - ``clk`` buffers
     - 373
     - 313
     -

Every limit is met on the ECO database of c82b453. The SRAM spread at SS
fell from 42.2 to 17.7 ps. The register skew rose by 9.2 ps, the latest
register moving from 306.6 to 317.3 ps, and the slowest clock net is now
the column that feeds the ``u_win0`` SRAM tap; neither rise was traced
further. The picture (``runs/clock_tree_1.3.png``) shows the tree of
c82b453 by level over the placement; the SRAM gates (level 7, along the
top of the SRAM row) hang on taps of their own.

.. image:: clock_tree_1.3.png

The full record of the build is in `Release 1.3 <release_1.3.rst>`_.

Not done
--------

The list below is that of release 1.1. The release 1.3 sources address its
three items with the scripted tree, not yet routed to the end.

- No non-default rule on the trunk. The tree is still built with
  ``-apply_ndr none``, and a wider rule on the trunk was not tried in this
  release. The trunk's slew is the largest left in the tree (up to 178 ps
  at TT after routing, on ``clknet_3_2_1_clk_regs`` of the first build).
- The clock gates are placed by the placer with their enable logic, not
  moved to the centre of their sinks, and the tree uses ``BUFx12`` at every
  level. Neither a gate move nor a buffer list was tried.
- The trunk nets over 35 ps are left as they are (see above).
