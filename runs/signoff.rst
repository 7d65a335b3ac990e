========================
Sign-off and own checks
========================

SO-P1 ran the sign-off command on the partition (commit 12d1e94, layout of a711d06) and SO-T1 on the top (commit
f10fc70, layout of 0bfebc6 with its views). Both gave SIGNOFF PASS; excerpts are in ``runs/signoff/``, and their
figures are in ``runs/signoff.csv``. SO-P1 ran the bench as it stood before the protocol-model cases were added;
SO-T1 ran the bench with them.

The first whole partition run failed equiv and rtl (scan not declared as inserted), electrical (146 ports without a
buffer), one DRC marker (V0.M1.AUX.3) and record; the first top run failed structure (the ignored write-data bits),
crossings (no entries yet), equiv and rtl (partition 2's scan inputs come from the top's chain) and electrical (18
ports without a buffer). Each was mended in the configuration or the flow, as the commits after them say.

OC-1 ran the project's own checks on the same layouts (commit c632502):

=====================================  ===============================  ===============================
check                                  msc_part                         msc_top
=====================================  ===============================  ===============================
flat timing, SS                        \-                               PASS: +72.9 / +31.6 ps
flat timing, FF                        \-                               PASS: +298.2 / +11.2 ps
capacitance correlation                FAIL: 21.7% (+20.8% mean)        FAIL: 19.3% (+16.2% mean)
slack correlation                      PASS: 22.0 ps                    PASS: 25.0 ps
SLVT, gating, tree and hold cells      PASS                             PASS
port-register clocks, SS               FAIL: insertion 211 ps           PASS: spread 9.8 ps
trunk to the partitions, SS            \-                               FAIL: 197 to 203 ps
IR shares                              PASS: 0.14% / 0.15%              PASS: 0.94% / 0.84%, 1.08% total
scan shift                             PASS: 8 chains                   PASS: 9 chains
=====================================  ===============================  ===============================

Capacitance correlation
-----------------------

The global-route estimate uses per-layer RC from the kit's extraction rules with neighbouring tracks 75% used, and
reads 16 to 21% high against extraction on nets over 20 um. A least-squares fit per layer (``make fit-rc``, written
to ``tech/rc_fit.tcl``) removes the bias and leaves 10.1% and 12.2% when the same layouts are re-estimated; the rest
follows each net's coupling, which no single per-layer value captures. The fit has not yet been taken into the
technology set-up, because that reruns both levels and their sign-off. The target stays pending.

Not run at the time: a whole ``make signoff`` from a clean checkout (its stages were run one by one), and the
layouts with the fitted RC. Both were run later, as SO-2 to SO-4 (clean-signoff.rst).

Bench rules, mutants and netlist reset checks
---------------------------------------------

We ran the sign-off bench checks (bench, coverage, mutants, on four threads) twice on the frozen RTL: once with the
bench of commit 2fec6d6, and once with the bench checks described here. The second run also passed design.

=====================================  =====================  =====================
figure                                 bench of 2fec6d6       with the new checks
=====================================  =====================  =====================
mutants caught, all                    29 of 30               30 of 30
mutants caught, control                19 of 20               20 of 20
coverage, lines / branches             100% / 100%            100% / 100%
ten bench runs, one thread in turn      17.5 s                 19.5 s
bench check, with the build            185 s                  223 s
mutants check                          613 s                  694 s
=====================================  =====================  =====================

The first run left two survivors::

    survivor 7 (all): rtl/msc_xlat_merge.sv:101: bit 3 of '(grant << 1) - NUM_PARTS'(1)' stuck at 0 in
        '~((grant << 1) - NUM_PARTS'(1))', in the logic of u_xlatm.above_q (Yosys's $not, pin A, bit 3 of 4)
    survivor 99 (control): rtl/msc_engine.sv:177: 'state == S_CHECK' stuck at 0, in the logic of
        u_part1.g_engine[1].u_engine.decode_active

The first leaves partition 3 first in line again after each of its own translations, so a backlogged partition 3
takes every turn at the south port and starves the others. The interface now bounds the wait behind other
partitions at three translations. The ``single_part`` run fills the south paths of all four partitions with
``fbe_ready`` low, then holds it high while lookups keep coming for every partition, and fails when a partition
with more lookup hits in flight than its path above the merge can hold lets four translations of others pass. On the
RTL, 726 translations left with all four partitions backlogged and at most three passed a waiting partition. With
the mutant, partition 2 let four pass while it held 22 lookups in flight.

The second mutant does not start the decode earlier, as the list of weaknesses had it, but one cycle later, so that engine
answers a lone update in 147 cycles against 146 in the other seven. The ``workload`` run now sends two alike updates
in each partition, eight cycles apart, and requires the same time from accept to answer in all eight engines.

The two rules of the protocol models that the pins cannot show (rule 1, the next change only after the FREE, and
rule 3, the FREE fence) are now checked on the RTL by a checker bound into every partition (``tb/msc_rules.sv``).
It keeps its own account of the chunk reads that lookups still owe and of the FREE that each engine owes after its
slot write, and compares it with the grants of the spill channel. ``make rules`` runs every bench run with it, and
``make rules-bad`` runs an RTL copy without each rule and fails unless its checker fires:

.. list-table::
   :header-rows: 1

   * - RTL copy (tests/cases)
     - run
     - checker
     - bench at the pins
   * - ``no_free_fence.patch``, ``free_ok`` always 1
     - spill_stream
     - 19 errors in partition 1, the first "engine 0 freed chunk 11 ahead of the read of a lookup that read the old
       slot"
     - no translation wrong
   * - ``early_next_change.patch``, the FREE held aside while the engine moves on
     - spill_full
     - 51 errors over the four partitions, the first "engine 0 took its next change before the free of chunk 1
       entered the channel"
     - BENCH PASS

On the copy without the fence, the bench's own set-up check of fence trial 3 failed (its first spills were taken
one cycle late), but every translation was right. Both checkers also build and run in Verilator, which we tried by
hand on the intact RTL and on the copy without the fence.

The four-state reset check now also runs on the final netlists: with the partition netlist in place of the four
partitions of the RTL top (``make xcheck-part-netlist``), and on the top netlist with the partition netlist inside
(``make xcheck-top-netlist``). Both pass, with the same ten answers as the RTL. ``make xcheck-netlist-bad`` ties the
D pin of the partition's registered reset high and the set pin of the top's second core synchroniser flop off. The
check fails on both copies: the partition's ports and the pins stay unknown after the reset, and the top's handshake
outputs are unknown while the reset pin is low.

Known weaknesses
----------------

* The pins still cannot show a missing FREE fence or a broken rule 1. The checkers that do run only beside the
  sign-off bench (``make rules``, in CI), because the sign-off command refuses a bench that binds into the design,
  so its mutant count leaves them out. A partition netlist has none of the names they bind to.
* The checkers judge the order in which requests enter each partition's spill channel. That the spill area then
  serves each channel in order is taken from the specification and left to the pin-level cases.
* The south sharing check judges a partition only while it holds 18 or more lookup hits that need no chunk, three
  above the 15 that its path above the merge can hold. Lookups waiting for a chunk in the side queue are not judged.
* The engine time check asks for equal times in all engines, which the interface does not state. An RTL change that
  makes the engines differ on purpose must change the check.
* The netlist reset checks run the kit's functional cell models from unknown values, without delays and without a
  random start. The unit benches still run on the RTL only, and other gate-level runs are the sign-off command's.
