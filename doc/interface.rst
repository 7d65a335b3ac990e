=================================
Pompeianred-MSC interface
=================================

This document gives what is seen at the ports and registers of ``msc_top``: the signals, the handshakes, the
encodings, and the outcome wherever requests meet on one slot, chunk or queue. Field layouts, operations, statuses
and the register map are those of the specification (Pompeianred-MSC specification, sections Segment format,
Operations and Register map).

Ports
=====

=================  =====  ======  ========  ===========  ==========================================================
port               dir    width   edge      clock        use
=================  =====  ======  ========  ===========  ==========================================================
clk_core           in     1       south     \-           core clock, 1.176 ns
rst_core_n         in     1       south     \-           core reset, active low, asynchronous assertion
clk_reg            in     1       west      \-           register-port clock, 10 ns, asynchronous to clk_core
rst_reg_n          in     1       west      \-           register-port reset, active low
ftl_req_valid      in     1       north     clk_core     request offered
ftl_req_ready      out    1       north     clk_core     request taken when valid and ready are high at an edge
ftl_req_data       in     96      north     clk_core     request
ftl_rsp_valid      out    1       north     clk_core     response offered
ftl_rsp_ready      in     1       north     clk_core     response taken when valid and ready are high at an edge
ftl_rsp_data       out    48      north     clk_core     response
fbe_valid          out    1       south     clk_core     translation offered
fbe_ready          in     1       south     clk_core     translation taken when valid and ready are high at an edge
fbe_data           out    48      south     clk_core     translation
reg_req            in     1       west      clk_reg      register access requested (four-phase)
reg_ack            out    1       west      clk_reg      register access done (four-phase)
reg_write          in     1       west      clk_reg      1 for a write
reg_addr           in     8       west      clk_reg      byte address
reg_wdata          in     32      west      clk_reg      write data
reg_rdata          out    32      west      clk_reg      read data, valid while reg_ack is high after a read
scan_en            in     1       west      \-           scan shift enable, 0 in function mode
scan_in            in     9       west      \-           scan chain inputs, chain 8 for clk_reg
scan_out           out    9       east      \-           scan chain outputs
=================  =====  ======  ========  ===========  ==========================================================

Encodings
=========

===============  ======  ====================================================
signal           bits    field
===============  ======  ====================================================
ftl_req_data     95:93   op: LOOKUP 0, UPDATE 1, INSTALL 2, EVICT 3, 4 to 7 illegal
                 92:81   id
                 80:38   lpn: tag 42:16, slot 15:8, partition 7:6, offset 5:0
                 37:32   len: the update covers offsets offset to offset + len
                 31:0    ppa
ftl_rsp_data     47:36   id
                 35:32   status: OK 0, MISS 1, NOFIT 2, ERR_OP 3, ERR_RANGE 4
                 31:0    detail, by status and operation
fbe_data         47:36   id
                 35:34   partition
                 33      spill: the delta came from a spill chunk
                 32      exception: the address carries a delta
                 31:0    ppa
===============  ======  ====================================================

The detail of each status is given in the specification (section Responses and translations).

Handshakes
==========

The three core ports use valid and ready. A transfer happens at each rising edge of ``clk_core`` at which both are
high. Once raised, a ``valid`` and its data stay unchanged until the transfer, except that ``ftl_rsp_valid`` and
``fbe_valid`` fall at once when ``rst_core_n`` falls, and the offered item is then lost. The FTL and the flash back
end may hold their ready low for any time; nothing is dropped or duplicated.

``ftl_req_ready`` is low:

* while ``rst_core_n`` is low, and for at least four and at most eight edges after it rises;
* while CONTROL.ENABLE is 0;
* while the ingress holds two requests and the older cannot move on, because its partition queue is full, or because
  it is an illegal request (ERR_OP or ERR_RANGE) and the error response buffer is full.

It is high at all other times. One partition alone can take a request in every cycle.

