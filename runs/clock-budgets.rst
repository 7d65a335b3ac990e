=====================================================
CB-1 to CB-5: the trunk and boundary budgets of 1.5
=====================================================

Release 1.4 missed two clock budgets of the specification: the trunk reached the west partitions' clock pins at
150.7 ps at SS (budget 150), and registers on either side of a partition boundary were up to 46.5 ps apart at SS and
54.0 ps at FF in flat timing (rule 30). Release 1.5 builds the top anew from revision 2's sources, so the clock plan
could change. These runs measured the cause, tried the trunk's and the boundary's fixes, and built the release's
plan. All figures are late rising arrivals from the ``clk_core`` port, timed with openroad's extraction made as
sign-off's (``make clock-trees``, ``make flat-timing``), unless a line says otherwise.

CB-1: release 1.4 measured per tree
===================================

``tests/clock_trees.tcl`` splits each clock path into cell delay and wire delay (the arrival at a cell's input minus
the arrival at its driver), per tree, at SS and FF, on release 1.4's layouts (the ECO'd top and the partition of SO-11).
Both corners read one extraction, so wire speeds up hardly at all from SS to FF, while cells speed up alike on every
tree (FF over SS 0.54 to 0.58). A path's ratio therefore follows its share of wire.

================================  =======  ======================  =========  ======  ===========
group                             count    SS min / mean / max     FF mean    wire    FF over SS
================================  =======  ======================  =========  ======  ===========
trunk to P0 (root buffer input)   1        156.0                   110.6      43%     0.710
top centre tree                   4,892    301.6 / 340.8 / 363.4   199.0      11%     0.584
top north1 tree                   1,126    301.9 / 350.7 / 370.8   217.5      18%     0.620
top north2 tree                   944      348.3 / 358.1 / 371.8   220.2      16%     0.615
top west tree                     260      360.2 / 369.0 / 371.4   247.7      26%     0.671
top boundary registers, centre    3,510    301.6 / 339.7 / 356.4   198.3      11%     0.584
P0 port registers                 521      322.1 / 331.1 / 352.1   216.6      25%     0.654
P0 port registers, from its pin   521      166.0 / 175.0 / 196.1   105.9      9%      0.605
================================  =======  ======================  =========  ======  ===========

