===================
Integration notes
===================

This note is for the chip team that places ``msc_top`` between the FTL cluster and the flash back end. The ports,
their protocols and the ordering rules are in the interface document (Pompeianred-MSC interface).

Revision 2
==========

Releases 1.4 to 1.7 ship revision 2 of the top. It adds the read-only register CHUNKS_PEAK at 0x0C, the largest
number of spill chunks in use since the core reset or the last CLEAR, and ID reads 0x4D534302. Revision 1 (release
1.3 and earlier) reads 0x4D534301 at ID and zero at 0x0C, so software can tell the two apart by ID alone. The register
table with both revisions is in the interface document, section Registers. Release 1.4 made revision 2 as an ECO on
release 1.3's final layout, and release 1.5 has it in the RTL.

Release 1.6 fixes STATUS.BUSY, which read 0 for one read about four core edges into a lone lookup or UPDATE in
releases 1.0 to 1.5; it now follows the interface document's rule. The fix is in the partition, so both levels are
built anew, with the partition's port registers balanced as a group and new clock trees at the top. The pins, the
outline and the power grid are release 1.3's, and the hand-off views of both levels are new.

Release 1.7 keeps release 1.6's RTL. Both levels are built anew with spare cells (below) and SRAM clocks that lead
the registers writing them, so their netlists, layouts and views are new again.

Outline and pins
================

The die is 595.35 x 119.07 um (5.00:1), and each partition is 101.736 x 92.610 um. Signals use M2 to M7 at the top
and M2 to M6 in the partitions; the top's supply straps are on M8 and M9.

=======  ====================================================================  ======
edge     ports                                                                 count
=======  ====================================================================  ======
north    ``ftl_req_*`` (98) and ``ftl_rsp_*`` (50), over the centre            148
south    ``fbe_*`` (50), ``clk_core`` and ``rst_core_n``, at the centre        52
west     ``reg_*`` (75), ``clk_reg``, ``rst_reg_n``, ``scan_en``, ``scan_in``  87
east     ``scan_out``                                                          9
=======  ====================================================================  ======

Clocks and resets
=================

``clk_core`` (1.176 ns) and ``clk_reg`` (10 ns) are asynchronous to each other; scan shift runs both at 10 ns with
``scan_en`` at 1. Both resets are active low and may assert at any time. Each must stay low for at least 40 ns, four
``clk_reg`` cycles or 34 ``clk_core`` cycles, and the handshake outputs are forced low from the moment a reset pin
falls. The first request can be accepted in the first cycle in which ``ftl_req_ready`` is high after the reset.

The port budgets in the constraints count from the mean clock arrival at the port registers, so the chip must bring
its own registers at the block's edges to about the same arrival. Figures are from the extracted final layouts of
run SO-15 at SS and FF.

===================================================  ====================  ====================
arrival after the clock pin                          SS                    FF
===================================================  ====================  ====================
top's port registers, ``clk_core``                   294.4 to 330.7 ps     210.0 to 231.1 ps
top's port registers, ``clk_reg``                    110.4 to 121.7 ps     58.0 to 65.7 ps
partition clock pins (the trunk)                     137.8 to 148.0 ps     105.8 to 115.7 ps
partition port registers, after the partition pin    169.3 to 186.9 ps     102.0 to 112.5 ps
===================================================  ====================  ====================

Port budgets
============

==========================  ===================  =================================================
interface                   input and output     note
                            delay
==========================  ===================  =================================================
north, FTL cluster          530 ps               of the 1.176 ns core cycle
south, flash back end       470 ps
register port, west         4 ns                 of the 10 ns register cycle
partition edge              441 ps kept inside   the top takes 700 ps for its flop, up to 330 um
                                                 of strip and the skew between the levels
==========================  ===================  =================================================

Power
=====

The supplies are VDD and VSS. The top's grid runs M5 to M9 and joins the partitions' M6 pins with M7 straps. It must
be fed from bumps at the M9 points listed in ``signoff/msc_top.power.toml``: two rows at y = 34.535 and 84.535 um,
alternating VDD and VSS every 6.48 um along the die, each bump covering two M9 straps of its net under a 16 um pad.
The static IR limit is 3% per rail for the block, shared as 0.75% in each partition and 2.25% in the top's grid, with
3 mW for each 256x128 SRAM and 1.5 mW for each 256x32 SRAM. In run SO-15 the static drop was 0.15% (VDD) and
0.17% (VSS) in the partition and 1.33% and 1.81% in the top's grid, 1.49% and 1.98% together.

Scan
====

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``. Core chains 0 to 7 pass through partitions 0 and 1 (703 or
704 flops each), 901 of the top's own core flops and partitions 2 and 3, 3,713 to 3,717 flops in all, on
``clk_core``. Chain 8 holds the 51 ``clk_reg`` flops. Within each level the chains are ordered by clock leaf, and 32
lockup latches sit where a chain leaves partitions 0 to 2 and where it enters partition 2. ASAP7's scan flops have
only an inverted output, so a chain inverts at every flop; the chain tables written by ``make scan-shift-top`` give
each chain's cells and the expected polarity.

