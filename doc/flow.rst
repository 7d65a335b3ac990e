=====================
Flow and technology
=====================

The flow is a small Tcl library driven by make. Each level has its own set-up, floorplan, placement, clock, routing and
finishing scripts under ``flow/LEVEL``, and procedures that both levels repeat live in ``flow/common``. Every stage is
one run of the layout tool that reads the previous stage's database and writes its own database, a DEF and a log under
``build/LEVEL``. A stage runs again only when the content of its inputs or its command changes, because each stage
keeps a stamp of their hashes. The tools that run each step, and their versions, are listed in ``tools/README.rst``.

Flow library
============

The flow is meant to serve the blocks that follow this one. What is common stays in one place, and a block adds
only the files that describe its own design.

What is common
--------------

======================================  =============================================================================
file                                    role
======================================  =============================================================================
``flow/tech/make_tech.tcl``             the technology set-up, derived from the installed kit (below)
``flow/common/layout.tcl``              procedures that every level calls: reading the kit and constraints, scan
                                        swap and stitching, pin groups, macro clock pins, spare cells, stage
                                        reports
``flow/layout.mk``                      the make rule of a stage (``layout_stage``), the GDS merge (``gds_stage``)
                                        and the floorplan and scan check
``flow/common/views.tcl``               the re-timing of a view's check tables (see Timing views)
``flow/common/extract.tcl``             the extraction of a routed DEF in openroad, for the ECO and the timing
                                        checks
``flow/common/stream_gds.py``           the merge of a routed DEF with the cell and block layouts
``flow/common/picture.tcl``             the layout picture in ``runs/``
``flow/common/metal_eco.tcl``           the metal-only ECO's choice of spares and net, the edit and the held wires
``flow/common/splice_def.py``           the splice of the ECO's routes into the patched DEF, and the held check
``flow/metal_eco.mk``                   the metal-only rehearsal of each level (see Metal-only ECO)
``flow/common/signoff_excerpt.tcl``     the summary and worst paths of a sign-off run in ``runs/signoff``
``tools/``                              the tool layer: make variables, the synthesis script, the layout tool's
                                        hook procedures and the equivalence job
======================================  =============================================================================

What a block provides
---------------------

=======================================  ============================================================================
file                                     content
=======================================  ============================================================================
``flow/LEVEL/setup.tcl``                 the level's name, pin groups, floorplan sizes, scan ports, clock tree
                                         cells and targets, routing adjustments, fill cells
``flow/LEVEL/floorplan.tcl``             outline, macro placement, pins, taps and the power grid
``flow/LEVEL/place.tcl``                 the scan swap, global placement with the chains, and detailed placement
``flow/LEVEL/clock.tcl``                 the clock tree and its repair
``flow/LEVEL/route.tcl``                 global and detailed routing with their repairs
``flow/LEVEL/eco.tcl``                   the last repairs on the routed database
``flow/LEVEL/finish.tcl``                fill, the final checks and the hand-off views, one corner a run
``constraints/LEVEL.sdc``                the flow's constraints, with the scan enable left free
``constraints/LEVEL.func.sdc``           the function mode for sign-off
``constraints/LEVEL.shift.sdc``          the scan shift mode for sign-off
``designs/LEVEL.json``                   the design's description for sign-off
``signoff/LEVEL.toml``                   the sign-off configuration
=======================================  ============================================================================

A stage script starts by sourcing the level's ``setup.tcl``, which sources ``flow/common/layout.tcl`` and reads the
set-up's plain settings. The stage then reads the previous stage's database, the constraints and the set-up, and
ends with ``save_stage``. Stage figures are printed on lines that begin with the stage's name, which make echoes.

Adding a block
--------------

#. Add the level to the ``levels`` table of ``flow/tech/make_tech.tcl`` with its signal, clock and supply layers.
#. Write the block's files listed above, starting from this block's partition, whose scripts find every object by
   query (macros by master, ports by pattern, flops by the scan twin of their master).
#. Add one ``layout_stage`` line a stage to ``flow/layout.mk`` (or an include of its own, as the top has), with the
   previous stage's database and, for a level above a block, the block's LEF and timing views as built inputs.
#. Add the sign-off configuration, its locked limits and the design description, and run ``make early`` on the
   synthesised netlist before the first layout.

A hardened block is used at the level above through its abstract, its timing view for each corner and its GDS, all
written by the ``views`` and GDS stages of its own flow.

Spare cells
===========

