==========================================
Pompeianred-MSC specification
==========================================

Pompeianred-MSC holds the logical-to-physical map of a DRAM-less SSD controller as compressed segments in on-chip
SRAM. Each segment maps 64 logical pages to 32-bit physical page addresses (PPA) and is stored in one 256-bit slot.
The block answers lookups at one per cycle and applies updates by decoding, patching and re-encoding a segment.

The block is ``msc_top`` with four copies of one hardened partition, ``msc_part``, placed in a row along the long axis
of a 5:1 outline between the FTL cluster (north) and the flash back end (south). It is built on ASAP7 at 850 MHz
(1.176 ns). The ports, registers and ordering rules seen from outside are given in the interface document
(Pompeianred-MSC interface). This document gives the function, the structure, the clocking and the floorplan.

Segment format
==============

A logical page number (LPN, 43 bits) is split as follows.

================  ==========  =================================================
field             LPN bits    use
================  ==========  =================================================
offset            5:0         page within the segment
partition         7:6         one of the four partitions
slot              15:8        one of the 256 slots of the partition
tag               42:16       identifies the segment held in the slot
================  ==========  =================================================

A slot holds one segment in 256 bits. Bits 127:0 are stored in the partition's low slot SRAM and bits 255:128 in the
high slot SRAM, at the same address.

================  ========  =========================================================
field             bits      contents
================  ========  =========================================================
tag               26:0      LPN bits 42:16
run_last          28:27     number of runs minus one (1 to 4 runs)
exc_count         30:29     inline exceptions held (0 to 2)
spill_valid       31        the segment owns a spill chunk
spill_ptr         40:32     chunk number, 0 to 511
run 0 to 3        192:41    38 bits each, run r at 41 + 38r: start (5:0), base (37:6)
inline exc 0, 1   236:193   22 bits each, exception e at 193 + 22e: offset (5:0), delta (21:6)
reserved          255:237   zero
================  ========  =========================================================

Run 0 starts at offset 0. Runs are held in increasing start order. The prediction for offset ``o`` is
``base[r] + (o - start[r])`` modulo 2^32, where ``r`` is the last run whose start is at most ``o``. An exception at
offset ``o`` adds its signed 16-bit delta to the prediction. Exceptions are held in increasing offset order: the first
two inline, the third to seventh in the spill chunk. Unused runs, unused exceptions and reserved bits are written as
zero, so the encoding of a mapping is unique.

Slot validity is held in 256 flip-flops per partition, cleared by the core reset, so SRAM contents never matter
after reset.

A spill chunk is 128 bits in the shared spill area at the top. It moves in two 64-bit beats, beat 0 holding bits 63:0.

================  ========  =========================================================
field             bits      contents
================  ========  =========================================================
count             2:0       spilled exceptions, 0 to 5
partition         4:3       owning partition
slot              12:5      owning slot
exc 0 to 4        122:13    22 bits each, exception e at 13 + 22e: offset (5:0), delta (21:6)
reserved          127:123   zero
================  ========  =========================================================

A segment owns a chunk exactly when it holds more than two exceptions.

Encoding rule
=============

Let ``v[o]`` be the new address of offset ``o`` and ``k[o] = v[o] - o`` modulo 2^32 its key. A run's key is
``base - start``, and every offset that the run covers is predicted as ``v[o]`` = run key + ``o``. An offset whose key
differs from its run's key is an exception, and its delta ``k[o]`` - run key, read as a signed 32-bit number, must lie
in -32768 to 32767. A mapping fits when some encoding holds it in at most four runs, run 0 starting at offset 0, and at
most seven exceptions. The base is free, so a run may also hold exceptions only. An UPDATE is answered NOFIT with cause
0 exactly when its result does not fit.

The encoder takes, among the encodings that fit:

#. the fewest exceptions,
#. then the fewest runs,
#. then the one that keeps the highest offsets exact: compared from offset 63 down, the first offset that is an
   exception in one of two such encodings and not in the other is not an exception in the one taken.

That fixes which offsets are exceptions. A piece is a longest range of consecutive offsets with one key. The offsets
that are not exceptions always form whole pieces, the exact pieces, and each run that is not made of exceptions alone
takes the key of its exact pieces. The exceptions between two exact pieces, or before the first or after the last,
are placed from the right. Counted down from the exact piece on their right, they belong to its run up to the first
one that does not fit its key. The rest go to as few runs of exceptions alone as they need, each reaching as far down
as it can, also over exceptions that the run on the left could hold, and what is left to the run of the exact piece
on their left. Before the first exact piece there is no run on the left, so runs of exceptions alone reach offset 0.
Two exact pieces of one key share a run unless the exceptions between them need a run of exceptions alone. A run of
exceptions alone takes the key 32768 above its lowest key, the one from which every other key of the run lies at
most 65535 higher modulo 2^32. Every run starts at its lowest offset, and INSTALL writes one run with base ``ppa``. A
result with more than two exceptions needs a spill chunk.

Two two-page writes close to the old addresses into a one-run segment (pages 10 and 11, then 20 and 21) are therefore
held as three runs (0, 20, 22) and two exceptions (10 and 11). With pages 20 to 22 moved 100 up and then pages 40 and
41 written far away, the result is three runs (0, 40, 42) and three exceptions (20, 21 and 22). The script
``tests/encoder_gap.py`` compares the rule, computed as the encoder computes it, with an exhaustive search of the slot
format on random short writes.

Operations
==========

A request holds ``op`` (3 bits), ``id`` (12), ``lpn`` (43), ``len`` (6) and ``ppa`` (32). The request's partition is
LPN bits 7:6. Every request gets exactly one answer, a translation on the south port or a response on the north port,
carrying its ``id``.

=========  ====  ===========================================================================================
operation  op    effect
=========  ====  ===========================================================================================
LOOKUP     0     Translates page ``lpn``. A hit answers on the south port; a miss on the north port.
UPDATE     1     Pages ``lpn`` to ``lpn + len`` of a held segment get ``ppa``, ``ppa + 1`` and so on.
INSTALL    2     Makes the slot hold the segment of ``lpn``'s tag as one run: page ``o`` maps to ``ppa + o``.
EVICT      3     Empties the slot if it holds the segment of ``lpn``'s tag.
illegal    4-7   Answered by the top alone with ERR_OP.
=========  ====  ===========================================================================================

An UPDATE whose last page lies past offset 63 (``offset + len > 63``) is answered by the top alone with ERR_RANGE.
``len`` is ignored by the other operations, and INSTALL also ignores the offset.

A slot hits when it is valid and its tag equals the request's tag. LOOKUP, UPDATE and EVICT of a slot that does not
hit are answered MISS and change nothing. INSTALL replaces whatever the slot held.

An UPDATE decodes the segment, applies the new addresses, and encodes the result. When the result does not fit, or
needs a chunk that the spill area cannot give, the update is answered NOFIT and nothing is changed: the slot and its
chunk keep the old mapping, and lookups go on translating it. The FTL can then read the segment out with lookups and
EVICT it. No slot is ever stored in an incompressible form, so every valid slot translates all 64 pages.

Responses and translations
--------------------------

A north response holds ``id`` (12 bits), ``status`` (4) and ``detail`` (32). Bits of ``detail`` not listed are zero.

==========  ======  ==================  ===================================================================
status      code    sent for            detail
==========  ======  ==================  ===================================================================
OK          0       UPDATE applied      [1:0] runs - 1, [4:2] exceptions, [5] chunk used, [14:6] chunk
                                        (0 when none)
OK          0       INSTALL             [31] slot was valid, [26:0] its previous tag (0 when not valid)
OK          0       EVICT               [31] 1, [26:0] the evicted tag
MISS        1       LOOKUP, UPDATE,     [31] slot valid, [26:0] stored tag (0 when not valid)
                    EVICT
