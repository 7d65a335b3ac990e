===============================================
BS-1: STATUS.BUSY across the partition hand-off
===============================================

STATUS.BUSY must be 1 while a request is held anywhere between the ingress and the output pins, and may follow that
state with a lag of up to three core cycles (the interface document, section Results and ordering). BS-1 records the
registers run's check of that rule, its failure on release 1.5's RTL (0190500), the fix in cccfbf2 and the sign-off
command's function checks at a96258f, where the RTL freeze moves to the fix.

The check
=========

The registers run (commit abe564a) sweeps a lone lookup hit, a lookup miss, an UPDATE and an illegal request
(ERR_OP) across one STATUS read, one core edge of offset at a time. The sweep runs from a request taken after the
read's sampling window to one answered more than three cycles before it. Each read's window is found from its own
pins, through the request flop and synchronizer at the front and the acknowledge synchronizer at the back. A read
must return 1 when the request is held in every cycle from three before the window to its end, and 0 when the request
is taken after the window or answered more than three cycles before it. Other reads may return either value. Each
kind must have reads of both sorts, or the run fails. The illegal request's response is held at the pins for twelve
cycles, because it is otherwise answered too soon for the rule to require BUSY.

Release 1.5's RTL
=================

The sign-off command's bench check on release 1.5's RTL with the new bench failed the registers run alone (14 of 15
items). The same build, run again with the error limit raised so that it goes on past the first failure, fails three
reads, one for each kind that passes through a partition:

.. code-block:: text

   STATUS.BUSY read 0, expected 1: lone lookup hit at offset 7, taken at edge 7 and answered at edge 16, sampling window edges 11 to 16
   STATUS.BUSY read 0, expected 1: lone lookup miss at offset 7, taken at edge 7 and answered at edge 16, sampling window edges 11 to 16
   STATUS.BUSY read 0, expected 1: lone UPDATE at offset 7, taken at edge 7 and answered at edge 153, sampling window edges 11 to 16
   STATUS.BUSY rule, lone illegal request: 28 reads checked, 5 had to read 1, 6 had to read 0, 0 failed

Cause and fix
=============

A request leaves the top's queue at the edge that loads the partition's input register, and the queue stops counting
it at that edge. The partition's busy flop took its terms from the input register onward, so it rose one edge later,
and the top's flag was 0 for one cycle. A read that sampled STATUS in that cycle, four core edges after the request
was accepted, returned 0 while the request was held.

The fix (cccfbf2) adds the partition's ``req_valid`` to the terms of its busy flop, so the flag counts a request from
the edge that brings it in. Only ``rtl/msc_part.sv`` changes. Both levels must be built again from it (specification,
section RTL freeze).

Results
=======

The bench is the same file in both columns. The left column is the bench check on release 1.5's RTL and the error
limit run above. The right column is the bench check of the default draw run below, at a96258f. The bench check at
cccfbf2 alone gave the same 15 of 15 items.

===========================================  ============================  ============================
figure                                       release 1.5's RTL (0190500)   with the fix (a96258f)
===========================================  ============================  ============================
bench items passed, msc_top                  14 of 15                      15 of 15
registers run, failing reads                 3                             0
lone lookup hit: checked / had 1 / had 0     24 / 1 / 6, 1 failed          24 / 1 / 6
lone lookup miss: checked / had 1 / had 0    24 / 1 / 6, 1 failed          24 / 1 / 6
lone UPDATE: checked / had 1 / had 0         161 / 138 / 6, 1 failed       161 / 138 / 6
lone ERR_OP: checked / had 1 / had 0         28 / 5 / 6                    28 / 5 / 6
===========================================  ============================  ============================

We ran ``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at a96258f on both levels, once with the
default draw and once with ``--seed 7``. The seed is an option of the command and not a setting, so both draws used
the configurations as committed. Every run ended SIGNOFF PARTIAL with all five groups passed. The partition's bench
is the top's, run on all four partitions (13 of 13 items).

===========================  =============================  =============================
figure                       msc_top                        msc_part
===========================  =============================  =============================
lines covered                1,153 of 1,153 (100%)          778 of 778 (100%)
branches covered             438 of 438 (100%)              293 of 293 (100%)
default draw, all            30 of 30                       30 of 30
default draw, control        20 of 20                       19 of 20
seed 7, all                  28 of 30                       26 of 30
seed 7, control              19 of 20                       18 of 20
===========================  =============================  =============================

Coverage is the same in the seed 7 runs. The bars are 85% of all and 70% of control mutants.

Survivors
=========

* msc_top, seed 7: the same three survivors as release 1.5's seed 7 draw, each explained in the note on mutant
  survivors. They are the encoder's ``s2_last`` clear (``rtl/msc_encoder.sv`` line 149), the lost reset of the second
  stage of ``u_regs.u_req_sync`` (``rtl/msc_sync.sv`` line 13) and the south turn flag (``rtl/msc_lookup.sv`` line
  538, ``side_avail`` stuck at 1). The draw and its verdicts are those of release 1.5's seed 7 draw, mutant for
  mutant. The mutant of ``top_busy`` (number 17) is caught by the registers run.
