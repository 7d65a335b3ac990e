========
Releases
========

Each release is named by its full commit hash. The committed RTL of releases 1.0 to 1.4 is frozen at
bacde06978afeeca00199f4fe9455eed2b144585, and release 1.4 adds revision 2 as a patch in ``eco/`` on top of it. From
release 1.5 the RTL is frozen at 0190500, which takes revision 2 into the sources, and from release 1.6 at cccfbf2,
which fixes STATUS.BUSY. Release 1.7 keeps that RTL. From release 1.8 the RTL is frozen at 1f44cfc, with the exact
encoder.

Release 1.8
===========

Release 1.8 is commit 754f0f4b85faa194dff1e913a66ceacfc32e353e. The whole sign-off run SO-17 was made from a clone of it (``make -k all
signoff``), and every figure below comes from that run unless a line names another. Its layouts were built in the same folder at 49a7d00, whose layout inputs are those of the release (run record SO-17). The commits after it change documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on the partition and on the top in SO-17.
Four of the project's own checks miss: the partition's utilisation (75.0% against 53%), the boundary rule in flat
timing at SS (34.1 ps against 30), the partition's slack correlation (35.9 ps against 30) and the capacitance
correlation at both levels. The top's ``clk_core`` port registers, which missed in release 1.7, pass.

What changed and why
--------------------

* The exact encoder (specification, sections Encoding rule and Update engine; run record EX-1). The two greedy
  passes refused updates whose result the slot format holds (INSTALL at ``B``, pages 20 to 22 moved 100 up, then pages
  40 and 41 written far away, answered NOFIT with detail 0x2A). The encoder now searches every encoding of the slot
  format and takes the one that the rule names: the fewest exceptions, then the fewest runs, then the highest offsets
  exact, with each gap placed from the right. An UPDATE is answered NOFIT with cause 0 only when nothing fits, and the
  response detail loses the pass-2 flag and the NOFIT offset. The search takes one piece of equal keys a cycle with a
  window of eight pieces and writes one record a piece into the scratch SRAM, from which a trace writes the fields;
  the engine reads keys through a two-stage pipe, so the decode pass is gone, and an update takes 102 to 154 cycles
  in the engine's unit bench against 140 and 149.
* The reference model, the bench and the case files that hold UPDATE outcomes follow the new rule, with the new run
  ``encoder_search``, the failing case as a directed case, 97 target mappings on both engines of every partition,
  and bursts of lookup misses (run record EX-1 lists each change). ``tests/encoder_gap.py`` models the search as
  built against an exhaustive search and writes the vectors of the new encoder unit bench.
* The partition's cells grew from 3,088 to 4,269 um2 in synthesis. The outline is held at 101.736 x 92.610 um by its
  die-area goal and the top's floorplan, so the partition is sized at 53% but held to 1,884 sites, and its utilisation
  target of 53% is missed at 75.0% (``signoff/pending``). The floorplan check reads that list and reports the item as
  open. The port registers are balanced to within 8 ps instead of 12, since the denser partition's extraction put the
  latest one 0.5 ps over its 200 ps budget in the first candidate (SO-16).
* The documents say ten more things that they left open (the south merge after a stall, the update queue's limit,
  unlisted register bits, which clock counts the edges after a reset, a write pending across a core reset, bounds for
  three loose terms, which chunk an allocation gets, when an engine lets go of its slot, a request held through the
  register-port reset, and both pending items in the integration notes).
* The exact encoder went to one reviewer before the release's layout runs (R77 to R82).

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - review of the exact encoder
     - six findings, R77 to R82, each fixed or answered; the rule and the search matched an exact search of the slot
       format on 24,200 random mappings
   * - the bench's new runs on the RTL of release 1.7
     - the failing case answered NOFIT 0x2A, and ``encoder_search`` found 235 refused updates that fit in 1,600
   * - unit benches, ``make encoder-gap``, ``make rules rules-bad xcheck``
     - pass; the encoder unit bench checks 436 vectors from the exhaustive search, and the engine unit bench holds each
       update kind to its cycle budget
   * - EX-1, development builds of the exact encoder
     - the partition routes at 75% utilisation with 0 violations and meets setup and hold at both corners
   * - SO-16, the first candidate (f92517c)
     - the partition failed its mutants only (22 of 30); its port registers reached 200.5 ps against 200
   * - SO-17, ``make -k all signoff`` of the release
     - SIGNOFF PASS on msc_part (28 passed) and msc_top (29 passed); own checks as above
   * - checks on bad inputs (``make targets-bad timing-bad readback-bad``) on SO-17's build, after it
     - every check fails on its broken input
   * - CI, ``.ci/run`` from a clone of the release with an empty HOME
     - passed in 18 min 43 s, beside SO-17, and again in 17 min 9 s on 98c8749, after the release's records

Not run for this release: the protocol models (``make model``) and the metal-only rehearsal on the new layouts.

========================================  ===============================  ===============================
figure (SO-17 against SO-15)              release 1.7                      release 1.8
========================================  ===============================  ===============================
refused updates that fit                  235 of 1,600 in encoder_search   0
update completion interval                17.22 cycles                     11.81 cycles
setup / hold slack, sign-off, top         +140.2 / +13.3 ps                +92.5 / +12.5 ps
setup / hold slack, sign-off, part        +79.3 / +12.9 ps                 +66.9 / +12.9 ps
placed cells, part / top                  17,550 / 33,321                  27,025 / 32,735
cell area, sign-off, part / top           3,426.9 / 5,202.5 um2            4,567.6 / 5,180.5 um2
utilisation of the partition, placed      54.9%                            75.0% (target 53%, missed)
power, sign-off, top / part               95.90 / 20.68 mW                 97.78 / 21.12 mW
static IR drop with the partition         1.98%                            1.82%
SLVT share, part / top                    0.0% / 4.1%                      10.2% / 2.9%
hold buffers, part / top                  529 / 1,559                      530 / 810
port registers of the partition, SS       169.3 to 186.9 ps                175.3 to 199.5 ps
port registers of the top, SS             36.2 ps (missed)                 21.7 ps
trunk at the partition pins, SS           137.8 to 148.0 ps                136.7 to 144.7 ps
boundary registers, flat timing           28.6 ps SS, 25.9 ps FF           34.1 ps SS (missed), 24.5 ps FF
slack correlation, part / top             11.3 / 21.9 ps                   35.9 (missed) / 8.1 ps
capacitance correlation, part / top       10.5% / 12.1% (missed)           12.1% / 11.7% (missed)
========================================  ===============================  ===============================

The partition's figures follow from its 54% more cells in the same outline. Its slack falls by 12 ps, its clock tree
comes later (the latest port register 12.6 ps later) and it takes SLVT cells in repair where it had none. The top's
hold buffers fell from 1,559 to 810 and its setup slack from +140.2 to +92.5 ps with the new partition views; neither
was traced path by path. The boundary rule misses because the partition's input registers now come later than the
top's registers that launch to them.

Open items
----------

* The partition's utilisation, 75.0% against the 53% target, held by the outline.
* The boundary rule at SS, 34.1 ps against 30.
* The partition's slack correlation, 35.9 ps against 30.
* Capacitance correlation: 12.1% (partition) and 11.7% (top) against 5%, after four attempts.
* Mutant survivors that better tests can catch: keys 65,472 to 65,536 apart across more than one piece of the window,
  for the search's runs of exceptions alone.

Release 1.7
===========

Release 1.7 is commit 59062b17b3c2c62a475b56a107cdf559a85628bd. The whole sign-off run SO-15 was made from a fresh
clone of it, and every figure below comes from that run unless a line names another. The commits after it change
documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on the partition and on the top in SO-15.
Two of the project's own checks miss: the capacitance correlation at both levels, and the spread of the top's
``clk_core`` port registers at SS (36.2 ps against 30), which came with this release's trees.