NOFIT       2       UPDATE not applied  [31] cause (0 format, 1 no chunk)
ERR_OP      3       illegal op          [2:0] op
ERR_RANGE   4       UPDATE past 63      [5:0] offset, [11:6] len
==========  ======  ==================  ===================================================================

A south translation holds ``id`` (12 bits), the partition (2), ``spill`` (1: the delta came from a spill chunk),
``exception`` (1: the address carries a delta) and the PPA (32).

Register map
============

The register port runs on ``clk_reg``. Registers are 32 bits at byte addresses. Unmapped addresses read zero and
ignore writes, writes to read-only registers are ignored, and every access is acknowledged. The register table, with
the revision in which each entry holds, is in the interface document (Pompeianred-MSC interface, section Registers).
Revision 1 is release 1.3 and earlier. Revision 2 adds CHUNKS_PEAK and changes the ID (section Revision 2).

Counters wrap at 2^32. The core reset returns CONTROL to its reset value and clears the counters; the register-port
reset changes neither.

Clocks, resets and modes
========================

================  ===========  =========================  =====================
clock             port         function mode (func)       scan shift (shift)
================  ===========  =========================  =====================
clk_core          clk_core     1.176 ns                   10 ns
clk_reg           clk_reg      10 ns, asynchronous        10 ns
================  ===========  =========================  =====================

In ``func`` the scan enable is 0, in ``shift`` it is 1. Every register resets synchronously, because ASAP7's scan
flops have no asynchronous reset. The only exceptions are the reset synchronisers' first two flops.

Each reset pin enters a reset synchroniser (``msc_reset_sync``). Its first two flops are set at once by the pin and
release on the clock; their output, the gate, forces the domain's handshake outputs low from the moment the pin falls,
even from a random power-up state. The gate is sampled by two more flops, and that copy is the domain's synchronous
reset, so every register of the domain sees the reset assert and release on the same edge. A flop that the pin
reached part-way through an edge can therefore never start a transfer with half-cleared data. Each partition registers
the core reset once more at its input.

==================  ==========================================  ====================================================
reset               handshake outputs forced low at once        cleared
==================  ==========================================  ====================================================
rst_core_n          ftl_req_ready, ftl_rsp_valid, fbe_valid,    every clk_core register: queues, pipelines, engines,
                    reg_ack                                     slot-valid flops (all slots empty), spill bitmap
                                                                (all chunks free), CONTROL, counters
rst_reg_n           reg_ack                                     every clk_reg register of the register port
==================  ==========================================  ====================================================

``reg_ack`` is forced low during a core reset by a third synchroniser on ``clk_reg`` whose pin is ``rst_core_n``.
An acknowledge in flight when the core reset starts is discarded. The register port keeps its request up, and the core
performs the pending access after its reset ends and then acknowledges it. A write is thus applied to the freshly
reset core.

A reset of one domain alone aborts that domain's transfers and leaves the other domain's handshake able to finish.
After a register-port reset the core side sees the request fall and lowers its acknowledge. The register port starts
a new access only after the acknowledge it sees is low.

Each reset pin must stay low for at least 40 ns, which is four ``clk_reg`` cycles or 34 ``clk_core`` cycles. The core
needs four edges to assert its internal reset and one more at each partition, and the register port needs two
``clk_reg`` edges to see the core's acknowledge fall through its synchroniser. The handshake outputs stay low for at
least four edges after the pin rises (edges of ``clk_core`` for the core ports and of ``clk_reg`` for ``reg_ack``).
The first request can be accepted in the first cycle in which ``ftl_req_ready`` is high, and the first register
access in the first cycle after ``reg_ack`` and the reset are low.

Scan
----

Every flop is a scan flop except the reset synchronisers' set flops. The partition has ``scan_en``, ``scan_in[7:0]``
and ``scan_out[7:0]`` in its RTL. At the top, core chain ``k`` runs from ``scan_in[k]`` through partitions 0 and 1,
the top's own core flops, partitions 2 and 3 to ``scan_out[k]``. Chain 8 holds the ``clk_reg`` flops. The eight core
chains are balanced within 5% of each other, and chain 8 is short. No chain ends on a synchroniser's first stage. The
chains are stitched in the layout; the RTL ties the scan outputs to zero.

Clock gates are instantiated in the RTL for each register group with a shared enable, with ``scan_en`` on their test
enable. Every gate's enable includes the synchronous reset, so each group is clocked and cleared during reset. At
least 70% of the flops sit behind a gate.

Clock trees
-----------

Each level's clock gates are swapped in the layout for the strongest low-threshold gate (ICGx8DC). In the partition
the tree builder then hangs 57 of the 126 groups straight on their gates and all but two of the rest behind one level
of leaf buffers, and balances gated against ungated registers from the clock pin at the middle of the south edge.

The top's trunk is laid out from the floorplan rather than left to the tree builder. A root buffer beside the clock
pin drives one stage along the south strip on each side, to a fork midway between the clock pins of P0 and P1 (and
of P2 and P3). Each fork reaches its two partition pins over equal branches, so the four pins see the edge together
by construction.

The trunk runs on M6 along the strip, between pairs of M6 supply straps 5.76 um apart. The clock script finds the
widest gap between the straps inside the strip by querying the grid, places the root and the two spine buffers in the
row nearest the middle of that gap, and holds them there (FIRM), so that legalization cannot move them next to a
strap. The clock pin's net drives the root alone. The two halves of the centre tree and the north trees are fed from
the root's net 122 um out along the spine, and the west tree from the west fork. The root, the spine buffers and the BUFx24 stages of the trees'
lines are SLVT, from the set-up's list of balanced SLVT buffers, which took 14 ps off the trunk at SS (run record
CB-2). The trunk's nets carry a non-default rule of double spacing on M4 to M7 at the default width. The kit's width
tables allow only one and five times the least width on these layers, and the router writes any other width as a
taper at the default width without the rule's spacing. That is what happened to the double-width rule of releases
1.0 to 1.4 on all but a few pin stubs. Five times the width on M6 and M7 gained 2 ps over the spacing alone in a trial
route, and five times the width on M5 broke the spacing rule at the partitions' clock pins.

==============  ==============================================  ==========================================
part            place                                           cells
==============  ==============================================  ==========================================
root            south strip beside ``clk_core``, x 302 um        BUFx24 SLVT
spine           south strip, one stage on each side             BUFx24 SLVT at the forks, x 117 and 487 um
branches        fork to each of its two partition pins, 56 um   none
centre halves   first buffer on the root's net 122 um out       first buffer BUFx8 to BUFx24, a line of
                along the spine (x 180 and 424 um), taps at     about 135 um to one BUFx24 SLVT tap, one
                x 265 and 330 um, y 60 um                       tree level
west tree       fed from the west fork, tap at x 85, y 15 um    first buffer BUFx8 to BUFx24, one BUFx24
                                                                SLVT tap, one tree level
north trees     first buffer on the root's net 122 um out,      first buffer BUFx8 to BUFx24, one BUFx24
                taps in the north strip at x 173 and 432 um     SLVT tap, one tree level
                (over P1 and P2), y 114 um
register tree   ``clk_reg`` pin in the west column              no tap, one tree level on the pin
==============  ==============================================  ==========================================

Each top register hangs, through its gate or leaf driver, on the local tree whose tap is nearest. The west tree
thereby takes the west column and the register port's counters and read gate in the south strip near P0 and in the
channel between P0 and P1. Release 1.5 had its tap at x 5 um, so its line ran 300 um west from the root and its
branches 110 um back east to those counters, and it came about 30 ps late at both corners. The north trees take the
partition queues in the north strip over P1 and P2 (``u_reqq``) that lie nearer their taps than a centre tap. The
centre halves split the rest at x 297.5 um. The clock buffer of each spill SRAM hangs on the nearer centre half, with
the spill logic that writes it. Both halves aim at the same arrival at both corners, and the SRAM's 50 ps hold time
at every corner leaves no room for more than a few ps between them. The structure of each local tree is set
by the clock script and not by the tree builder:

