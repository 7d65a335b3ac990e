=============================
Scan chains by clock leaf
=============================

Runs R5 (partition) and R6 (top) took both levels from the floorplan to GDS and views on 2fec6d6 with the chains
stitched again by clock leaf after the tree and with lockup latches at the top's partition edges. The figures before
come from the layouts that 2fec6d6 builds, which match R1 and R2.

Cause
-----

The chains were stitched by location after global placement, before any clock tree existed. The tree builder then
clusters the flops by its own measure, so neighbours on a chain sat on different leaves, and almost every shift path
crossed between two leaves with their skew against a hold time of a few ps. At the partition's clock tree stage 1,730
of the 1,734 hold buffers in front of a scan input sat on a path whose two flops hang on different leaf nets, and at
the top 2,803 of 2,807.

Fix
---

The clock tree stage now traces each chain from its ports, groups its flops by leaf net and stitches them again leaf
by leaf, with the same lengths, heads and tails (``flow/common/scan.tcl``). The partition's 5,627 flops hang on 330
leaves, and its chains change leaf 328 times. The top's 7,259 flops hang on 575 leaves with 572 changes.

The top holds all 32 lockup latches: 24 after the scan outputs of partitions 0 to 2 and 8 in front of partition 2's
scan inputs. ``doc/flow.rst`` gives the reasons. On the extracted final top the paths through them meet setup by
134 ps or more at SS and hold by 16.0 ps or more at FF. The latch after chain 3 of partition 0 is clocked 59 ps
after the partition's clock pin at FF and holds its input with 148.6 ps to spare.

Results
-------

Hold buffers are counted by ``make hold-buffers`` on each database: on scan shift paths when every pin that a buffer
reaches is a scan input, on functional paths otherwise. Timing was read on the extracted final layouts with the func
and shift constraints, setup at SS and hold at FF, each top on the partition views that it was built on.

=====================================  ==================  ==================  ==================  ==================
figure                                 msc_part before     msc_part after      msc_top before      msc_top after
=====================================  ==================  ==================  ==================  ==================
hold buffers after the tree, shift     1,718               102                 2,807               257
hold buffers after the tree, func      368                 362                 288                 439
hold buffers final, shift              1,912               126                 3,564               370
hold buffers final, func               508                 457                 949                 1,396
cells final                            19,448              17,612              36,270              33,476
setup, func                            +69.0               +22.3               +72.8               +35.1
hold, func / shift                     +13.9 / +13.5       +14.1 / +12.9       +11.6 / +11.6       +14.7 / +14.7
=====================================  ==================  ==================  ==================  ==================

The block holds 4,098 hold buffers against 14,193 before, and 103,924 placed cells against 114,062.

Sign-off's slack, electrical and crossings checks passed on the new partition, with setup +32.7 ps and hold +13.2 ps
at FF in both modes.

Side effects
------------

The shift links from flop to flop grew in the partition from 9,467 to 12,368 um (Manhattan) and its routed wire
from 121,983 to 124,928 um; at the top they shrank from 35,445 to 15,695 um.

Setup fell on both levels although no shift path binds. In the partition, setup repair on the global routes,
which changed nothing before, now sized 871 cells (198 down and 623 to another threshold) and took the worst path
(``key_fits``, a functional path of the encoder) from +57.7 to +23.1 ps, with 159 SLVT cells in place of one:

.. code-block:: text

   [INFO RSZ-0051] Resized 871 instances: 50 up, 0 up match, 198 down, 623 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail

The changed partition views then gave the top another placement and a clock tree one level deeper, 432 to 443 ps
against 356 to 371 ps, so the partition trunks were padded to 255 to 270 ps against 196 to 203 ps and the top's
output ports (``ftl_rsp_valid``) set its setup. Flat timing (``make flat-timing``) passed at FF with +276.8 / +13.5
ps but failed at SS on the boundary rule, although setup and hold met (+32.3 / +38.6 ps):

.. code-block:: text

   u_part1    out    1471      442.5      429.0      -30.7       30.0
   u_part1 out: clock arrivals -30.7 ps apart, u_part1/events_q[0]$_SDFF_PP0_/CLK u_regs.events_q[5]$_SDFF_PP0_/CLK

Partition 1's pin was padded to 270.1 ps for a target of 261.1 ps, and the lockup clock buffer on each of the
first three partition pins adds 0.8 ps there after the padding. The same top flow on the partition views of R1
kept the old tree (mean 364.6 ps after the tree) and gave setup +63.3 ps, hold +11.8 / +10.6 ps, 524 and 1,355 hold
buffers (247 and 343 on shift paths), 32,771 cells, and flat timing at SS of +63.0 / +32.5 ps with the boundary
registers within 26.4 ps. The top's own change therefore costs about 10 ps of setup, and the rest, with the boundary
miss, comes with the partition's new views.

Checks
------

``make check-chains-part check-chains-top`` passed on the clock tree databases: lengths 703 to 704 in the
partition, 3,713 to 3,717 on the top's core chains and 51 on chain 8, no end on a synchroniser's first stage, and
one lockup on each crossing. On a copy with one lockup taken out and one chain broken both levels failed
(``check-chains-bad-part``, ``check-chains-bad-top``). ``make scan-shift-part scan-shift-top`` passed, and the broken
copies failed. ``make hold-buffers-bad`` failed on the detailed placement, which holds no hold buffer, and on a
missing database. A first version with a latch also on the die's scan outputs failed the top's scan shift, with
every core chain one bit early.

Not run on R5 and R6: the whole sign-off of either level and the own target and correlation checks. The whole
sign-off with these chains is SO-2 (below) and SO-4 (clean-signoff.rst), where the top's structure, equiv and rtl
checks accepted the latches and the scan input holds.

Open
----

* The top misses the flat-timing boundary rule at SS by 0.7 ps. The miss comes with the partition's new views,
  through its setup repair on global routes and the trunk padding, which overshot by 9 ps. The top's own change
  passes on the old views.
* 95 of the hold buffers left on partition shift paths sit at leaf changes. Walking the leaves of a stripe from late
  to early clock arrival could make most of those changes safe for hold; that is untried.

Fault found at sign-off
-----------------------

The first whole sign-off from a clean checkout with these chains (run SO-2, commit 1cb111d) failed the partition's
equivalence, RTL, gate-level simulation, power and IR checks:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 87 s
           fail registers: 166 of 5627 registers' next states differ from the synthesised netlist:
           g_engine[0].u_engine.read_patch_value[10], ...
   FAIL  gatesim      10 of 20 items passed, 531 s

The equivalence of each stage's netlist with the RTL put the fault in the clock tree stage. Timing repair at
placement had put some chain ends behind a buffer that also drives functional loads, or behind a functional
inverter and a second inverter of its own (``u_lookup/d2_delta[2]`` to ``rebuffer1590`` to the next scan input). The
stitching by leaf moved the first pin on the path from the segment's last flop to its port, which was then the
input of that shared buffer, so the buffer's functional loads followed the new last flop. The tail that moves is now
found from the port or block pin backwards, through buffers and latches whose input net carries the scan path alone,
and the trace passes inverters. The partition's final netlist then passed the equivalence check
(``signoff run --only equiv``), and its scan shift simulation passed as before. The scan shift simulation could not
show this fault, because it holds ``scan_en`` at 1, and CI proves only the placed netlist.