Spare cells
===========

From release 1.7 each level carries groups of spare cells for metal-only changes (specification, section Spare
cells). A group is 19 spares and a TIELOx1 that ties every spare input low: two SDFHx1, three INVx2, BUFx2, BUFx4, two
NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, two OAI22x1, AO32x1, XOR2x1 and XNOR2x1, all regular threshold. The
partition holds 17 groups and the top 31, 99 groups and 1,980 cells in the block, 1.92% of its logic cells and 1.39%
of their area (run SP-1). Every logic cell lies within 30 um of a group in a partition and 50 um at the top.

What the integration sees of them:

* Names. ``spare_GG_MM``, the tie cell ``spare_GG_tie`` and the tie net ``spare_GG_low`` at each level, and under
  ``u_partN`` for the partitions. No port, view arc or timing path reaches them.
* Netlists and power. The hand-off netlists hold the spares, with open outputs and tied inputs. The spare flops' clock
  pins are on leaves of each level's tree (34 in a partition, 62 at the top), so they add a little clock power, and
  every spare adds its leakage.
* Scan. The spare flops are outside the chains, so the chain lengths and the expected patterns are as without them.
* Changes. A metal-only change keeps every cell, fill and tap where the release put it. It is judged by the sign-off
  command's frozen check against the release's routed database, as rehearsed in runs MR-1 and MR-2
  (``runs/metal-rehearsal.rst``).

Hand-off views
==============

``make handoff`` copies each level's views into one folder, ``build/handoff/msc_part`` and ``build/handoff/msc_top``,
and writes a manifest beside them. Nothing in these folders is committed. They are rebuilt from the committed files
on demand.

=====================  =================================================================================
file                   contents
=====================  =================================================================================
LEVEL.gds              layout; the top has the four partitions merged in, and the SRAMs are empty cells
LEVEL.lef              abstract
LEVEL.v                final netlist without taps and fill
LEVEL_physical.v       final netlist with taps, fill and supply connections, for LVS
LEVEL_CORNER.lib       timing model at SS (``slow``), TT (``typical``) and FF (``fast``)
LEVEL_CORNER.spef      extracted parasitics of the level's own nets, for the same three corners
LEVEL.func.sdc         function mode constraints, as read on the final layout
LEVEL.shift.sdc        scan shift constraints, as read on the final layout
manifest.txt           commit and whether the tree was dirty, date, layout run, size and SHA-256 of each file
=====================  =================================================================================

Each timing model is written in a session with its corner alone, because with several corners loaded the fast model
takes the slow clock-to-output. The kit has one set of extraction rules, so the three SPEF files of a level hold the
same parasitics. The mode constraints are ``constraints/LEVEL.MODE.sdc`` read on the final layout and written back,
so their port delays name the register clock pin that stands at the mean clock arrival and need no helper script.
The manifest names the layout run by its final database and the checksum of that stage's stamp, which holds the
hashes of all of the stage's inputs.

For flat timing the top's netlist links the partition's netlist as a module, and each copy takes the partition's
SPEF with its instance path (``u_part0`` to ``u_part3``). ``make flat-timing`` does this at the slow and fast corners.

Slack at the views
------------------

Each view's session reports the level's own slack at its corner (run SO-13; the table was not measured again for release 1.7). The partition's figures at SS and FF
rest on the SRAMs' typical-only view, and every figure of the top rests on the partition's abstract, so those are
estimates.

=========  ======================================  ======================================
corner     msc_part setup / hold (ps)              msc_top setup / hold (ps)
=========  ======================================  ======================================
SS         +81.9 / +33.8 (estimate)                +78.4 / +22.7 (estimate)
TT         +189.6 / +23.0                          +208.1 / +10.6 (estimate)
FF         +240.7 / +14.1 (estimate)               +275.2 / +7.2 (estimate)
=========  ======================================  ======================================

The views' sessions read the slack below the sign-off figures at SS (+81.9 against +90.3 ps of setup in the
partition) and, at the top, below them at FF (+7.2 against +11.6 ps of hold). They leave out the clock port's
driving cell, use the flow's constraints and the router's own extraction; the difference was not analysed further.

Read-back checks
----------------

``make readback`` reads the hand-off folders as an integrator would, and ``make readback-bad`` shows that each check
refuses a bad input.