#. Registers are cut into leaves of at most 16 within 16 um, each with a BUFx12f leaf buffer beside them.
#. A gate drives its leaf buffers directly and is moved to the mean place of its leaves. Leaves of ungated
   registers, and the buffer in front of each spill SRAM's clock pin, get a BUFx12f driver in a gate's place, one for
   at most eight leaves within 40 um.
#. The gates and drivers are clustered by place into groups of at most eight within 60 um, each driven by a BUFx16f
   placed at the group's mean place, and these buffers again into groups of eight for the next level. The number of
   such levels is fixed per tree (one on every tree), so every register of a tree lies the same number of tree
   levels below its tap. The buffers of the next step come on top of these levels.
#. The tree is balanced from the leaves up by drive strength alone. Cells on one net are each given the strength
   that brings the mean late arrival of the registers below it nearest to the latest of their fastest arrivals, at
   SS and at FF together. The spill SRAMs' clock pins count as registers here, so their buffers are sized with the
   leaves beside them. Buffers come from the set-up's clock buffer list (BUFx2 to BUFx24) and gates from
   ICGx2p67DC to ICGx8DC. No strength is taken that leaves a clock pin below the cell slower than 70 ps at SS.
#. A branch that still comes more than 8 ps before its siblings' mean at SS, such as a level buffer over one light
   gate or a driver of a few registers, gets up to three buffers (BUFx2 to BUFx8) in front of it, each sized to land
   nearest that mean. A buffer that brings the branch no nearer is taken out again. Sizing alone left such branches
   up to 45 ps early on the centre halves.
#. Each local tree of ``clk_core`` aims at the middle of the partitions' port registers' arrivals, at SS and at FF,
   with a miss at FF weighing 0.7 of one at SS. The partition's timing view gives its latest register behind each
   pin at the pin's slew, and the partition's own target check, run on its extracted layout, gives how far before
   that register the middle lies at each corner. The first buffer of each line is sized from BUFx8 to BUFx24 in
   LVT or SLVT to land nearest at both corners. A tree still more than 10 ps early at SS gets BUFx4 buffers in front of its tap.

The tree builder leaves the registers next to the partition's ports (the port registers, 511 flops) spread over
22 ps at SS, from 172 to 194 ps after the clock pin. Ten of them, ungated, hang on one long branch and come about
10 ps after the rest at SS and 14 ps at FF. The partition's clock script therefore balances the port registers as a
group around their median arrival:

* A leaf whose port registers come more than 6 ps after the median at SS, by the placement estimate, has them moved
  onto one or two buffers of their own. These are fed from an earlier net of the same branch, in the feed and
  strengths (BUFx2 to BUFx12f) that land the leaf's latest port register nearest the median at SS and FF, with a
  miss at FF weighing 0.7 of one at SS.
* The first of a pair stands halfway to the feed's driver, so that a cell drives the long run. Driven over the wire
  alone, the moved registers came 8 ps late at FF while on time at SS.
* A leaf whose port registers come more than 6 ps before the median gets a buffer below the leaf only where that
  lands them nearer. A buffer there adds about 20 ps, so none has taken one so far.

The plan is 15 ps at SS. In a trial build on release 1.5's RTL the port registers, extracted, spanned 15.9 ps at SS
and 13.8 ps at FF (run record PG-1). An earlier form of the balance failed sign-off's DRC deck on one marker (run
record CB-3). Its cause was the router's M1, and the partition's detailed router now starts at M2, as its global
routing does, and lays no M1. The set-up's range for partitions stays M1 to M6, and M1 carries the cells' own pins.

The scan chains are stitched again by clock leaf once the trees stand, so that neighbours on a chain share a leaf
buffer. Where a chain leaves a partition for the top or the next partition, and where the top's segment enters
partition 2, a lockup latch (DLLx1, transparent while its clock is low) holds the data for half a shift cycle. The
top owns all 32 of them, because a latch inside the partition in front of ``scan_out`` would launch at the falling
edge, against the partition's 441 ps output budget.

SRAM clocks
^^^^^^^^^^^

An SRAM has a hold time of 50 ps at every corner, against about 10 ps for a register, so an SRAM clocked with the
registers that write it needs a hold buffer on most of its inputs. In release 1.6 that was 342 of the partition's
725 hold buffers (283 at the two slot SRAMs) and 288 of the top's 1,730 (the writes into the west spill SRAM). Each
SRAM's clock therefore leads the median late arrival of its writing registers, the registers whose outputs reach its
inputs, by a set amount at each corner.

* Lead at FF, for hold. The shortest path from a writing register to an SRAM input is the register's clock to QN
  (about 39 ps at FF for SDFHx1) and a few ps of wire, about 44 ps. Hold needs 50 ps plus 8 ps of uncertainty plus
  the clock stage's hold margin of 15 ps, so the lead is at least 50 + 8 + 15 - 44 = 29 ps. The plan is 30 ps for
  the scratch SRAMs and 40 ps for the slot and spill SRAMs, whose writers spread wider.
* Lead at SS, for setup. The lead comes off the setup slack of the write paths. The scratch SRAMs' write data had
  74 ps at SS at release 1.6's clock stage with its hold buffers in place, so their lead is 50 ps at SS. The slot
  SRAMs' writes had 338 ps, and their lead is 60 ps. The spill SRAMs take 60 ps.
* A miss at SS weighs half of one at FF, because hold binds at FF. The lead is measured from the writers' median,
  so a writer that comes before the median has less. The clock stage's hold repair mends such paths, and the hold
  report counts what is left on the SRAM inputs (run record HC-1).
* The setup slack of the write paths at SS is read after the clock stage's repair and on the extracted layout at
  sign-off. No lead may leave it negative.

The partition's tree is two buffers deep (root and leaf), so no net below the root gives the lead, and four SRAM
buffers on the root's output made every register about 6 ps later and uneven. A feed buffer (BUFx4 or BUFx8) stands
beside the root with its input on the clock pin's net and drives a net of its own. Each SRAM's clock buffer takes
that net or a net up its branch, and the strength, that land it nearest its leads. A larger feed (BUFx12f) gave the
slot SRAMs another 6 ps of lead at FF but loaded the pin's net enough to make every register 7 ps later, which the
200 ps insertion budget cannot take.

At the top, each spill SRAM's buffer is first balanced with the leaves beside it (steps 2 to 5 above). Only after the
padding does it move up its centre half's branch to the net, and take the strength, that land it nearest its leads,
so no later step brings it back to the registers' mean. A driver left without a load by the move is removed.

The paths from the centre halves' request broadcast into the north2 queues took 183 hold buffers in release 1.6.
Their data paths are a few ps of wire from a broadcast register to a queue entry. North2 comes about 5 ps before the
centre halves at FF, which helps these paths, so aiming north2 later would add buffers rather than remove them. They
stay as they are, with the other remaining causes in run record HC-1.

Structure
=========

Partition
---------

================  ============  ==================================================================================
unit              instance      role
================  ============  ==================================================================================
msc_lookup        u_lookup      lookup pipeline, one translation per cycle, 8-entry side queue for spill reads
msc_update_queue  u_updq        4 changes; dispatches the oldest one whose slot is free
msc_engine        u_engine[n]   re-encodes a segment with the change applied, using a 256x32 scratch SRAM
msc_encoder       (in engine)   the search for the encoding that the rule takes, one piece a cycle
msc_trace         (in engine)   writes the chosen encoding's fields from the search's records
msc_slot_port     u_slot        two 256x128 slot SRAMs, slot-valid flops, port arbiter
msc_spill_client  u_spillc      one ordered channel to the spill area
================  ============  ==================================================================================