``add_spare_groups`` (``flow/common/layout.tcl``) adds the spare groups in the ``global`` stage of each level, right
after global placement and the first scan stitching, so that the spares never join a chain. A level sets the group's
mix (``spare_cells``), its tie cell, the tile, the reach and a margin in its ``setup.tcl``, and the procedure finds
everything else by query: the logic cells' places, the macros with their halos and the blockages. The plan, the
mix and the names are in the specification, section Spare cells.

The spares are then held at every later step:

* ``add_spare_groups`` sets every spare but the flops dont_touch, and the tie nets too.
* The ``detail`` stage legalizes them with the rest and ``lock_spares`` sets them LOCKED, so no later legalization
  moves them.
* The clock stage gives each spare flop a leaf, and ``hold_spares`` then sets the flops dont_touch before any repair.
* ``routed_eco`` locks only PLACED cells and frees them again, so the spares stay LOCKED, and
  ``repair_limit_nets`` leaves the tie nets' hold in place.

The targets check compares the final database with the ``detail`` stage's (items ``spare_cells``, ``spare_reach`` and
``spare_kept``), and ``make check-targets-bad-part`` shows each item failing on a copy with one group taken out and
one with a spare moved, resized and unlocked.

Routing and ECO
===============

Each level is routed in its ``drt`` stage and repaired in the ``eco`` stage that follows, and fill starts from the ECO
database. The repair lives in one procedure of the common library, ``routed_eco``, which both levels call. It
times the routed design at SS and FF on an extraction of the routed DEF in openroad, with the kit's rules and the
set-up's via resistances, made as sign-off's is (``flow/common/extract.tcl``, also used by the project's timing
checks). It changes the design only where setup, hold, slew, capacitance or fanout miss, with the margins of the
detailed-route stage. The router's own extraction is not used there, because it gave the top's 160 um trunk wires
13 to 17 ps less delay than sign-off's, and a hold miss of 9.8 ps went through to sign-off (run SO-6,
``runs/view-port-timing.rst``). Nets over a slew, capacitance or fanout limit are repaired alone, with every other
net held, because a free repair on the routed top also buffered 521 nets that broke no limit and lost 125 ps of setup
on their new wires (``runs/clock-plan.rst``). Setup and hold repair run under an incremental global
route. Unchanged cells are locked while the new and resized ones are legalised, every net whose pins changed or moved
loses its wires, and the detailed route lays them again. Where the router stops with DRT-1231 (a pin without access)
on nets that the repair did not touch, those nets lose their wires too and the route is repeated.

Functional ECO on a signed-off database
=======================================

A late functional change to a block that has been signed off is made as an ECO on its final database, so that make
still rebuilds the signed-off database from unchanged sources and the change is a stage on top of it. The method
below is the flow's for the blocks that follow. Its worked case is revision 2 of the top (CHUNKS_PEAK, specification
section Revision 2), shipped as release 1.4 (commit 5115769). The files named below stand in that commit. Release 1.5
took revision 2 back into the sources and removed them from the main line, as the specification's RTL freeze section
describes, so a later ECO starts from a copy of release 1.4's ``eco/``, ``flow/msc_top_eco/`` and
``signoff/msc_top_eco.toml``.

* Sources. The RTL change and any test change are patches in ``eco/``. Make applies them in name order to a copy
  of ``rtl/``, ``tb/``, ``tests/cases/`` and the reset check's bench under ``build/eco/src`` (``make eco-src``), and
  ``eco/msc_top.json`` describes the patched design. The committed sources stay as the lock and the frozen release
  need them.
* Reference. The patched RTL is synthesized with the release's script and settings (``make eco-synth``). That
  netlist is ``files.synth`` of the ECO's sign-off configuration, so equivalence is proved against it.
* Patch. ``flow/msc_top_eco/cones.tcl`` reads the patched netlist and writes the fan-in cones of the new registers,
  up to existing flops, as data. ``patch.tcl`` adds them to the release's final database with the new flops, joins
  each cone input to the existing flop of the same name at the same output pin, and makes the hand-written change of
  the existing logic (here an OR term at ten read-data D inputs and the ID bits). Fill comes out of the whole block,
  start cells are LOCKED while the new cells are legalized, and the touched nets are listed.
* Proof. ``make eco-proof`` runs sign-off's equivalence check on the patched, unrouted database against the patched
  netlist, with the configuration's ``layout`` variable set to ``patch``. Routing starts only after it passes.