The worst pairs were the centre tree's early registers against the partitions' late port registers (``u_part0/
rsp_valid`` to ``u_rspm`` FIFO counters, -54.0 ps at FF) and late centre registers against early port registers
(``u_spill.rsp_data[8]`` to ``u_part3`` lookup flops, -46.5 ps at SS). The partition's port registers alone spread
22 ps at SS (flops only, 171.7 to 193.7 ps from the pin in the partition's own timing): 15 ungated port registers
(``events_q``, ``busy_q``, ``rsp_valid``, ``north_credits_q``, ``req_credit``) hang four buffers below the root and
come 10 ps after the rest.

CB-2: the trunk's rule and feeds
================================

The router's log of release 1.3 gave the cause of the missing rule: "wires of wide rules on M4 M5 M6 M7 keep the
least width and are written as taper, without the rule's spacing". The kit's width tables allow one and five times
the least width on M4 to M7, so a double width is not routable and the whole rule was dropped. The trunk's nets were
routed again on release 1.3's routed top under other rules, and on release 1.5's first layout with wider spacing.

===============================================  ==============================  ==================
route                                            P0, P1, P2, P3 clock pins, SS   root net C
===============================================  ==============================  ==================
release 1.3, rule dropped (taper)                154.5, 154.4, 145.8, 144.9      50.7 fF
release 1.3, double spacing                      150.7, 150.7, 138.2, 137.5      47.5 fF
release 1.3, 5x width M6/M7, spacing M4/M5       148.5, 149.2, 143.9, 145.1      47.8 fF
release 1.3, 5x width M4 to M7                   not timed: 9 router violations  \-
                                                 at the partitions' M5 pins
1.5 first layout, triple / quadruple spacing     195.5 / 240.8 (detours)         \-
===============================================  ==============================  ==================

Double spacing at the least width is routed on every trunk segment and was kept. The trunk rule check reads the
routed DEF and fails on a taper longer than a pin stub, and on a root or spine run of 10 um or more closer than
0.25 um to an M6 supply strap. On release 1.3's DEF it fails both ways (taper on 368 of 375 um of the root net, and
the root's west leg 0.080 um from the VDD strap).

The full top was then built from revision 2's sources with the release's plan and with variants of the trunk, each
through routing (the top runs from floorplan to final in about six minutes):

.. list-table::
   :header-rows: 1

   * - run
     - trunk plan
     - P0, P1, P2, P3 clock pins, SS
   * - V1
     - root and spine held in the row at the middle of the strap gap, north and centre trees fed from the root, west from the pin, feeds BUFx2 to BUFx12f
     - 159.5, 159.3, 156.2, 154.3
   * - V2
     - V1 without the held row (root legalized at y 7.96 um)
     - 153.8, 153.6, 157.8, 155.8
   * - V4
     - V1 with feeds BUFx2 to BUFx5
     - 150.2, 150.0, 151.1, 149.0
   * - V5
     - V1 with feeds BUFx2 to BUFx4
     - 152.5, 152.5, 151.0, 148.5
   * - V6
     - V4 with the west tree fed from the root as well
     - 149.8, 149.6, 150.4, 148.6
   * - V8
     - V4 with five times the width on M6 and M7 on the root and forks
     - 149.9, 149.4, 148.0, 146.0
   * - V12
     - V4 with SLVT BUFx24 in the root, spine and tree lines
     - 136.5, 136.4, 134.2, 132.4

In V1 the root net carried 55.7 fF and its input came 13.5 ps after the pin: the BUFx12f feeds that the balance chose
to bring late trees forward loaded both trunk nets. Capping the feeds at BUFx5 gave back about 9 ps. V6 left the
pin's net to the root alone but put the west tree 87 ps late at the clock stage. The held row moved the root net off
the strap, which the router's extraction had priced at 5.3 ps in release 1.3; openroad's extraction gives the
strap's neighbourhood no extra capacitance (V2 is not faster than V1), so the row is kept for the check's clearance
and not counted on for delay. Only the SLVT trunk (V12) left room below 150 ps. The balanced SLVT buffers pass the
set-up's rise and fall test and are listed there as trunk buffers.

CB-3: the partition's port registers as a group
===============================================

The partition's clock script balances its 511 port registers (flops next to a port, no clock gates) as a group: on
each leaf net, those more than 12 ps earlier than the group's latest get a buffer below the leaf. At the clock stage
the placement estimate gave 174.6 to 191.3 ps before and 180.6 to 194.6 ps after, with 9 leaves given a buffer. The
routed and extracted partition, timed alone, put them at 178.4 to 193.1 ps at SS (14.7 ps, from 22.0) and 103.7 to
121.1 ps at FF (17.4 ps). The late ungated registers are not touched by the balance, which only delays.

The partition then failed the sign-off command on one DRC marker, which release 1.4's partition does not have:

::

    FAIL  drc          3 of 4 items passed
    fail rule/V0.M1.AUX.3 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the
         M1 length' at (50.73, 23.63) in msc_part; stock blocks have none

The marker lies in ``_6290_`` (OAI21x1), under an M1 jog of ``net461`` that the router laid between two VIA12s, with
a 7 nm M1 patch beside it. The router's own check reports no violation there. No flow step removes such a patch, and
a fix keyed to one net's name would not survive a change of the layout, so the balance was taken out and the
partition is built as in release 1.4. The boundary figures of release 1.5 are therefore with the builder's 22 ps.

CB-4: the boundary plans
========================

Each plan below was judged at the clock stage with the fitted estimate (the stage log gives each tree against its
target) and then, where it was routed, in flat timing on the extracted layout. The worst pair is the largest clock
arrival difference of a register pair across a partition boundary (rule 30 ps).

.. list-table::
   :header-rows: 1

   * - plan
     - change
     - worst pair, SS
     - worst pair, FF
     - trunk, SS
   * - 1.4
     - release 1.4 (trees aimed at the partitions' latest register)
     - 46.5 ps
     - 54.0 ps
     - 150.7 ps
   * - V1
     - partition port registers as a group; trees aimed at the middle of the port registers, FF weighing 0.7; LVT trunk
     - 34.5 ps
     - 41.9 ps
     - 159.5 ps
   * - V12
     - V1 with SLVT trunk and line buffers and the feeds capped
     - 37.3 ps
     - 42.2 ps
     - 136.5 ps
   * - V13
     - V12 with no level in the west tree
     - clock stage only: the west tree 52 ps late at SS
     - \-
     - \-
   * - V14
     - V12 with at most four leaves on a leaf driver
     - clock stage only: the west tree unchanged (340.8 against 341.1 ps)
     - \-
     - \-
   * - V15
     - V12 with the aim moved 12 ps (SS) and 10 ps (FF) later
     - clock stage only: the centre tree unchanged, since its first buffer is already the weakest and it is not early enough to be padded
     - \-
     - \-
   * - V17
     - V12 without the port-register group (CB-3), one level in the register tree, and root-fed trees free to take a BUFx12f feed
     - 27.4 ps
     - 41.0 ps
     - 137.2 ps

V17 is the release's plan. Its worst pairs, from ``make clock-trees``:

::

    tree       way      pairs    worst  launch -> capture                       (SS)
    centre     out       5918    -27.0  u_part0/u_lookup/out_valid_q -> u_xlatm.g_part[1].u_fifo...data_q[25]
    west       out         20    +27.4  u_part3/events_q[0] -> u_regs.events_q[15]
    u_part3    out       1315    -41.0  (FF, flat timing: u_part3 port register to a centre-tree register)

=======================  ============================  ============================
group (V17)              SS min / mean / max (spread)  FF over SS, wire share at SS
=======================  ============================  ============================
trunk to P0              138.7                         0.76, 47%
top centre tree          286.9 / 308.9 / 325.4 (38.5)  0.61, 13%
top north1 tree          303.5 / 314.2 / 317.7 (14.2)  0.65, 19%
top north2 tree          303.4 / 319.8 / 323.5 (20.1)  0.65, 20%
top west tree            285.1 / 341.3 / 351.1 (66.0)  0.71, 32%
P0 port registers        303.9 / 312.8 / 333.9 (30.0)  0.67, 26%
=======================  ============================  ============================

(The partition's port-register rows here count ten clock gates beside the 511 flops, so their spread is wider than
the 22 ps of the partition's own target.) At SS the top's boundary registers and the partitions' port registers now
meet: their means lie within 5 ps in every group of flat timing, and the worst pair is 27.4 ps. At FF the top's side
comes 15 to 25 ps early on the mean, because the centre tree, which holds 3,316 of the top's boundary registers,
speeds up from SS to FF by 0.61 against the partitions' 0.67. The aim weighs FF at 0.7 and cannot do better with
cells alone: a cell added to a tree moves SS nearly twice as much as FF. The west tree comes about 30 ps late at both
corners: one branch under its single level drives the register port's ungated flops through a heavily loaded driver,
and the balance can only slow the other branches to it. Three plans that were routed (V1, V12, V17) and three judged
at the clock stage missed at FF. The boundary row of the pending list keeps V17's figures and this cause.

What failed and what was not checked
====================================

* V1's held row, on its own, did not speed the trunk up in openroad's extraction.
* A tree with the partitions' share of wire (for example a centre tree fed over a third M6 leg) was not built.
* The register port's west-tree branch was not split; V14 only capped the leaves per driver.
* The port-register group was not retried with a DRC-clean router patch.
* Triple and quadruple spacing were only tried as an incremental reroute, where the trunk detoured.
* Five times the width was not tried in a full route, and not on M5.