* msc_part, default draw: mutant 109 in control, ``rtl/msc_lookup.sv`` line 382. The term ``!rst_n`` is stuck at 0 in
  the enable of ``u_prediction_gate`` of side-queue entry 1, so that entry's ``prediction_q`` is not reset. We read
  it as one that no test should catch. The entry's prediction reaches an output only through ``out_q`` when the
  entry leaves, and an entry is written by ``pred_write`` at D2 after its allocation and before it can leave, since
  the reset clears the pointers and ``done_q``. The reset value is thus never read. This is our reading of the RTL;
  the proof did not close and no simulation was made to confirm it.
* msc_part, seed 7: six survivors, and the draw passes the bar of all mutants by one (26 of 30 against 85%). We read
  each briefly. None was confirmed by simulation or proof.

  * Mutant 16, ``rtl/msc_slot_port.sv`` line 128: the valid bits of slot group 13 (slots 208 to 223) load 1 at
    every write, so an EVICT there leaves the slot valid. A later lookup of that slot would hit where the RTL
    answers MISS, so the bench should catch it. It lacks an EVICT of a slot in that group followed by a lookup of it.
  * Mutant 107, ``rtl/msc_lookup.sv`` line 532: ``side_turn_q`` inverted. Like the ``side_avail`` survivor above, it
    changes only which translation wins a tie between the side queue and a lookup that needs no chunk, an order the
    specification leaves open.
  * Mutant 26, ``rtl/msc_slot_port.sv`` line 47: bit 0 of the slot port's engine turn inverted. It changes which
    engine wins the slot port, which we expect changes only the order of changes to different slots. Not confirmed.
  * Mutants 106 and 5, ``rtl/msc_update_queue.sv`` line 51: the check for an older queued change to the same slot,
    inverted for entry 1 and with bit 4 of the compare stuck at 1 for entry 2. The oldest eligible entry is picked
    first and a dispatched slot is held, so we expect both to delay changes to different slots rather than reorder
    changes to one slot. A same-slot race at the edge of dispatch was not ruled out.
  * Mutant 19, ``rtl/msc_encoder.sv`` line 283: ``write_run`` loads 1 instead of 0 at a pass start. We did not work
    out whether the extra write can reach a stored run, so we leave it open.

We then added a directed case for mutant 16 to the operations case file, which the cases run reads. In each
partition it installs a segment into every slot of group 13 (slots 208 to 223), looks each up, evicts each and looks
each up again. The lookups before the EVICT must hit on the south port, and those after it must answer MISS on the
north port with detail 0. The cases run passed with it in the simulator on the RTL. On a copy of the RTL under
``build/`` in which group 13's valid bits load 1 at every write (line 128 of ``rtl/msc_slot_port.sv``), it ended
BENCH FAIL, because the lookups after the EVICT answered on the south port with the evicted segment's address.

A first form of the case covered only slots 208 and 223. It also failed on the copy, but mutant 16 survived the
seed 7 draw with it, and the sign-off command's own build of the mutant passed its cases run. That build fails on the
full group at the INSTALL of slot 222 in partition 0, which finds the slot valid with a tag it never held:

.. code-block:: text

   directed case id 14e op 2 part 0 slot 222 offset 0 len 0 ppa 0d00de00: status 0 detail 8797b9ec, expected 0 00000000 (mask ffffffff)

The command's mutant therefore differs from our copy. It sets at least the valid bit of slot 222 with no write to that
slot, and leaves slots 208 and 223 alone, so we made the case touch every slot of the group.

=======================================  ===================  ==========================================
figure                                   before the case      with the case
=======================================  ===================  ==========================================
operations case file, requests           42                   298
cases run, answers / directed checks     396 / 408            652 / 664
cases run on our mutant 16 copy          not run              BENCH FAIL, lookup after EVICT hits
cases run on the command's mutant 16     BENCH PASS           BENCH FAIL, INSTALL of slot 222
partition bench check, seed 7 draw       13 of 13             13 of 13
partition, seed 7, all mutants           26 of 30             27 of 30, 16 caught by the cases run
=======================================  ===================  ==========================================

The partition's default draw placed one mutant on the busy flop's new term (number 107, control, the OR of its first
four terms with ``req_valid`` stuck at 0), and the registers run caught it. No other draw touched the busy flop.

The bench changed only by the BUSY sweep since release 1.5. abe564a adds 172 lines to ``tb/msc_tb.sv`` and removes
none. ``tb/msc_model.sv``, ``tb/msc_rules.sv``, ``tests/cases`` and the design files are unchanged, so no check was
removed or loosened.

What was not checked
====================

* No case takes or frees a spill chunk, because the pins do not show when a free reaches the spill area. BUSY while
  a free is on its way is not checked.
* ERR_RANGE requests are not swept. Only ERR_OP stands for the illegal requests.
* The sweep runs with one seed and one phase of ``clk_reg`` against ``clk_core``.
* Gate-level simulation was not run, and neither level was built again from cccfbf2 in BS-1.
