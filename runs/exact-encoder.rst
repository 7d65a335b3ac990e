===============================================
EX-1: the exact encoder and its layouts
===============================================

Up to release 1.7 the encoder decided each entry from the entries before it and a look-ahead of one or two, and ran a
second pass with the longer look-ahead when the first overflowed. While runs remained, both passes opened a run for
every short burst of consecutive addresses, even one that two or three exceptions would hold, so a later far write
found no run left. The simplest failing case: INSTALL at ``B``, pages 20 to 22 moved 100 up (three runs, no
exception), then pages 40 and 41 written far away. Release 1.7 answered NOFIT with detail 0x2A, although runs at 0,
40 and 42 with the exceptions 20, 21 and 22 hold the result. The release's own measurement (``make encoder-gap``)
found 50 of 1,801 refused updates that fit.

Fix
===

The specification's encoding rule now takes, among all encodings of the slot format, the one with the fewest
exceptions, then the fewest runs, then the highest offsets exact, and places each gap from the right (section
Encoding rule). The encoder is an exact search: one piece of equal keys a cycle, a window of eight pieces, a cost for
each count of run changes, and a record per piece in the scratch SRAM, from which a trace writes the fields (section
Update engine). The engine reads the keys through a two-stage pipe from the old slot and chunk and the request, so
the decode pass into scratch is gone.

* ``tests/encoder_gap.py`` holds the search as built and an exhaustive search of the slot format (any base, runs of
  exceptions alone), and ``--choices`` checks the tie-break against the rule written as it reads. It writes the 436
  vectors of the new encoder unit bench.
* The engine unit bench takes a reference of the search and per-kind cycle budgets.
* The bench's directed case of the delta limits found one fault of the first build: a gap piece's key was judged
  against the later exact piece's run with the opposite sign, so a delta of +32768 was taken. Fixed in 1f44cfc; the
  vectors now hold deltas at both edges in both directions, which fail on the build before.
* The first build of the trace took up to 198 cycles for an update that reads an old chunk and writes a new one (R77).
  The trace now reads keys back to back and the next record ahead, the keys run while the old chunk comes back, and
  the new chunk is asked for when the search ends: 154 cycles at most in the unit bench's timed cases.

Recorded failing first
======================

The new bench run ``encoder_search`` and the directed case were run on the RTL of release 1.7 (commit 2aedc74, the
specification changed, the RTL not yet) before the new RTL existed:

.. code-block:: text

   directed case id 175 ... offset 40 len 1 ppa c87bff87: status 2 detail 0000002a, expected 0 0000002e (mask ffff803f)
   lookup of page 40: ppa 887bffaf, expected c87bff87
   encoder_search: 1600 updates, 720 applied, 880 refused for the format, 235 refused although a fitting encoding exists
   update id 106 ... offset 17 len 2 ppa 99380b17 refused although 3 runs and 3 exceptions fit it

Every other run of the bench failed there too, only because the rule changed (bit 15 of the detail, the NOFIT
offset, other encodings, and the flags and chunk counts that follow from them); ``single_part`` passed.

Changes to the model, the bench and the case files
==================================================

The reference model, the bench and the case files that hold UPDATE outcomes changed by the new rule and the new
tests alone; no check was removed or loosened.

* ``tb/msc_model.sv``: the encoder is an exact search of the slot format written from the rule (pieces, a dynamic
  program for the fewest exceptions and runs, the exception set fixed from offset 63 down, then the placement), with
  self-checks that the counts agree with a second, offset-level fit search and that the encoding decodes to the
  mapping. NOFIT cause 0 has detail 0, and OK has no bit 15.
* ``tb/msc_tb.sv``: the run ``encoder_search`` (random short writes near the old address or at a far write pointer,
  every answer against the model and every refusal against the fit search alone, page lookups after applied
  updates). ``three_writes`` replaces ``two_writes`` (pages 30 and 31 moved too), and the spill-stream and
  chunk-fidelity segments write far runs first, because two close pairs no longer take a chunk and those tests would
  otherwise lose their purpose. After a refusal that the model would apply, the model keeps the old mapping and
  reports the mismatch once.
* ``tests/cases/encoder.hex``: 19 expected values follow the rule (for example ids 102 and 116, ``ffff803f_8030``
  to ``ffffffff_0a``, two moved pairs now three runs and two exceptions; id 124, NOFIT to OK ``3b``, pages 60 to 63 as
  a run of exceptions alone), and new blocks hold the failing case above and a run of exceptions alone.
* ``tests/cases/pass_two.hex``: ids 218 to 21f to ``ffffffff_0b`` (four runs, two exceptions) and 16 lookup flags;
  the failing case is sent to both engines of every partition at once.
* ``tests/cases/spill_alloc.hex``: 24 update lines to ``ffffffff_0a`` and 40 lookup flags; first spills come back
  from a third moved pair in appended blocks.
* ``tests/cases/chunks_peak.hex``: 10 update lines to ``0a`` and 34 register reads to 0, since those segments take no
  chunk any more; the high-water sequence is appended again with three-pair segments.
* ``tests/cases/operations.hex``: unchanged.

The changed expected values, by line of the committed files (old to new, and why):

* ``encoder.hex`` 9 and 34 (ids 102, 116): ``ffff803f_8030`` to ``ffffffff_0a``, two moved pairs are three runs
  (0, 20, 22) and exceptions 10 and 11, no chunk. Lines 12, 13 and 39: flags b to 8, pages 20 and 21 are a run.
* ``encoder.hex`` 22 and 43: 0x04 to 0x02, a single moved page is a run of its own. Lines 23 and 44: 0x08 to 0x06,
  three runs and one exception. Line 24: ``ffff803f_2c`` to ``ffffffff_07``, a run at 63 as well. Lines 25 and 27:
  flags b to 8 and 9 to 8, pages 63 and 40 start runs.
