=======================
Capacitance correlation
=======================

Between placement and detailed routing the flow times each level on estimates, and from global routing on it
trusts them to within a 15 ps setup margin. The specification asks that the global-route capacitance of the nets
longer than 20 um routed be within 5% of extraction on average, as the mean of each net's absolute error relative
to its extracted capacitance, and that the post-CTS slack of the worst 200 endpoints be within 30 ps of the
extracted slack on average. We report the mean signed error beside the mean absolute one.

``make correlation`` checks both targets on each level's final layout. The estimate is made from the global-route
guides that the final database keeps, with the set-up's wire RC (``tests/route_estimate.tcl``). The extraction uses
the kit's rules, as sign-off does (``flow/common/extract.tcl``). ``make correlation-split`` splits each net's error by
cause and writes the tables below to ``build/timing/LEVEL/split.rst``. ``make correlation-split-bad`` shows that
the split refuses a set-up RC other than the estimate's and a net table cut off in the middle of a line.

Wire RC in the set-up
=====================

The kit's LEF abstracts carry no resistance or capacitance. The set-up therefore starts from the kit's extraction
rules for a minimum-width wire between the layers below and above, with the neighbouring tracks 75% used. A
least-squares fit of the relative error on the nets over 20 um (``make fit-rc``, ``tests/fit_rc.tcl``) then gives
each level its own capacitance on the layers that carry at least 500 um of that wire. The fit in ``tech/rc_fit.tcl``
was made on the layouts of run OC-1 (commit c632502) and names that run. ``flow/tech/make_tech.tcl`` reads it as an
input of the technology stamp and writes ``build/tech/LEVEL.rc.tcl`` with the source of each value at the end of its
line.

=====  ===========  ===========  ===========  ===========
layer  rules R      rules C      msc_part C   msc_top C
=====  ===========  ===========  ===========  ===========
M1     0.03129      0.1649       rules        rules
M2     0.02971      0.1551       0.1408       0.1478
M3     0.03129      0.1611       0.1322       0.1357
M4     0.01804      0.1778       0.1468       0.1470
M5     0.01899      0.1790       0.1395       0.1474
M6     0.01188      0.1936       0.1511       0.1496
M7     0.01251      0.2117       rules        0.1445
M8     0.00845      0.1767       rules        rules
M9     0.00889      0.1749       rules        rules
=====  ===========  ===========  ===========  ===========

R is in kohm/um and C in fF/um. Via resistance comes from the platform's RC script.

The resistance stays with the rules, because the fitted resistance differed by up to 42% between the levels on one
layer (it takes up via and pin errors), and with it the partition's clock tree came out 22 ps deeper (CC-4).

Placement and clock-tree estimate
---------------------------------

Before global routing, a signal net is priced by its estimated (Steiner) length in each direction at the
``set_wire_rc -signal`` values, and a clock net by the values of the layers that it will be routed on, which are the
rules' resistance and the capacitance fitted to global routes. ``make fit-estimate`` (``tests/fit_estimate.tcl``)
fits the signal estimate to extraction on every signal net of each level's final layout, short nets included, since
repair at placement acts on all of them. ``tests/placement_estimate.tcl`` first probes the estimate: each direction
priced alone at 1 fF/um gives a net's estimated length in that direction, and each layer priced alone gives a clock
net's length on it. A net's estimated length in a direction is shared among that direction's layers as its routed
wire is, and each layer's capacitance per micron of estimated length is a least-squares fit of the extracted
capacitance in fF over all nets. A driver's delay error follows its load's error in fF, so long and short nets count by
their capacitance. ``set_wire_rc -signal`` then takes, in each direction, the mean of that direction's layers weighted
by their estimated length, so the level's total stays that of the layer fit. The resistance stays with the rules,
because the fitted resistances differ by 13 to 95% between the levels on every layer (tolerance 10%: the rules'
resistance of a layer is the same at both levels, so a fitted value that differs takes up vias and detours). The fit
in ``tech/estimate_fit.tcl`` was made on release 1.2's layouts (SO-8, built again at commit 8eff049) and names them.

