=========================
Partition back end
=========================

The partition was taken from detailed placement through the clock tree, global and detailed routing, fill, GDS and
the per-corner views, on the flow as committed in a711d06. Figures are in ps; setup at SS,
hold at SS and FF.

==========================  ================  ================  ====================================================
stage                       SS setup / hold   FF setup / hold   other
==========================  ================  ================  ====================================================
detail (ideal clocks)       +87.7             \-                16,648 cells, 3,212 um2, utilization 54.9%
clock tree, before repair   +50.1 / -22.6     +222.1 / -21.6    insertion 189.5 to 211.7, skew 22.2, 375 buffers
clock tree, after repair    +54.3 / +31.7     +223.7 / +15.0    2,086 hold buffers, 19,113 cells
global route                +59.2 / +31.8     +225.2 / +13.0    26.7% of tracks, overflow 0
detailed route, extracted   +62.9 / +32.9     +227.9 / +13.9    0 violations; mean latency 187.0 SS, 110.2 FF
views slow / fast           +69.0 / +29.3     +235.2 / +13.5    mean latency 163 / 101 (typical 123)
==========================  ================  ================  ====================================================

The router's own check of the partition with sign-off's slack, electrical, clocks, routing, placement, macros and
grid checks passed, with setup +78.2 ps, hold +13.2 ps (at FF, input ``req_data[21]`` to ``in_q[21]``), mean
insertion 185 ps against 200, skew 27.6 ps, port skew 12.3 ps, clock pin slew 34.1 ps at TT and no router violations.

SRAM clock pins
---------------

The tree builder puts the SRAMs on their own macro tree. The first attempt detached their clock pins and hung each on
the nearest register leaf net, where one BUFx2 then drove two 25 fF SRAM clock pins: 360 ps of slew, 412 ps of
latency at a scratch SRAM, 306 ps of skew, and 3,670 hold buffers that still left -45.7 ps of hold. Each SRAM now has
its own BUFx8 just outside its pin edge, fed two levels above the leaf nets.

Insertion
---------

The first tree had a mean insertion of 217 ps at SS, against the budget of 200, because small buffers made it five
to seven levels deep and the gated branch (root, buffer, clock gate, buffer, leaf) set the floor. Each variant below
was one clock-tree run of about 8 s on the same placement.

========================================  ===========  ============
change                                    mean at SS   hold buffers
========================================  ===========  ============
BUFx8 to BUFx24, clusters of 30           216.7        3,243
clusters of 40                            210.4        3,146
BUFx12f to BUFx24, slew target 45 ps      209.2        2,957
clock gates upsized to ICGx4              195.0        2,356
SRAM clocks fed two levels up             195.3        2,213
slew target 55 ps                         193.1        2,086
========================================  ===========  ============

The last step also moved the router's sign-off slack from +68 to +78 ps and hold from +9.3 to +13.2 ps. Own target
check ``make check-targets-part`` still measures port registers at 192 to 211 ps of late arrival including the 5%
derate, over the 200 ps budget, while sign-off's mean figure is 185 ps (see the pending list).

Port buffers
------------

The first sign-off run failed ``electrical:port_buffers`` on 146 ports that met logic with no buffer. The detail stage
now buffers every switching port, and the check passes.

Not done: ordering scan chains by clock leaf, which would remove most of the 2,900 hold buffers on scan inputs.