* ``encoder.hex`` 35: ``ffff803f_8038`` to ``ffffffff_0b``, four runs (0, 20, 22, 62) and exceptions 10 and 11. Lines
  36 and 37: flags b to 8.
* ``encoder.hex`` 50: NOFIT 0x3D to OK ``3b``, pages 60 to 63 fit as a run of exceptions alone. Line 51:
  ``8_1000003c`` to ``b_0fff803b``, following from it. Line 58: NOFIT detail 0x16 to 0x00, no NOFIT offset.
* ``spill_alloc.hex`` 15-18, 41-44, 67-70, 93-96, 115-116 and 133-136: ``ffff803f_8030`` to ``ffffffff_0a``, two moved
  pairs take no chunk; the 40 lookups of pages 20 and 21 in those blocks change their flags from b to 8.
* ``pass_two.hex`` 30-37 (ids 218 to 21f): ``ffff803f_8031`` to ``ffffffff_0b``, four runs (0, 20, 22, 30) and
  exceptions 10 and 11, no chunk; 16 lookup flags from b to 8.
* ``chunks_peak.hex``: 0x8030 to 0x0a on 10 update lines and 34 register reads to 0, since those segments take no
  chunk any more.
* ``tests/cases/encoder_targets.txt`` (generated by ``tests/encoder_gap.py --targets``, with its own ``encode()``
  checking every step): 97 mappings built from an INSTALL by 643 writes that each fit, kept when one of their answers
  reaches a way of the search that no earlier mapping reached (every gap size from 0 to 7 pieces with the run changes
  before and in it, the first exact piece at each piece index, one to three runs of exceptions alone before, between
  and after exact pieces, key differences of 32767, 32768, 32769, 65472, 65535 and 65536 both ways and across the
  2^32 wrap). The bench runs each mapping on two slots of every partition one cycle apart, so that both engines of
  every partition take it, and checks the answers and lookups of the written pages and of pages 0 and 63. A corrupted
  expected value in the file made the run fail.
* ``backpressure`` sends bursts of twelve lookup misses to one partition while ``ftl_rsp_ready`` is low, so the miss
  buffer fills with answers that differ; it fails if fewer misses are counted than sent.

These two came after the first mutant run on the new RTL, which caught 22 of 30 drawn over all modules (bar 26) and
left mutants in the search's runs of exceptions alone, its gap options and the trace's handling of them; with them the
same draw caught 26 of 30 and 20 of 20.

Results
=======

The release's sign-off run SO-17 (``make -k all signoff`` on 754f0f4) gives SIGNOFF PASS on both levels. The figures
against release 1.7's run SO-15:

=========================================  ========================  ==================================
figure                                     SO-15, release 1.7        SO-17, release 1.8
=========================================  ========================  ==================================
refused updates that fit (encoder_search)  235 of 1,600 (old RTL)    0; the run fails on any
update completion interval, workload       17.22 cycles              11.81 cycles
update, unit bench, idle port              140 / 149 cycles          102 (runs only), 119, 154 (chunks)
lookup latency / accept interval           8 / 1.0                   8 / 1.0
partition cells, synthesis                 15,581                    24,723
partition cell area, sign-off              3,426.9 um2               4,567.6 um2
partition utilisation, first placement     54.9%                     75.0% (target 53%, missed)
partition outline                          101.736 x 92.610 um       101.736 x 92.610 um
partition setup / hold, sign-off           +79.3 / +12.9 ps          +66.9 / +12.9 ps
partition power / static IR drop           20.68 mW / 0.17%          21.12 mW / 0.17%
partition wire length                      119,194 um                152,140 um
partition port registers, SS               169.3 to 186.9 ps         175.3 to 199.5 ps
top setup / hold, sign-off                 +140.2 / +13.3 ps         +92.5 / +12.5 ps
top power / IR drop with the partition     95.90 mW / 1.98%          97.78 mW / 1.82%
top clk_core port registers, SS            36.2 ps (missed)          21.7 ps
boundary registers, flat timing            28.6 ps SS, 25.9 ps FF    34.1 ps SS (missed), 24.5 ps FF
slack correlation, partition / top         11.3 / 21.9 ps            35.9 (missed) / 8.1 ps
=========================================  ========================  ==================================

The first candidate, SO-16 on f92517c, gave SIGNOFF PASS on every check of the partition but its mutants (22 of 30
over all modules) and put the partition's latest port register at 200.5 ps against its 200 ps budget. The bench's
new target mappings and miss bursts, and a port-register window of 8 ps instead of 12, followed. Three of the
project's own checks miss in SO-17 and stand in ``signoff/pending``: the partition's utilisation, the boundary rule at
SS, where the denser partition's port registers come later than the top's registers that launch to them, and the
partition's slack correlation, whose post-CTS worst paths are mended by the repair after global routing. The top's
``clk_core`` port registers, pending since release 1.7, now pass at 21.7 ps; the cause of the earlier spread was
not traced.

Survivors of the mutant draws that better tests can still catch: the flags of whether two keys fit one run of
exceptions alone at a distance of more than one piece, and two cover terms of those runs (``alone_window`` stuck at
0). Groups of three to seven pieces whose end keys lie 65,472 to 65,536 apart would catch them.

What was not run
================

* The protocol models (``make model``) were not run again. The engine keeps its order of spill requests (read the
  old chunk, allocate, write, free after the slot write), and the models abstract the lengths of its steps.
* The metal-only rehearsal (``make metal-rehearsal``) was not run on the new layouts; it last ran at 59062b1.