The partition's input stage holds four requests. It sends lookups to ``u_lookup`` and changes to ``u_updq`` in
request order, and stops only when the unit that its oldest request needs cannot take it. A change that waits for its
slot therefore never holds up lookups or changes of other slots while the update queue has room. When its four
entries all hold waiting changes, the input stage stops at the next change until one is dispatched.

``u_updq`` dispatches to an idle engine the oldest change whose slot no engine holds and that no older queued change
names. An engine holds its slot from dispatch until the partition has passed its response to the top.

``u_slot`` grants one access per cycle. An engine's request wins over the lookup, which waits one cycle for each
engine access (two when both engines ask at once), and engines take turns between themselves. Each change takes one or two slot-port cycles (a read, and a write when it changes the
slot), so a stream of one request per cycle to one partition that includes changes loses those cycles while the update
queue has room, and ``ftl_req_ready`` can fall for them.

Lookup pipeline
^^^^^^^^^^^^^^^

=====  ======  ==================================  ===============================================================
stage  edge    place                               work
=====  ======  ==================================  ===============================================================
RQ     E0      top, north centre                   pin register, op and partition decoded
QU     E1      top, north strip over partition     partition queue, bypassed when empty
PI     E2      partition, north edge               input register
SA     E3      partition                           slot-valid read, SRAM address sampled
SD     E4      partition, between the slot SRAMs   256-bit slot and tag compare registered
D1     E5      partition                           run select, ``o - start``, inline exception match
D2     E6      partition                           ``base + (o - start)``, delta select
PO     E7      partition, south edge               delta added, output register
SO     E8      top, south centre                   four-way merge register, which is the pin register
=====  ======  ==================================  ===============================================================

``fbe_valid`` rises eight cycles after the edge that accepts the request, one cycle inside the limit of nine.

A hit whose segment owns a chunk and whose offset lies above the second inline exception's offset may find its
exception in the chunk. It enters the side queue with its prediction and reads the chunk through the spill channel.
The spill area answers with a hit flag and the delta, and the translation leaves from the side queue. Such lookups
keep their order among themselves and may be overtaken by lookups that need no chunk, but never pass a lookup that
needs no chunk and was accepted before them. The side queue holds eight,
which covers the spill round trip plus two, so a stream of such lookups to one partition still runs at one per cycle.

Update engine
^^^^^^^^^^^^^

=================================================================  =====================================
step                                                               cycles
=================================================================  =====================================
dispatch, slot read and hit check                                  4
keys of offsets 0 to 63 into the search                            64
search pipeline                                                    6
trace back and field writes                                        4 to 9 an exact piece, 1 an exception
write a new chunk in two beats, when needed                        2
slot write and response                                            3
=================================================================  =====================================

The engine reads the keys of the new mapping by offset through a two-stage key pipe: the old run that covers the
offset and its inline or spilled delta are selected in the first stage and added in the second, and the request's key
``ppa - offset`` replaces them inside the written range. Nothing is decoded into scratch. The old chunk's exceptions
all lie above the second inline exception, so the keys run up to that offset while the chunk is read and wait there
only if it is not yet back. When the search's result needs a chunk, the new chunk is asked for at once, and its answer
is kept while the trace runs.

The search takes the keys in offset order and works on pieces. It keeps a window of the last eight pieces (their keys,
starts, which pairs of them lie within a delta of each other, and which ranges of them one run of exceptions alone can
hold) and, for each of them and each count of run changes from 0 to 3, the fewest exceptions of an encoding of the
offsets up to that piece with the piece exact. Eight are enough, because the exceptions between two exact pieces are
at most seven. A new piece compares its key with the window's eight, then works out each way to reach it (from each
of the eight pieces before it, with the gap between placed by the rule, or as the first exact piece), and keeps the
cheapest for each count of run changes, the nearest earlier piece on a tie, which keeps the highest offsets exact.
The three steps have a pipeline stage each, so the only loop is the last one's 4-bit minimum over nine ways. The end
of the segment is taken as a last piece that starts at 64, and the fewest exceptions over the four counts, then the
fewest runs, give the result. Each piece's choices go into the scratch SRAM as one 27-bit record.

The trace then walks the records back from the end of the segment. For each gap it reads the record of the gap's
lowest piece and, ahead, that of the exact piece on its left, fetches the keys of the gap and of that piece through
the key pipe back to back, and writes the exceptions and runs from the highest field down, placing each gap from the
right. A run of exceptions alone needs its keys twice, once for its lowest key and once to write its deltas, and is
read one key at a time.

Measured in the engine's unit bench from dispatch to the response, with a slot port that grants at once and spill
answers five cycles after the request, an update that needs runs only takes 102 cycles, one with exceptions and no new
chunk up to 119, and one that reads an old chunk and writes a new one up to 154, against 160 for one update every 20
cycles over eight engines. INSTALL takes 9 cycles and an update that does not fit 76. With eight engines in the block
and segments spread evenly, one update completes every 11.81 cycles in the workload's update phase (run SO-17),
against one every 20 required with N = 2.

When an UPDATE's result needs a chunk, a new chunk is allocated and written before the slot is written. A chunk that
the slot owned is freed after the slot write, whether or not the result needs one. INSTALL and EVICT of a slot that
owns a chunk free it after the slot write.

Spill area and channel
^^^^^^^^^^^^^^^^^^^^^^

Each partition has one ordered spill channel carrying lookup reads, engine reads, allocations, writes and frees. The
spill area at the top serves each partition's channel in order, with a four-way round-robin arbiter between them, and
answers in the same order.

The spill area holds 512 chunks in two 256x128 SRAMs with a 512-bit free bitmap. The next free chunk is computed from
the bitmap's next state, so two allocations in successive cycles never get the same chunk. Every allocation is
answered at once, with a chunk or with none, so an allocation never holds a channel. Eight chunks (4N) are kept in
reserve, and only an allocation by an engine replacing the chunk that its slot already owns may take one, because that
engine gives one back. A first spill that finds no chunk outside the reserve is answered NOFIT with cause 1 and
counted as a spill-full event.

An engine's free of an old chunk enters the channel only after every lookup that read the old slot has issued its
spill read. Since the channel is served in order, no lookup reads a chunk that has been freed and reused. A lookup's
spill read returns only the matching exception. Engine reads and writes move a chunk in two 64-bit beats. The spill
area holds the first beat of a write and writes the row with the second, because the SRAM has no bit mask. It keeps
one beat register for each engine of each partition, chosen by the request's tag, because a partition's channel can
carry the writes of both its engines interleaved.

Top
---

================  ============  ==================================================================================
unit              instance      role
================  ============  ==================================================================================
msc_ingress       u_ingress     north pin registers as a 2-entry skid, op and range check, error responses, a
                                credit counter for each partition queue
msc_req_queue     u_reqq[k]     four entries for each partition, in the north strip above it
msc_rsp_merge     u_rspm        north responses, one registered link from each partition to a buffer at the
                                centre, then round-robin into a skid buffer at the pins
msc_xlat_merge    u_xlatm       four translation buses into a round-robin skid buffer at the south pins
msc_spill         u_spill       spill SRAMs, free bitmap, reserve, arbiter, read-return buses west and east
msc_regs          u_regs        register port, handshake crossing, control, status and event counters
msc_reset         u_reset       reset synchronisers for both domains
msc_part          u_part0..3    the four partitions
================  ============  ==================================================================================

The north responses do not run as a chain through P1 and P2, as the plan had it. A chain would lengthen the outer
partitions' credit loops past their four buffer entries, and one partition could then not send a miss every cycle.
P0's link runs over P1 in the north strip instead, which puts about 211 wires at the cut between P1 and the centre
against the 200 that sized the strip.

