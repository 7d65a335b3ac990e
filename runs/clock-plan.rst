=====================
Top clock plan (1.2)
=====================

Release 1.1 rebuilt the top on the re-timed partition views, and two checks moved the wrong way: the boundary rule
of flat timing went from 36.5 ps (SO-4) to 64.4 ps at SS and 50.2 ps at FF, and the top's slack correlation from
27.5 ps to 33.7 ps against 30. This record gives the cause, the clock plan that replaces the tree builder's choice
of depth, and the runs behind it. Figures are late arrivals in ps at SS unless marked. Runs CP-1 to CP-7 were made
in scratch folders from the scripts named in each row; CP-3 is the flow of commit 8f49f78, and SO-8
(clean-signoff.rst) is its whole sign-off from a fresh clone.

Cause
=====

The views moved the placement, and the placement moved the builder's tree. We compared release 1.0's top (a rebuild
of 9dd2d24) and release 1.1's (SO-7) stage by stage:

* floorplan.def and scan.def of the two tops are equal line for line. They part at the first timing-driven step of
  global placement. The views differ at 8 of 384 pins at SS, by 13.7 ps at most.
* Release 1.0's scan database placed again with the 1.1 views gives release 1.1's global.def and detail.def exactly,
  and with the 1.0 views release 1.0's. The clock stage run on either placement with the other release's views gives
  the tree of the placement it read. The views act through the placement alone.
* The placement moved the 13 far registers of the west tree (``u_spill.used_q[0:9]``, both ``part_credit[0]`` and
  ``u_regs.busy_q``, 50 to 130 um east of the column). The leaf cut then gave the builder the same 19 sinks over the
  same 263 registers in other places. It built a root with three branches in place of two and padded the column's
  branches with buffers of fanout 1, so every west register sat five builder stages below the tap against four or
  five before. Putting only the west tree's 270 cells back at their 1.0 places on the 1.1 layout gave the 1.0 tree
  again (10 buffers, depth 4 to 5, 133.5 to 145.7 ps).
* The west tree then reached its registers at 384.6 ps against a target of 344.2 ps (360.3 ps in 1.0), and the clock
  script left a late tree late. 149 of the top's worst 200 setup paths after the tree started at ``used_q`` on that
  tree (18 in 1.0), with a launch clock 22 ps later, and ended on the centre tree in the spill area's pointer logic.
  The same lateness of ``u_regs.events_q`` gave the 64.4 ps boundary pair.

The short runs behind these points, each one clock stage (about 40 s) or one placement in a scratch folder:

==============================================  ===============================================================
run                                             result
==============================================  ===============================================================
1.0 placement, 1.0 views; 1.1 placement, 1.1    each repeats its release's cts.def exactly
views
1.0 placement, 1.1 views                        release 1.0's tree
1.1 placement, 1.0 views                        release 1.1's tree (one repair buffer differs)
1.0 scan database, placed with 1.0 / 1.1 views  release 1.0's / 1.1's global.def and detail.def exactly
1.1 layout, west tree's 270 cells at their 1.0  10 buffers, depth 4 to 5, 133.5 to 145.7 ps below the tap
places
==============================================  ===============================================================

The pointer logic itself hardly moved. Its nets on the worst paths grew from 364 to 417 um a path, and the post-CTS
estimate's capacitance per um priced the rest of the regression (correlation.rst).

Clock plan
==========

The clock script now sets each local tree's structure, and the builder is no longer called on the top
(doc/spec.rst, Clock trees):

* Each register hangs, through its gate or leaf driver, on the tree whose tap is nearest. The strip registers near
  partition 0 and the spill counters in the channel go to the west tree.
* Leaves of at most 16 registers within 16 um. Gates drive their leaves directly and move to the mean place of their
  leaves. Ungated leaves get a BUFx12f driver in a gate's place.
* A fixed number of BUFx16f levels above gates and drivers, clustered by count (8) and span (60 um): two for the
  centre tree, one for the west tree, none for ``clk_reg``. Every register of a tree is the same number of cells below
  its tap.
* Balance by drive strength only, from the leaves up, towards the latest of the siblings' fastest arrivals at SS and
  FF together, from the set-up's clock buffers and ICGx2p67DC to ICGx8DC, with every clock pin below within 70 ps at
  SS.
* Each tree's line is fed by a first buffer sized from BUFx2 to BUFx12f to meet the partitions' latest register at
  both corners, with BUFx4 padding in front of the tap if still early.