=====  =====  ==========  ==========
layer  dir    msc_part C  msc_top C
=====  =====  ==========  ==========
M2     h      0.1780      0.1764
M3     v      0.1475      0.1370
M4     h      0.1579      0.1514
M5     v      0.1525      0.1114
M6     h      0.1595      0.2045
=====  =====  ==========  ==========

C is in fF per um of estimated length. M7 carries under 1% of the top's estimated length and is counted with M3.
The values are effective ones: a layer's figure also carries the detours and via stacks of the nets routed on it,
which is why the top's M6 (long nets) reads above the rules and its M5 below. The set-up's estimate prices, per um
horizontally and vertically, 0.1659 and 0.1491 fF (partition) and 0.1728 and 0.1295 fF (top), where the rules at
75% neighbouring tracks gave 0.1755 and 0.1701 fF (partition) and 0.1755 and 0.1839 fF (top).

On the layouts that it was fitted on (``build/timing/estimate_fit.txt``), as mean absolute and mean signed error per
net and the error of the summed capacitance:

===========  =======================  =====================  =======================  =====================
nets         msc_part, rules          msc_part, fit          msc_top, rules           msc_top, fit
===========  =======================  =====================  =======================  =====================
under 20 um  20.4% / +16.1% / +12.4%  15.7% / +5.8% / +2.1%  26.0% / +22.5% / +16.6%  15.8% / +3.2% / -0.7%
over 20 um   16.2% / +12.6% / +10.3%  12.2% / +2.7% / +0.8%  25.3% / +13.3% / +4.6%   21.8% / +6.0% / -0.8%
all          20.0% / +15.8% / +11.3%  15.3% / +5.5% / +1.4%  25.8% / +20.1% / +6.8%   17.3% / +3.9% / -0.8%
===========  =======================  =====================  =======================  =====================

The clock nets were fitted too, one value for all layers: 0.1448 fF/um (partition) and 0.1570 fF/um (top). The
layers' own values priced the clock nets within 5.9% and 14.3% on average (+0.2% and -6.9% in total), against 6.5%
and 16.7% (-0.2% and -1.1%) for the clock fit, so the router keeps pricing clock nets by the layers. The clock fit
stands in ``set_wire_rc -clock`` for an estimate that prices clock wires by it.

Wire RC by stage
----------------

====================================  ====================================  ===============================
stage                                 signal nets                           clock nets
====================================  ====================================  ===============================
synthesis                             ``set_wire_rc -signal``, the mean of  \-
                                      both directions
floorplan, placement and its repair   ``set_wire_rc -signal``, fitted per   layers: rules' R, C fitted to
                                      direction                             global routes
clock tree and repair after it        as placement                          as placement
global routing and its repair         layers on the global routes: rules'   as signal nets
                                      R, C fitted to global routes
detailed routing, routed ECO, checks  extraction with the kit's rules       extraction with the kit's rules
====================================  ====================================  ===============================

Results
=======

Release layouts
---------------

The release layouts (run SO-4, commit ef895a1) price global routes with the fitted capacitance and keep the rules'
values for placement and the clock tree. They also carry the scan chains stitched by clock leaf and the top's
designed clock trunk, so they differ from the CC runs below. All nets over 20 um, each counted for the layer that
holds most of its routed wire, as mean absolute and mean signed error of the global-route capacitance against
extraction:

=====  ======  ========  ========  ======  ========  ========
\      msc_part                    msc_top
-----  --------------------------  --------------------------
layer  nets    abs       signed    nets    abs       signed
=====  ======  ========  ========  ======  ========  ========
M1     5       11.7%     +3.8%     \-      \-        \-
M2     91      8.9%      -4.7%     1324    13.1%     +7.0%
M3     521     10.1%     -2.9%     664     7.6%      +0.8%
M4     342     10.6%     -0.2%     3059    12.4%     +4.1%
M5     395     11.1%     -3.4%     304     8.3%      +1.4%
M6     381     11.6%     -2.5%     1862    12.0%     -5.8%
M7     \-      \-        \-        88      7.6%      -4.4%
all    1735    10.7%     -2.4%     7301    11.8%     +1.6%
=====  ======  ========  ========  ======  ========  ========