The register port is a four-phase handshake on ``clk_reg``:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds all four until
   ``reg_ack`` is high.
#. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.

Every address that the register table below does not list for the block's revision is unmapped, unaligned ones (such
as 0x05) included: it reads zero and ignores writes, and the access is acknowledged. While neither reset pin is low,
``reg_ack`` rises at the third ``clk_reg`` edge after the first edge that samples ``reg_req`` high, so an access is
acknowledged within four ``clk_reg`` cycles of ``reg_req`` rising. An access raised in the first four ``clk_reg``
cycles after a reset pin rises waits for the internal reset on ``clk_reg`` to end, and is acknowledged within eight
``clk_reg`` cycles of the pin rising.

``reg_ack`` is low while either reset pin is low. An access pending when ``rst_core_n`` falls is performed after the
core reset ends and is then acknowledged, so a read returns the freshly reset value. A pending write lands two core
edges after ``ftl_req_ready`` rises, so up to three requests can be accepted before a write of ENABLE = 0 takes
effect. An access aborted by ``rst_reg_n`` may or may not have been performed before the reset. A request that the
host keeps up through ``rst_reg_n`` is performed after the reset as a new access and acknowledged. A host that lowers
``reg_req`` during the reset repeats the access itself.

The core samples an access at one core edge. Two accesses are sampled at least three ``clk_reg`` periods apart
(more than 25 core edges), because each one waits for the acknowledge of the one before to rise and fall through the
synchronisers.

Registers
---------

Revision 1 is the block up to release 1.3. Revision 2 is the block from release 1.4 on. Software tells them apart by
ID.

=======  ===============  ======  ========  ============  ====================================================
address  name             access  revision  reset         contents
=======  ===============  ======  ========  ============  ====================================================
0x00     ID               RO      1         0x4D534301    block identifier and version
0x00     ID               RO      2         0x4D534302    block identifier and version
0x04     CONTROL          RW      1, 2      0x00000001    [0] ENABLE: the ingress accepts requests;
                                                          [1] CLEAR: writing 1 clears the event counters (and
                                                          CHUNKS_PEAK in revision 2), reads 0
0x08     STATUS           RO      1, 2      0             [0] BUSY: a request is held anywhere in the core;
                                                          [25:16] CHUNKS_USED, 0 to 512
0x0C     \-               \-      1         \-             unmapped, reads zero
0x0C     CHUNKS_PEAK      RO      2         0             [9:0] the largest CHUNKS_USED since the core reset or
                                                          the last CLEAR; [31:10] zero
0x10     LOOKUP_HITS      RO      1, 2      0             lookups answered on the south port
0x14     LOOKUP_MISSES    RO      1, 2      0             lookups answered MISS
0x18     UPDATES_APPLIED  RO      1, 2      0             UPDATEs answered OK
0x1C     UPDATES_NOFIT    RO      1, 2      0             UPDATEs answered NOFIT
0x20     SPILL_FULL       RO      1, 2      0             NOFIT answers with cause 1
0x24     ERRORS           RO      1, 2      0             ERR_OP and ERR_RANGE answers
=======  ===============  ======  ========  ============  ====================================================

Bits that the table does not list read zero and ignore writes.

CHUNKS_PEAK follows CHUNKS_USED with a lag of one core edge. Where it meets allocations, frees, CLEAR and the resets is
given in the specification (Pompeianred-MSC specification, section Revision 2).

Results and ordering
====================

Every accepted request gets exactly one answer with its ``id``: a south translation for a LOOKUP that hits, and a
north response for everything else.

* A LOOKUP answers on the south port when the slot holds the segment of its tag, with the address of its page, and
  MISS on the north port otherwise.
* A LOOKUP sees every change of its slot whose response left the block before the lookup was accepted, and no change
  that was accepted after it. For a change accepted before the lookup whose response had not yet left, the lookup
  returns the old or the new address; either is correct.