The top's flow reads the partition's views where the partition's flow writes them, in ``build/msc_part/views`` and
``build/msc_part/final.gds``. The LEF is read in the floorplan stage (``flow/msc_top/floorplan.tcl``) and kept in
every later database, the slow Liberty from placement on (``flow/msc_top/place.tcl``), the slow and fast Liberty from
the clock tree on (``partition_views`` in ``flow/msc_top/setup.tcl``), the typical Liberty in the views stage, and the
GDS in the top's GDS merge (``TOP_BLOCKS`` in ``flow/layout.mk``). ``make readback-blocks`` checks through the top's
stage stamps that every stage read exactly the files of the partition's hand-off folder. It refuses a copy of the LEF
with one line added.

``make readback-timing-slow`` and ``readback-timing-fast`` compare the partition's timing view with flat timing of
its hand-off netlist and SPEF, the slow view at SS and the fast view at FF. Both sides are timed under the partition's
flow constraints, read before the clock is propagated so that every port delay counts from the clock edge at
``clk``. The view is linked in a wrapper with the partition's port names. At each port the worst setup and hold
slack is taken, from inputs and to outputs, so that the difference between the sides is the difference of the
setup and hold arcs and of the late and early clock-to-output arcs.

The view may differ from flat timing by at most the flow's setup and hold margins at detailed routing (see the
technology set-up). The top closes its paths to the partition's pins on the view, so a larger error can hide a miss
behind a path that met. Read at SS, the fast view differs by up to 168 ps, and the check fails as it must.

The views are written with each gate input timed alone, as sign-off's timer does, and the check tables of ports
whose worst path takes an arc between two outputs of one cell are timed again (``doc/flow.rst``). Release 1.0's views
missed at two ports, ``rsp_credit`` (setup, view 7.53 ps optimistic) and ``spill_rsp_data[67]`` (hold, view 12.69 ps
pessimistic); ``runs/view-port-timing.rst`` gives the causes.

The table gives the worst and mean difference in each port group in run SO-13, view slack minus flat slack in ps, so
that a positive figure is an optimistic view. In run SO-15 (release 1.7) the read-back passed with every port within
2.07 ps at SS and 1.63 ps at FF. No port's worst path passes through an SRAM, so none of these figures
rests on the typical-only SRAM view.

======================  ========================  =====  ==============  ==============
group                   arc                       ports  SS worst/mean   FF worst/mean
======================  ========================  =====  ==============  ==============
requests and responses  setup at inputs           95     +1.23 / +1.20   +1.26 / +1.22
requests and responses  hold at inputs            95     -1.74 / -1.63   -1.73 / -1.60
requests and responses  clock to output, late     50     -2.08 / -1.97   -2.08 / -1.84
requests and responses  clock to output, early    50     +1.29 / +1.23   +1.32 / +1.27
translations and spill  setup at inputs           74     +1.21 / +1.18   +1.28 / +1.22
translations and spill  hold at inputs            74     -1.64 / -1.60   -1.69 / -1.58
translations and spill  clock to output, late     138    -2.00 / -1.89   -1.88 / -1.79
translations and spill  clock to output, early    138    +1.25 / +1.23   +1.29 / +1.24
status and reset        setup / hold at inputs    1      +1.19, -1.59    +1.26, -1.70
status and reset        clock to output           6      -2.07, +1.32    -1.96, +1.33
scan                    setup at inputs           9      +1.26 / +1.16   +1.33 / +1.24
scan                    hold at inputs            9      -1.75 / -1.63   -1.78 / -1.63
scan                    clock to output, late     8      -2.00 / -1.92   -1.91 / -1.82
scan                    clock to output, early    8      +1.30 / +1.21   +1.28 / +1.26
======================  ========================  =====  ==============  ==============

Both views pass. What stays is a bias of 1.2 to 2.1 ps in each arc, which comes from the driving cell at the ports: in
flat timing it drives the port's routed net, in the view one pin capacitance. Without driving cells on either side
the views match flat timing within 0.62 ps.

Known limits
============

* An update whose result no encoding in the slot format holds, or whose first spill finds no free chunk, is answered
  NOFIT and leaves the slot unchanged (interface document). The FTL must keep such a segment itself. The encoder takes
  the encoding that the specification's encoding rule names, so every other update is applied.
* A translation waits behind at most three translations of other partitions at the south merge while ``fbe_ready``
  is high, and at most four after ``fbe_ready`` has been low, because the pin register and its skid entry can then
  hold two translations chosen before the wait began (interface document).
* Four items in ``signoff/pending`` are open, with these figures from run SO-17: the capacitance correlation (12.1%
  at the partition and 11.7% at the top against 5%), the partition's utilisation (75.0% against the 53% target, since
  the exact encoder's cells are held in the same outline), the boundary rule in flat timing at SS (the partitions'
  input registers up to 34.1 ps after the top's registers that launch to them, against 30 ps), and the partition's
  post-CTS slack correlation (35.9 ps against 30 ps). What is known of their causes stands there.
* Figures that rest on the SRAMs' typical-only timing views or on the partition's abstract are estimates.