A credit is taken when a request moves into its partition queue and returns from the queue's output. That loop is
three cycles against four entries, so one partition alone can take a request every cycle, and ``ftl_req_ready`` comes
from a flop. Each partition port is registered on both sides of its edge, so each crossing has a whole cycle for
wire. Every valid-ready crossing between top and partition uses credits, with a receiving buffer as deep as its
credit loop.

Leaf wrappers keep the kit's cells out of the logic: ``msc_sram_256x128`` (fakeram_256x128), ``msc_sram_256x32``
(fakeram7_256x32), ``msc_clock_gate`` (the ASAP7 integrated clock gate, test enable on ``scan_en``), ``msc_sync``
(two-flop synchroniser) and ``msc_reset_sync``.

Number of engines
-----------------

N is 2: two engines per partition, four SRAMs a partition and eighteen in the block. The first synthesis gave 86,180
cells with N = 2; each engine is about 3,300 cells, so N = 3 would give about 99,400 cells and 22 macros. N = 2 keeps
the 18 macros exactly and leaves room for what scan, the clock tree and repair add, so it stays. The counts are in the
run record of the first synthesis.


Protocol models
===============

Two Murphi models check the spill-chunk protocol before and beside the RTL. ``model/chunks.m`` follows the messages
of the chunk life across two partitions. ``model/pipeline.m`` runs one partition cycle by cycle, with its slot store,
update queue, engines, lookup stages, side queue and spill channel. ``make model`` checks both with rumur and fails
when either reports an error or runs longer than five minutes; ``make -f model/model.mk mutants`` checks fourteen
copies in which one rule is broken, and passes only when each copy fails with the error expected for it.

Both models check the same properties, and a message that reaches a unit in a state that does not expect it is an
error.

* Ownership: every chunk in use has exactly one holder (a slot, an allocation answer on its way, the engine writing
  it, or a FREE on its way), and a FREE reaches the spill area only when no lookup or engine still waits to read it.
* No leak: when no work is pending, every chunk in use is written and belongs to the slot that it names.
* Data: every lookup read and engine read finds the chunk in use, written, and naming the slot that the reader read.
* Reserve: an allocation marked reserve is never refused.
* Order: every spill answer is the one that its receiver waits for, and no change starts before every earlier change
  of its slot has finished.
* Deadlock: no state leads only back to itself, and from every state a state with no pending work can be reached.
  This does not show that an arbiter is fair.

==========================  ==================  ==================
size                        message model       pipeline model
==========================  ==================  ==================
partitions                  2                   1
slots per partition         2                   2
engines per partition       1                   2
chunks, reserve             4, 2                4, 2
update queue                none                4
lookups in flight           1 per partition     2 (side queue)
spill channel               2 per partition     2
changes in one run          any number          at most 4
states                      720,570             496,125
time on two threads         36 s                135 s
==========================  ==================  ==================

