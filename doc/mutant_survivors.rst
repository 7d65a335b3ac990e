==========================================
Mutant survivors that no bench run catches
==========================================

Sign-off's mutant check draws mutants of the RTL and counts those that some bench run catches. This note gives,
for each survivor that no test can catch, why not. A survivor that a test catches is not listed here; its test is
named in the commit that added it.

Request synchroniser of the register port without its reset
===========================================================

Mutant: ``rtl/msc_sync.sv`` line 13, ``rst_n`` stuck at 1 in the reset of the second stage of
``u_regs.u_req_sync`` (the ``clk_core`` copy of the register port's request). The second stage then loads the first
stage at every edge, also during the core reset. It changes no output, for any input sequence and any power-up
state:

* The mutant and the RTL differ only at a ``clk_core`` edge at which the domain's reset ``core_rst_n`` is low, where
  the RTL loads 0 into the second stage and the mutant loads the first stage. At every such edge both load 0 into
  the first stage, so from the second edge of a reset on the mutant loads 0 as well. The second stage, and with it
  ``req_seen``, can therefore differ only in the one cycle after the first edge of a reset.
* ``core_rst_n`` is low at two or more successive edges whatever the pin does. ``u_core_sync`` in ``msc_reset_sync``
  sets its two hold flops at once while the pin is low. After the pin rises, the first hold flop clears at the next
  edge and the second only at the edge after it, since it loads the first flop's inverted output from before that
  edge. The gate is thus low before two successive edges at least, and the two sampling flops delay that copy
  without shortening it. (The specification asks for 34 edges of reset; the proof needs two.)
* ``req_seen`` reaches only ``ack_core_q``, ``enable_q``, ``clear_q`` and ``read_data_q`` (through ``access`` and
  ``write_control``, and the enable of ``u_read_gate``). It has no path to a port that does not pass one of these
  flops. Each of them takes its reset value at every edge at which ``core_rst_n`` is low, and ``u_read_gate`` is
  open at those edges (its enable holds ``!core_rst_n``). At the second edge of the reset they thus load the same
  values in both designs, whatever ``req_seen`` was in the cycle before, and the second stage loads 0 in both.
* From that edge on the two designs hold the same state and see the same inputs, so they stay equal until the next
  reset, where the same argument applies. Before the first reset they run the same code, since the mutated branch is
  taken only while ``core_rst_n`` is low.

No port differs at any time, so no test can catch this mutant. The automatic proof of sign-off cuts out the reset
synchroniser's kit flops, which leaves ``core_rst_n`` free to stay low for a single edge; that is why the proof does
not close.

Turn flag of the south output in the lookup pipeline
====================================================

Mutant: ``rtl/msc_lookup.sv`` line 538 in ``u_part0.u_lookup``, ``side_avail`` stuck at 1 in the condition that
updates ``side_turn_q``. The flag decides which of the two goes first when a translation from the side queue and a
translation of a lookup that needs no chunk are both ready to leave the partition in the same cycle. The mutant
also sets the flag when only a translation that needs no chunk leaves, so the next such tie goes to the side queue
where the RTL may give it to the other translation. Ties still go to the two sides in turn, and the partition still
sends a translation in every cycle in which one is ready and it has a credit.

This does change the ports: in a run of mixed spilled and plain lookups of one partition, some pairs of
translations leave ``fbe_data`` in the other order (seen in simulation, for example a spilled lookup leaving one
cycle before a later plain lookup instead of one cycle after it). Both orders are allowed. The side-queue entry only
competes once every lookup that needs no chunk and was accepted before it has left, so the other competitor is a
later lookup that needs no chunk, and the interface says that such a lookup may overtake a lookup whose exception
may lie in a chunk, and the specification that spilled lookups "may be overtaken by lookups that need no chunk". No
document sets a rule for the tie or a bound on how long a spilled lookup may wait, and the accept rate of one
partition stays at one request a cycle for mixed streams with the mutant too. A test that catches this mutant would
have to fix the RTL's choice of tie order, which the specification leaves open, so none is added. If the turn order
is meant to be part of the function, the specification should state it first.

Scratch SRAM written on every access
====================================

Mutant: ``rtl/msc_sram_256x32.sv`` line 11 in ``u_part3.g_engine[0].u_engine.u_scratch``, the write enable of the
macro stuck at 1 (``u_encoder.t_valid`` at pin ``we_in``). The engine uses the scratch SRAM for the search's records
alone: the search writes one record a piece, and the trace then reads them back. With the mutant, each of the trace's
reads also writes the search's last record into the row that it reads. It changes no output:

* The macro returns a row's old contents on the cycle after a read, also when it writes the row in the same access,
  so every read returns what the RTL reads.
* The trace reads each row at most once in an update. It starts at the end record and, for each gap, reads the
  record of the gap's lowest piece and then that of the exact piece on its left, so the rows it reads fall strictly
  from one read to the next. A row that the mutant overwrites is therefore not read again in that update.
* The next update's search writes the record of every piece it finds before its trace reads any, and its trace reads
  only those rows. INSTALL, EVICT and a miss do not use the scratch SRAM.

Reset value of the search's start window
========================================

Mutant: ``rtl/msc_encoder.sv``, a bit of the reset value of ``start_window`` in ``u_part0.g_engine[0].u_engine
.u_encoder`` inverted. The window holds the starts of the last eight pieces and shifts one in with each piece. A
start is read only by a way to reach a piece from the piece ``g + 1`` places before it, which the search considers
only when at least ``g + 1`` pieces of the same update have been seen, and it reads the start of the piece ``g``
places back, which is then one of that update's own. The reset value, and any start left from an earlier update,
is never read, so no output changes.