What changed and why
--------------------

* Spare cells (specification, section Spare cells; run record SP-1). Both levels carry groups of 19 spares and a tie
  cell for metal-only changes, from the functions that revision 2's patch and the netlists use most. The flow
  library adds them after global placement, one group for each tile of logic, and holds them dont_touch and LOCKED
  from the detailed placement on. The targets check counts them by group and cell, checks that every logic cell lies
  within reach of a group, and compares every spare with the detailed placement. The partition holds 17 groups and the
  top 31. The top's spare flops first took leaf buffers and drivers of their own, which stacked the west tree's
  buffers in the south strip and failed the top's IR check in the first candidate (run SO-14). They now join the
  nearest ungated leaf, or a BUFx4 leaf of their own beyond 20 um.
* SRAM clocks (specification, section SRAM clocks; run record HC-1). Each SRAM's clock leads the median of the
  registers that write it by amounts derived from its 50 ps hold time and the write paths' setup slack. The partition
  feeds its SRAM buffers from a feed buffer on the clock pin's net, because its tree is only two buffers deep, and the
  top moves each spill SRAM buffer up its centre half's branch after the balance.
* One definition of a hold buffer for the targets check, the hold buffer count and the hold report. The targets check
  had counted 382 of release 1.6's 725 partition hold buffers, missing those whose names carry a module prefix.
* Metal-only ECO (``doc/flow.rst``, run record MR-1 to MR-4). ``make metal-rehearsal-part`` and
  ``metal-rehearsal-top`` join two spare inverters into one net on a copy of the final layout, route the changed
  nets with every other wire held as special wiring, and run sign-off's frozen and equivalence checks against the
  unchanged database. Neither ``make all`` nor ``make signoff`` runs them.
* The spares and the hold plan went to one reviewer before the layout runs (R66 to R76). The plan to aim north2 later
  was dropped before any run, because its sign was wrong (R67).

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - review of the spare cells and the hold plan
     - eleven findings, R66 to R76, each fixed or answered; the plan to aim north2 later was dropped
   * - SP-1, the spare groups on a development build of e02728c
     - 17 groups in the partition and 31 at the top, every logic cell within 24.5 and 47.5 um of a group; the targets
       check's spare items pass and fail on their bad inputs; sign-off's structure, equivalence, RTL match and
       electrical checks pass with the spares
   * - HC-1, the SRAM clock leads, on the same build and in clock-stage trials
     - hold buffers 725 to 529 in the partition and 1,730 to 1,441 at the top, none left on the top's SRAM inputs
   * - MR-1 and MR-2, the metal-only rehearsal on a development build
     - four nets routed in 1.9 s and 4.2 s with every other wire held; sign-off frozen and equivalence pass
   * - SO-14, ``make -k all signoff`` from a fresh clone of eafa9c6, the first candidate
     - SIGNOFF PASS on the partition; the top failed sign-off's IR check (2.41% against 2.25%) at west-tree buffers
       stacked by the spare flops' own leaves, and the scan trace failed on the spare flops (run record SO-14)
   * - SO-15, ``make -k all signoff`` from a fresh clone of 59062b1
     - SIGNOFF PASS on msc_part (28 passed) and msc_top (29 passed), both modes, every check. Own checks: scan shift (8
       and 9 chains), the chain check, the reset checks, hold buffers, the trunk rule, flat setup and hold, the
       boundary rule (28.6 ps at SS, 25.9 ps at FF), both slack correlations (11.3 and 21.9 ps), the clock tree
       measurement, the read-back and every target but the top's port-register spread at SS pass; the capacitance
       correlation misses (about 80 minutes, with CI beside it)
   * - MR-3 and MR-4, the metal-only rehearsal on release 1.7's layouts
     - four nets routed in 2.3 s and 6.7 s with every other wire held; sign-off frozen, equivalence, routing,
       parasitics and slack pass
   * - checks on bad inputs (``make targets-bad timing-bad readback-bad``) on SO-15's build, after it
     - every check fails on its broken input, among them the spare items on a partition without one group and with
       a spare moved, resized and unlocked, and the hold cell item on a prefixed buffer of an outside master
   * - CI, ``.ci/run`` from a fresh clone of 59062b1 with an empty HOME
     - passed in 15 min 57 s, beside SO-15

========================================  ===============================  ===============================
figure (SO-15 against SO-13)              release 1.6                      release 1.7
========================================  ===============================  ===============================
setup / hold slack, sign-off, top         +95.1 / +11.6 ps                 +140.2 / +13.3 ps
setup / hold slack, sign-off, part        +90.3 / +12.9 ps                 +79.3 / +12.9 ps
placed cells, top                         33,512                           33,321 and 620 spares
placed cells, part                        17,760                           17,550 and 340 spares
placed cells, block                       104,552                          103,521 and 1,980 spares (1.91%)
cell area, sign-off, top                  5,129.0 um2                      5,202.5 um2, of it 80.9 of spares
cell area, sign-off, part                 3,380.7 um2                      3,426.9 um2, of it 44.4 of spares
utilisation of the partition, placed      54.6%                            54.9%, 55.6% with the spares
wire length, sign-off, top / part         447,327 / 118,887 um             450,230 / 119,194 um
power, sign-off, top / part               95.14 / 20.56 mW                 95.90 / 20.68 mW
static IR drop, top / part (worst rail)   1.49% / 0.31%                    1.81% / 0.17%
SLVT share of the top's cells             2.9%                             4.1%
hold buffers, top, shift / functional     365 / 1,365 (1,730)              364 / 1,195 (1,559, -10%)
hold buffers, part, shift / functional    106 / 619 (725)                  129 / 400 (529, -27%)
trunk at the partition pins, SS           138.4 to 143.0 ps                137.8 to 148.0 ps; FF 105.8 to 115.7
port registers of the top, SS             24.5 ps (clk_core), 10.3 ps      36.2 ps (clk_core, missed),
                                          (clk_reg)                        11.3 ps (clk_reg)
port registers of the partition, SS       15.6 ps, insertion 193.5 ps      17.6 ps, insertion 186.9 ps
boundary registers, flat timing           23.2 ps SS, 25.2 ps FF           28.6 ps SS, 25.9 ps FF (met)
flat setup / hold                         SS +86.1 / +28.2, FF +11.6 hold  SS +79.3 / +27.6, FF +13.0 hold
capacitance correlation                   10.8% / 12.0% (missed)           10.5% / 12.1% (missed)
slack correlation                         10.7 / 19.8 ps                   11.3 / 21.9 ps
========================================  ===============================  ===============================

Without the spares, the cell area of both levels is within 0.2% of release 1.6's, and wire length and power rise by
under 1%. Four other figures move by more than 2%:

* The top's SLVT share, 2.9% to 4.1% (976 to 1,391 cells). Setup repair after the clock tree takes SLVT cells where it
  is short, and the top's new trees changed which paths that is. It was not traced cell by cell.
* The top's IR drop, 1.49% to 1.81% (VSS), within its 2.25% share. The top's trees were rebuilt around the spare
  flops; the change was not traced. The partition's fell from 0.31% to 0.17%.
* The trunk, 143.0 to 148.0 ps at the two west pins, within 150 ps but 8 ps over the plan of 140. The top's trees were
  rebuilt, and the root's net drives the same four first buffers; the cause of the 5 ps was not traced.
