========================================
Placement estimate fitted to extraction
========================================

Release 1.2 priced every wire before global routing with the extraction rules' capacitance at 75% neighbouring
tracks: 0.1755 fF/um horizontally at both levels, and 0.1701 fF/um (partition) and 0.1839 fF/um (top) vertically.
Extraction of its layouts found 6.8% (top) and 11.3% (partition) less capacitance on the signal nets in total, and
20 to 26% less per net on average. Synthesis, placement, their repair, the clock tree and the repair after it all
worked against wire that extraction does not find, and the top's post-CTS slack read 20.1 ps worse than extraction
on average (SO-8).

Fit
===

``make fit-estimate`` (``tests/placement_estimate.tcl``, ``tests/fit_estimate.tcl``) was run on release 1.2's final
layouts, built again at commit 8eff049 (the SO-8 layouts, byte for byte), and wrote ``tech/estimate_fit.tcl``
(commit 2855339). The method and the values are in doc/correlation.rst. In short:

* Each signal net's estimated length in each direction is read from the router's own placement estimate, shared
  among that direction's layers as the net's routed wire is, and each layer's capacitance per um of estimated length
  is fitted by least squares in fF over all signal nets, 18,121 in the partition and 33,330 at the top.
* ``set_wire_rc -signal`` takes each direction's layers weighted by their estimated length: 0.1659 / 0.1491 fF/um
  (partition) and 0.1728 / 0.1295 fF/um (top), horizontal / vertical.
* The resistance stays with the rules. The fitted resistances differ between the levels by 13% (M3) to 95% (M2),
  against a tolerance of 10%.
* Clock nets are priced by the router from the layers' values, which are already fitted to global routes. On these
  layouts they came within 5.9% (partition) and 14.3% (top) on average, and a clock-only fit did no better (6.5% and
  16.7%), so the clock keeps the layers' values.

On the layouts that it was fitted on, the signal estimate's mean error fell from 20.0% to 15.3% (partition) and from
25.8% to 17.3% (top); under 20 um from 20.4% to 15.7% and from 26.0% to 15.8%; over 20 um from 16.2% to 12.2% and
from 25.3% to 21.8%.

What the fit did to the top's clock
===================================

Both levels were first built with the fit and release 1.2's clock plan (EF-1). The partition passed every own check.
The top's placement moved the partition queues (``u_reqq``) into the north strip over P1 and P2, as the plan of
units places them, where release 1.2's placement had kept them in the centre. Their gates then hung on level-1
buffers of the centre tree 145 and 180 um from its tap, on the tap's own net with nine other branches (77 fF, 156 ps
of slew at the far end, extracted). No size of the other branches' cells could slow them enough, so the top's port
registers spread over 72.8 ps at SS (limit 30) and the partitions' boundary rule reached 74.4 ps.

The clock plan was changed on that placement. Each candidate ran from the fitted placement through routing and the
own checks (trunk, port registers and hold buffers from ``make targets``, boundary from ``make timing``):