* Route and repair. ``route.tcl`` connects the touched nets again under an incremental global route, so the router
  sees them change, takes their wires off and routes them. ``eco.tcl`` then holds every start cell dont_touch and
  runs ``routed_eco``, so repair can only add buffers. Fill, final checks, GDS and views are the release's own
  ``finish.tcl`` stages, run in ``build/msc_top_eco``.
* Sign-off. The ECO's configuration includes the level's locked limits and power settings, and has a ``[frozen]``
  table on the release's final DEF with the new flops as the clock tree's only exceptions. Its targets (cells added,
  removed, resized and moved, nets rerouted) are set from the patched netlist before the ECO runs. Sign-off does not
  count fill in the frozen check.

The whole ECO, from the patched netlist to GDS and views, takes under two minutes on the top, and the proof about
half a minute (run EC-1, ``runs/eco-revision2.rst``).

Metal-only ECO
==============

A change after the base layers are made uses the spare cells and the metal layers alone. The method has been run on
copies of both levels' final layouts (``make metal-rehearsal-part`` and ``make metal-rehearsal-top``, run records
MR-1 and MR-2), with a change that leaves the logic as it was: two spare inverters joined in series into one signal
net. Neither ``make all`` nor ``make signoff`` runs it. A later functional change starts from it.

* Start. The final database and DEF are copied to ``build/metal_eco/LEVEL`` and extracted as sign-off extracts, and
  both corners are timed with the flow constraints.
* Patch (``flow/LEVEL/metal_eco.tcl``, procedures in ``flow/common/metal_eco.tcl``). The spares' pins leave their tie
  net and join the new nets. The spares and tie nets are dont_touch, so the mark is lifted for the edit and set again.
  No cell is added, removed, moved or resized, and fill stays, so no legalization and no repair runs. The changed
  nets lose their wires.
* Route. A scratch session reads the patched DEF and turns every other net into a special net with its wires copied
  shape for shape, so that the router cannot touch them, and routes only the changed nets, on M2 to M4.
  ``flow/common/splice_def.py`` splices their wiring into the patched DEF and compares every other net and section
  with the start. A plain incremental route on the routed database left every other wire as it was on these four-net
  patches too, but with the top layer lowered it rerouted every net with wire above it.
* Check. The result is extracted again, checked for router and antenna violations and opens, and timed at both
  corners. Sign-off runs the level's ``signoff/LEVEL_metal.toml``, which includes the level's locked limits, with
  ``--only frozen,equiv`` and then the routing, parasitics and slack checks. Its ``[frozen]`` table keeps the base
  layers, placement, ports, pins, pin order, outline, logic and clock tree against the release's final DEF, and holds
  V4 and every layer above, since the routes stay on M2 to M4.

A functional change adds the synthesis of the changed RTL as the configuration's reference netlist, as the functional
ECO above does, and keeps every other step. A spare flop that it takes into use must be stitched into the chain of
its clock leaf (specification, section Spare cells).

Timing views
============

The ``views`` stage writes each level's Liberty view, one corner a session and without driving cells. Before the
model is written, the router is set to time each input of a gate alone (``time_inputs_alone`` in the tool hooks),
as sign-off's timer does; by default it times inputs that carry one net as switching together. After it,
``repair_view_checks`` (``flow/common/views.tcl``) times again every check table of a port whose worst path takes
an arc between two outputs of one cell (FAx1 CON to SN), because the model writer leaves such arcs out. Both faults
and their runs are in ``runs/view-port-timing.rst``. ``make readback`` holds every port of the partition's views to
flat timing within 5 ps of setup and 6 ps of hold.

The partition's route stage used to run this repair itself. It moved to the ECO stage so that the last violations
are fixed in one place at both levels, and a change of repair settings restarts the flow there and not at detailed
routing. A miss that buffering and sizing cannot mend goes back to the stage that caused it.

Technology set-up
=================

``flow/tech/make_tech.tcl`` derives the set-up from the installed kit at build time and writes it to ``build/tech``.
It only restricts what the kit offers.

Each restriction and the figure that it came from:

===================  ========================================================  ==========================================
item                 rule                                                      from
===================  ========================================================  ==========================================
routing layers       partition signals M2 to M6, clock M4 to M6, supply up     the specification; M1 left to cell pins
                     to M6; top signals M2 to M7, clock M4 to M7, supply
                     straps on M8 and M9
cell list            ``*xp*`` and ``*x1p*`` drives, latches, DFFHQx4 and       fractional drives crowd the pins on M1
                     DFFLQx4, and scan flops, clock gates and set/reset        and M2; the two flops have no scan twin
                     flops outside their own uses are barred