Four chunks with a reserve of two is the smallest spill area in which two replacing engines and a first spill
compete. The message model leaves out the update queue, misses, lookups that need no chunk, more than one spilled
lookup in flight per partition, and the choice of chunk (any free chunk may be granted, which covers every next-free
rule). The pipeline model leaves out the other partitions (the arbiter's grant is a free input), INSTALL, EVICT and
the slot-valid flops, updates that drop their chunk or do not fit, lookups that need no chunk, back-pressure on the
north and south ports, the lengths of the search, the trace and the spill round trip (one cycle each), the full queue sizes
(an input stage of one, a side queue of two, a channel of two credits) and runs of more than four changes. A run
that adds updates dropping their chunk passed with 1,328,771 states in 7.4 minutes, too long for the make target.

The models settled these rules, which the RTL follows:

#. An engine takes its next change only after the FREE of its old chunk has entered the channel.
#. The spill area holds the first WRITE beat of each engine separately, chosen by the request tag.
#. The FREE fence is set in the cycle of the slot write. It covers lookups that have read the slot but not yet
   reached the side queue, and side-queue entries whose read has not yet entered the channel. An entry leaves the
   fence when its read enters the channel.
#. The slot write waits until both WRITE beats have entered the channel, not until they are served, because the
   spill area serves the channel in order.
#. A lookup enters SA only when the side queue has a place for it and for every lookup ahead of it, so the stages
   behind SA never stall.
#. The update queue dispatches at most one change per cycle, so taking the oldest eligible change keeps the order of
   one slot's changes; the rule that no older queued change may name the slot matters only if two changes could be
   dispatched in one cycle, and no check exercises it.

Two counterexamples came from first versions of the models, and each is a bench case.

* One engine takes two reserve chunks. Partitions A and B each own one chunk, leaving only the two reserve chunks. A
  replaces its chunk from the reserve, writes the slot and hands the FREE of the old chunk to its spill client, which
  cannot send it yet. A's engine then takes its next update of the same slot, and its reserve allocation enters the
  channel ahead of the held FREE. B's replacing update takes the last chunk, and A's reserve allocation is refused.
  Rule 1 removes this. The bench case fills the spill area until eight chunks are free, runs back-to-back replacing
  updates of one slot while spilled lookups of that slot hold its FREE, and runs replacing updates in the other
  partitions; every replacing update must be answered OK.
* Two first beats meet. Two engines of one partition make first spills whose allocations are granted in successive
  cycles, and the spill client sends engine 0's first beat, then engine 1's, before engine 0's second. With one beat
  register per partition, engine 1's data would be written into engine 0's chunk. Rule 2 removes this. The bench case
  has both engines of one partition spill at once and then looks up every spilled offset of both segments.

Floorplan
=========

::

               north edge: ftl_req_* and ftl_rsp_* over the centre
    +----+--------------------------------------------------------------+
    |    | north strip: request broadcast, queue above each partition,  |
    | W  | response chain                                                |
    | e  +--------+---+--------+------------------+--------+---+--------+
    | s  |   P0   |ch |   P1   |  centre: spill   |   P2   |ch |   P3   |
    | t  |        |   |        |  SRAMs, arbiter,  |        |   |        |
    |    |        |   |        |  ingress, merges  |        |   |        |
    |    +--------+---+--------+------------------+--------+---+--------+
    |    | south strip: translation returns, spill channel, clock trunk  |
    +----+--------------------------------------------------------------+
          south edge: fbe_* and clk_core, rst_core_n at the centre

ASAP7's M7 runs north-south and the partitions use M1 to M6, so no top wire crosses a partition east-west. All
east-west traffic runs in the two strips on M2, M4 and M6, with repeaters and the partition queues placed there. Each
strip is sized from its own wire count at the cut between P1 (or P2) and the centre, with M4 and M6 (36 tracks per um
together) used to 60%.

=======  =====================================================================================  =======  ======
strip    buses at the cut                                                                       wires    height
=======  =====================================================================================  =======  ======
north    request broadcast with partition valids, credits, response link from P1, control,      200      10 um
         events
south    two translation buses, two spill request paths with 64-bit data, 64-bit read return,   350      16 um
         clock trunk
=======  =====================================================================================  =======  ======

Channels P0-P1 and P2-P3 are at most 12 um. A column of about 10 um at the west end holds the register-port pins and
the ``clk_reg`` logic.

The partition is about 92 um tall (84 um SRAM plus halos), and its width follows from its area at the flow's utilization. The two slot SRAMs sit
at its west and east edges, mirrored so that both pin edges face inward, with the lookup datapath and the encoder slot
registers between them. The scratch SRAMs sit beside their engines with their pins toward the logic. No macro pin edge
faces another macro or the partition edge. Requests and responses enter and leave at the partition's north edge,
translations and the spill channel at its south edge, and the clock pin is at the middle of the south edge. The four
copies are placed R0 or MY.

Utilization is standard-cell area over core area less macro area, measured at the first placement. The target is
53% in partitions, and it is missed. The exact encoder's search and trace brought a partition's cells from 3,088 to
4,269 um2 (synthesis, with the scan flops' area). At 53% the partition would be 126 um wide and 11,700 um2, against
its die-area goal of 9,425 um2, and the top would grow by about 95 um to 5.8:1 against 5:1 and its goal of
70,900 um2. The flow therefore sizes the partition at 53% but holds it to 1,884 sites, the outline of 101.736 by
92.610 um, so the top's floorplan is as it was, the utilization comes to about 75%, and the miss stands in
``signoff/pending``.

Budgets
=======

======================  ==================  ==========================================================================
item                    budget              derivation
======================  ==================  ==========================================================================
partition cells         24,000              planned, 24,723 in synthesis (run SO-17); limit 48,000
top cells               14,000              planned; limit 28,000
partition macro area    3,511 um2           2 x 1,404.5 + 2 x 351.1
partition core          about 9,400 um2     4,270 um2 of cells at about 75% plus macros; target 53%, missed
die                     about 600 x 120 um  5:1; 92 um partitions, 10 and 16 um strips, margins
north pins to flop      611 ps              1176 - 530 - 35
south pins to flop      671 ps              1176 - 470 - 35
register port           5,965 ps            10000 - 4000 - 35, in clk_reg
partition crossing      one cycle           up to 330 um of strip, registered on both sides
SRAM read               240 ps              218 ps typical-only view plus 10% derate
clock insertion         200 ps / 150 ps     partition / top trunk (plan 140 ps); section Clock budgets
boundary registers      30 ps               at SS and FF in flat timing, plan 25 ps; section Clock budgets
IR drop                 0.75% / 2.25%       partition / top; drops add, and the top grid carries the block's current
macro power for IR      3 / 1.5 mW          per 256x128 / per 256x32 macro
lookup latency          8 cycles            limit 9
lookup interval         1 cycle             limit 1.0, single partition and even spread
update interval         11.81 cycles        limit 20 with N = 2; the workload's update phase, run SO-17
======================  ==================  ==========================================================================

Figures that rest on the fakeram models, which have a typical view only, are estimates.

Clock budgets
-------------

The trunk is the root, one BUFx24 spine stage and about 185 um of M6 to each fork, then 56 um to each pin. Release
1.3's trunk reached the west pins at 150.7 ps at SS in the router's extraction. Its cause was found at both ends of
the root: feeds on the pin's net slowed the root's input (4.5 ps), and the root's west leg ran 80 nm above a VDD strap
(5.3 ps). From this release the pin's net drives the root alone, and no tree's first buffer sits on it. The double
spacing took 3.8 ps off the west pins and 7.5 ps off the east pins in a trial route of release 1.3's layout. In
sign-off's extraction, which the trunk target reads, release 1.3's trunk came to 154.5 ps, the first build of release
1.5's plan with LVT buffers to 150 to 151 ps once the feeds on the pin's net were capped at BUFx5, and the SLVT root
and spine brought it to 134.9 to 137.2 ps in release 1.5. The root's net now also carries the centre halves' first
buffers, and the west fork the west tree's, which loads the west pins a little more than the east. The trunk target
reads the four pins apart on sign-off's extraction of each build, against the 150 ps limit. The plan was 140 ps, and
the four first buffers on the root's net leave about 7 ps for a routed ECO and for the scatter of routing between
builds (2 to 4 ps in CB-2).

Neither the row nor the rule keeps the router's M6 track away from a strap, since double spacing (64 nm) is less than
release 1.3's 80 nm. The trunk rule check therefore measures, on the routed DEF, the gap between each M6 run of 10 um
or more of the root and spine nets and the nearest supply strap's edge, and fails below 0.25 um. It also fails where a
segment of a trunk net on M4 to M7 is written as taper, other than a pin stub of at most 0.5 um.

A boundary pair is a register of the top and a port register of a partition with a path between them. The rule
compares late arrivals at the two clock pins. On-chip variation on the unshared parts of the two paths is not part
of it; flat setup and hold and sign-off carry it. The two arrivals differ by at most the offset between the middles
of the two groups' ranges plus half of each group's spread. Measured from means instead, the bound does not hold,
because a group with a few late members has its mean near its earliest.

The offset can be nulled at both corners only where both sides slow down alike from FF to SS. Release 1.4's trees
were measured per stage (run record CB-1). Cell delay speeds up from SS to FF by 0.54 to 0.58 on every tree, and
wire hardly at all, since both corners read one extraction. A path with a share ``w`` of wire therefore has a ratio
of FF to SS of about 0.56 + 0.44 ``w``. At the clock stage the partitions' port registers lie about 302 ps (SS) and
206 ps (FF) after the clock pin, a ratio of 0.68, which asks for ``w`` of about 0.27, some 80 ps of wire. Release
1.5's centre tree had eight cells (root, first buffer, two line buffers, two tree levels, gate, leaf), 13% of wire
and a ratio of 0.61, so aimed at SS it came about 15 ps early at FF.

The centre tree is therefore split into two halves with six cells each (root, first buffer, tap, one tree level, gate
or driver, leaf), and the wire moves to the trunk's own layer. Each half's first buffer sits on the root's net 122 um
out along the spine, and its line runs about 135 um back to a tap among its registers. The distance along the spine
sets the ratio, and the first buffer's strength sets the arrival. At the clock stage a first buffer 102 um out gave
0.66 and 142 um gave 0.69 to 0.70, and 122 um gives 0.68 on both halves (run record CB-5). Halves fed from the forks
came 40 to 60 ps late at SS with ratios of 0.69 to 0.73, because the spine buffer and its 185 um come first. The
root's net gains the two first buffers' inputs, which moved the partition pins about 1 ps later at the clock stage.

With both sides near 0.68, the aim lands each centre half within about 2 ps of the middle at both corners at the
clock stage. The north trees were first kept on buffered lines from the root, at a ratio of 0.64 routed, and came
about 15 ps early at FF, as the review foresaw (R60). Their lines now start on the root's net 122 um out as well and
end at one tap each, which gives them 0.66 and 0.67. The west tree comes to 0.65 with its padding. The bound is
derived per tree, from the offset of its registers' middle from the partitions' port registers' middle, half of its
own spread and half of the partitions' spread, which includes the skew between the four partition pins (up to
4 ps). With the port registers at about 15 ps and a tree's boundary registers at up to 20 ps, a centre half gives
about 2 + 9.5 + 10 = 21.5 ps and a north tree about 5 + 9.5 + 10 = 24.5 ps at FF. The plan is 25 ps at each corner.
The 30 ps limit leaves about 5 ps for the routed ECO and the scatter between builds. The clock stage aims on the
placement estimate, which prices the spine a few ps below sign-off's extraction, so the routed trees sit a few ps
early against the routed partitions. The four first buffers on the root's net also slow the trunk: the development
build read 138.4 to 143.0 ps at SS, against the plan of 140 ps and the limit of 150 ps. Per-tree figures at the clock
stage and on the routed and extracted layout are in run records CB-5 to CB-7.

Spare cells
===========

Both levels carry groups of unused cells, so that a logic change after tape-out can be made in the metal layers
alone. Each group holds one tie cell and 19 spares:

==============  =====  ==============================================================================
cell            count  use
==============  =====  ==============================================================================
SDFHx1          2      new registers; revision 2 of the top needed ten (``chunks_peak_q``)
INVx2           3      inversions, a constant 1 from the tie net, and an inverter pair to delay a net
BUFx2, BUFx4    1 + 1  buffers of two strengths, for a longer new net
NAND2x1         2      AND and OR terms with an inverter
NOR2x1          2      the read multiplexer's terms (revision 2 used ten NOR2)
AOI21x1         1      and-or terms
OAI21x1         1      or-and terms
AOI22x1         1      two-way multiplexers
OAI22x1         2      the most used complex gate of the netlists after AO32 (revision 2 used nine)
AO32x1          1      the most used complex gate of both netlists (1,085 in the partition, 3,886 at the top)
XOR2x1          1      compare and count
XNOR2x1         1      compare and count
TIELOx1         1      ties every input of the group low
==============  =====  ==============================================================================

The mix follows the cells of revision 2's patch in release 1.4 (74 cells: ten SDFHx1, nine OAI22, five AO32, three
OA332, two OR2, NAND2, AOI21, ten NOR2, twelve inverters and others) and the functions that synthesis uses most in
both netlists (inverters, AO32, buffers, NOR2, AND2, OAI22). AND, OR and the three-input AO and OA gates are made from
two or three spares (an OA332 takes three). A change of revision 2's size therefore takes at least six groups, as
its ten flops and ten NOR2 alone need five. At the top, six groups span about 120 um of a strip, and the revision's
cones joined nets up to 124 um from its new cells, so such a change must budget its wires over that length. All
spares are regular threshold, as the logic is, so that a spare changes no SLVT share.

