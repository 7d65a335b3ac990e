========================================================
MR-1 and MR-2: a metal-only ECO rehearsed at both levels
========================================================

Both levels now carry spare groups, so a late logic change can be made in the metal layers alone. We rehearsed the
method on copies of both final layouts before it is needed: two spare inverters of one group leave their tie net and are
joined in series into one existing signal net, the changed nets are routed with every other wire held, and the result is
judged by sign-off. MR-1 is the partition and MR-2 the top. Both ran on a development build of the spare cell flow (12
groups in the partition, 28 at the top), copied to a build folder of their own. They were run by the targets
``metal-rehearsal-part`` and ``metal-rehearsal-top`` of ``flow/metal_eco.mk``, read beside the Makefile
(``make -f Makefile -f flow/metal_eco.mk BUILD=...``). Neither ``make all`` nor ``make signoff`` runs them. The final
layouts will be rebuilt with another clock plan, so the scripts find the group and the net by query, and only the
region of the groups is a setting of each level.

Method
======

Each level's ``flow/LEVEL/metal_eco.tcl`` has three stages for the router (patch, route and check), with the shared
procedures in ``flow/common/metal_eco.tcl``, and ``flow/common/splice_def.py`` splices and compares the DEF. A
rehearsal runs as follows:

* Start. The final database and DEF are copied to ``build/metal_eco/LEVEL``, and the DEF is extracted in openroad as
  sign-off's is (``flow/common/extract.tcl``). Both corners are timed on that extraction with the level's flow
  constraints.
* Patch. The group is the one nearest the centre of the level's region that still has two INVx2 with every input on its
  tie net and the output free. The net is then the one with the shortest path from its driver to the group and on to its
  loads, among the nets whose driver and every load lie within reach of the group (10 um in the partition, 15 um at the
  top), with one to four loads, no port, macro, tie or spare pin, no clock, scan input or scan enable pin, and not on
  the reset or scan-enable trees. Those trees are followed from their ports through buffers, inverters and up to three
  flops, so that a reset synchroniser and its buffers belong to them. The slack criterion is at least 100 ps of setup
  and 20 ps of hold at the driver's output, as the worst of every path through the net at SS and FF. The pair costs 23
  ps at SS (MR-1) and 26 ps (MR-2), so 100 ps leaves room for the detour, and hold can only gain.
* Joining, in the same stage. The driver keeps its net and drives the first inverter, which drives the second on a new
  net, and the second drives every former load on a second new net. We moved all loads because the driver then sees a
  single input, every load gets the same delay, and the old wiring of the net is rerouted in any case. The spares and
  their tie net are dont_touch, which the database enforces, so the mark is lifted for the edit and set again. The
  chosen net and the tie net lose their wires.
* Route. A scratch session reads the patched DEF, turns every other net into a special net with its wires and vias
  copied shape for shape, and runs global and detailed routing on M2 to M4. Only the four changed nets are then routed,
  against the held wires as fixed metal. Their wiring is spliced into the patched DEF, and the held check compares the
  result with the start, net by net and section by section.
* Check. The patched DEF is extracted again and checked for router violations, wiring faults and antenna violations, and
  both corners are timed. Sign-off then runs frozen and equivalence against the level's final DEF and synthesized
  netlist (``signoff/msc_part_metal.toml``, ``signoff/msc_top_metal.toml``), and routing, antenna, parasitics and slack.

The frozen check keeps ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``logic`` and
``clock_tree``, and the layers above the rehearsal's routes: V4 to M6 in the partition, V4 to M9 at the top. Both
configurations include their level's locked limits as the level's own configuration does.

Results
=======

========================================  ======================================  =====================================
figure                                    MR-1, msc_part                          MR-2, msc_top
========================================  ======================================  =====================================
group, centre                             06, (41.5, 40.1) um                     15, (324.0, 63.3) um
inverters                                 ``spare_06_02``, ``spare_06_03``        ``spare_15_02``, ``spare_15_03``
net, driver to load                       ``g_engine[0].u_engine/u_encoder/``     ``net14334``, ``hold14859/Y``
                                          ``_1182_``, ``_2152_/Y`` (XNOR2x2) to   (a hold buffer) to
                                          ``_2153_/D`` (OR5x1)                    ``rebuffer5399/A``