* Changes (UPDATE, INSTALL, EVICT) of one slot take effect and are answered in request order. Changes of different
  slots of one partition may complete in any order, as may changes of different partitions.
* An UPDATE answered NOFIT changes nothing; an UPDATE or EVICT answered MISS changes nothing.
* South translations of one partition leave in request order, except that a lookup whose exception may lie in a spill
  chunk (the segment owns a chunk and the offset lies above the second inline exception) can be overtaken by later
  lookups that need no chunk. Such lookups keep their order among themselves.
* North responses of one partition's lookups (MISS) leave in request order among themselves.
* The order between the two ports, across partitions, and between the top's error responses and the partitions'
  responses is free. The ``id`` matches answers to requests.
* Two changes that need chunks from an almost full spill area are served in the order in which their allocations
  reach the spill area, which is free across partitions. A first spill that finds no chunk outside the reserve of
  eight is answered NOFIT with cause 1; a change that replaces the chunk its slot owns always gets one.
* An allocation can get any free chunk, and response detail [14:6] shows which. It is never a chunk that another
  segment holds, and a replacement never gets the chunk that it replaces.
* Register reads of counters and STATUS see a value sampled at one core edge during the access; events of that edge
  may or may not be counted. An event is counted when its partition decides it, at least one core edge before its
  answer leaves the block. A read therefore includes every answer that left before ``reg_req`` rose, and may or may
  not include answers still in flight. Once the block is idle the counters are exact. The events of the cycle in
  which a CLEAR takes effect are dropped.
* STATUS.BUSY is 1 while a request is held anywhere between the ingress and the output pins, or a chunk free is still
  on its way to the spill area, and it follows that state with a lag of up to three core cycles. CHUNKS_USED counts
  chunks that are allocated and not yet freed; a chunk freed after an answer leaves can be counted for at most 21
  more core cycles.

Timing at the pins
==================

================  ============  ===================  ====================
port group        clock         input delay          output delay
================  ============  ===================  ====================
ftl_*             clk_core      530 ps               530 ps
fbe_*             clk_core      470 ps               470 ps
reg_*             clk_reg       4 ns                 4 ns
================  ============  ===================  ====================

Delays count from the mean clock arrival at the port registers, at the SS corner (0.63 V, 100 C) with 35 ps of setup
uncertainty; hold is checked at SS and FF with 8 ps.

Performance
===========

================================  =========  ================================================================
figure                            limit      condition
================================  =========  ================================================================
lookup latency                    9 cycles   no contention, no spill chunk read, from the accepting edge to
                                             the edge after which fbe_valid is high (designed: 8)
lookup accept interval            1 cycle    steady state, one partition alone and all four evenly
update completion interval        20 cycles  steady state, segments spread evenly over the partitions, N = 2
south wait behind other           3          translations of other partitions that leave first, with
partitions                                   fbe_ready high in the cycle before the translation is waiting
                                             at the south merge at the top
south wait behind other           4          the same with fbe_ready low in that cycle, when the pin register
partitions after a stall                     and its skid entry can hold translations chosen before the wait
================================  =========  ================================================================

The four partitions take turns at the south port. While fbe_ready is high, a translation leaves in every cycle in
which one is waiting, and a partition with a translation waiting at the merge sends one within every four that
leave. A translation therefore waits behind at most three translations of other partitions, and no partition can be
starved by the others. After fbe_ready has been low, up to two translations chosen before the wait began (in the pin
register and its skid entry) leave first, so the wait is then at most four translations of other partitions. A
translation's wait behind earlier translations of its own partition comes on top in both cases.

From the pins, a partition has a translation waiting at the merge whenever it holds more than 15 accepted lookup hits
that need no spill chunk and have no answer yet. The path above the merge holds at most 15 of them: two in the
ingress, four in the partition queue, four in the partition's input stage, four in the lookup stages and one in the
pin register.
