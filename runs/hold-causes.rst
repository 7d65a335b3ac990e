==============================================
HC-1: hold buffers cut at their clock causes
==============================================

``make hold-report`` on release 1.6 (run SO-13) gave 725 hold buffers in the partition and 1,730 at the top, and the
first cause at both levels was the same: SRAM clock pins balanced like register pins, against the macros' 50 ps hold
time. In the partition 342 buffers ended at SRAM inputs, 283 of them at the two slot SRAMs. At the top 288 sat on the
writes into the spill SRAMs, whose clock left the writers' path at the centre west half's tap through a BUFx2 and
came about 10 ps after the half's mean at FF. This run aims each SRAM clock ahead of its writers by the leads that the
specification derives (section SRAM clocks) and reads the hold report again. Both levels were built from commit
e02728c in the development build of run SP-1. The release's own figures are those of run SO-14.

Partition
=========

The partition's tree has only a root and leaf buffers, so no net below the root gives the lead. The trials, at the
clock stage of one detailed placement:

===============================================  =======================  ===============  =================
SRAM clock source                                slot SRAM at FF, lead    registers' late  clock stage hold
                                                                          mean at SS       buffers
===============================================  =======================  ===============  =================
release 1.6 (two levels above a leaf)            about 2 ps               185.2 ps         573
SRAM buffers on the root's output net            about 25 ps              191.7 ps         511
feed on the root's output net                    about 12 ps              186.3 ps         540
feed on the clock pin's net, BUFx8               about 31 ps              188.0 ps         484
feed on the clock pin's net, BUFx12f or BUFx16f  about 38 ps              192.3 to 193.1   347 to 359
===============================================  =======================  ===============  =================

SRAM buffers on the root's own net loaded it with four long wires, which made every register about 6 ps later and
uneven, and the register-to-register buffers rose from 106 to 232. A feed buffer beside the root keeps that net's
load to one pin. Fed from the root's output it adds a stage and leaves too little lead. Fed from the clock pin's net
it gives the lead, but a BUFx12f or BUFx16f there made every register about 7 ps later. With the port registers'
insertion then near 194 ps against the 200 ps budget, the feed is held to BUFx4 or BUFx8. The clock stage's choice:

.. code-block:: text

   cts: g_engine\[0\].u_engine/u_scratch.u_ram clock at 125.3/77.4 ps (SS/FF) for 123.4/72.8, 71 writers, from the SRAM feed (BUFx8) by BUFx12f, was 183.9/112.0
   cts: u_slot.u_sram_hi/u_ram clock at 126.4/78.4 ps (SS/FF) for 120.2/68.4, 341 writers, from the SRAM feed (BUFx8) by BUFx12f, was 184.6/112.8
   cts: u_slot.u_sram_lo/u_ram clock at 126.0/78.2 ps (SS/FF) for 121.9/67.9, 379 writers, from the SRAM feed (BUFx8) by BUFx12f, was 180.3/108.6

The scratch SRAMs land within 5 ps of their leads at FF, and the slot SRAMs 10 ps short of theirs. The port
registers' insertion is 186.9 ps at SS extracted, and their spread 17.6 ps at SS and 10.4 ps at FF.

Top
===

Each spill SRAM's buffer moves, after the balance, to the net up its centre half's branch that lands it nearest
60 ps ahead of its writers at SS and 40 ps at FF:

.. code-block:: text

   cts: u_spill.u_sram0.u_ram clock at 230.8/171.2 ps (SS/FF) for 246.2/167.7, 577 writers, from clk_core_centre_west_tap_clock by BUFx12f, was 321.6/217.9
   cts: u_spill.u_sram1.u_ram clock at 251.2/175.7 ps (SS/FF) for 247.9/169.7, 577 writers, from clk_core_centre_east_tap_clock by BUFx4, was 298.5/203.2

A plan that aimed north2 later, at the centre halves, was dropped before any layout run (review finding R67).

Hold buffers by path group
==========================

Partition (releases 1.4 and 1.5 share one layout):

====================  ===========  ===========  ==========
group                 1.4 and 1.5  1.6 (SO-13)  HC-1
====================  ===========  ===========  ==========
into SRAM             306          342          169
from input port       118          143          205
scan                  124          104          128
register to register  138          125          20
out of SRAM           7            11           7
total                 693          725          529
====================  ===========  ===========  ==========

Top:

====================  =====  =====  ===========  ======  ===========
group                 1.4    1.5    1.6 (SO-13)  HC-1    1.7 (SO-15)
====================  =====  =====  ===========  ======  ===========
register to register  67     698    415          485     524
scan                  233    362    351          380     344
from input port       356    322    338          281     193
into SRAM             109    111    288          0       0
out of partition      78     8      234          247     372
into output port      116    \-     104          48      126
into partition        32     \-     \-           \-      \-
total                 991    1,501  1,730        1,441   1,559
====================  =====  =====  ===========  ======  ===========

After HC-1 the top's spare flops moved from leaves of their own to the nearest ungated leaf, or a BUFx4 leaf for a
group further than 20 um (run record SO-14). That rebuilt every local tree, and release 1.7's top (run SO-15, the
same layout as the development build of commit 59062b1) has 1,559 hold buffers. The partition is unchanged by it,
and SO-15's partition is HC-1's byte for byte.

Remaining causes
================

The targets of 500 in the partition and 1,300 at the top are missed by 29 and, in release 1.7, 259. Where the top's
buffers end in SO-15 (``make hold-report``, by path group and end tree): register to register into the centre west
half 372, from the partitions into the centre west half 371, scan into the centre west half 213, from input ports
into the centre east half 179, into output ports 126, register to register into north2 78.

* Partition, slot SRAMs (169). The feed that the insertion budget allows leaves the slot SRAMs about 10 ps short of
  their 40 ps lead at FF. A larger feed removed about 130 more at the clock stage but left the port registers about
  6 ps under the 200 ps budget before routing, which we did not take.
* Partition, input ports (205). The partition's inputs have no minimum delay (0 ns), so every path from a pin to a
  port register meets the registers' own clock insertion at FF. The same build without the SRAM leads had 206, against
  143 in release 1.6, so the growth came with the spares' build. It was not traced.
* Top, centre west half (372 register to register and 371 from the partitions in SO-15, 304 and 244 in HC-1). The
  paths from the partitions into the centre west half stand as the cost of the boundary rule. The count swings by
  more than 100 between builds whose trees differ only in where a few spare flops hang, so these paths sit close to
  the hold margin. They were not traced further.
* Top, north2 queues (78 in SO-15, 176 in HC-1). The broadcast's data paths are a few ps of wire, and north2 already
  comes before the centre halves at FF.
* Scan at both levels (128 and 344), where shift paths change leaf between neighbouring leaves.