SLVT                 barred until timing repair after the clock tree; the      the specification's 25%; the final layouts
                     flow stops above 25% of the logic cells                   use 0.0% (partition) and 0.8% (block), run
                                                                               SO-10
clock tree cells     LVT buffers whose rise and fall delays differ by at       the kit's Liberty: every inverter differs
                     most 8% at SS, TT and FF                                  by 13 to 22%, so trees use buffers only
hold cells           HB1 to HB4 and BUFx2, regular threshold, freed for        the kit's delay cells; the smallest buffer
                     hold repair alone                                         for short fixes
wire RC              per layer: rules' resistance, capacitance fitted to       the kit's extraction rules, then the fit
                     global routes; signal estimate before global routing      on OC-1 for global routes and on
                     fitted per direction                                      SO-8's layouts for the placement
                                                                               estimate (doc/correlation.rst)
setup margins        40, 30, 15 and 5 ps at placement, clock tree, global      chosen to shrink as the estimate nears
                     route and detailed route                                  extraction, not derived from a run
hold margins         0, 15, 10 and 6 ps at the same stages                     flat timing reads a block's hold 4 to 6 ps
                                                                               worse than the block alone
synthesis derate     late derate of 1.10                                       chosen; synthesis meets 1,176 ps with it
                                                                               by 1 ps (synthesis log)
===================  ========================================================  ==========================================

The kit's LEF abstracts carry no resistance or capacitance, so the starting RC comes from the kit's extraction rules
at minimum width, with the layers below and above and neighbouring tracks 75% used: 0.155 to 0.212 fF/um on M2 to M7.
M8 and M9 get 0.0084 and 0.0089 kohm/um, because the platform gives them none and the grid analysis stops without
them. Via resistance comes from the platform's RC script. The capacitance fitted to extraction on nets over 20 um
prices the global routes and, in the router, the clock nets at every stage. From synthesis to the repair after the
clock tree, signal nets are priced by ``set_wire_rc -signal`` with each direction's capacitance fitted to extraction
on release 1.2's layouts and the rules' resistance. doc/correlation.rst gives the values that each stage uses.

Scan chains
===========

Every flop but the reset synchronisers' set flops is swapped for its scan twin after the floorplan, and the chains
are first stitched by location after global placement, so that placement and the early checks see them. Once the
clock tree stands, the clock tree stage stitches every chain again by clock leaf (``flow/common/scan.tcl``), before
any hold repair. The flops are grouped by the net on their clock pin, the leaves are cut into one stripe of the die
for each chain and walked south and back north within it, and the flops of a leaf follow one another in a
nearest-neighbour walk. Each chain keeps its length, its ends and the rule that it never ends on a synchroniser's
first stage. A shift path then changes leaf only between neighbouring leaves, and the shift paths inside a leaf need
no hold buffer.

Lockup latches (DLLx1, transparent while the clock is low) sit where a chain crosses between the levels, and the top
owns all of them. A latch inside the partition in front of ``scan_out`` would launch on the falling edge, 588 ps into
the cycle, against the partition's output budget of 441 ps. The top therefore puts one latch after each partition
scan output that feeds a flop or another partition, clocked from the partition's clock pin through a buffer of its
own, and one latch in front of each scan input of partition 2, on the leaf of the top flop that feeds it. That gives
exactly one latch on each of the 32 crossings. The chains that leave the die get none, because a latch there would
move the output's change from the rising edge, from which the output delays count, to the falling edge, where the
scan shift bench reads it. No chain mixes ``clk_core`` and ``clk_reg`` flops.

``make check-chains-part check-chains-top`` judges the lengths, balance, ends and lockups on the clock tree stage's
database, and ``make hold-buffers`` counts each level's hold buffers on scan shift and functional paths.

Constraints
===========

``constraints/LEVEL.sdc`` is the flow's file, with ``scan_en`` left free so that shift paths get hold repair.
``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` are the sign-off modes; each sets the mode and reads the flow
file, which holds ``scan_en`` at 0 or 1 by case analysis. Port delays count from the mean clock arrival at the port
registers. The partition's ports are registered on both sides of its edge; the top takes 700 ps of each cycle for its
flop, up to 330 um of strip and the skew between the levels, and the partition keeps 441 ps.

Clock crossings between ``clk_reg`` and ``clk_core`` are bounded to one core period with the clock latency ignored,
and have no hold check. The reset pins reach the handshake outputs through the reset synchronisers' set pins; those
paths are bounded to one cycle of their clock and timed through the set arcs.