* The top's ``clk_core`` port registers, 24.5 to 36.2 ps at SS, over the 30 ps limit. The latest are ungated
  registers on three leaves that took spare flops within 20 um: the core reset synchroniser's hold flop (330.7 ps),
  the response merge's output valid and skid (328.0 ps) and the ingress skid's count and ready (326.7 ps). The spare
  flops on those leaves are not the cause: a trial on the development build after SO-15, with every spare group on a
  BUFx4 leaf of its own (``spare_leaf_reach`` 0), gave 293.9 to 330.4 ps, a spread of 36.6 ps. The spread was 23.3 ps
  on the build of e02728c, whose trees were built with the spare flops on the clock, so it appeared when the
  trees were first built without them. The cause was not found. It stands in ``signoff/pending``.

The hold buffers by path group, against releases 1.4, 1.5 and 1.6, are in run record HC-1. In the partition the SRAM
leads took the buffers into SRAMs from 342 to 169, and at the top from 288 to none. The targets of 500 and 1,300 are
missed by 29 and 259, for the causes that HC-1 lists: the slot SRAMs' lead, held short by the insertion budget, the
partition's input ports, and at the top the centre west half's paths from the partitions (the cost of the boundary
rule) and its register-to-register paths, whose count swings by more than 100 between builds.

Open items
----------

* Capacitance correlation: 10.5% (partition) and 12.1% (top) against 5%, after four attempts.
* The top's ``clk_core`` port registers spread over 36.2 ps at SS against 30. The spare flops on three of their leaves
  were ruled out by a trial; the trees built without the spare flops are the next place to look.
* Hold buffers: 529 in the partition and 1,559 at the top, against aims of 500 and 1,300.
* The trunk is 148.0 ps at SS against the plan of 140 ps (limit 150).
* The boundary rule is met at 28.6 ps at SS, against the plan of 25 ps.
* The spares' use in a functional change is rehearsed only with an inverter pair. GDS, DRC, LVS, power and IR drop of
  a patched layout have not been run.
* Seed-7 mutant survivors (run record BS-1), the ECO repair path with held start cells, R32 and the ``u_ingress``
  weaknesses stand as in release 1.6.

Release 1.6
===========

Release 1.6 is commit 17eb58f2c40e48c038994774c860a16d2f0416ea. The whole sign-off run SO-13 was made from a fresh
clone of it, and every figure below comes from that run unless a line names another. The commits after it change
documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on the partition and on the top in SO-13.
The boundary rule of flat timing is now met at both corners. One of the project's own checks misses: the capacitance
correlation at both levels.

What changed and why
--------------------

* STATUS.BUSY. A new part of the registers run checks timed STATUS reads against the interface document's BUSY rule,
  read by read, through a lone lookup hit, a lookup miss, an UPDATE and an illegal request (commit abe564a). On
  release 1.5's RTL it failed with one read of each kind that passes through a partition, four core edges after the
  request was accepted. The partition's busy flop took its terms from its input register, one edge after the top's
  queue stopped counting the request. The RTL fix (cccfbf2) adds the request at the partition's input, the RTL
  freeze moved there, and both levels are built anew (run record BS-1, review row R57). ``tb/`` changed only by that
  check. A directed case in ``tests/cases/operations.hex`` evicts and looks up every slot of group 13 (208 to 223)
  in each partition, which catches a mutant that survived the seed 7 draw.
* The top's clock plan (specification, sections Clock trees and Clock budgets; run records CB-5 to CB-7). The plan
  went to one reviewer before the layout runs, with release 1.5's SLVT trunk and feed caps (R58 to R65).

  * The centre tree is split into two halves. Each half's first buffer sits on the root's net 122 um out along the
    spine, and its line runs back to one SLVT tap among its registers, with one tree level below. The wire share
    rises from 13% to 29%, and FF over SS from 0.61 to 0.68, the partitions' port registers' ratio.
  * The north trees' lines start on the root's net in the same way (0.66 and 0.67).
  * The west tree is fed from the west fork, with its tap among the register port's counters instead of 80 um west
    of them, and lands on its target at SS instead of 30 ps late.
  * Early branches get buffers in front of them after the sizing, and every size that the padding and the aim take
    is checked against the slew limit at the pins that it drives.
  * The partition's figures carry the digest of its database, and the top's clock stage refuses figures of another
    database.
* The partition's port registers are balanced as a group again, with the late ungated ones moved onto buffers of
  their own fed from an earlier net, and its detailed router starts at M2, which removes the V0.M1.AUX.3 marker that
  took the first group balance out in release 1.5 (run record PG-1).
* A fourth attempt at the capacitance correlation measured how much of each net's error the global router's usage
  along its guides explains, and fitted a per-layer term on it (run record CE-1). It explains 1.6% (partition) and
  7.1% (top) of the error and leaves 10.6 to 11.8% out of sample, SO-13 included, so the flow's estimate is not
  changed.
* ``make hold-report`` counts the hold buffers by class, path group, end tree and end module.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - BS-1, the BUSY check on release 1.5's RTL and on the fix
     - three failing reads before, none after; coverage 100%; default draw 30 of 30 and 20 of 20 (top), 30 of 30 and
       19 of 20 (partition); seed 7 draw 28 of 30 and 19 of 20 (top), 27 of 30 and 18 of 20 (partition) with the
       evict case, survivors listed in BS-1
   * - review of the clock plan, the SLVT trunk and the feed caps
     - eight findings, R58 to R65, each fixed or answered
   * - CB-5, eight tree plans at the clock stage on release 1.5's placement
     - halves fed 122 um out on the root's net land within 1.3 ps of the target at SS and FF
   * - PG-1, the partition's port-register group with the router from M2
     - spread 22.1 to 15.9 ps at SS on release 1.5's RTL, SIGNOFF PASS on the partition
   * - CB-6 and CB-7, development builds of the plan
     - boundary 22.9 / 27.7 ps and, with the north trees' lines moved, 23.2 / 25.2 ps at SS / FF
   * - CE-1, the global router's usage against the capacitance error
     - not adopted (10.6 to 11.8% out of sample, SO-13 included)
   * - SO-13, ``make -k all signoff`` from a fresh clone of 17eb58f
     - SIGNOFF PASS on msc_part (28 passed) and msc_top (29 passed), both modes, every check. Own checks: scan shift (8
       and 9 chains), the chain check, the four-state reset check of both netlists, hold buffers, the trunk rule, every
       target, flat setup and hold, the boundary rule at SS (23.2 ps) and at FF (25.2 ps), both slack correlations
       (10.7 and 19.8 ps), the clock tree measurement and the read-back pass; the capacitance correlation misses. The
       final DEFs equal CB-7's byte for byte (62 minutes)
   * - checks on bad inputs (``make targets-bad timing-bad readback-bad``) on SO-13's build, after it
     - every check fails on its broken input, among them the targets on a partition moved to SLVT, the scan checks on
       cut chains, the trunk rule on a taper, flat timing on a 900 ps clock, the clock tree measurement on a swapped
       SPEF and the read-back on a mismatched view
   * - CI, ``.ci/run`` from a fresh clone of 17eb58f with an empty HOME
     - passed in 13 min 28 s, beside SO-13

========================================  ===============================  ===============================
figure (SO-13 against SO-12)              release 1.5                      release 1.6
========================================  ===============================  ===============================
setup / hold slack, sign-off, top         +110.1 / +14.0 ps                +95.1 / +11.6 ps
setup / hold slack, sign-off, part        +90.6 / +13.6 ps                 +90.3 / +12.9 ps
cells, synthesized / placed, top          24,849 / 35,979; block 106,887   24,849 / 33,512; block 104,552
cells, synthesized / placed, part         15,456 / 17,727                  15,581 / 17,760
cell area, sign-off, top / part           5,263.3 / 3,391.1 um2            5,129.0 / 3,380.7 um2 (-2.6%)
wire length, sign-off, top / part         455,156 / 120,742 um             447,327 / 118,887 um (-1.7%)
power, sign-off, top / part               95.16 / 20.54 mW                 95.14 / 20.56 mW
SLVT share of the top's cells             4.3%                             2.9%
hold buffers, top, shift / functional     374 / 1,127                      365 / 1,365 (1,730, +15%)
hold buffers, part, shift / functional    124 / 569                        106 / 619 (725, +4.6%)
trunk at the partition pins, SS           134.9 to 137.2 ps                138.4 to 143.0 ps; FF 106.6 to 111.3
port registers of the top, SS             29.4 ps (clk_core), 13.0 ps      24.5 ps (clk_core), 10.3 ps
                                          (clk_reg)                        (clk_reg)