.. list-table::
   :header-rows: 1

   * - run
     - clock plan on the fitted placement
     - port registers, SS / FF
     - trunk, SS
     - hold buffers (shift / functional)
     - boundary, SS / FF
   * - EF-1
     - release 1.2's
     - 72.8 / 59.0 ps
     - 150.1 ps
     - 1,271 (262 / 1,009)
     - 74.4 ps at SS
   * - EF-2
     - a fifth tree with its tap in the channel between P2 and P3
     - 57.3 / 54.5 ps
     - 142.3 ps
     - 1,277 (265 / 1,012)
     - not read
   * - EF-3
     - as EF-2, the west tap moved into the channel between P0 and P1, SRAM clocks in the balance
     - 15.3 / 13.3 ps
     - 145.4 ps
     - 1,867 (318 / 1,549)
     - 77.5 / 58.8 ps
   * - EF-4
     - release 1.2's, SRAM clocks in the balance
     - 68.8 / 54.7 ps
     - 149.4 ps
     - 1,015 (232 / 783)
     - not read
   * - EF-5
     - EF-2's trees, SRAM clocks in the balance
     - 63.5 / 58.1 ps
     - 152.2 ps
     - 1,507 (259 / 1,248)
     - not read
   * - EF-6
     - four north-strip taps, one over each partition
     - stopped in the clock stage: the taps over P0 and P3 had no loads
     -
     -
     -
   * - EF-7
     - north-strip taps over P1 and P2, SRAM clocks in the balance
     - 17.3 / 21.8 ps
     - 145.5 ps
     - 1,327 (245 / 1,082)
     - 48.3 / 42.7 ps
   * - EF-8
     - a north-strip tap over P1 and EF-2's tap, SRAM clocks in the balance
     - 24.4 / 27.0 ps
     - 151.0 ps
     - 1,194 (250 / 944)
     - 41.3 / 48.8 ps
   * - EF-9
     - EF-7, with the SRAM clocks on the centre tree (kept, commit b5996b8)
     - 18.3 / 16.5 ps
     - 150.7 ps
     - 991 (233 / 758)
     - 46.5 / 54.0 ps
   * - EF-10
     - EF-9 with a trunk step of 120 um (two spine stages)
     - stopped after the clock stage: the partitions' latest register came 7 ps later
     -
     -
     -
   * - EF-11
     - EF-9, with the north taps limited to loads in their strip
     - 40.6 / 27.7 ps
     - 150.0 ps
     - 851 (222 / 629)
     - 52.8 ps at SS
   * - EF-12
     - EF-9 with a root buffer for each side of the spine
     - 17.9 / 13.5 ps
     - 157.3 ps
     - 989 (232 / 757)
     - not read

A trial that placed each level buffer midway between its driver and its loads, on EF-1's placement, widened the
centre tree from 77 to 106 ps at SS after the clock stage and was not built further.

EF-9 keeps every register-side target: the port registers within 18.3 ps and the fewest hold buffers of the runs
that meet them. Its trunk reaches the west partitions' pins at 150.7 ps at SS, 0.7 ps over the plan's budget. The
spine is routed as in release 1.2 (368 um on M6, 51 fF extracted), but the wire from the root to the west spine
buffer takes 46 ps instead of 38 ps, with 140 ps of slew at its end, while the east side's takes 31 ps. The cause
was not found. A second spine stage (EF-10) made the partitions later, and a root buffer for each side (EF-12) put
the west pins at 149.3 ps and the east ones at 157.3 ps. The miss stands in ``signoff/pending``.

Hold buffers
============

Release 1.2's 1,002 hold buffers on functional paths at the top were traced path by path at FF and SS on SO-8's
layout (each buffer to its worst hold path, skew as the capture clock's late arrival less the launch clock's early
one):

================================================  =======  ===============  ===============
launch to capture                                 buffers  FF skew, median  SS skew, median
================================================  =======  ===============  ===============
centre tree to spill SRAM ``wd_in``, ``addr_in``  521      57.3 ps          106.6 ps
centre tree to centre tree                        315      38.5 ps          63.5 ps
``ftl_*`` inputs to the centre tree               142      \-               \-
``reg_*`` inputs to the ``clk_reg`` tree          12       \-               \-
centre tree to ``fbe_*`` outputs                  11       33.2 ps          52.2 ps
``fbe_ready`` to the centre tree                  1        \-               \-
================================================  =======  ===============  ===============

None sat on a partition pin, the trunk, the west tree or the lockups. The 315 on the centre tree sit on eight pairs
of clock gates, entry to entry in the FIFOs of ``u_rspm``, ``u_reqq``, ``u_xlatm`` and ``u_spill``. The SRAM paths
were the plan's doing. The balance counted only registers below a cell, so each SRAM's clock buffer, hung beside
ungated leaves under a leaf driver, was never sized, while the drivers above it were weakened for their leaves. The
SRAM clocks came 232 to 235 ps after the pin at FF against a register mean of 208.8 ps, and their 50 ps hold time
did the rest. The balance now counts the SRAM clock pins as registers, and the SRAM buffers hang on the centre tree
with the spill logic that writes them (commit b5996b8).