The design review of the changed plan and what covers each finding are in doc/design_review.rst (R28 to R35).

Runs
====

============  ==========================================================  ===================  ==================
run           change                                                      boundary SS / FF     note
============  ==========================================================  ===================  ==================
SO-7          release 1.1, builder's trees                                64.4 / 50.2          slack corr. 33.7
CP-1          fixed levels, balanced at SS, HB delay cells allowed        31.7 / 36.7          HB and BUFx3 fail
                                                                                               clock_cells
CP-2          CP-1 with the west line from the west fork                  not routed           west 31 ps late
CP-3          balanced at SS and FF, set-up clock buffers only, slew      37.3 / 36.6          slack corr. 23.6
              cap on every clock pin (commit 8f49f78)
CP-4          CP-3 with the centre fed from a fork, one level             not routed           centre 127 ps late
CP-5          CP-3 balanced towards the siblings' median                  not routed           centre p5 to p95
                                                                                               27 ps (11 in CP-3)
CP-6          CP-3 balanced towards 90% of the registers                  not routed           equal to CP-3
CP-7          CP-3 on release 1.0's views                                 not routed           see below
============  ==========================================================  ===================  ==================

CP-1 met the boundary rule best at SS, but two of its tree cells were HB delay cells and one a BUFx3, which are not
on the set-up's clock list (``make check-targets-top``, clock_cells). HB4xp67 also has unequal edges (98 ps rise,
121 ps fall at SS). CP-3 took them out, balanced at both corners and put the slew cap on every clock pin of the tree,
not only on the registers.

CP-3's first two routed runs failed setup after the ECO (-41.5 and -31.3 ps on ``u_regs.events_q[17]``). The routed
layout had 2 and 3 slew violations, on which the ECO ran ``repair_design``. The repair also buffered 521 nets that
broke no limit, and their new wires took 125 ps off that path. The ECO now holds every other net and repairs the
violators alone (commit 0cafd7b): 3 nets, worst setup +31.5 ps after the ECO.

Local trees
-----------

``report_local_trees`` in the clock stage's log (CP-3 on the 1.1 views and CP-7 on the 1.0 views); the builder's
trees of releases 1.0 and 1.1 measured the same way on their clock databases. Cells are counted from the tap's output
to the register.

=============  ===============  ============  ==========================  ==========================
tree           layout           cells below   SS latency below the tap    FF latency below the tap
=============  ===============  ============  ==========================  ==========================
west           release 1.0      4 or 5        135.6 to 149.9, mean 140.7  \-
west           release 1.1      5             158.7 to 168.8, mean 164.9  \-
west           CP-7, 1.0 views  3             87.9 to 126.0, mean 123.7   55.8 to 83.3, mean 74.0
west           CP-3, 1.1 views  3             81.6 to 114.1, mean 110.1   50.5 to 72.1, mean 66.3
centre         release 1.0      5             180.7 to 200.6, mean 192.6  \-
centre         release 1.1      5             176.9 to 200.5, mean 189.7  \-
centre         CP-7, 1.0 views  4             157.3 to 198.0, mean 182.1  94.9 to 127.9, mean 113.5
centre         CP-3, 1.1 views  4             158.9 to 198.3, mean 185.9  96.7 to 125.5, mean 113.6
clk_reg        CP-7, 1.0 views  2             87.0 to 104.3, mean 100.1   44.9 to 56.6, mean 53.1
clk_reg        CP-3, 1.1 views  2             87.4 to 106.5, mean 101.5   45.1 to 58.1, mean 53.9
=============  ===============  ============  ==========================  ==========================

On both view sets every tree keeps its levels. The centre and ``clk_reg`` trees come within 4 ps. The west tree does
not: on the 1.0 placement one level-1 group mixes the strip register near partition 0 with part of the column, its
fastest arrival is late, and the balance slows the column's BUFx24 to a BUFx12 to meet it, 13.6 ps on the mean. The
first buffer of the line takes most of it back, and the registers of the two west trees arrive 8.6 ps apart (347.3
against 338.7 ps). Balancing towards the median (CP-5) brought the west trees within 3.5 ps, but it left the centre
tree's bulk 27 ps wide and needed a pad, so we kept CP-3.

Each tree against its goal after the line's first buffer is sized, from the clock stage's log of CP-3:

==========  ================  ================  ===============
tree        SS (goal 344.8)   FF (goal 231.2)   first buffer
==========  ================  ================  ===============
centre      347.6             209.0             BUFx4
west        338.7             222.5             BUFx4
==========  ================  ================  ===============

