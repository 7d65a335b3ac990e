=================
First placement
=================

Both levels were placed from the first synthesis (commit 8b726b0): floorplan, scan flop swap, global placement, chain
stitching by location, timing repair with a 40 ps margin, and detailed placement.

===================  =====================  =====================
figure               msc_part               msc_top
===================  =====================  =====================
die                  101.736 x 92.610 um    595.350 x 119.070 um
utilization          54.5%                  16.6%
WNS / TNS (SS)       +107 ps / 0            +131 ps / 0
WNS at global route  +101 ps                +134 ps
overflow             0                      0, 1.2% of the die over 100% fill
scan chains          8 of 703 to 704        8 core chains of 3,713 to 3,717; chain 8 of 51
===================  =====================  =====================

Partition queues in the north strip
-----------------------------------

The plan places each partition queue ``u_reqq[k]`` in the north strip above its partition. A first top placement held
them there with regions. Global routing then overflowed by 79,519 tracks and the worst slack was -668 ps, because each
queue's 93-bit entries fan out to its partition's north pins and back to the ingress at the centre through a 10 um
strip. Left free, the placer puts the queues near the centre and the estimate routes with no overflow. We dropped the
regions; the review table carries the finding as R19.

Timing repair at placement
--------------------------

Without repair at placement, a top path through the event counters (``u_regs``, about 20 levels of ripple OR) moved
between +45 and -165 ps from run to run, and ``scan_en`` to partition 3 missed by 16.5 ps. Placement now repairs with
the technology set-up's 40 ps placement margin, and both paths meet.

Reset synchronisers
-------------------

The reset-to-output bound missed by 106 ps while the reset synchronisers were placed freely. They are now held within
20 um of their domain's reset pin.

Not run here: clock tree, routing, extraction and hold.