Before and after
================

SO-8 is release 1.2 and SO-10 release 1.3 (commit b5996b8), both a whole ``make signoff`` from a fresh clone. The
stage figures come from the stage logs, the sign-off figures from ``runs/signoff.csv`` and the rest from the project's
own checks of the same runs.

========================================  ===================  ====================  ===================  ===================
figure (SS unless marked)                 msc_part SO-8        msc_part SO-10        msc_top SO-8         msc_top SO-10
========================================  ===================  ====================  ===================  ===================
synthesized cells                         15,502               15,456                24,172               24,568
placed cells, besides taps and fill       17,727               17,727                32,555               32,904
cell area, sign-off                       3,353.6 um2          3,391.1 um2           5,072.3 um2          5,065.4 um2
placement repair: buffers in / out,       221 / 163, 3,251     158 / 212, 3,319      1,223 / 667, 10,331  1,806 / 477, 11,438
resized
repair after the tree: buffers in / out,  116 / 159, 3,302     none                  45 / 2,663, 10,831   57 / 2,790, 13,761
resized
hold buffers, shift / functional          127 / 586            124 / 569             259 / 1,002          233 / 758
SLVT share                                8.0%                 0.0%                  1.8%                 2.4%
power, sign-off, bench activity           20.52 mW             20.54 mW              94.80 mW             95.06 mW
leakage, sign-off                         0.538 mW             0.524 mW              0.276 mW             0.278 mW
wire length, sign-off                     121,672 um           120,742 um            438,656 um           431,805 um
worst slack after placement (ideal        not kept / +57.0 ps  not kept / +106.2 ps  +20.5 / +134.2 ps    -146.0 / +124.1 ps
clocks), before / after repair
WNS after the tree, SS / FF               +52.9 / +239.7 ps    +72.4 / +236.3 ps     +74.2 / +305.9 ps    +84.3 / +298.3 ps
WNS after global routing, SS / FF         +48.1 / +232.9 ps    +63.6 / +227.9 ps     +75.7 / +307.6 ps    +82.1 / +314.8 ps
sign-off setup SS / hold FF               +68.8 / +9.1 ps      +90.6 / +13.6 ps      +49.9 / +11.1 ps     +78.7 / +13.6 ps
TNS, every stage above                    0                    0                     0                    0
partition port registers (200 ps),        177.6 to 198.6 ps    173.4 to 195.5 ps     \-                   \-
SS, extracted
trunk at the partition pins (150 ps)      \-                   \-                    136.8 to 142.7 ps    144.0 to 150.7 ps
                                                                                                          (missed)
top port registers, clk_core, spread      \-                   \-                    20.8 ps              18.3 ps
boundary rule, SS / FF (30 ps)            \-                   \-                    37.3 / 36.6 ps       46.5 / 54.0 ps
slack correlation (30 ps)                 26.0 ps              13.0 ps               23.6 ps              21.7 ps
capacitance correlation (5%)              10.7%                10.2%                 12.2%                11.9%
========================================  ===================  ====================  ===================  ===================

Each top local tree keeps its fixed levels on the new placement (clock stage report, placement estimate):

==================  ===================  ==============================  ===============================
tree                cells below the tap  SO-8 latency below the tap, SS  SO-10 latency below the tap, SS
==================  ===================  ==============================  ===============================
centre              4                    158.9 to 198.3 ps, mean 185.9   121.8 to 180.2 ps, mean 159.0
west                3                    81.6 to 114.1 ps, mean 110.1    83.4 to 104.7 ps, mean 103.2
north1              3                    \-                              94.4 to 152.6 ps, mean 135.9
north2              3                    \-                              113.3 to 134.0 ps, mean 123.2
register (clk_reg)  2                    87.4 to 106.5 ps, mean 101.5    79.6 to 85.7 ps, mean 83.5
==================  ===================  ==============================  ===============================

Slack correlation by endpoint group, as the mean absolute difference between the extracted and the post-CTS slack
of the worst 200 endpoints (``build/timing/LEVEL/slack_correlation.txt``):