port registers of the partition, SS       22.1 ps, insertion 193.7 ps      15.6 ps, insertion 193.5 ps
boundary registers, flat timing           27.4 ps SS, 41.0 ps FF (missed)  23.2 ps SS, 25.2 ps FF (met)
flat setup / hold                         SS +90.5 / +31.9, FF +13.6 hold  SS +86.1 / +28.2, FF +11.6 hold
capacitance correlation                   10.2% / 11.8% (missed)           10.8% / 12.0% (missed)
slack correlation                         13.0 / 20.0 ps                   10.7 / 19.8 ps
coverage, mutants (top)                   100% / 100%, 30/30 and 20/20     100% / 100%, 30/30 and 20/20
========================================  ===============================  ===============================

Two figures rise by more than 2%, both hold buffers. ``make hold-report`` counts them by path group (top, releases
1.4 / 1.5 / 1.6, buffers): register to register 67 / 698 / 415, scan 233 / 362 / 351, from input ports 356 / 322 /
338, into the spill SRAMs 109 / 111 / 288, out of the partitions 78 / 8 / 234, into output ports 116 / 0 / 104, into
the partitions 32 / 0 / 0. Release 1.5's notes put its growth on paths into the partitions; the report shows that
those fell to none, and that the growth lay on the north-strip queues (``u_reqq``), whose entries had been split
between the centre and north2 trees, 22 ps apart at FF. Release 1.6 takes 283 of those back, and adds three kinds:

* Writes into the west spill SRAM (285 buffers from registers of the centre west half). The SRAM's clock leaves its
  writers' path at the half's tap and comes through a BUFx2 driver that the sizing chose, 10 ps after the half's
  mean at FF. With on-chip variation on both unshared parts, its late arrival (223.1 ps) lies 49 ps after the
  first-beat writers' early arrival (173.8 ps), on top of its 50 ps hold time.
* Paths from the partitions' port registers into the centre west half (231). Release 1.4's top clocked 15 to 25 ps
  before the partitions at FF, which gave these paths hold margin; the boundary rule now puts both sides together.
* Paths from the centre halves into the north2 queues (183), where the north2 tree comes 6 ps before the centre
  halves at FF.

The count stays 75% above release 1.4's 991, against the aim of 10%, for these causes. The partition's 32 more come
with its new port-register group and its RTL change, and were not traced further. The top's cell area falls 2.6%,
its placed cells 6.9% and its SLVT share from 4.3% to 2.9%; these were not traced cell by cell. Power is unchanged
within 0.1%.

Open items
----------

* Capacitance correlation: 10.8% (partition) and 12.0% (top) against 5%, after four attempts.
* Hold buffers of the top: 1,730 against release 1.4's 991, for the causes above.
* The trunk is 143.0 ps at SS against the plan of 140 ps (limit 150), since four first buffers now sit on the root's
  net.
* The north1 tree sits 13 ps (SS) and 17 ps (FF) early against P0's port registers, routed, because the clock stage
  aims on the placement estimate, which prices the spine below the extraction. It gives the worst boundary pair at FF.
* Mutant survivors of the seed 7 draws that stay open are listed in run record BS-1; the judged default draw catches
  every mutant.
* The ECO's routed repair path with held start cells is still not exercised. Release 1.3's weaknesses stand: groups of
  one in the clustering (R32), now padded at the clock stage, and the top's ``u_ingress`` endpoints.

Release 1.5
===========

Release 1.5 is commit bbb16a767df49671eb39705c9bc84f6dc65aedc8. The whole sign-off run SO-12 was made from a fresh
clone of it, and every figure below comes from that run. The commits after it change documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on the partition and on the top in SO-12.
The top's trunk now meets its budget. Two of the project's own checks miss: the capacitance correlation at both
levels, and the boundary rule of flat timing at FF (it is met at SS).

What changed and why
--------------------

* Revision 2 is in the sources. ``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/xcheck.patch`` were applied to
  ``rtl/``, ``tb/`` and ``tests/`` in commits of their own (0190500, cdbc4fb, a36452e), and the merged files equal
  the patched copy that release 1.4 built (``diff -r`` empty). The synthesis netlist of the merged RTL is byte for
  byte release 1.4's reference netlist. The ECO's patches, stages and configuration left the main line, and
  ``signoff/msc_top.toml`` signs off the top again. The RTL freeze moved to 0190500 (specification, section RTL
  freeze). The functional ECO stays the flow's method, with release 1.4 as its worked case (``doc/flow.rst``).
* The top is built anew on a changed clock plan (specification, sections Clock trees and Clock budgets; run record
  CB-1 to CB-4). The plan went to one reviewer before the layout runs (R47 to R56); the SLVT trunk came later and was
  not reviewed.

  * The root and spine are held in the row at the middle of the widest M6 strap gap, found by query.
  * The north and centre trees are fed from the root's output, so the pin's net drives the root and the west feed
    only, and the west feed is at most a BUFx5.
  * The trunk's rule doubles the spacing at the least width. The double-width rule of earlier releases was written
    by the router as taper on all but pin stubs, because the kit's width tables have no double width.
  * The root, the spine buffers and the BUFx24 stages of the lines are SLVT, from a new list of balanced SLVT buffers
    in the technology set-up.
  * The trees aim at the middle of the partitions' port registers, from a figure of the partition's own target
    check, with FF misses weighed at 0.7. The register tree gets one level.
* The trunk and port-register targets read the extraction made as sign-off's, at each corner, and say which file
  they read. A new check (``make check-trunk-rule``) shows the rule on every trunk segment and the root's and spine's
  clearance from the M6 straps. A new measurement (``make clock-trees``) gives each tree's insertion, spread, cell and
  wire delay and FF over SS.
* A balance of the partition's port registers as a group narrowed their spread from 22.0 to 14.7 ps, but its
  routed partition failed sign-off's DRC deck on one marker, and it was taken out (CB-3). The partition is built as in
  release 1.4, byte for byte.