Placement
---------

Spares are added after global placement by a procedure of the flow library that both levels share. The core is cut
into square tiles, and each tile that holds logic gets one group at the mean place of its logic cells, moved off the
macros, their halos and the blockages. Further rounds add a group for any logic cell still out of reach. The detailed
placement legalizes the groups with the rest, and from then on they are LOCKED and dont_touch, so timing repair, the
tree builder, hold repair and the routed ECO neither use, resize nor move them. The spare flops are LOCKED with the
rest but become dont_touch only once the tree is built, because the tree builder stops on a dont_touch sink.

======================  ==============  ==============  ===================================================
setting                 partition       top             reason
======================  ==============  ==============  ===================================================
tile                    30 um           60 um           about 1 to 2% of the cells and cell area
reach                   30 um           50 um           every logic cell within this of a group's centre,
                                                        along x and y
margin at placement     5 um            5 um            cells added after placement (repair, the tree, hold
                                                        buffers) land near the logic, but one port buffer
                                                        at the top's south edge came 0.8 um beyond the
                                                        reach without it
======================  ==============  ==============  ===================================================

The partition's groups lie in its logic between the SRAMs. At the top they lie along the north strip, the south strip,
the centre, the channels and the west column, wherever logic is. A change then needs wires of at most 30 or 50 um
from a group to the gates that it joins.

Ties, clocks and scan
---------------------

Every input of a group, the flops' D, SI and SE included, is tied low by the group's own tie cell, and every output
is left open. A metal-only change frees a pin by cutting its wire from the tie net and joining it to the new net. A
constant 1 comes from a spare inverter on the tie net.

Each spare flop's clock pin is on a leaf of its level's core clock tree near it, so that using it later changes no
tree. In the partition the pin is on the core clock before the tree is built, and the tree builder gives it a leaf.
At the top the spare flops leave the clock while the trees are built. Each then joins the nearest leaf of ungated
registers within 20 um, and a group further away gets a BUFx4 leaf of its own, fed from the nearest such leaf's input
net. Left on the clock while the trees were built, two spare flops a group took a BUFx12f leaf and a BUFx12f driver
each, and the west tree's buffers stacked in the south strip, where the static drop rose to 2.41% against the top's
share of 2.25% (run SO-14). Joined to the nearest leaf at any distance, a flop 171 um from it saw 89 ps of clock
slew at TT against sign-off's 60 ps. The spare flops stay out of the scan chains, because a
chain that ran through them would have to be stitched again when one is used, and a spare has no function to test.
A change that takes a spare flop into use must also stitch it into the chain of its clock leaf (SI from the chain,
SE from ``scan_en``), as revision 2 did with its ten new flops, because every functional register is scanned. The
floorplan and scan check counts the spare flops apart from the chains, and the clock gating share counts them as
ungated registers.

Names
-----

Group ``GG`` (two digits, numbered from west to east) holds the tie cell ``spare_GG_tie`` on net ``spare_GG_low``
and the spares ``spare_GG_MM``. The flow, the checks and a later ECO find them by these names. A spare is free while
every input is on its group's tie net, and a change keeps the names of the spares that it takes. The targets check
counts the spares of the final netlist by group and cell, holds every one free, checks the reach, and compares every
spare's cell, place and orientation with the detailed placement's database. A metal-only change is judged by the
sign-off command's frozen check against the release's routed database, which compares every cell, fill and taps
included, so a buffer added by repair fails it. Such a change runs no repair.

Technology set-up and flow
==========================