driver to group to load                   1.0 um                                  2.5 um
nets held as special wiring               18,398 (354,560 shapes)                 34,797 (702,541 shapes)
nets routed, route time                   4 in 1.9 s (1.8 to 2.7 s in five runs)  4 in 4.2 s (4.2 to 5.0 s, four runs)
new wire, vias                            12 um, 88                               11 um, 87
layers of the new routes                  M1 to M4                                M1 to M4
router violations, wiring faults,         0, 0, 0                                 0, 0, 0
antenna violations
held check                                18,418 of 18,420 nets as at the start,  34,843 of 34,845, 2 added, 0 faults
                                          2 added, 0 faults
frozen                                    12 of 12 items pass                     18 of 18 items pass
cells added, removed, resized, moved      0, 0, 0, 0                              0, 0, 0, 0
nets rerouted (frozen)                    4                                       4
equivalence                               194 outputs, 5,627 registers, 364       132 outputs, 7,275 registers, 998
                                          macro inputs proved                     macro inputs proved
sign-off routing, parasitics, slack       pass, pass, pass                        pass, pass, pass
whole make target                         2 min 5 s                               9 min 47 s, with 410 s in sign-off's
                                                                                  routing check
========================================  ======================================  =====================================

The figures are those of the last whole make run of each level. The route time covers global routing, detailed
routing and the router's final clean-up in the scratch session, and varies with the machine's load. Both results were
built once more from the start and came out byte for byte the same.

Timing before and after, on openroad's extraction of each DEF timed in the layout session with the flow constraints,
and in sign-off:

==============================================  ====================  ====================
figure                                          MR-1 before / after   MR-2 before / after
==============================================  ====================  ====================
SS setup / hold, whole level                    +35.5 / +32.5 ps,     +85.6 / +25.4 ps,
                                                unchanged             unchanged
FF setup / hold, whole level                    +229.0 / +12.7 ps,    +310.2 / +8.7 ps,
                                                unchanged             unchanged
SS setup through the net                        +706.6 / +682.0 ps    +347.9 / +316.9 ps
SS hold through the net                         +151.9 / +169.7 ps    +184.5 / +207.2 ps
FF setup through the net                        +940.8 / +928.9 ps    +716.5 / +702.0 ps
FF hold through the net                         +71.7 / +80.5 ps      +51.0 / +62.2 ps
inverter pair at SS / FF                        22.9 / 10.6 ps        26.2 / 11.8 ps
sign-off setup / hold slack                     35.628 / 13.729 ps,   91.201 / 10.078 ps,
                                                35.624 / 13.729 ps    the same
==============================================  ====================  ====================

The sign-off figures before were taken on the start copy (``-D layout=start --only slack``).

From the reports:

.. code-block:: text

   MR-1, make metal-rehearsal-part
   held: 18418 of 18420 nets, and every section besides NETS, compared with .../msc_part/start.def; 2 nets added, 0 faults
   held: PASS
   held: net _0001_ differs
   check: 0 router violations, 0 wiring faults, 0 antenna violations
   route: 18398 nets held as special wiring, 354560 shapes
   route: 4 nets routed in 1.9 s, 0 router violations
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  frozen       12 of 12 items passed, 37 s
   SIGNOFF PARTIAL msc_part_metal (not signed off): 2 passed; not run: ...
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed, 45 s
   PASS  slack        36 of 36 items passed, 46 s
   PASS  routing      6 of 6 items passed, 59 s
   figures: wire_length_um=1.1932e+05 period_ns=1.176 setup_slack_ns=0.035624 hold_slack_ns=0.013729

   MR-2, make metal-rehearsal-top
   route: 34797 nets held as special wiring, 702541 shapes
   route: 4 nets routed in 4.2 s, 0 router violations
   check: 0 router violations, 0 wiring faults, 0 antenna violations
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  frozen       18 of 18 items passed, 106 s
   SIGNOFF PARTIAL msc_top_metal (not signed off): 2 passed; not run: ...
   PASS  slack        42 of 42 items passed, 224 s
   PASS  routing      6 of 6 items passed, 410 s
   figures: wire_length_um=4.4952e+05 period_ns=1.176 setup_slack_ns=0.091201 hold_slack_ns=0.010078

Changes to the method
=====================

* Layers. A first route of MR-1 on M2 to M6 put the second inverter's output and the tie net on M5. The rehearsal's
  routes are now held to M2 to M4, so that the frozen check can hold V4 and everything above it. M4 itself cannot be
  held, because each group's tie net already ran on M4 at both levels and is rerouted whole.
* Tie net. The tie net loses two pins, so its wiring is taken off and routed again with the other three nets, and it
  stays dont_touch.