**The target of 5% is missed at both levels.** Split by cause on the same layouts (``make correlation-split``), the
length of the global route against the routed wire accounts for 3.4% (partition) and 2.6% (top), pin access for
0.8% and none, and the capacitance per micron of wire for 10.0% and 11.1%. The capacitance per micron follows each
net's coupling to its neighbours, which no per-layer value captures (see below).

The slack of the worst 200 endpoints after the clock tree lies within 26.0 ps (partition) and 27.5 ps (top) of the
extracted slack on average, against 30 ps.

Release 1.1 (run SO-7, commit a6ed351) keeps the partition's layout and lays out the top again on the re-timed
partition views. The partition's figures are unchanged. The top's capacitance error is 11.9% (+2.3% signed), and its
slack correlation is 33.7 ps, over the target: 155 of its 200 worst post-CTS endpoints lie in the spill area's pointer
logic, whose long nets the post-CTS estimate, on the rules' capacitance at 75% neighbouring tracks, prices 39 ps
worse on average than extraction (``runs/view-port-timing.rst``).

Release 1.2 (run SO-8, commit 8f49f78) keeps the partition's layout again and lays out the top with the new clock
plan. The top's capacitance error is 12.2% (+2.1% signed) and its slack correlation 23.6 ps (+20.1 ps signed), within
the target. Most of SO-7's miss came from the west clock tree: it was 40 ps late, 149 of the worst 200 paths started
on it, and their launch clock was 22 ps later than in release 1.0 (``runs/clock-plan.rst``). The rest is the
placement estimate's capacitance per micron.

Release 1.3 (run SO-10, commit b5996b8) prices signal wires before global routing with the fitted placement
estimate, and both levels are new layouts. On them, which the fit was not made on, the signal estimate's mean error
is 15.8% (partition) and 17.0% (top) against 15.3% and 17.3% on the layouts it was fitted on, and the total
capacitance is off by +2.5% and -2.3% (``make estimate-error``; ``runs/estimate-fit.rst`` splits it at 20 um). The
slack correlation is 13.0 ps (+6.5 ps signed) for the partition and 21.7 ps (-2.7 ps) for the top, where it was 26.0
and 23.6 ps (+10.5 and +20.1 ps). The global-route capacitance error on nets over 20 um is 10.2% and 11.9% (-1.5% and
+1.7% signed), against 10.7% and 12.2%, still over the target of 5%.

Release 1.4 (run SO-11, commit 5115769) ships the revision 2 ECO on release 1.3's top. Its global routes and
extraction are measured on the ECO'd top: 12.0% (+1.7% signed) on 7,410 nets over 20 um, and the slack correlation is
21.3 ps (-2.3 ps). The post-CTS side of that correlation is release 1.3's layout after its clock tree, which the ECO
keeps and which is the only post-CTS view of this top. The partition's figures are release 1.3's.

Release 1.5 (run SO-12, commit bbb16a7) builds the top anew on revision 2's RTL and a changed clock plan; the
partition is release 1.4's, byte for byte. The top's global-route capacitance error is 11.8% (+2.0% signed) on 8,881
nets over 20 um, and its slack correlation 20.0 ps (+1.2 ps signed). The partition's stay at 10.2% and 13.0 ps.

Release 1.6 (run SO-13, commit 17eb58f) builds both levels anew, with the partition's port-register group and the
top's new trees. The global-route capacitance error is 10.8% (-2.9% signed) on 1,735 of the partition's nets and
12.0% (+1.5%) on 7,409 of the top's, and the slack correlation 10.7 ps (+3.1 ps) and 19.8 ps (-13.8 ps).

Post-CTS estimate
-----------------

We split SO-7's top error path by path, stage by stage, on the worst 200 endpoints. Data-path cell delays make
+46.4 ps of the +33.5 ps mean, through the load that the estimate puts on the drivers and the input slew that follows.
Wire delay makes -4.4 ps and the clock -8.6 ps. No net on these paths is longer than 100 um. The spill area's
endpoints carried 417 um of wire a path against 364 um in release 1.0, and the estimate's excess capacitance a path
grew from 4.8 to 11.5 fF. About 20% of that growth came from the longer nets and 80% from the price per micron.

