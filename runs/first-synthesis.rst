=================
First synthesis
=================

Both levels were synthesized at full size from commit 8b726b0's RTL at the SS corner, with RVT and LVT cells and SLVT
barred. The partition keeps the engines, encoders, lookup pipeline and update queue as modules; the top takes the
partition as a black box. Every instantiated clock gate and both levels' reset flops survived.

======================  ============  ===========  ===========  =====================
level                   cells         flops        clock gates  estimated worst slack
======================  ============  ===========  ===========  =====================
msc_part                15,502 + 4    5,627        126          +1.2 ps
msc_top                 24,172 + 6    7,265        112          +2.5 ps
block (4 partitions)    86,180 + 18   29,773       616          \-
======================  ============  ===========  ===========  =====================

The partition came out at 65% of its planned 24,000 cells and the top at 173% of its planned 14,000. Most of the top's
flops are buffers that the plan counted lightly: the spill area holds 2,649 (the bitmap, per-engine write beats and
request FIFOs), the translation merge 1,222, the response merge 985 and each partition queue 473.

Number of engines
-----------------

Each engine with its encoder is about 3,300 cells. The block therefore has about 73,000 cells and 14 macros with N = 1,
86,000 and 18 with N = 2, and 99,400 and 22 with N = 3. N = 3 comes nearer to 110,000 cells but misses the 18 macros by
four, while N = 2 meets the macro count exactly and leaves room for the 10 to 25% that scan, the clock tree and repair
add between synthesis and routing. We keep N = 2.

Worst paths
-----------

* Partition: lookup ``sd_offset`` to ``d1_low`` (22 cells, +1 ps), the encoder's loop ``s2_key`` to ``s2_step_fits``
  (37 cells, +12 ps), the side queue head pointer to the south buffer (26 cells, +16 ps).
* Top: the event counter increment (22 cells, +2.5 ps), the synchronised core reset to every clock-gate enable across
  the die (+4 ps, only once its buffer tree is built), partition 1's translation valid into the merge FIFO's gate
  enables (12 cells after the partition pin, +4 ps).

These are the synthesis tool's layout estimates; placement gave the figures in :doc:`first-placement`.