A script builds the technology set-up from the installed kit into ``build/tech`` at build time. It only restricts:
routing layers (partition M1 to M6, top M1 to M7, supply M8 and M9), a cell list that keeps SLVT to at most 25% of the
cells, clock-tree buffers and inverters with balanced rise and fall (LVT for the trees, and SLVT buffers for the
top's trunk and lines), buffer and delay cells for hold, per-layer RC for
placement and global routing, and setup and hold margins for each stage. The RC starts from the kit's abstracts and is
then fitted to extraction on nets longer than 20 um, because RC fitted on short nets misleads on the long axis.
The flow library is Tcl, with setup, floorplan, clock and ECO files for each level, driven by make.

RTL freeze
==========

The RTL is frozen at commit 1f44cfc. It replaces the encoder's two greedy passes by the exact search of section
Encoding rule, because an update whose result the slot format holds was refused (INSTALL at ``B``, pages 20 to 22
moved 100 up, then pages 40 and 41 written far away, answered NOFIT with detail 0x2A; bench run ``encoder_search``
found 235 such refusals in 1,600 updates on the RTL before it). Release 1.6 was frozen at cccfbf2, which makes the
partition's BUSY flag count a request from the edge that brings it in, release 1.5 at 0190500, which takes revision 2
into the RTL, and up to release 1.4 at bacde06, the RTL with which both levels first passed the sign-off command. A
later change of the RTL cites the report line, review finding or failing test that asks for it, and goes through the
ECO procedure when the layout is kept. The encoder's change is in the partition, so both levels are built anew from
it, as they were for the BUSY fix.

A released ECO is taken back into the sources before the next full build. Its patches are applied to ``rtl/``,
``tb/`` and ``tests/`` in commits of their own, and the merged files are compared with the patched copy that the ECO
release built. Any change that the ECO made to constraints or to the flow's settings is carried into the main flow;
revision 2's ECO made none, since its stages only copied the new cones and routed them. The synthesis netlist of the
merged RTL is compared with the ECO's reference netlist, and for revision 2 the two are byte-identical. The ECO's
stages and sign-off configuration then leave the main line, and the full build runs every stage from synthesis and
signs off every level with its own configuration and the locked limits. The ECO release stays buildable from its own
commit.

Revision 2
==========

Firmware sizes the spill area's reserve from the largest number of chunks in use, which it could only find by polling
STATUS.CHUNKS_USED. Revision 2 adds a read-only high-water mark, CHUNKS_PEAK at 0x0C, and reads 0x4D534302 at ID.
Nothing else at the ports or registers changes. The partition does not change. Release 1.4 built revision 2 as a
functional ECO on release 1.3's routed top (section ECO plan below). From release 1.5 it is part of the RTL, and the
top is built anew from it (section RTL freeze).

High-water mark
---------------

We call CHUNKS_USED at core edge ``k`` the value that a STATUS read sampled at ``k`` returns, which is the count of
chunks in use before that edge. At every core edge CHUNKS_PEAK takes the larger of itself and CHUNKS_USED at that
edge, unless the core reset or a CLEAR takes effect at that edge, which set it to zero. A read sampled at edge ``t``
returns CHUNKS_PEAK as it stood before ``t``: the largest CHUNKS_USED at any edge from the first edge after the core
reset or the last CLEAR up to edge ``t - 1``.

CHUNKS_PEAK therefore lags CHUNKS_USED by one core edge. Since two register accesses are sampled more than 25 core
edges apart, a CHUNKS_PEAK read is never below a CHUNKS_USED value that an earlier read returned since the last core
reset or CLEAR. A read and a write are sampled at the same core edge for the same request timing, and a CLEAR takes
effect one core edge after its write is sampled. The spill area serves one request a cycle, so an allocation and a
free never fall on the same edge.

=============================================  =================================================================
case                                           CHUNKS_PEAK
=============================================  =================================================================
chunk allocated at edge ``t``                  CHUNKS_USED shows it from a read sampled at ``t + 1``, and
                                               CHUNKS_PEAK from a read sampled at ``t + 2``. A read sampled at
                                               ``t`` or ``t + 1`` returns the value from before the allocation,
                                               unless it was already higher.
chunk freed at edge ``t``                      unchanged: the peak holds while chunks are freed
allocation and free at the same edge           cannot occur, since the spill area serves one request a cycle
CLEAR taking effect at edge ``c`` (the edge    set to zero at ``c``; CHUNKS_USED at ``c`` is not taken. At
at which the event counters clear)             ``c + 1`` it takes CHUNKS_USED at ``c + 1``, so the peak restarts
                                               from the chunks in use after ``c``: a chunk allocated at ``c``
                                               counts, and a chunk freed at ``c`` does not
CLEAR at the edge of an allocation or free     as the row above; the peak never reads below the chunks in use
                                               after the clearing edge
read sampled at the CLEAR's edge               cannot occur: the clearing write is sampled at ``c - 1``, and the
                                               next access is sampled more than 25 edges later, when the peak
                                               has restarted
core reset alone                               zero from the edge at which the internal reset asserts, up to
                                               four core edges after the pin falls, like every ``clk_core``
                                               register; no read sees the edges between, since ``reg_ack`` is
                                               low from the pin. The spill bitmap is cleared too, so the peak
                                               restarts from zero
read in the first cycle after the core reset   the access held during the reset is performed after the reset
                                               ends, before any request can allocate a chunk, and returns zero
register-port reset alone                      unchanged: CHUNKS_PEAK is a core register and keeps tracking
                                               CHUNKS_USED while the register port is in reset
read in the first cycle after the              the peak of every edge before the read, the time of the
register-port reset                            register-port reset included
512 chunks in use                              reached only when segments hold the 504 chunks outside the
                                               reserve and all eight engines hold a reserve chunk while
                                               replacing; CHUNKS_PEAK reads 0x200 two edges later and keeps it
                                               until the core reset or a CLEAR. The field cannot overflow.
=============================================  =================================================================

ECO plan
--------

Revision 2 is made as a late change is made on a chip: as a functional ECO on release 1.3's signed-off top (commit
b5996b8). Release 1.3's RTL, testbench, case files and layout scripts stay as they are, and make still rebuilds its
database, on which the ECO is a stage of its own. The top is not synthesized, placed or clock-tree built again.

* RTL patch. In ``msc_regs``, a register ``chunks_peak_q`` (10 bits) in a section of its own after the event
  counters. It loads at every core edge, with zero when the core reset or ``clear_q`` is active and with the larger
  of itself and ``chunks_used`` otherwise, so synthesis gives it no enable and no clock gate. The synthesis script
  stops when the clock-gate count differs from the RTL's. One more entry in the read mux, and the new ID. The patch
  lives in ``eco/`` and make applies it to a copy under ``build/``.
* Test patch. The reference model, the bench and a new directed case file get a patch of their own in ``eco/``,
  written from this section by someone other than the RTL patch's author. Every register read of every run checks
  ID and CHUNKS_PEAK against the model, and the directed case covers the rows of the table above.
* Synthesis. The patched RTL is synthesized with release 1.3's script and settings. This netlist is the reference
  for the equivalence proof and gives the size of the patch.
* Logic patch. The fan-in cones of the ten new flops (compare, load, reset and CLEAR gating) are copied from the
  patched netlist into the database, up to the outputs of existing flops, which are found by register name. ASAP7's
  scan flop has only an inverted output (QN), and both netlists take each flop's QN, so a joined net keeps its
  polarity. A cone input is joined to the net of that flop which lies nearest the new cells, reached from QN through
  buffers only, so ``chunks_used`` is taken where it already reaches the west column for STATUS.
* Read path. ``u_regs.read_data_q`` is clocked by a gate that opens on an access or the core reset. Its D input is
  zero during the core reset and for a write, and the read mux's value for a read, taken from ``access_addr_q`` and
  ``access_write_q``, which the core holds during the access. Nothing holds the flop through its D input. Address
  0x0C gives zero in revision 1, so each D input of bits 0 to 9 is ORed with ``chunks_peak_q[i]`` AND a select, the
  decode of 0x0C on ``access_addr_q`` with ``access_write_q`` low and the core reset released. The peak enters as
  the inverse of its flop's QN. The ID moves from ...01 to ...02: bit 0 is ANDed with NOT (address 0x00), and bit 1
  is ORed with the decode of 0x00 with a read and the reset released. The D pins take true data, so no term is
  inverted at the flop. Writes load zero at every address, as before. No cell of the database is removed.
* Proof before routing. The patched, unrouted database is written as a netlist and proved equal to the patched
  netlist by the equivalence tool before any routing is spent on it.
* Cells and clock. The new flops are the flow's scan flop (SDFHx1, RVT). They hang on ``clk_core_leaf3_clock``, the
  leaf of the west tree that clocks ``u_regs.ack_core_q`` in the register port and that drives two flops, so they get
  that leaf's insertion, which the ECO run reports at SS and FF. No cell enters the tree.
* Placement. The new cells go into free sites in the west column beside the register port's read-data flops, within
  the window x 0 to 30 um, y 0 to 40 um, and near the pins they join. Fill is taken out of the whole top, which
  sign-off's frozen check does not count, and put back at the end. Every start cell is set LOCKED around each
  legalization and set back to PLACED after it, so only new cells move.
* Scan. The ten flops enter the top chain that holds ``u_regs.ack_core_q``, right after it and in bit order, on the
  same leaf, so that shift needs no lockup. Their SE pins join the scan-enable net of ``ack_core_q``. ASAP7's scan
  flops invert, so the chain's inversion count changes by ten, an even number. The scan-shift check traces each chain
  in the netlist and runs on the ECO'd top, and the chain check (lengths, balance, ends) runs on the ECO'd database.
* Routing and repair. The touched nets are routed incrementally on the routed database. Hold and setup are then
  repaired on the extracted layout. Every start cell is set dont_touch during repair, so repair only adds buffers on
  nets and resizes new cells, and no start cell is resized or moved. Then fill, GDS and the hand-off views, which come
  from the ECO'd top.
* Frozen. The sign-off configuration of the ECO includes the top's locked limits and power settings, points at the
  patched RTL copy and bench, and starts from release 1.3's final database. It keeps ports, pins, pin order,
  outline, placement and clock tree. Its exceptions are the ten new flops, which are new sinks of the clock tree.
  The patch removes no cell, repair resizes no start cell, and fill is not counted.
* Targets. Set in the configuration before the ECO runs: cells added at most the copied cells plus the read-path
  gates plus 40 repair buffers, no cell removed, resized or moved, and nets rerouted at most the patch's new and
  joined nets plus two for each repair buffer. The numbers are derived from the patched netlist's cone size in the
  ECO's run record.