==============  =====================  =====================
endpoint group  msc_top SO-8           msc_top SO-10
==============  =====================  =====================
u_xlatm         65 endpoints, 22.1 ps  86 endpoints, 17.4 ps
u_ingress       56, 19.4 ps            53, 41.6 ps
u_spill         45, 26.2 ps            28, 10.1 ps
u_regs          13, 30.1 ps            4, 14.6 ps
partition pins  16, 33.0 ps            25, 10.1 ps
ports           3, 24.3 ps             3, 11.3 ps
all             200, 23.6 ps (+20.1)   200, 21.7 ps (-2.7)
==============  =====================  =====================

========================  ======================  ======================
endpoint group            msc_part SO-8           msc_part SO-10
========================  ======================  ======================
u_lookup                  133 endpoints, 23.2 ps  108 endpoints, 11.6 ps
g_engine[0], g_engine[1]  58, 33.8 ps             71, 12.3 ps
others                    9, 17.7 ps              21, 23.2 ps
all                       200, 26.0 ps (+10.5)    200, 13.0 ps (+6.5)
========================  ======================  ======================

The top's table leaves out ``u_rspm`` in SO-8 (2 endpoints) and ``u_reqq`` in SO-10 (1). The top's ``u_ingress``
endpoints read 41.6 ps worse extracted than after the tree. Their registers hang on the north tree over P1, whose line from the clock pin runs 235 um and is priced by the clock layers' values, which
came 4.9% low at the top on these layouts (below).

Out of sample
=============

``make estimate-error`` on SO-10's layouts, which the fit was not made on (``build/timing/estimate_error.txt``),
against the fit's figures on SO-8's layouts:

==========================  ========================  =====================  =======================  =====================
signal nets                 msc_part SO-8, fitted on  msc_part SO-10         msc_top SO-8, fitted on  msc_top SO-10
==========================  ========================  =====================  =======================  =====================
under 20 um                 15.7% / +5.8% / +2.1%     16.2% / +6.5% / +3.0%  15.8% / +3.2% / -0.7%    15.6% / +3.7% / +0.4%
over 20 um                  12.2% / +2.7% / +0.8%     11.9% / +3.8% / +1.9%  21.8% / +6.0% / -0.8%    21.1% / +3.8% / -2.9%
all                         15.3% / +5.5% / +1.4%     15.8% / +6.3% / +2.5%  17.3% / +3.9% / -0.8%    17.0% / +3.7% / -2.3%
clock nets, layers' values  5.9% / +1.0% / +0.2%      5.4% / +1.5% / +0.4%   14.3% / +1.3% / -6.9%    13.7% / +0.6% / -4.9%
==========================  ========================  =====================  =======================  =====================

Each cell is the mean absolute error per net, the mean signed error and the error of the summed capacitance. The fit
holds on the new layouts to within 0.5 points. The slack correlation, which the fit was not tuned to, fell from 26.0
to 13.0 ps (partition) and from 23.6 to 21.7 ps (top), and the top's mean bias from +20.1 to -2.7 ps.

What it bought
==============

Little in area and power. The partition's repair after the clock tree had nothing left to do, so its 1,421 SLVT
cells are gone, but that repair also no longer downsized cells, and its cell area grew by 1.1% while sign-off's
power stayed within 0.1%. The top has 349 more placed cells for 0.1% less area: synthesis, pricing wires lower, maps
some OAI22 cells as AO32 and an inverter (396 more cells for 0.1% more area), and repair at placement starts from
-146 ps (the ``scan_en`` tree to P3, which is repaired for slew and then held) and inserts 1,806 buffers where it
inserted 1,223. Neither level overflowed in global routing. The setup margins grew by 22 ps (partition) and 29 ps
(top) at sign-off, and the top lost 270 hold buffers, most of them by the clock plan's SRAM change (R36).

Not run: the view sensitivity of the west tree (design review R32), the TT corner outside sign-off, and a fit of the
global-route capacitance on the new layouts.
