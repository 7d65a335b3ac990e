=====================
Design review
=====================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. Each finding was shown with a failing case. A second reading of the plan and the requirements added R14 to
R18; nothing was run for those findings, and each was checked against the design as it stood. The table gives the
failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named
by their ``+test=`` plusarg. R28 to R35 come from a review of the top's clock plan of release 1.2 by one reviewer who
had only the requirements and the changed plan, and worked its cases from the kit's Liberty with assumed wire RC. R36
and R37 come from tracing release 1.2's hold buffers and the top's clock on the placement of release 1.3
(``runs/estimate-fit.rst``). R38 to R46 come from a review of revision 2 and its ECO plan (specification, section
Revision 2) by one reviewer who had only the requirements and that plan, before the patch was written. R47 to R56 come
from a review of release 1.5's clock plan (specification, sections Clock trees, Budgets and Clock budgets, and RTL
freeze) by one reviewer who had only the requirements and those sections, before the layout runs of the release. R66 to R76 come from a review of release 1.7's spare cells and
hold plan (specification, sections Spare cells, Clock trees and SRAM clocks) by one reviewer who had only the
requirements and those sections, before the layout runs of the release. R77 to R82 come from a review of the exact
encoder (specification, sections Encoding rule, Update engine, the floorplan's utilization and Budgets) by one
reviewer who had only the requirements and those sections, after the first unit benches and before the release's
layout runs. The reviewer checked the rule and the search against an exact search of the slot format on 24,200
random mappings (6,921 fitting, 119 of them needing runs of exceptions alone) and on hand-built cases, and found no
mismatch.
The SLVT trunk and line buffers and the cap on the lines' first buffers came later, from the trial builds of run
record CB-2, and were not reviewed then. R57 is a defect that the bench found, not a review finding. R58 to R65 come
from a review of release 1.6's clock plan (specification, sections Clock trees, Budgets and Clock budgets, with the
SLVT trunk and line buffers and the caps on the first buffers) by one reviewer who had only the requirements and those
sections, before the layout runs of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The spill area is full, which is a normal state with 512 chunks for 1,024 slots. An engine that replaces a
       chunk waits for an allocation that never comes, and its ordered channel blocks lookups, the queue,
       ``ftl_req_ready`` and then every engine.
     - serious
     - Every allocation is answered at once, with a chunk or none. Eight chunks are kept for engines that replace a
       chunk. A first spill with no free chunk is answered NOFIT with cause 1 and counted.
     - bench ``spill_full``; chunk model in ``make model``
   * - R2
     - 64 back-to-back lookups of one spilled segment in one partition. A 4-entry side queue against a 5 to 6 cycle
       spill round trip gives at most 4 lookups in 5 cycles.
     - serious
     - Side queue of 8. A lookup's spill read returns only the matching exception.
     - bench ``spill_stream`` (accept interval)
   * - R3
     - Update offset 63 of a one-run segment with two exceptions. The continuation flag reads a 65th entry that does
       not exist.
     - minor
     - The continuation flag is false at offset 63 (and at 62 for the look-ahead of two).
     - directed case in tests/cases/, bench ``cases``
   * - R4
     - A lookup miss followed by a hit on one partition: the hit leaves south before the miss leaves north.
     - minor
     - Order is stated per port; order between the ports is free.
     - bench order checker, every run
   * - R5
     - Allocations from P0 and P1 granted in successive cycles both get chunk 17 when the next-free pointer comes from
       the bitmap register.
     - minor
     - The pointer is computed from the bitmap's next state.
     - directed case in tests/cases/, bench ``cases``
   * - R6
     - Free bitmap, slot-valid flops and credit counters sit behind clock gates whose enables never fire in reset, so
       they keep random power-up values.
     - serious
     - Every clock gate's enable includes the synchronous reset.
     - bench ``reset`` from random start states; four-state simulation
   * - R7
     - Synchronous reset synchronisers leave the handshake outputs live for two to four cycles after the pin falls,
       and random at power-up.
     - serious
     - The reset synchroniser's gate output forces the handshake outputs low from the pin's fall; the path has a
       bounded delay with its reason.
     - bench ``reset``, every handshake output in each cycle
   * - R8
     - Two updates of one slot: the second blocks an in-order change queue while an engine idles, the queues fill
       and ``ftl_req_ready`` stops all partitions for about 136 cycles.
     - serious
     - The partition splits lookups from changes at its input; the update queue dispatches the oldest change whose
       slot is free.
     - bench ``same_slot``; pipeline model in ``make model``
   * - R9
     - A lookup stream to one partition: a 5-cycle credit loop against 4 entries runs at 4 requests in 5 cycles.
     - serious
     - The credit is taken when a request moves into its queue, and the ingress holds a 2-entry skid; the loop is 3
       cycles.
     - bench ``single_part`` and the workload's ``lookup_interval_cycles``
   * - R10
     - The south strip carries about 515 east-west wires into 510 tracks of a 14 um strip, while the north strip uses
       a quarter of its tracks.
     - serious
     - Strips sized apart (north 10 um, south 16 um); chunk data moves in 64-bit beats and lookup reads return only
       the matching exception.
     - first top global route: overflow and strip usage in runs/
   * - R11
     - An IR split of 1.0% partition and 2.0% top, while the top grid carries the whole block's current.
     - minor
     - 0.75% partition, 2.25% top, the top fed at stated points on its M9 straps.
     - sign-off ir at both levels
   * - R12
     - Scan chain 8 holds only the ``clk_reg`` flops, so a 5% balance rule over nine chains fails at once.
     - minor
     - The 5% rule applies to the eight core chains; chain 8 is short.
     - floorplan and scan check script
   * - R13
     - A segment overflows at offset 60 and is stored incompressible with partial fields; a later update decodes and
       writes them, and offsets 61 to 63 return predicted addresses.
     - serious
     - Superseded by R15: an update that does not fit is not applied, so no slot is ever incompressible.
     - bench ``overflow``: overflow, update, lookups of every offset
   * - R14
     - INSTALL at PPA 1000, then updates of pages 10-11 and 20-21. The plan's greedy rule opens runs for both pairs,
       runs out of runs and overflows at offset 29, although one run with four exceptions fits.
     - serious
     - The encoder searches every encoding of the slot format and takes the one that the encoding rule names, so an
       update is refused only when none fits.
     - directed cases, bench ``cases``; bench ``encoder_search`` against an exact fit search; encoder unit bench;
       ``make encoder-gap``
   * - R15
     - Only reserved chunks are free and an update creates a third exception. The plan stores the slot as
       incompressible, losing 63 mappings that exist nowhere else.
     - serious
     - An update that does not fit, or gets no chunk, is answered NOFIT and changes nothing.
     - bench ``spill_full`` and ``overflow``
   * - R16
     - The register-port reset falls just before a ``clk_reg`` edge and reaches some address flops but not the
       request flop, so a half-cleared write crosses into the core.
     - serious
     - The asynchronous assertion only gates the outputs. Internal resets come from a copy whose assertion and release
       both pass through clocked flops; the minimum reset length covers it.
     - bench ``reset`` (reset in each cycle of a register transfer)
   * - R17
     - A counter read is acknowledged with cleared data because the acknowledge leaves its synchroniser one
       ``clk_reg`` edge before the core's reset state does.
     - serious
     - A ``clk_reg`` reset synchroniser set by ``rst_core_n`` holds ``reg_ack`` low; the pending access is performed
       again after the core reset.
     - bench ``reset`` (core reset in each cycle of a register transfer)
   * - R18
     - The FTL holds ``ftl_rsp_ready`` low and sends illegal requests. They need no partition credit, so the stated
       ready rule keeps ``ftl_req_ready`` high and a response is lost.
     - serious
     - ``ftl_req_ready`` also falls while the held request is an error whose response cannot be buffered.
     - bench ``backpressure``
   * - R19
     - The plan places each partition queue in the 10 um north strip above its partition. Held there, the first top
       placement overflowed global routing by 79,519 tracks with a worst slack of -668 ps, because the queues' 93-bit
       entries fan out to the ingress at the centre and back.
     - serious
     - The queues are placed freely by the placer, which puts them near the centre; the north strip then carries the
       partitions' request links.
     - first top placement in runs/; top global route overflow in every later run
   * - R20
     - The top's tree reaches the west column, 270 um from the clock pin, and every top register is balanced to it
       (356 to 370 ps). The partition pins must then wait about 200 ps for their registers to meet the top's,
       against the trunk's 150. Split apart, a local tree that comes out late on its own breaks the 30 ps rule at
       the boundary: the partitions' event registers to ``u_regs.events_q`` in the west column, 42 to 58 ps.
     - serious
     - The trunk is laid out from the floorplan: a root beside the clock pin, one stage along the south strip to a
       fork midway between each pair of partition pins, equal branches, double width and spacing. The top's
       registers hang on local trees in the centre and the west column, each padded to the latest register of the
       partition's view. The partition's gates are the strongest low-threshold size, so no buffer stands below
       them ahead of the leaf buffers.
     - runs R7 and R8 (clock-insertion.rst): ``make check-targets-part``, ``make check-targets-top``,
       ``make flat-timing``
   * - R21
     - Review of the changed clock plan. The west tree is fed from the clock pin over about 270 um through a BUFx4,
       and its tap at x 30 um lies over partition 0. Its wire delay does not scale from SS to FF, and its path shares
       only the pin with the partitions, so the west column's registers land late against the partitions' port
       registers at both corners.
     - serious
     - Not fixed. Measured in flat timing: the west column and the strip registers near P0 at 355 to 366 ps, the
       partitions' port registers at 316 to 342 ps, boundary pairs up to 58.3 ps apart at SS and 49.7 ps at FF. A tap
       in the west column fed from the west fork came out at 438 ps (worse). Listed as pending
       (``flat_timing_boundary``).
     - ``make flat-timing``; runs/clock-insertion.rst
   * - R22
     - Review of the changed clock plan. With 5% OCV on about 277 ps of unshared tree on each side, the 30 ps rule
       leaves 2.3 ps for real mismatch, and the local trees are padded to the latest register of the view rather than
       to the mean of the port registers that the rule compares.
     - moderate
     - The rule is checked on nominal late arrivals, as in the plan. Padding the partition pins to the port registers'
       arrival brought the worst pair to 34.2 ps at SS, but the trunk then reached 179 ps; the trunk budget was kept
       and the rule stays pending with R21.
     - ``make flat-timing``; runs/clock-insertion.rst
   * - R23
     - Review of the changed clock plan. From the kit's figures the root, one spine stage and a fork add up to 149 to
       177 ps, over the trunk's 150 ps.
     - moderate
     - No change. Extracted, the partition pins are reached at 136.9 to 143.2 ps at SS and 94.6 to 100.3 ps at FF.
     - ``make check-targets-top`` (trunk_slow, trunk_fast)
   * - R24
     - Review of the changed clock plan. A scan hop from a partition to the top or to the next partition carries
       the skew between two trees that neither partition's own run sees, and needs 35 to 40 ps of hold at FF.
     - moderate
     - Chains are stitched again by clock leaf after the tree, and the top puts a lockup latch (DLLx1, transparent
       while its clock is low) after each scan output of partitions 0 to 2 and before each scan input of partition 2,
       32 in all.
     - ``make check-chains-top``, ``make scan-shift-top``; runs/scan-chains.rst
   * - R25
     - Review of the changed clock plan. The top's port registers are padded to about 340 ps, and the port delays
       count from that arrival, so the chip must bring its own registers to the same arrival.
     - moderate
     - No change in the block. The insertion at the top's port registers (343.8 to 357.4 ps at SS, 202.9 to 215.7 ps at
       FF) is given in the integration notes for the chip's clock balance.
     - ``make check-targets-top`` (port_clocks); doc/integration.rst
   * - R26
     - Review of the changed clock plan. Fork places of x 117 and 487 um are the pair midpoints only without channels,
       so the branches would differ.
     - minor
     - No fault in the layout: each fork's place is computed from the two pins' positions, and the four pins arrive
       within 6.3 ps of each other at SS.
     - ``make check-targets-top`` (trunk_slow)
   * - R27
     - Review of the changed clock plan. ICGx8DC has 5.75 fF of clock input, against 2.13 fF for ICGx5, which loads
       the tree above the gates.
     - minor
     - Kept. With ICGx4 the partition's port registers came at up to 211 ps; with ICGx8DC at 174.9 to 199.3 ps, within
       the 200 ps budget.
     - ``make check-targets-part`` (port_clocks); runs/partition-back-end.rst, runs/clock-insertion.rst
   * - R28
     - Review of the clock plan of release 1.2. The balance can only slow a tree, and from the kit's RVT figures with
       20 ohm/um wires the centre tree's farthest register comes 33 to 153 ps after the partitions' latest register.
     - serious
     - Measured with the LVT clock cells that the set-up uses: after its line's first buffer is sized, the centre tree
       reaches its registers at 347.6 ps against 344.8 ps at SS, and the west tree at 338.7 ps. Neither tree is late.
       The first buffer is sized to meet both corners, and a late tree gets a stronger one.
     - clock stage log (``tree registers at``); runs/clock-plan.rst, CP-3
   * - R29
     - Review of the clock plan of release 1.2. Long tree nets balanced with cell delay at SS drift at FF, because
       wire delay does not speed up and the small cells that balance it do.
     - serious
     - Confirmed and partly fixed. The balance is struck at SS and FF together. The top's trees still speed up more
       than the partitions' port registers (FF over SS 0.60 against 0.66), and the boundary rule misses at 37.3 ps
       (SS) and 36.6 ps (FF). Listed as pending (``flat_timing_boundary``).
     - ``make flat-timing``; runs/clock-plan.rst
   * - R30
     - Review of the clock plan of release 1.2. A slew cap checked at the registers alone does not see the clock pins
       of gates and buffers, so a downsized level buffer breaks sign-off's 60 ps at TT on the gates.
     - moderate
     - The 70 ps cap at SS now applies to every clock pin below the cell being sized.
     - sign-off ``clocks`` (SO-8)
   * - R31
     - Review of the clock plan of release 1.2. HB4xp67 has unequal edges (98 ps rise, 121 ps fall at SS) and is not
       on the set-up's clock list.
     - moderate
     - HB cells and BUFx3 were dropped. Buffers come from the set-up's clock list alone.
     - ``make check-targets-top`` (clock_cells); runs/clock-plan.rst, CP-1 and CP-3
   * - R32
     - Review of the clock plan of release 1.2. A lone register more than 60 um from other gates forms a group of one,
       which no size can slow enough, and a 2 um move decides whether it joins a group.
     - moderate
     - Not fixed. The west tree's lone strip registers arrive up to 28 ps before its bulk, and on release 1.0's
       placement a mixed group moved the west tree's latency below the tap by 13.6 ps. Measured again on release
       1.3's layout (SO-10, mean SS arrival at the clock pins below each level buffer, gates included, extracted):
       six level buffers drive a single load. The west tree's two (7 registers in the west column and 2 in the north
       strip over P0) come 1 to 10 ps before its other groups, and the centre tree's lone register 13 ps before its
       earliest group. The north tree over P1 also takes 4 registers of the south strip, whose group comes 33 ps
       before the tree's others. The row stands: the clustering still forms groups of one, and the 4 south strip
       registers come from the nearest-tap rule, which a strip-only rule (EF-11) traded for a 40.6 ps port-register
       spread. The view sensitivity was not measured again.
     - runs/clock-plan.rst, CP-3 and CP-7; runs/estimate-fit.rst
   * - R33
     - Review of the clock plan of release 1.2. One BUFx4 pad adds about 40 ps, so a tree 33 ps early can end 30 ps
       late.
     - moderate
     - No change. No tree needed padding in CP-3, CP-7 or SO-8. The clock stage prints the pads and the arrival.
     - clock stage log (``buffers of padding``)
   * - R34
     - Review of the clock plan of release 1.2. The nearest-tap rule splits the strip over P1 at x 153.5 um, and the
       plan gave that strip to the centre tree.
     - minor
     - The plan now states the split. All gates over P1 lie east of it and hang on the centre tree. In release 1.3
       the north tree over P1 takes the strip.
     - clock stage log (``tree of clk_core``)
   * - R35
     - Review of the clock plan of release 1.2. With RVT trunk cells the trunk reaches the partitions at 164 ps.
     - minor
     - No change. The trunk uses LVT cells and reaches the partition pins at 136.8 to 142.7 ps at SS, extracted
       (SO-8), and at 144.0 to 150.7 ps in release 1.3 (SO-10, listed in ``signoff/pending``).
     - ``make check-targets-top`` (trunk_slow)
   * - R36
     - Release 1.2's top has 1,002 hold buffers on functional paths, 521 of them on writes into the two spill SRAMs.
       The balance counts only registers, so each SRAM's clock buffer is never sized while the driver above it is
       weakened for its leaves, and the SRAM clocks come 25 ps (FF) to 45 ps (SS) after the registers that write
       them, against a 50 ps hold time.
     - moderate
     - The balance counts the SRAM clock pins as registers, and the SRAM buffers hang on the centre tree with the
       spill logic (commit b5996b8).
     - ``make hold-buffers``; runs/estimate-fit.rst, EF-4 and EF-9
   * - R37
     - On release 1.3's placement the partition queues sit in the north strip over P1 and P2, and their gates hang
       on level-1 buffers of the centre tree 145 and 180 um from its tap. No size of the other branches is slow
       enough, and the top's port registers spread over 72.8 ps at SS.
     - serious
     - Two local trees with taps in the north strip over P1 and P2 take them (commit b5996b8).
     - ``make check-targets-top`` (port_clocks); runs/estimate-fit.rst, EF-1 to EF-11
   * - R38
     - Revision 2. Synthesis may put ``chunks_peak_q`` behind an inferred clock gate with a load enable, and the
       copied D cone then selects only between zero and ``chunks_used``: allocate 5 chunks, free 3, and 0x0C reads 2.
     - serious
     - The register loads at every edge with the larger of itself and ``chunks_used``, so it has no enable. The
       synthesis script stops when the netlist's clock-gate count differs from the RTL's.
     - ECO synthesis log; equivalence of the patched database before routing (``make eco-proof``)
   * - R39
     - Revision 2. ASAP7's scan flop has only QN. Joined by name to the wrong pin, or with an inverted term at a D
       input, a peak of 0x005 reads 0x3FA, or 0x0C still reads zero.
     - serious
     - The plan states the polarity: cones join existing flops at QN in both netlists, the peak enters the read path
       as the inverse of QN, and D pins take true data.
     - ``make eco-proof``; bench ``chunks_peak`` on the ECO'd netlist (gatesim)
   * - R40
     - Revision 2. The plan did not say how ``read_data_q`` holds its value. If it held through its D input, the
       added terms would change ``reg_rdata`` while ``reg_ack`` is high; if it loaded on writes, a write to 0x0C would
       load the peak in one netlist and zero in the other.
     - serious
     - The plan now states it: the flop is clocked by a gate that opens on an access or the core reset, nothing
       holds it through D, and writes load zero at every address. The terms use ``access_addr_q`` and
       ``access_write_q``, as the read mux does.
     - ``make eco-proof``; sign-off ``equiv`` of the ECO'd top; bench ``registers``
   * - R41
     - Revision 2. Repair after the ECO can upsize a start cell or move one to legalize a buffer, and placement in
       the frozen check fails; the exception list named only the new flops and the window's fill.
     - serious
     - Every start cell is dont_touch during repair and LOCKED around legalization, so repair adds buffers only.
       Sign-off's frozen check does not count fill (tried on release 1.3's top with its fill taken out and put back:
       no change). The exceptions are the ten new flops on the clock tree.
     - sign-off ``frozen`` of ``msc_top_eco``; goals ``cells_moved``, ``cells_resized``, ``cells_removed``
   * - R42
     - Revision 2. Targets written as "the touched nets plus those of repair" are known only after the run and cannot
       fail, and "the patch's synthesized cells" reads as the copied cone or as the difference of two netlists.
     - moderate
     - The targets are numbers in the configuration, set before the ECO ran from the copied cone's cell count, the
       read-path gates and a fixed allowance of 40 repair buffers.
     - sign-off ``goals`` of ``msc_top_eco``
   * - R43
     - Revision 2. Joined at the flop, ``chunks_used`` would need a 240 um branch from the spill area to the west
       column, unbuffered, with its slew on the STATUS path too.
     - moderate
     - Each cone input joins the net of its flop nearest the new cells, reached from QN through buffers only.
     - ECO patch log (joined nets and their distance); sign-off ``electrical``
   * - R44
     - Revision 2. Scan enable and scan input of the new flops were not planned, and a chain description of release
       1.3 would expect the pattern ten shifts early.
     - moderate
     - SE joins the scan-enable net of ``ack_core_q`` and SI the chain after it. The scan-shift check traces the
       chains in the ECO'd netlist, and the chain check runs on the ECO'd database.
     - ``make scan-shift-top`` and ``make check-chains-eco`` on the ECO'd top
   * - R45
     - Revision 2. The bench of revision 1 expects ID 0x4D534301 and zero at 0x0C, so it fails on the patched RTL.
     - moderate
     - A test patch of model, bench and a directed case file in ``eco/``, written by another author than the RTL
       patch's.
     - bench ``chunks_peak`` and every register read of the ECO configuration's runs
   * - R46
     - Revision 2. A mutant that turns the compare into "at least" changes nothing, because loading an equal value
       keeps the register, and it would survive.
     - minor
     - No change. Sign-off replaces a mutant that a proof shows to change no output.
     - sign-off ``mutants`` of ``msc_top_eco``
   * - R47
     - Clock plan 1.5. Balanced alike at SS and FF, the centre tree (FF over SS 0.58 against the partitions' 0.65) sits
       14.4 to 14.9 ps late at SS and as early at FF for port registers 324 to 336 ps from the pin, over the 14 ps
       that the spreads leave.
     - serious
     - Local trees are aimed with a miss at FF weighing 0.7 of one at SS, as the spreads shrink at FF. A tree with the
       partitions' wire share (a third M6 leg) was not built, and the boundary row in the pending list names it.
     - ``make flat-timing`` boundary table; ``make clock-trees`` ratios
   * - R48
     - Clock plan 1.5. Offset plus half spreads bounds the worst pair only for the middle of each range. A port group
       balanced toward its latest has its mean 9 ps above its earliest, not 6, which gives 33 ps with plan spreads.
     - serious
     - The partition's figure and the trees' aim use the middle of the port registers' range. The rule itself is
       judged pair by pair in flat timing. The port-register group was later taken out (R54).
     - ``make check-targets-part`` (middle and offset per corner); ``make flat-timing``
   * - R49
     - Clock plan 1.5. Holding the root's row does not hold the router's M6 track, and double spacing (64 nm) still
       allows release 1.3's 80 nm from the strap. The margin is 140.9 ps at best, less with the west feed on the pin's
       net, and a strip without M6 straps would pass the query silently.
     - serious
     - The trunk rule check measures each long M6 run of the root and spine nets against the nearest strap and fails
       below 0.25 um. The strap query fails when it finds no strap. The plan is restated as 140 to 143 ps.
     - ``make check-trunk-rule`` and ``check-trunk-rule-bad``; trunk target at SS and FF
   * - R50
     - Clock plan 1.5. The four partition pins are equal by construction in length only (release 1.3: 5.3 ps on the
       west leg alone), and the trees aim at one mean target.
     - moderate
     - The trunk target reports each pin at SS and at FF. No budget of its own; the boundary rule carries it.
     - trunk target; ``make clock-trees`` trunk rows
   * - R51
     - Clock plan 1.5. On-chip variation on the 300 ps of unshared clock path on each side of a boundary pair is
       about 31 ps at SS, and the plan did not say whether the 30 ps rule holds it.
     - moderate
     - Stated in the specification: the rule compares late arrivals, and variation is carried by flat setup and hold
       and by sign-off's 5% derate.
     - ``make flat-timing`` setup and hold; sign-off ``corners``
   * - R52
     - Clock plan 1.5. Paths between top trees (west spill counters to centre spill logic) see about 19 ps of skew at
       both corners, and the top's scan segment crosses trees without a lockup. The nearest-tap rule splits P0's
       queue between the west and north trees.
     - moderate
     - No change. Hold repair after the tree and on the routed layout mends the paths, and sign-off times hold in both
       modes at FF. The chains are stitched by clock leaf.
     - sign-off hold in func and shift; ``make scan-shift-top``; ``make hold-buffers``
   * - R53
     - Clock plan 1.5. The rule for taking back an ECO dropped any layout or constraint change of the ECO, signed off
       only the top, and did not tie the rebuilt netlist to the released one.
     - moderate
     - The RTL freeze section carries the ECO's flow changes (none for revision 2), signs off every level, and
       compares the merged RTL's synthesis netlist with the ECO's reference netlist: byte-identical.
     - ``make signoff`` (both levels); run record CB-2
   * - R54
     - Clock plan 1.5. A port register 13 ps early can get a buffer whose least delay is longer, landing past the
       group's latest, and the balance only delays registers.
     - minor
     - A strength that passes the latest is taken only where every strength does, and then the least overshoot. The
       balance was then taken out, because its routed partition failed sign-off's DRC deck on one marker (run record
       CB-3); the partition is built as in release 1.4.
     - ``make check-targets-part`` (spread and insertion); partition sign-off ``drc``
   * - R55
     - Clock plan 1.5. The clock script only acts on a tree more than 10 ps early at SS. A late tree, or a target whose
       figure comes from another build than the view, passes silently.
     - minor
     - The stage log gives each tree's arrival against its target at both corners. The partition's figure is a
       build input of the top's clock stage, made from the same partition layout as its views. A late tree is not
       failed in the flow; flat timing judges the result.
     - ``build/msc_top/cts.log``; ``make flat-timing``
   * - R56
     - Clock plan 1.5. P0's pin at x 61 and the west column put P0's edge near x 7, and the south strip needs about
       61% of its tracks before straps and rule tracks.
     - minor
     - No change. The floorplan check holds pin sides and the channel, and global routing gives the strip's usage
       at the cut between P1 and the centre; the top routes without overflow.
     - ``make check-floorplan-top``; ``build/msc_top/grt.log`` strip usage
   * - R57
     - A lone LOOKUP or UPDATE, with STATUS read four core edges after the request is accepted. The request has left
       the top's queue for the partition's input register, the queue no longer counts it, and the partition's busy
       flop takes it only one edge later, so BUSY reads 0 where the interface document asks for 1.
     - serious
     - The partition's busy flop also takes the request at its input (commit cccfbf2). Found by the registers run's
       BUSY sweep, which failed on release 1.5's RTL with three reads and passes on the fix (run record BS-1).
     - bench ``registers`` (BUSY sweep, every core-edge offset of a lone lookup hit, miss, UPDATE and illegal
       request)
   * - R58
     - Clock plan 1.6. By nearest tap, a top register in the south strip east of x 408 um hangs on the north-east
       tree, up to 217 um from its tap across P3.
     - serious
     - No change of the assignment. At the clock stage no ``clk_core`` register lies in the south strip east of
       x 400 um, and the stage log now gives each tree's registers' distance to the tap (median, 95% and largest).
     - ``build/msc_top/cts.log`` (distance per tree); flat boundary timing
   * - R59
     - Clock plan 1.6. Branches of one tree with different wire lengths are met by cell delay at SS, which leaves the
       near branches early at FF, for example P0's queue 112 um further from the north tap than P1's.
     - serious
     - No change of the structure. Each tree's spread at SS and FF is measured at the clock stage and on the routed
       and extracted layout, and the bound is derived per tree from those spreads.
     - ``make clock-trees`` (per tree at SS and FF); flat boundary timing at FF
   * - R60
     - Clock plan 1.6. The bound's 3 ps offset was not supported: the north trees run at 0.66 against 0.68, which is
       about 6 ps at FF, and the partition pins' skew was left out of the partitions' spread.
     - moderate
     - The bound is derived per tree with the offsets and the pins' skew included (section Clock budgets). Routed,
       the north1 tree gave the worst pair at FF (27.7 ps), so the north trees' lines were moved onto the root's net
       like the centre halves' (0.66 and 0.67, worst pair 25.2 ps at FF in CB-7).
     - flat boundary timing per partition and way; run record CB-5
   * - R61
     - Clock plan 1.6. The trunk figures and margin were those of release 1.5's feeds, and one passage still put the
       west tree's first buffer on the pin's net.
     - moderate
     - The passage was corrected (the pin's net drives the root alone). The trunk is read on sign-off's extraction of
       each build, four pins apart, against the limit of 150 ps and the plan of 140 ps.
     - ``make check-targets-top`` (trunk at SS and FF)
   * - R62
     - Clock plan 1.6. The branch padding adds cells to some registers' paths, pads by SS only, cannot act on a late
       branch, and could take a BUFx2 that breaks the slew limit.
     - moderate
     - The level count is stated as tree levels, with the padding on top. Every size that the padding or the aim
       takes is checked against the 70 ps slew limit at the pins that it drives, and the aim stops with an error if
       none passes. A late branch is met by the sizing, which aims every sibling at the latest. The padded branches'
       FF miss stands and is measured.
     - ``build/msc_top/cts.log``; ``make clock-trees``; sign-off ``clocks``
   * - R63
     - Clock plan 1.6. The top could be aimed from a partition view and a target figure of different builds, which
       moves the middle by up to 8.5 ps.
     - moderate
     - The partition's figures carry the digest of the final database that they were read from, and the top's clock
       stage stops when it differs from that of the database beside the views.
     - top clock stage; seen to stop on figures of another database (run record CB-5)
   * - R64
     - Clock plan 1.6. An SRAM's clock buffer goes to the nearer centre half, while registers that write the SRAM
       can hang on the other half, with up to 26 ps between them by the plan's own spreads.
     - moderate
     - No change. Both halves aim at one arrival at both corners, and hold into the SRAMs is repaired and checked in
       flat timing and sign-off at FF. The hold buffers into the SRAMs are counted apart.
     - sign-off ``slack``; ``make flat-timing``; ``make hold-report`` (into SRAM)
   * - R65
     - Clock plan 1.6. Starting the partition's detailed router at M2 seemed to leave the requirements' M1 to M6 and
       the CI check of the routing layers; the top's router still starts at M1.
     - minor
     - The set-up's range stays M1 to M6 and M1 carries the cells' pins, so the CI check is unchanged. The top keeps
       M1, since its routed layouts have passed sign-off's DRC deck in every release.
     - ``make check-floorplan-part``; sign-off ``drc`` at both levels
   * - R66
     - Spares and hold 1.7. The top's spill SRAM buffer is balanced as a register in steps 2 to 5 of the clock plan,
       and the padding of step 5 would bring a branch 60 ps early back to its siblings' mean, undoing the lead.
     - serious
     - The spill SRAM buffers move to their leads only after the padding, and a driver left without a load is
       removed.
     - clock stage report of each spill SRAM against its leads; ``make hold-report`` (no buffer into an SRAM at the
       top, run record HC-1)
   * - R67
     - Spares and hold 1.7. The plan aimed north2 later, at the centre halves, against the 183 hold buffers on the
       broadcast into its queues. With the centre halves launching and north2 capturing, north2 coming 6 ps early
       adds 6 ps of hold slack, so the move would add buffers.
     - serious
     - Dropped before any layout run. North2 keeps its aim at the partitions' middle, and the paths stay as a
       recorded cause.
     - ``make hold-report`` by path group and end tree (run record HC-1)
   * - R68
     - Spares and hold 1.7. The spare check compares only the spares, so a metal-only change whose repair added a
       library buffer would pass it while the base layers changed.
     - serious
     - A metal-only change is judged by the sign-off command's frozen check with ``base_layers`` against the
       release's routed database, which compares every cell, and runs no repair.
     - rehearsal runs MR-1 and MR-2 (``runs/metal-rehearsal.rst``)
   * - R69
     - Spares and hold 1.7. The plan said a change of revision 2's size takes about five groups. Its ten flops and
       ten NOR2 fill five groups alone, and OR2 and OA332 take two or three spares each, so it needs at least six,
       about 120 um of a strip at the top.
     - serious
     - The specification states six groups and the wire length that a change of that size must budget. The mix is
       kept, since more flops a group would raise the share over 2%.
     - specification, section Spare cells
   * - R70
     - Spares and hold 1.7. The 30 ps lead of the scratch SRAMs at FF is 1 ps over the derived minimum, measured
       from the writers' median, so a writer 5 ps before the median still needs a buffer.
     - minor
     - Kept. The clock stage's hold repair mends those paths, and the hold report counts what is left on the SRAM
       inputs.
     - ``make hold-report`` (run record HC-1)
   * - R71
     - Spares and hold 1.7. Nothing caps the lead at SS, and a miss at SS weighs half, so a choice 76 ps early at SS
       could leave the scratch SRAM writes with negative setup slack.
     - minor
     - Setup slack at SS is repaired at the clock stage and signed off on the extracted layout, and no lead may leave
       it negative (specification, section SRAM clocks).
     - clock stage setup WNS at SS; sign-off ``slack`` at both levels
   * - R72
     - Spares and hold 1.7. The spare flops stay free until the tree is built, so the tree's legalization could move
       them after the detailed placement that the check compares with.
     - minor
     - The flops are LOCKED with the other spares at the detail stage and only their dont_touch waits for the tree.
     - targets check ``spare_kept``
   * - R73
     - Spares and hold 1.7. Counting spares by name cannot tell a used spare from a free one after an ECO.
     - minor
     - A spare is free while every input is on its tie net. The release's check holds every spare free, and a
       change keeps the names of the spares that it takes.
     - targets check ``spare_cells``
   * - R74
     - Spares and hold 1.7. A change that takes a spare flop into use and leaves it out of the chains breaks full
       scan.
     - minor
     - The specification requires such a change to stitch the flop into the chain of its clock leaf.
     - specification, section Spare cells; the change's own scan shift run
   * - R75
     - Spares and hold 1.7. With the planned 14,000 top cells, 60 um tiles give about 20 groups and 2.9% of the cells.
     - minor
     - The top places about 33,500 logic cells, so its groups are 1.8% of them (run record SP-1).
     - targets check ``spare_cells``
   * - R76
     - Spares and hold 1.7. The partition had no margin at placement, so a hold buffer added after the spares could
       land beyond the 30 um reach.
     - minor
     - Both levels lay out their groups for 5 um less than the reach.
     - targets check ``spare_reach`` at both levels
   * - R77
     - Exact encoder. An update that reads an old chunk and writes a new one took up to 198 cycles in the engine's
       unit bench, and 198 over eight engines is one update every 24.75 cycles against 20. The interval figure was
       not stated.
     - serious
     - The trace reads gap keys back to back and the next record ahead, the keys run while the old chunk is read,
       and the new chunk is asked for when the search ends: 154 cycles at most in the unit bench's timed cases. The
       interval comes from the workload run.
     - engine unit bench, per-kind cycle budgets; bench ``workload``
   * - R78
     - Exact encoder. The cycle table did not add up to the measured figures (at most 135 with a chunk against 198).
     - minor
     - The table gives the trace per exact piece and per exception and leaves out the steps that now overlap.
     - engine unit bench
   * - R79
     - Exact encoder. The requirements' starting utilization of 53% is a target, and the plan moves the partition
       to 71%. At 53% the partition is 122 um wide and the die about 682 x 120 um, 5.7:1.
     - serious
     - None in the design: the outline is held by the die-area goals and the 5:1 target, so the flow sizes the
       partition at 53% but holds its width, the utilization target is missed at about 75% and stands in
       ``signoff/pending``, which the floorplan check reads.
     - floorplan check ``utilisation`` (open); layout runs of both levels
   * - R80
     - Exact encoder. With 2 x 4 um halos around 84 um SRAMs the cells' local density reaches about 84% before the
       tree and hold buffers, beside the search loop and the 256-bit slot buses.
     - serious
     - The layout runs judge it: the partition routed without overflow or router violations and met setup and
       hold at both corners (run record EX-1).
     - layout runs of the partition; sign-off timing and routing
   * - R81
     - Exact encoder. The third criterion, read literally, picks neither of two encodings that first differ at an
       offset that is an exception in both (run 1 starting at 20 or 21 around the exception at 20).
     - minor
     - The criterion compares the first offset that is an exception in one encoding and not in the other; the
       placement sentence then fixes the run start.
     - bench ``encoder_search``; ``make encoder-gap``
   * - R82
     - Exact encoder. "For an UPDATE of a slot that owns a chunk, a new chunk is allocated" also covers a result
       with two exceptions or fewer, which owns no chunk.
     - minor
     - A new chunk is allocated when the result needs one; a chunk that the slot owned is freed either way. Which
       free chunk is taken is free (interface document).
     - engine unit bench; directed cases of tests/cases/spill_alloc.hex, bench ``cases``