On SO-7's layouts, a ``set_wire_rc -signal`` fitted to extraction on the signal nets over 20 um (least mean absolute
relative error) gives the values below. Re-timing each level's clock database with them, without repair, gives the
slack correlation in the last column.

==========  ==============  ===============  ======================  ==========================
level       R kohm/um       C fF/um          C error, set-up to fit  slack correlation, set-up
                                                                     to fit
==========  ==============  ===============  ======================  ==========================
msc_top     0.02216         0.1495           25.4% to 21.1%          33.7 to 7.2 ps
msc_part    0.02578         0.1551           15.1% to 11.6%          26.0 to 21.6 ps
==========  ==============  ===============  ======================  ==========================

The set-up's estimate prices 0.1755 fF/um horizontally and 0.1839 fF/um vertically. The top's 7.2 ps rests partly on
errors that cancel (cells +13.9 ps, wires -6.7 ps, clock -8.5 ps), a least-squares fit gives 0.1454 fF/um and
10.3 ps, and the fit was tested only on the layouts it was made on. We did not apply it: the target is met in SO-8
with the clock plan alone, the fit would change the repair after the clock tree of both levels, and fitted values in
the placement's estimate have already cost the top a routable placement (CC-2, CC-3). It stands as the next step for
the remaining +20 ps of bias. Release 1.3 applies a fit of this kind at both levels, made on all signal nets and
per layer, as described above.

History
-------


CC-1 is the state at commit 2fec6d6, with the rules' values. The partition's layout is OC-1's. The top's layout
gives 7,529 nets where the fit reports 7,506, so it differs a little from the one the fit was made on. A rebuild from the commit in a scratch
folder reproduced both layouts and every figure. CC-4 is commit 2fec6d6 with the change described above, both
levels rebuilt from the new set-up and measured out of sample. CC-8, the change as it stands, reproduced CC-4's
layouts and figures.

msc_part
--------

=====  ======  ========  ========  ======  ========  ========
\      CC-1                        CC-4
-----  --------------------------  --------------------------
layer  nets    abs       signed    nets    abs       signed
=====  ======  ========  ========  ======  ========  ========
M1     12      44.1%     +44.1%    11      10.1%     +3.5%
M2     82      21.2%     +20.8%    86      7.6%      -1.1%
M3     468     20.5%     +19.9%    478     9.5%      -1.8%
M4     341     21.4%     +20.8%    334     9.9%      -1.0%
M5     444     21.0%     +19.8%    387     10.7%     -3.5%
M6     380     23.7%     +22.6%    395     10.9%     -2.5%
all    1727    21.7%     +20.8%    1691    10.1%     -2.1%
=====  ======  ========  ========  ======  ========  ========

The total capacitance of these nets reads +19.1% high in CC-1 and -3.6% low in CC-4. Each net counts for the layer
that holds most of its routed wire.

msc_top
-------

=====  ======  ========  ========  ======  ========  ========
\      CC-1                        CC-4
-----  --------------------------  --------------------------
layer  nets    abs       signed    nets    abs       signed
=====  ======  ========  ========  ======  ========  ========
M2     1273    24.5%     +23.6%    1397    11.8%     +0.8%
M3     663     16.3%     +15.5%    696     8.5%      -1.0%
M4     3227    20.6%     +18.1%    3183    12.2%     -3.1%
M5     345     26.0%     +25.4%    358     9.0%      +0.3%
M6     1975    13.5%     +7.1%     1837    13.7%     -11.2%
M7     46      22.4%     +20.3%    10      13.4%     -12.6%
all    7529    19.3%     +16.2%    7481    12.0%     -4.0%
=====  ======  ========  ========  ======  ========  ========

The total capacitance reads +12.3% high in CC-1 and -7.0% low in CC-4.

**The target is still missed at both levels**, by 10.1% and 12.0% against 5%. The cause is the spread of each
net's capacitance per micron, which depends on its neighbouring wires and which no per-layer value can follow (see
below).