* The four mutants that survived release 1.4's seed 7 draw: BUSY's rise after a lone request now has a test in the
  registers run that kills its mutant, the encoder's ``s2_last`` clear and the request synchroniser's second-stage
  reset are proved to change no output, and the south turn flag changes only an order that the specification leaves
  open (``doc/mutant_survivors.rst``). A directed case file (``tests/cases/pass_two.hex``) runs pass 2 in both engines
  at once.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - review of the clock plan and the RTL freeze rule
     - ten findings, R47 to R56, each fixed or answered
   * - CB-1, release 1.4's trees per stage at SS and FF
     - the boundary's cause: cells speed up alike, wire hardly, and a path's FF over SS follows its wire share
   * - CB-2, the trunk's rule and the top built with seven trunk plans
     - the router's log gives why the rule was dropped; the SLVT trunk brings the trunk to 136.5 ps
   * - CB-3, the partition's port registers as a group
     - 14.7 ps of spread, one DRC marker; taken out
   * - CB-4, the boundary plans (three routed, three at the clock stage)
     - best 27.4 ps at SS and 41.0 ps at FF, in the release's plan
   * - mutant draws on the merged RTL (default and seed 7)
     - 30 of 30 and 20 of 20 in the default draw; 28 of 30 and 19 of 20 with seed 7, whose survivors are the three
       above with a proof or a reason
   * - SO-12, ``make -k all signoff`` from a fresh clone of bbb16a7
     - SIGNOFF PASS on msc_part (28 passed) and msc_top (29 passed), both modes, every check. Own checks: scan shift (8
       and 9 chains), the chain check, the four-state reset check of both netlists, hold buffers, the trunk rule, the
       targets (trunk 137.2 ps at SS), flat setup and hold, the boundary rule at SS (27.4 ps), both slack
       correlations (13.0 and 20.0 ps), the clock tree measurement and the read-back pass; the boundary rule at FF
       (41.0 ps) and the capacitance correlation miss. The partition was rebuilt byte for byte against release 1.4
       (67 minutes)
   * - checks on bad inputs (``make targets-bad timing-bad readback-bad``) on SO-12's build, after it
     - every check fails on its broken input, the trunk rule check on a copy of the final DEF with the root net's M6
       run written as taper and the clock tree measurement on a swapped SPEF among them
   * - CI, ``.ci/run`` from a fresh clone of bbb16a7 with an empty HOME
     - passed in 12 min 51 s, beside SO-12