* dont_touch. The database refuses to connect a pin of a dont_touch cell or net, so the mark is lifted on the two
  inverters and the tie net for the edit and set again after it.
* Scratch session. The sign-off command's help (closing, ECOs) reports a crash when the scratch session reads the
  database. Our router read MR-1's patched database there without a fault and routed it clean in 1.9 s, with two of the
  four nets on other tracks. The DEF is kept, because its text is what the routes are spliced into.
* Global routing takes ``-allow_congestion``, because the held wires count against the gcells' capacity. Neither run
  reported overflow.

What held, what moved
=====================

Every other net, the special nets, the components, the pins and every other section of the DEF are byte for byte as
at the start at both levels, by the held check, and sign-off's frozen check found no change on any held layer.

To see what the held wires buy, MR-1's and MR-2's patches were also routed once the plain way, outside make: incremental
global route, the four nets' wires taken off, and detailed routing on the routed database. With the flow's layers (M2 to
M6 in the partition, the top's default) that left every other net as it was too, at both levels, in 1.0 s and 2.8 s. Its
new routes lay on M1 to M3, but for the top's tie net, which took M4 again. So the router's moving of neighbours, which
the method guards against, did not show on a patch of four short nets. With ``-top_routing_layer M4`` the plain route of
the partition rerouted every net that had wire above M4 (3,998 nets differed, 226 s, 84 router violations left), because
the router routes such nets anew. The held-wires method does not have that hazard, because special nets are never
routed.

What failed or went unchecked
=============================

* The held check rejects a copy of the result with one held wire moved by one nanometre, in every make run:
  ``held: net _0001_ differs`` (MR-1) and ``held: net _00001_ differs`` (MR-2).
* The check stage was run once on a copy of MR-1's result with ``spare_06_03_out`` left unrouted, and failed with
  1 router violation and 1 wiring fault.
* The frozen check was run once with M2, M4 and M5 as held layers, and failed on M2 (4 changes, new VIA12 at the
  changed pins) and M4 (3 changes), which confirms that ``layers`` names the layers that must stay unchanged.
* Sign-off's antenna check is N/A on this kit, so the antenna figure rests on the router's own check.
* Not run: GDS, DRC and LVS of the patched layouts, power and IR drop, flat timing across the levels, and new
  partition views. MR-2 patched the top alone, over the unchanged partition views.
* MR-2's net is the output of a hold buffer, which the criterion allows. The pair adds 26 ps at SS to a path with
  317 ps left.

MR-3 and MR-4: the rehearsal on release 1.7's layouts
=====================================================

The committed scripts (commit 8e7dc71, unchanged in release 1.7) were run again with ``make metal-rehearsal`` on the
development build of commit 59062b1, whose final DEFs of both levels are byte for byte those of release 1.7's run
SO-15. MR-3 is the partition and MR-4 the top. Nothing in the method changed.

========================================  ======================================  =====================================
figure                                    MR-3, msc_part                          MR-4, msc_top
========================================  ======================================  =====================================
group, centre                             07, (41.5, 40.2) um                     15, (275.6, 65.2) um
inverters                                 ``spare_07_02``, ``spare_07_03``        ``spare_15_02``, ``spare_15_03``
net, load                                 ``g_engine[0].u_engine/u_encoder/``     ``_16422_`` to
                                          ``_1182_`` to ``_2153_/D``              ``u_spill.g_bitmap[4].group_q[37]``
nets held as special wiring               18,311 (357,295 shapes)                 34,585 (709,494 shapes)
nets routed, route time                   4 in 2.3 s                              4 in 6.7 s
router violations, wiring faults,         0, 0, 0                                 0, 0, 0
antenna violations
held check                                18,331 of 18,333 nets, 0 faults         34,631 of 34,633 nets, 0 faults
frozen, equivalence                       12 of 12, 6 of 6                        18 of 18, 6 of 6
sign-off routing, parasitics, slack       pass, pass, pass                        pass, pass, pass
sign-off setup / hold slack after         +79.2 / +12.9 ps                        +140.2 / +13.3 ps
SS setup / hold through the net           +727.4 / +147.9 ps before,              +252.0 / +135.7 ps before,
                                          +702.7 / +165.9 ps after                +218.4 / +159.4 ps after
whole make target                         about 3 minutes                         about 12 minutes
========================================  ======================================  =====================================

The held check rejected its one-nanometre copy at both levels again (``held: net _0001_ differs`` and ``held: net
_00001_ differs``). GDS, DRC, LVS, power, IR drop and flat timing of the patched layouts were not run, as in MR-1 and
MR-2.