Boundary rule
-------------

``make flat-timing`` on CP-3's final layout. The worst pair of each partition copy, in ps:

========  =============  =============  =============  =============
copy      SS in          SS out         FF in          FF out
========  =============  =============  =============  =============
u_part0   -28.4          -23.5          +22.1          -22.3
u_part1   -28.2          +30.5          +22.4          -36.6
u_part2   -33.4          +31.8          +20.6          -29.6
u_part3   -37.3          +36.3          +17.0          -23.2
========  =============  =============  =============  =============

The top's boundary registers arrive 14 to 22 ps after the partitions' port registers at SS (mean 348.8 against 334.6
for partition 0's inputs) and 12 to 16 ps before them at FF. The top's trees are made of cells to a larger share than
the partitions' trunk and trees, so they speed up more from SS to FF (FF over SS 0.60 for the centre tree's registers,
0.66 for the partitions' port registers). No single target meets both corners: the lines' first buffers already sit
at the best compromise, and each side spreads by about 20 ps. The worst pairs are ``u_spill.rsp_data[16]`` and
``u_rspm.g_part[k].u_fifo.count_q`` on the centre tree against early port registers of partitions 2 and 3 at SS, and
``u_reqq[1].credit_q[2]`` against ``u_part1/req_credit`` at FF. The rule stays pending at 37.3 ps (SS) and 36.6 ps (FF).

Slack correlation
-----------------

``make correlate-slack-top``, by the module of the endpoint:

============  ===========================  ===========================
module        SO-7: count, mean abs, mean  CP-3: count, mean abs, mean
============  ===========================  ===========================
all           200, 33.7, +33.5             200, 23.6, +20.1
u_spill       155, 39.3, +39.3             45, 26.2, +25.1
u_xlatm       0                            65, 22.1, +20.6
u_ingress     25, 4.7, +2.8                56, 19.4, +11.9
u_regs        6, 18.0, +18.0               13, 30.1, +28.3
partitions    10                           16
others        4                            5
============  ===========================  ===========================

With the west tree on time, the spill area's paths from ``used_q`` left the worst 200, and the figure is back within
30 ps. The estimate is still about 20 ps pessimistic on average, which is the per-um capacitance of the placement
estimate (correlation.rst). The partition reads 26.0 ps, unchanged.

Capacitance correlation (``make correlate-cap-part``, ``-top``): 10.7% and 12.2% against 10.7% and 11.9% in SO-7.
The partition's layout is unchanged. The top's is a new layout, and its figure is 0.3 points worse.

Other findings
==============

Wiring loop.
  The loop that SO-7's detailed routing left on ``clknet_leaf_19_clk_core_centre_tap1_clock`` lies inside one pin.
  The CLK pin of ICGx8DC is a set of M1 fingers that the cell ties to its own M2 rail. At
  ``u_spill.g_first_beat[3].g_engine[0].u_gate.u_icg`` the router came down on M3 at x 322.677 um, put a via onto
  the rail, and then a 27 nm M2 step and a second via onto an M1 finger of the same pin, which the cell already ties
  to the rail. Of the 224 such fingers in that layout, only this one had a rail via within 36 nm. A copy of the DEF
  without the step and the second via has no wiring fault and no open. In 16 reroutes the loop came back whenever the
  rail via landed on that track: moving the gate 1 to 5 sites or the leaf buffer 6 sites removed it, flipping the
  gate did not. The cause is the router's entry into a pin with both M1 and M2 shapes; the placement only decides
  whether a wire lands beside such a finger. The rebuilt top has no wiring fault (CP-3's drt, ECO and final logs).

Clock figures in the logs.
  ``report_stage_clocks`` printed a range from the last clock of the latency report beside the mean of the first
  (75.1 to 105.5 ps with a mean of 318.5 ps). Each line now says what it covers: early and late arrival at the level's
  own registers, late arrival at macro and block clock pins, and the mean from which the port budgets count.

Not done
========

* The boundary rule was not brought under 36.5 ps at SS. A tree with more wire and fewer cells, or a trunk with the
  partitions' ratio, was not tried.
* The west tree keeps a 13.6 ps difference in latency below its tap between the two view sets.
* The fitted capacitance for the post-CTS estimate was measured, not applied (correlation.rst).
* CP-2, CP-4, CP-5, CP-6 and CP-7 stopped at the clock stage.
