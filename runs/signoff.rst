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

Not run: a whole ``make signoff`` from a clean checkout (its stages were run one by one), and the layouts with the
fitted RC.

Known weaknesses
----------------

* The bench cannot make a missing FREE fence visible from the pins. On a copy of the RTL without the fence every run
  passes, because the block takes one request a cycle and a lookup's read then follows an early free by a cycle or
  two, before a new owner can write the chunk. The rule rests on the pipeline model.
* The reserve-chain case checks the outcome that the interface states, but the RTL's next allocation comes about 140
  cycles after a slot write, so a broken rule 1 of the models would probably not show either.
* Two mutants survive in SO-T1: a round-robin bit of the translation merge, which changes only the order across
  partitions that the interface leaves free, and a one-cycle earlier decode start in engine 1, which changes no
  result and no figure.
* Gate-level runs are the sign-off command's; the unit benches and the four-state check run on the RTL only.