=====================================  ===============================  ===============================
figure (SO-12 against SO-11)           release 1.4 (ECO'd top)          release 1.5
=====================================  ===============================  ===============================
setup / hold slack, sign-off           +78.7 / +13.6 ps                 +110.1 / +14.0 ps
cells, synthesized / placed            24,849 / 32,978; block 103,886   24,849 / 35,979; block 106,887
cell area, sign-off                    5,075.2 um2                      5,263.3 um2 (+3.7%)
wire length, sign-off                  432,976 um                       455,156 um (+5.1%)
power, sign-off                        95.07 mW                         95.16 mW (+0.1%)
SLVT share of the top's cells          2.4%                             4.3%
hold buffers, shift / functional       233 / 758                        374 / 1,127 (+51%)
trunk at the partition pins, SS        144.0 to 150.7 ps (missed;       134.9 to 137.2 ps (sign-off's
                                       router's extraction)             extraction); FF 101.5 to 103.9 ps
port registers of the top, SS          18.3 ps (clk_core)               29.4 ps (clk_core), 13.0 ps
                                                                        (clk_reg)
boundary registers, flat timing        46.5 ps SS, 54.0 ps FF (missed)  27.4 ps SS, 41.0 ps FF (missed)
flat setup / hold                      SS +77.8 / +41.0, FF +13.6 hold  SS +90.5 / +31.9, FF +13.6 hold
capacitance correlation                12.0% (missed)                   11.8% (missed)
slack correlation                      21.3 ps                          20.0 ps
coverage, mutants                      100% / 100%, 30/30 and 20/20     100% / 100%, 30/30 and 20/20
=====================================  ===============================  ===============================

The partition's figures are release 1.4's, since SO-12 rebuilt it byte for byte: setup +90.6 ps, hold +13.6 ps,
17,727 placed cells, 20.54 mW, port registers 171.6 to 193.7 ps after its pin. Three figures rise by more than 2%,
all from the new clock plan. The hold buffers rise by 510, and with them 2,229 more BUF and 418 more HB cells at the
top: counted by the register that ends each chain, they sit on paths into the partitions' pins and into the
north-strip queues (``u_reqq``), because at FF the top's boundary registers now clock 15 to 25 ps before the
partitions' port registers (CB-4), and on paths between the west tree, which comes about 30 ps late, and the centre
tree. The cell area (+3.7%) and the wire length (+5.1%) follow from those buffers. The SLVT share rises from 2.4% to
4.3% of the top's cells: the trunk and line buffers are SLVT by plan, and the rest come from setup repair after the
clock tree. Power is unchanged within 0.1%.

Open items
----------

* Boundary rule of flat timing at FF: 41.0 ps against 30 ps (27.4 ps at SS is met). The top's centre tree speeds up
  more from SS to FF than the partitions' path, and the west tree comes about 30 ps late at both corners.
* Capacitance correlation: 10.2% (partition) and 11.8% (top) against 5%.
* The top's clk_core port registers are 29.4 ps apart at SS against 30 ps, and the partition's port registers 22.1
  ps; both pass with little room.
* STATUS.BUSY reads 0 for one read about four edges into a lone lookup, when the lookup moves from the partition queue
  into the partition, where the specification asks for BUSY while a request is held. This was found while writing the
  BUSY test; no check is added, since it would fail on the RTL, and the RTL is not changed in this release.
* The ECO's routed repair path with held start cells is still not exercised.
* Release 1.3's weaknesses stand: groups of one in the clustering (R32) and the top's ``u_ingress`` endpoints.

Release 1.4
===========

Release 1.4 is commit 5115769c97af38e71dd353c7e44c16e2de9b7a60. The whole sign-off run SO-11 was made from a fresh
clone of it, and every figure below comes from that run. The commits after it change documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on the partition and on the ECO'd top in
SO-11. The same three of the project's own checks as in release 1.3 miss: the capacitance correlation at both levels,
the boundary rule of flat timing, and the top's trunk budget by 0.7 ps, whose cause is now known.

What changed and why
--------------------

* Revision 2 of the top. Firmware sizes the spill area's reserve from the largest number of chunks in use, and
  could only poll STATUS.CHUNKS_USED. CHUNKS_PEAK at 0x0C now holds the high-water mark, and ID reads 0x4D534302
  (specification, section Revision 2; interface document, section Registers). The plan went to one reviewer before
  the patch was written (R38 to R46).
* Made as a functional ECO on release 1.3's final top. Release 1.3's RTL, bench, case files and layout scripts are
  unchanged and make rebuilds its top byte for byte (SO-11 against SO-10). The RTL, test and reset-check changes are
  patches in ``eco/`` that make applies to a copy. The patched RTL is synthesized with release 1.3's script; the new
  flops' cones are copied from that netlist into the final database and joined to existing flops by name, and the
  read path takes a hand-made OR term. The patched database is proved equal to the patched netlist before it is
  routed; then come an incremental route, the routed repair with start cells held, fill, GDS and views
  (``flow/msc_top_eco``, ``doc/flow.rst``). The ECO'd top is the top that ships: ``make signoff`` signs it off with
  ``signoff/msc_top_eco.toml``, and the own checks and the hand-off read it.
* The partition is not changed; its layout and views are release 1.3's.
* The trunk's 8 ps over release 1.2 was traced (TR-1, ``runs/trunk-wire.rst``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - review of the revision 2 section and the ECO plan
     - nine findings, R38 to R46, each fixed in the plan or answered
   * - EC-1, the ECO stages on SO-10's build and sign-off without the function checks, then the function checks
       after the test patch
     - every check passes; 74 cells added, none moved, resized or removed, 116 nets rerouted
   * - the test patch's bench on eight broken copies of the patched RTL
     - each copy fails at least the ``chunks_peak`` run
   * - TR-1, the root net of both releases' tops
     - the cause of the trunk's 8 ps
   * - SO-11, ``make -k all signoff`` from a fresh clone of 5115769
     - SIGNOFF PASS on msc_part and msc_top_eco, both modes, every check (frozen 7 of 7, ECO targets 9 of 9 goals).
       Own checks: scan shift (9 chains of the ECO'd top), hold buffers, the four-state reset check of both netlists,
       the chain check, the read-back, both slack correlations (13.0 and 21.3 ps), flat setup and hold, and every
       target but the trunk pass; the trunk (150.7 ps), the boundary rule and the capacitance correlation miss.
       Release 1.3's top and the partition were rebuilt byte for byte (final DEF against SO-10), and the ECO'd top
       equals EC-1's.
   * - CI, ``.ci/run`` from a fresh clone of 5115769 with an empty HOME
     - passed in 12 min 21 s, beside SO-11

=====================================  ===============================  ===============================
figure (SO-11)                         release 1.3's top (SO-10)        ECO'd top
=====================================  ===============================  ===============================
setup / hold slack, sign-off           +78.7 / +13.6 ps                 +78.7 / +13.6 ps
cells, synthesized / placed            24,568 / 32,904                  24,849 / 32,978; block 103,886
power, sign-off                        95.06 mW                         95.07 mW
hold buffers, shift / functional       233 / 758                        233 / 758
frozen check, ECO targets              \-                               7 of 7; 74 added, 0 removed,
                                                                        resized or moved, 116 nets
                                                                        rerouted
new flops' clock (leaf of              \-                               SS 364.9 to 365.9 ps, FF 245.0
``u_regs.ack_core_q``, late)                                            to 246.0 ps (the flop: 364.3,
                                                                        244.3 ps)
capacitance correlation                11.9% (missed)                   12.0% (missed)
slack correlation                      21.7 ps                          21.3 ps
trunk at the partition pins, SS        144.0 to 150.7 ps (missed)       144.0 to 150.7 ps (missed)
boundary registers, flat timing        46.5 ps SS, 54.0 ps FF (missed)  46.5 ps SS, 54.0 ps FF (missed)
coverage, mutants                      100% / 100%, 30/30 and 20/20     100% / 100%, 30/30 and 20/20
=====================================  ===============================  ===============================

The partition's figures are release 1.3's (SO-11 rebuilt its layout byte for byte): setup +90.6 ps, hold +13.6 ps,
17,727 placed cells, 20.54 mW. The top's slack correlation compares its extraction with the post-CTS estimate of
release 1.3's layout, which the ECO keeps and which no other layout gives.

Open items
----------

* Trunk budget: the west partitions' clock pins at 150.7 ps at SS against 150 ps. TR-1 found the cause in release
  1.3's clock plan: the north-tree feeds load the ``clk_core`` pin net beside the root, and the root's west leg moved
  beside the VDD strap. The trunk's rule is not routed in either release. The ECO keeps the clock tree, so the fix
  waits for a release that changes the clock plan.
* Boundary rule of flat timing: 46.5 ps at SS and 54.0 ps at FF against 30 ps, as in release 1.3.
* Capacitance correlation: 10.2% (partition) and 12.0% (top) against 5%.
* The ECO's routed repair had nothing to mend, so its path with held start cells is not yet exercised.
* An extra mutant draw (seed 7) on the patched RTL left four survivors in release 1.3's logic; the judged draw
  caught all.
* Release 1.3's open weaknesses stand: groups of one in the clustering (R32) and the top's ``u_ingress`` endpoints.

Release 1.3
===========

Release 1.3 is commit b5996b80d5e288b97c1b86a1b269bd2a0dc62eb1. The whole sign-off run SO-10 was made from a fresh clone of it,
and every figure below comes from that run. The commits after it change documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on both levels in SO-10, and both slack
correlations are within their target. Three of the project's own checks miss: the capacitance correlation at both
levels, the boundary rule of flat timing and, new in this release, the top's trunk budget by 0.7 ps.

What changed and why
--------------------

* The placement and clock-tree estimate. Release 1.2 priced every wire before global routing with the extraction
  rules' capacitance at 75% neighbouring tracks, about 20% above what extraction found per net, and the top's
  post-CTS slack read 20.1 ps pessimistic. ``make fit-estimate`` fits each layer's capacitance per micron of
  estimated length to extraction of release 1.2's layouts, on every signal net, and ``set_wire_rc -signal`` takes the
  fitted values in each direction from synthesis to the repair after the clock tree. The resistance stays with the
  rules, since the fitted resistances differ by 13 to 95% between the levels. Clock nets stay priced by the layers'
  values fitted to global routes, which did as well as a clock-only fit (commit 2855339, ``doc/correlation.rst``).
* The top's clock plan. On the new placement the partition queues sit in the north strip over P1 and P2, and the
  centre tree's long branches spread the top's port registers over 72.8 ps. Two local trees with taps in that strip
  take them. The spill SRAMs' clock buffers hang on the centre tree and count as registers in its balance, which had
  left them 25 to 45 ps late and put 521 of release 1.2's 1,002 functional hold buffers on the SRAM writes (commit
  b5996b8, runs EF-1 to EF-12 in ``runs/estimate-fit.rst``, design review R36 and R37).
* The sign-off excerpt lists the worst paths of each whole report (commit 075344e), and release 1.2's figures were
  corrected (below).

The RTL, the constraints, the floorplans and the partition's flow scripts are unchanged. Both levels are new layouts
from synthesis on. No global routing overflowed.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - SO-9, release 1.2's layouts built again and signed off (commit 075344e)
     - every SO-8 figure repeated; the corrected excerpts
   * - EF-1 to EF-12, both levels or the top from its clock stage in scratch folders
     - the fit's effect with release 1.2's clock plan and eleven clock plans on the new placement
   * - SO-10, ``make -k signoff`` from a fresh clone of b5996b8
     - SIGNOFF PASS on msc_part and msc_top, both modes, every check. Own checks: scan shift, hold buffers, both
       slack correlations (13.0 and 21.7 ps), flat setup and hold, the read-back and every target but the trunk
       pass; the trunk (150.7 ps), the boundary rule and the capacitance correlation miss.
   * - ``make estimate-error`` on SO-10's layouts
     - the fit out of sample: 15.8% and 17.0% against 15.3% and 17.3% where it was made
   * - CI, ``.ci/run`` from a fresh clone of b5996b8 with an empty HOME
     - passed in 9 min 13 s

=====================================  =============================  ===============================
figure (SO-10)                         msc_part                       msc_top
=====================================  =============================  ===============================
setup / hold slack, sign-off           +90.6 / +13.6 ps               +78.7 / +13.6 ps
placed cells, besides taps and fill    17,727                         32,904; block 103,812
power, sign-off                        20.54 mW                       95.06 mW
hold buffers, shift / functional       124 / 569                      233 / 758
SLVT share                             0.0%                           2.4%; block 0.8%
placement estimate error, signal nets  15.8% (fitted on SO-8: 15.3%)  17.0% (17.3%)
capacitance correlation                10.2% (missed)                 11.9% (missed)
slack correlation                      13.0 ps                        21.7 ps
port registers, clk_core, SS           173.4 to 195.5 ps              336.6 to 354.9 ps
trunk at the partition pins, SS        \-                             144.0 to 150.7 ps (missed)
boundary registers, flat timing        \-                             46.5 ps SS, 54.0 ps FF (missed)
=====================================  =============================  ===============================

The fitted estimates recovered little area or power. The partition lost its SLVT cells but gained 1.1% of cell area,
and the top gained 349 cells for 0.1% less area; sign-off power is within 0.3% of release 1.2's at both levels. The
setup slack at sign-off grew by 22 ps (partition) and 29 ps (top). ``runs/estimate-fit.rst`` has the full
before-and-after table.

Open items
----------

* Trunk budget: the west partitions' clock pins at 150.7 ps at SS against 150 ps (136.8 to 142.7 ps in release 1.2).
  The spine's route is unchanged, but its wire from the root to the west spine buffer is 8 ps slower; the cause was
  not found after two attempts.
* Boundary rule of flat timing: 46.5 ps at SS and 54.0 ps at FF against 30 ps (37.3 and 36.6 ps in release 1.2). The
  top's trees still speed up more from SS to FF than the partitions' port registers, and the centre tree reaches its
  registers 30 ps before the partitions' latest one at FF in the clock stage.
* Capacitance correlation: 10.2% and 11.9% against 5% (10.7% and 12.2% in release 1.2).
* The clustering still forms groups of one (design review R32, measured again), and the north tree over P1 takes 4
  registers of the south strip, 33 ps early.
* The top's ``u_ingress`` endpoints read 41.6 ps worse extracted than after the tree, though the level's mean is
  within target.

Release 1.2
===========

Release 1.2 is commit 8f49f78aa95b6c540acd0685d45a5cee0ded3e5c. The whole sign-off run SO-8 was made from a fresh clone of it, and every
figure below comes from that run. The commits after it change documents and run records only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on both levels in SO-8. The top's slack correlation is within its target again. Two of the
project's own checks still miss: the capacitance correlation at both levels and the boundary rule of flat timing.

What changed and why
--------------------

* The top's clock plan. In release 1.1 the partition's new views moved the top's timing-driven placement, and the
  tree builder, which chose each local tree's depth from its sinks' places, made the west tree one level deeper. It
  came 40 ps late, the worst setup paths after the tree started on it, and the boundary rule and the slack
  correlation failed. The clock script now sets each local tree's tap, levels and leaf clustering: every register
  lies a fixed number of cells below its tap (centre four, west three, ``clk_reg`` two), the tree is balanced by drive
  strength at SS and FF together, and each tree's line is sized to meet the partitions' latest register at both
  corners (commit 8f49f78). Built on release 1.0's views and on 1.1's, every tree keeps its levels. Runs CP-1 to CP-7
  in ``runs/clock-plan.rst``; the changed plan was reviewed again (doc/design_review.rst, R28 to R35).
* The routed ECO repairs only the nets that break a slew, capacitance or fanout limit. A free repair on the new top
  buffered 521 further nets and lost 125 ps of setup (commit 0cafd7b).
* The stage logs say what each clock figure covers (commit 0cafd7b).

The RTL, the constraints, the partition's layout and views and the top's floorplan and placement scripts are
unchanged. The partition's DEF, database, GDS and Liberty views are those of release 1.1, byte for byte. The top is a
new layout from its clock tree on.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - CP-1 to CP-7, the top's flow or its clock stage in scratch folders
     - the cause of release 1.1's deeper west tree, the clock plan and its candidates, the trees on both view sets
   * - SO-8, ``make -k signoff`` from a fresh clone of 8f49f78
     - SIGNOFF PASS on msc_part and msc_top, both modes, every check. Own checks: targets, scan shift, hold buffers, both slack correlations (26.0 and 23.6 ps), flat setup and hold and the read-back pass; the boundary rule of flat timing and the capacitance correlation miss.
   * - CI, ``.ci/run`` from a fresh clone of 8f49f78 with an empty HOME
     - passed in 15 min 19 s

=========================================  ======================  ======================
figure (SO-8)                              msc_part                msc_top
=========================================  ======================  ======================
setup / hold slack, sign-off               +68.8 / +9.1 ps         +49.9 / +11.1 ps
capacitance correlation                    10.7% (missed)          12.2% (missed)
slack correlation                          26.0 ps                 23.6 ps
trunk at the partition pins, SS            \-                      136.8 to 142.7 ps
boundary registers, flat timing            \-                      37.3 ps SS, 36.6 ps FF
                                                                   (missed)
=========================================  ======================  ======================

Correction
----------

The top's sign-off slack was first given as +98.9 ps setup at SS and +13.9 ps hold at FF. Those were the first paths
of each report's first path group, because the excerpt script took the first three paths of a report rather than
the three worst. SO-8's report gives +49.9 ps setup (``u_part3/events[2]`` to ``u_regs.events_q[17]``) and +11.1 ps
hold (``scan_in[8]`` to ``u_regs.reg_rdata[14]``), as ``runs/signoff.csv`` records. The excerpt now takes the worst
paths of the whole report (commit 075344e). The README's rows that did not name SO-8 still gave SO-7's figures for a
top that is a new layout from its clock tree on. From SO-8 they are: 32,555 placed cells at the top and 103,463 in
the block, flat timing SS +57.0 / +32.7 ps and FF +312.4 / +11.1 ps, IR drop 1.00% at the top and 1.15% with the
partition, top port-register skew 20.8 ps, and the top's hold buffers 259 on scan shift paths and 1,002 on
functional paths (229 and 407 in release 1.1). Run SO-9 built release 1.2's layouts again from commit 075344e and
repeated each of these figures.

Open items
----------

* Boundary rule of flat timing: 37.3 ps at SS and 36.6 ps at FF against 30 ps (release 1.0 36.5 ps at SS, release 1.1 64.4 and 50.2
  ps). The top's trees speed up more from SS to FF than the partitions' port registers, so the top's boundary
  registers come after the partitions' at SS and before them at FF, and each side spreads by about 20 ps.
* Capacitance correlation: 10.7% and 12.2% against 5% (release 1.1: 10.7% and 11.9%). The top's figure is 0.3 points worse on
  its new layout.
* The top's slack correlation passes at 23.6 ps, but the placement estimate remains about 20 ps pessimistic. A
  fitted ``set_wire_rc`` for the estimate after the clock tree was measured (7.2 ps on release 1.1's top) and not
  applied (doc/correlation.rst).
* The west tree's latency below its tap differs by 13.6 ps between the two view sets, because one level-1 group on
  release 1.0's placement mixes a lone strip register with part of the column (R32).

Release 1.1
===========

Release 1.1 is commit a6ed351cd49843fb30bb1d69413c691e6e345d94. The whole sign-off run SO-7 was made from a fresh
clone of it, and every figure below comes from that run. The commits after it change documents and run records
only.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on both levels in SO-7, and the partition's
timing views now match flat timing at every port. Three of the project's own checks miss: the capacitance
correlation at both levels, the boundary rule of flat timing, and the top's slack correlation.

What changed and why
--------------------

* The partition's timing views. Release 1.0's slow view was 7.53 ps optimistic at ``rsp_credit``'s setup and 12.69
  ps pessimistic at ``spill_rsp_data[67]``'s hold. The first came from the router's timing-model writer, which leaves
  out the FAx1 arc from CON to SN in the credit counters; the second from the router timing a gate's inputs that
  carry one net as switching together, where sign-off's timer takes each alone. The views stage now times inputs
  one by one and times again the check tables of ports whose worst path takes an output-to-output arc (commit
  db33bc5). Runs VP-1 to VP-6 in ``runs/view-port-timing.rst``.
* The routed ECO of both levels times the design on an openroad extraction of the routed layout, made as
  sign-off's is, in place of the router's own (commit fc6b61f). On the new views the top was laid out again, and
  SO-6 found a hold miss of 9.8 ps at FF that the router's extraction had hidden.
* A parallel ``make`` from an empty build now finds the hand-off constraint rules (commit f0dbe8f), the sign-off
  excerpt is written also for a failing run (commit a6ed351), and the read-back gives the mean error per port group
  and every port's figures (commit 83135f0).

The RTL, the constraints, the partition's layout and the top's floorplan scripts are unchanged. The partition's
DEF, database and GDS are those of release 1.0, byte for byte; its Liberty views differ. The top is a new layout.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - VP-1 to VP-6, timing sessions on release 1.0's hand-off netlist and SPEF
     - the two causes of the view errors, each fix shown alone and together
   * - SO-6, ``make -k signoff`` from a fresh clone of 83135f0
     - partition SIGNOFF PASS and views within tolerance; top SIGNOFF FAIL, hold at FF -9.8 ps on one scan hop
   * - SO-7, ``make -k signoff`` from a fresh clone of a6ed351
     - SIGNOFF PASS on msc_part and msc_top, both modes, every check. Own checks: targets, scan shift, hold buffers,
       netlist reset checks, the partition's slack correlation, block inputs and the views' port timing pass; the
       boundary rule of flat timing, the capacitance correlation and the top's slack correlation miss.
   * - CI, ``.ci/run`` from a fresh clone of a6ed351 with an empty HOME
     - passed in 17 min 54 s, beside other runs: lock, design, bench, coverage, mutants, rules and their broken
       copies, unit benches, reset check, partition flow through placement with the floorplan check and its broken
       copies, equivalence of the placed netlist (proved), early checks of both levels. A first try with an emptied
       environment stopped at the technology set-up, because the kit's path variable was gone; that was the way it
       was started, not the CI script.

=========================================  ======================  ======================
figure (SO-7)                              msc_part                msc_top
=========================================  ======================  ======================
setup / hold slack, sign-off               +68.8 / +9.1 ps         +104.4 / +14.2 ps
placed cells                               17,767                  31,773; block 102,841
static IR drop, worst rail                 0.15%                   1.05%; 1.21% together
clock insertion at the budgets             177.6 to 198.6 ps       trunk 138.7 to 145.1 ps
views against flat timing, worst port      SS 1.84, FF 1.49 ps     \-
capacitance correlation                    10.7% (missed)          11.9% (missed)
slack correlation                          26.0 ps                 33.7 ps (missed)
flat timing, setup / hold                  \-                      SS +68.8 / +34.9 ps,
                                                                   FF +312.7 / +13.4 ps
boundary registers, flat timing            \-                      64.4 ps SS, 50.2 ps FF
                                                                   (missed)
=========================================  ======================  ======================

What was not run
----------------

* ``make all`` in SO-7 beyond what ``make signoff`` builds; the hand-off folders were built by the read-back.
* The flow's own LVS (``make lvs`` fails as installed); LVS and DRC are the sign-off command's.
* Gate-level simulation with delays.
* No attempt was made on the top's slack correlation or the deeper west tree in this release.

Open items
----------

==========================  ================================  ===============================================
item                        best figure (limit)               cause
==========================  ================================  ===============================================
capacitance correlation     10.7% and 11.8% in SO-4; 10.7%    each net's coupling to its neighbours, which a
                            and 11.9% in SO-7 (5%)            per-layer value cannot follow; three attempts
                                                              in doc/correlation.rst
flat timing boundary rule   34.2 ps with the trunk missed;    the top's west column registers arrive late
                            36.5 ps in SO-4; 64.4 ps SS and   against the partitions' port registers; in the
                            50.2 ps FF in SO-7 (30 ps)        new top the west tree is one level deeper; five
                                                              attempts in runs/clock-insertion.rst
slack correlation, top      27.5 ps in SO-4; 33.7 ps in       the post-CTS estimate prices the spill
                            SO-7 (30 ps)                      pointer logic's long nets 39 ps pessimistically,
                                                              and the new top has most worst endpoints there;
                                                              no attempt yet
==========================  ================================  ===============================================

Release 1.0
===========

Release 1.0 of Pompeianred-MSC is commit 9dd2d24dfc51364c291bb3547cc4c0cf2b68f98a. Its build files are those of
commit ef895a18b9133f008a0766271af52ecc39ea0df9, on which the whole sign-off run SO-4 was made from a fresh clone;
the commits after it change documents, run records and the way the sign-off excerpts name their commit.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on both levels in run SO-4, but three of the
project's own checks miss: the capacitance correlation at both levels, the boundary rule of flat timing, and the
partition view's port timing at two ports. Each stands in ``signoff/pending`` with its best figure and cause. The
first two had three or more attempts each; the view's error was found at the end of this work and not attempted.

Contents
--------

* The RTL (``rtl/``), its testbench and reference model (``tb/``), unit benches, the four-state reset check, the
  chunk-order checkers and the protocol models.
* Constraints by mode (``constraints/``): the flow's file and the function and scan shift modes of each level.
* The flow library: technology set-up, synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO
  and finishing scripts for ``msc_part`` and ``msc_top`` (``flow/``, ``tools/``), driven by make.
* The sign-off configuration with the specification's locked limits (``signoff/``).
* Documents: the plan (``doc/spec.rst``), the interface, the design review, the flow library and technology
  set-up, the correlation tables, and the integration notes.
* Hand-off views, built by ``make handoff`` into ``build/handoff/LEVEL``: GDS, LEF, Liberty at SS, TT and FF, the
  final netlist with and without physical cells, SPEF per corner, the SDC of each mode and a manifest. They are not
  committed.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - SO-4, ``make -k signoff`` from a fresh clone of ef895a1
     - SIGNOFF PASS on msc_part and msc_top, both modes, every check. Own checks: targets, scan shift, hold buffers,
       netlist reset checks, slack correlation and block inputs pass; the boundary rule of flat timing, the
       capacitance correlation and the view's port timing miss.
   * - SO-5, ``make -k all signoff`` from a fresh clone of d4fa1cd
     - SIGNOFF PASS at both levels; every sign-off figure and own check equal to SO-4's.
   * - CI, ``.ci/run`` from a fresh clone of 8b2e209 with an empty HOME
     - passed in 10 min 46 s, run beside a sign-off run: lock, design, bench, coverage, mutants, rules, unit benches, reset check, partition flow
       through placement with the floorplan check, equivalence of the placed netlist, early checks. Its build files
       differ from ef895a1 only after placement (the lockup clock buffer).

The figures of the release are those of SO-4, in the README's table, ``runs/clean-signoff.rst``,
``runs/signoff/`` and ``runs/signoff.csv``. The main ones:

=========================================  ======================  ======================
figure                                     msc_part                msc_top
=========================================  ======================  ======================
setup / hold slack, sign-off               +68.8 / +9.1 ps         +113.7 / +13.6 ps
placed cells                               17,767                  32,385; block 103,453
static IR drop, worst rail                 0.15%                   1.04%; 1.20% together
clock insertion at the budgets             177.6 to 198.6 ps       trunk 137.3 to 145.4 ps
capacitance correlation                    10.7% (missed)          11.8% (missed)
slack correlation                          26.0 ps                 27.5 ps
flat timing, setup / hold                  \-                      SS +68.8 / +33.1 ps,
                                                                   FF +317.4 / +13.4 ps
boundary registers, flat timing            \-                      36.5 ps SS, 36.4 ps FF
                                                                   (missed)
=========================================  ======================  ======================

What was not run
----------------

* CI on ef895a1 itself; the lockup clock buffer changed after the CI run, which stops at placement and does not
  reach the clock tree.
* The flow's own LVS (``make lvs`` fails as installed); LVS and DRC are the sign-off command's.
* Gate-level simulation with delays; the sign-off command's gate-level runs and the project's netlist checks run
  without them.

Open items
----------

==========================  ================================  ===============================================
item                        best figure (limit)               cause
==========================  ================================  ===============================================
capacitance correlation     10.7% and 11.8% (5%)              each net's coupling to its neighbours, which a
                                                              per-layer value cannot follow; three attempts
                                                              in doc/correlation.rst
flat timing boundary rule   36.5 ps SS, 36.4 ps FF (30 ps);   the top's west column and the strip registers
                            34.2 ps with the trunk missed     near partition 0 arrive late against the
                                                              partitions' port registers; five attempts in
                                                              runs/clock-insertion.rst
partition view port timing  12.7 ps hold (pessimistic),       the written timing view differs from flat timing
                            7.5 ps setup (optimistic);        of the same netlist at two ports; not found
                            6 and 5 ps
==========================  ================================  ===============================================

Known limits of the design that are not misses: NOFIT answers, the encoder's measured gap (review finding R14), and
the south merge's wait bound are described in the integration notes.