Slack
-----

========  ====  =========  ===========  ===========  ==================
level     run   endpoints  abs diff     signed diff  WNS, extracted SS
========  ====  =========  ===========  ===========  ==================
msc_part  CC-1  200        22.0 ps      +21.6 ps     +78.2 ps
msc_part  CC-4  200        15.1 ps      -3.0 ps      +54.5 ps
msc_top   CC-1  200        25.0 ps      +5.4 ps      +79.7 ps
msc_top   CC-4  200        14.7 ps      +4.1 ps      +93.4 ps
========  ====  =========  ===========  ===========  ==================

Differences are means over the endpoints, extracted minus post-CTS slack. The slack correlation passes at both
levels and improves. The partition closes with 24 ps less setup slack, most likely because timing repair on the
global routes now works on less wire capacitance and stops earlier.

Clock tree and flat timing
--------------------------

The fitted resistance is higher than the rules' on the partition's clock layers (M5 by 19%, M6 by 12%), and the
clock trees are priced by their layers. The partition's tree comes out longer. Its mean insertion at SS grows from
187.0 to 208.9 ps (176 to 255 ps over the registers), against the plan's 200 ps that was already missed. The top's
trunk reaches the partition pins no earlier than 164 ps, where 151 ps would now balance them, so flat timing at SS
finds boundary registers up to 61 ps apart against the 30 ps limit (28.6 ps in CC-1), and 55 ps at FF. Setup and
hold in flat timing still pass, with +70.0 and +21.0 ps at SS and +297.5 and +11.3 ps at FF (+72.9, +31.6,
+298.2 and +11.2 ps in CC-1).

With the fitted C alone (CC-7) the partition's tree stays as it was (189.5 ps), but the top's routed design then
had 60 slew violations, and the repair after routing left two endpoints 19.5 and 14.4 ps short. We keep the fit
as it was made, R and C, and **the boundary registers in flat timing are a new miss** until the top's trunk or the
partition's tree is rebalanced.

Where the error comes from
==========================

The estimate prices each layer's resistance on the length of its global route, and its capacitance on that length
times an allowance for crowded gcells. In the partition that allowance follows the number of global routes through
a net's gcells (correlation 0.67), from 0.96 for the least crowded quarter of the nets to 1.08 for the most
crowded. The split cuts each net's error into three parts of its extracted
capacitance, which add up to the total:

* length, the set-up's C on the global route's length less the routed length, on the routing layers. It is
  further split into the length itself and the layers that carry it.
* pin access, the same on M1, which holds only the wire into cell pins. Vias carry no capacitance in the
  extraction rules, so they are only counted.
* C per um, the estimate's capacitance per micron of its route against the extracted capacitance per micron of
  routed wire. It is further split into the crowding allowance and the set-up's C on the routed wire against
  extraction.

The guide lengths of the wire length report add a gcell to every wire and read 6 to 28% long against the routed
wire, so the split takes the estimate's own route instead and lists the guides for reference only.

All nets over 20 um, mean absolute and mean signed share of the extracted capacitance:

========  ====  ======  ==============  ============  ============  ==============
level     run   nets    total           length        pin access    C per um
========  ====  ======  ==============  ============  ============  ==============
msc_part  CC-1  1727    21.7% / +20.8%  6.1% / -0.2%  1.2% / -0.3%  22.1% / +21.3%
msc_part  CC-4  1691    10.1% / -2.1%   3.3% / -0.1%  1.0% / -0.0%  9.9% / -2.0%
msc_top   CC-1  7529    19.3% / +16.2%  6.9% / +2.1%  0.0%          16.5% / +14.1%
msc_top   CC-4  7481    12.0% / -4.0%   2.6% / +1.3%  0.0%          11.9% / -5.3%
========  ====  ======  ==============  ============  ============  ==============

The parts in CC-4, split further:

========  ======  ======  ============  ============  ==============  ===============
level     nets    count   wire length   layers        crowding        set-up C
========  ======  ======  ============  ============  ==============  ===============
msc_part  signal  1389    3.0% / +0.2%  1.2% / -0.0%  6.2% / +1.7%    12.2% / -6.4%
msc_part  clock   302     3.2% / -1.2%  0.9% / -0.4%  6.1% / +3.8%    8.0% / +6.6%
msc_top   signal  7178    2.4% / +1.3%  0.7% / -0.0%  14.8% / +5.8%   22.2% / -11.6%
msc_top   clock   303     3.0% / +0.9%  0.5% / -0.3%  10.3% / -2.3%   11.0% / +9.6%
========  ======  ======  ============  ============  ==============  ===============

What we read from the split:

* The detailed router follows the global route. The route's length differs from the routed length by about 3%
  on average. The two routers put the vertical wire on different layers (the top's global routes carry 42% less
  M5 and several times the M7), but the fitted C differs little between layers, so this costs about 1%. Guide
  adherence, gcell size and layer adjustments have little to gain.
* Pin access costs about 1% in the partition and nothing in the top, whose nets do not reach M1.
* The capacitance per micron carries the error. On the CC-4 layouts a net's extracted C per micron of routed
  wire lies on average 11.1% (partition) and 19.8% (top) from the level's mean, and 47% and 58% of it is coupling
  to other nets. With the coupling per micron held at its mean, the spread would be 7.1% and 8.9%.
* At the top the estimate's crowding allowance follows part of that spread. It offsets the set-up's C by about
  half, 11.9% left of 21.7%.

The nets that carry it:

* Clock nets read 7 to 10% high. Their extracted C is 0.131 fF/um at both levels, against 0.140 to 0.146 in the
  estimate, because clock wires have fewer close neighbours. In the partition their coupling is 0.042 fF/um,
  against 0.077 for signal nets.
* The top's signal nets led by M6 read 11% low, at 0.201 fF/um extracted. Half of them run mostly in the north
  and south strips, at 0.211 fF/um and 12% low, and the other half at 0.191 fF/um and 10% low.
* The other signal nets read 5 to 7% low, with a spread of about 10% at both levels.

Per-layer values cannot reach the target on these layouts. The best per-layer fit, made on the CC-4 layouts
themselves for the least mean absolute error, leaves 10.0% (partition) and 11.3% (top). The coupling does not
show in the global routes either. On the partition the number of guides in a net's gcells correlates with its
coupling per micron at 0.17, and a fit with that count as well leaves 9.0%.

Attempts
========

CC-5, spacing rule on long nets, global routing again
-----------------------------------------------------

Cause: the coupling to neighbouring wires varies from net to net. Change: after the first global route of the
partition, every signal net with more than 20 um of global route got a rule of twice the minimum spacing, which
keeps the adjacent tracks free and cuts the coupling to the next wire to a quarter or less in the extraction
rules, and the design was globally routed again. The set-up was that of CC-4.

===========================  ===============  ===============
msc_part                     CC-4             CC-5
===========================  ===============  ===============
nets over 20 um              1691             1814
total                        10.1% / -2.1%    9.3% / -0.5%
length                       3.3% / -0.1%     9.1% / +1.5%
pin access                   1.0% / -0.0%     2.7% / -1.8%
C per um                     9.9% / -2.0%     5.6% / -0.2%
spread of extracted C/um     11.1%            8.2%
global route usage           26.6%            61.1%
global route overflow        0                3,615
slack correlation            15.1 ps          16.1 ps
hold at FF, final            +12.3 ps         +6.1 ps
===========================  ===============  ===============

The spread of the capacitance per micron falls as intended, but the global router counts the spaced nets at over
twice their tracks, overflows and detours, and the length part grows by as much. Not kept.

CC-6, spacing rule after global routing
---------------------------------------

Change: the same rule was given after the last global route, so that the guides stay as routed without it.

===========================  ===============  ===============
msc_part                     CC-4             CC-6
===========================  ===============  ===============
nets over 20 um              1691             1792
total                        10.1% / -2.1%    12.0% / -10.2%
length                       3.3% / -0.1%     10.8% / -7.5%
pin access                   1.0% / -0.0%     3.2% / -2.3%
C per um                     9.9% / -2.0%     5.5% / -0.4%
spread of extracted C/um     11.1%            6.7%
slack correlation            15.1 ps          15.7 ps
hold at FF, final            +12.3 ps         +6.1 ps
===========================  ===============  ===============

The detailed router leaves the guides to find free tracks beside the spaced nets, and the routed wire grows 8%
longer than the estimate. Not kept. A third attempt was not made, because the per-layer floor above rules out a
new fit, and the layout changes that are left lie outside the routing settings.

Usage term on the global routes (fourth attempt)
------------------------------------------------

Change, measured only: a per-layer term added to the global-route estimate, in fF per micron of the estimate's
length, with a constant and a slope on the global router's usage over capacity of the gcells that the net's guides
cross (``make fit-coupling``, ``tests/route_usage.tcl`` and ``tests/fit_coupling.tcl``). On SO-12's layouts the
usage explains 1.6% of the partition's error and 7.1% of the top's (R2 of each net's relative error). Fitted on one
level and applied to the other level and to SO-11's top:

==============  ===============  ===============  ===============
fitted on       SO-12 msc_part   SO-12 msc_top    SO-11 msc_top
==============  ===============  ===============  ===============
no term         10.2%            11.8%            12.0%
SO-12 msc_part  10.0%            11.7%            11.8%
SO-12 msc_top   11.7%            10.8%            11.2%
==============  ===============  ===============  ===============

On the new build of release 1.6 (SO-13) the same fits give 10.6% and 11.7% (partition's fit) or 11.7% and 11.1%
(top's fit), against 10.8% and 12.0% without a term. The flow is not changed. The global router counts tracks per gcell, while the coupling depends on the tracks that
the detailed router picks and on what runs beside them. ``runs/coupling-estimate.rst`` has the figures per layer.

What can bring it down
======================

* In the set-up, a per-layer value cannot, and neither can a per-layer term on the global router's usage (fourth
  attempt). An estimate that knows each net's neighbours can, for example one made after track assignment.
* In the layout, a spacing rule for long nets makes their capacitance per micron even (5.5% left in CC-5 and
  CC-6), once global routing prices such nets at the tracks that they really take.
* In the top floorplan, wider strips would loosen the M6 bundles there.

Runs
====

====  ==============================================================  ===============  ===============
run   state                                                           msc_part         msc_top
====  ==============================================================  ===============  ===============
CC-1  commit 2fec6d6, rules' values                                   21.7% / +20.8%   19.3% / +16.2%
CC-2  2fec6d6 with the OC-1 fit in every use of the wire RC           10.8% / -1.9%    global routing
                                                                                       failed
CC-3  as CC-2 with the fitted C alone                                 not measured     global routing
                                                                                       failed
CC-4  2fec6d6 with the fit for global-route estimates (this change)   10.1% / -2.1%    12.0% / -4.0%
CC-5  CC-4 with a spacing rule on long nets, routed globally again    9.3% / -0.5%     not run
CC-6  CC-4 with the spacing rule after global routing                 12.0% / -10.2%   not run
CC-7  as CC-4 with the fitted C alone                                 10.1% / -1.9%    13.0% / +1.5%,
                                                                                       setup -19.5 ps
CC-8  CC-4 with M5's fitted values for clocks                          10.1% / -2.1%    12.0% / -4.0%
SO-4  ef895a1: fitted C for global routes alone, rules' R, placement  10.7% / -2.4%    11.8% / +1.6%
      and clock tree on the rules; scan by leaf, designed trunk
SO-7  a6ed351: as SO-4, the top laid out again on new views            10.7% / -2.4%    11.9% / +2.3%
SO-8  8f49f78: as SO-7, the top with the new clock plan                10.7% / -2.4%    12.2% / +2.1%
====  ==============================================================  ===============  ===============

The CC runs were made before the scan chains were stitched by clock leaf and the top's trunk was laid out from the
floorplan, so only SO-4 gives the release's figures. No fit was made on the SO-4 layouts themselves; the in-sample
floor above (10.0% and 11.3%) shows that a new per-layer fit would not reach 5%.
