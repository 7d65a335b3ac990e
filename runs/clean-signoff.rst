======================
Clean sign-off runs
======================

Each run is ``make -k signoff SIGNOFF_RUN=NAME`` in a fresh clone with an empty build folder: technology set-up,
synthesis, both layouts to GDS, the sign-off command on the partition and then the top (both modes, every check),
and the project's own checks (targets, scan shift, hold buffers, netlist reset checks, flat timing at SS and FF,
both correlations, the hand-off read-back). SO-2 is recorded with the scan chains (scan-chains.rst).

SO-3, commit 0c85d17
====================

The partition gave SIGNOFF PASS. The top failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 782 s
           fail slew/func/TT: 66.058 ps (at most 60), u_part2_lockup_3/CLK; 24 of 7297 pins over

A BUFx4 drove the eight lockup latches of each partition edge from the partition's clock pin. The latches' clock
buffer is now a BUFx12f (commit ef895a1), and ``signoff run --only clocks`` on the top passed with it. The own checks
of SO-3 gave the same verdicts as SO-4 below.

SO-4, commit ef895a1
====================

Both levels gave SIGNOFF PASS. The summaries and the three worst setup paths at SS and hold paths at FF of each mode
are in ``runs/signoff/msc_part.txt`` and ``runs/signoff/msc_top.txt``:

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_part func setup at SS:  +68.8  g_engine[1].u_engine/select_delta[2] -> g_engine[1].u_engine/u_scratch.u_ram
   msc_part func hold at FF:    +9.1  spill_rsp_data[59] -> u_spillc.answer_q[59]
   msc_top  func setup at SS: +113.7  rst_core_n -> ftl_req_ready
   msc_top  func hold at FF:   +13.6  u_spill...beat_q[37] -> u_spill...beat_q[41]

The shift mode's worst hold paths are the same as the function mode's, and its setup has 8.9 ns (partition) and
0.61 ns (top) to spare.

The project's own checks:

=====================================  ===============================  ===============================
check                                  msc_part                         msc_top
=====================================  ===============================  ===============================
targets (SLVT, gating, tree and hold   PASS                             PASS
cells, port-register clocks, trunk,
IR shares)
scan shift simulation                  PASS: 8 chains, 1,029 bits       PASS: 9 chains, 4,838 bits
hold buffers by class                  127 shift, 586 functional        172 shift, 426 functional
four-state reset check of the netlist  PASS                             PASS, with the partition inside
flat timing, SS                        \-                               setup and hold met (+68.8 /
                                                                        +33.1 ps); boundary rule FAIL,
                                                                        36.5 ps
flat timing, FF                        \-                               setup and hold met (+317.4 /
                                                                        +13.4 ps); boundary rule FAIL,
                                                                        36.4 ps
capacitance correlation                FAIL: 10.7% (-2.4% signed)       FAIL: 11.8% (+1.6% signed)
slack correlation                      PASS: 26.0 ps                    PASS: 27.5 ps
hand-off read-back, block inputs       \-                               PASS
hand-off read-back, port timing        FAIL: slow view 12.7 ps (hold),  \-
                                       fast view 7.9 ps (hold)
=====================================  ===============================  ===============================

The boundary pairs that miss are the top's west-column event registers against partition 2 and 3's event
registers, and the top's request queue and spill channel registers against partitions 0 and 1 at FF. The reasons and
the attempts are in clock-insertion.rst. The misses stand in ``signoff/pending``.

Not run in SO-4: ``make all`` beyond what ``make signoff`` builds (the hand-off folders were built by the read-back),
the floorplan and scan check and CI's own targets, which ran in CI on 8b2e209.

SO-5, commit d4fa1cd
====================

``make -k all signoff`` from a fresh clone of d4fa1cd, whose build files differ from ef895a1 only in how the
sign-off excerpts name their commit, reproduced SO-4. Both levels gave SIGNOFF PASS, ``runs/signoff.csv`` came out
unchanged, every figure of both sign-off reports equalled SO-4's (placed cells 17,767 and 32,385, setup +68.8 and
+113.7 ps, hold +9.1 and +13.6 ps, IR 0.15% and 1.04%), the excerpts differed only in their first line, and every own
check gave the same verdict and figure: targets, scan shift, hold buffers and netlist reset checks pass, flat timing's
boundary rule misses by the same 36.5 and 36.4 ps, capacitance correlation stays at 10.7% and 11.8%, slack
correlation and block inputs pass, and the view's port timing fails as before. ``make all`` also ran the floorplan,
chain and lockup checks with their broken copies, which passed and failed as they must.

SO-6, commit 83135f0
====================

The first whole run on the re-timed partition views (``view-port-timing.rst``). The partition gave SIGNOFF PASS with
the same figures as SO-4, and its views passed the read-back at SS and FF. The top, laid out again on the new
views, failed one check:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.009765 ns (at least 0), u_rspm.g_part[0].u_fifo.g_entry[3].data_q[24]$_SDFF_PP0_/QN
                to u_rspm.part_credit[0]$_SDFF_PP0_/SI; 1 of 15632 endpoints miss, by 0.009765 ns in all
           fail hold/shift/FF: the same path

The routed ECO had timed this scan hop at +8.1 ps on the router's own extraction. It now reads an openroad
extraction of the routed layout, made as sign-off's is (commit fc6b61f). The top's excerpt of SO-6 was not written,
because the make recipe ended on the failing command before it; the recipe was mended in commit a6ed351, and the
lines above come from the excerpt script run afterwards on SO-6's report. ``runs/signoff.csv`` held SO-6's figures
until SO-7 replaced them.

SO-7, commit a6ed351
====================

``make -k signoff SIGNOFF_RUN=SO-7`` from a fresh clone of a6ed351cd49843fb30bb1d69413c691e6e345d94, release 1.1,
in 73 minutes. Both levels gave SIGNOFF PASS, both modes and every check:

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_part func setup at SS:  +68.8  g_engine[1].u_engine/select_delta[2] -> g_engine[1].u_engine/u_scratch.u_ram
   msc_part func hold at FF:    +9.1  spill_rsp_data[59] -> u_spillc.answer_q[59]
   msc_top  func setup at SS: +104.5  rst_core_n -> ftl_rsp_valid
   msc_top  func hold at FF:   +14.2  u_spill...g_entry[1].data_q[32] -> u_spill...g_entry[2].data_q[35]

The shift mode's worst hold paths are the function mode's; its setup has 8.9 ns (partition) and 0.58 ns (top) to
spare. The partition's layout is that of SO-4, byte for byte; the top is a new layout. The top's ECO read hold
-9.7 ps on the openroad extraction and added 26 hold buffers.

The project's own checks:

=====================================  ===============================  ===============================
check                                  msc_part                         msc_top
=====================================  ===============================  ===============================
targets (SLVT, gating, tree and hold   PASS                             PASS
cells, port-register clocks, trunk,
IR shares)
scan shift simulation                  PASS: 8 chains, 1,029 bits       PASS: 9 chains, 4,838 bits
hold buffers by class                  127 shift, 586 functional        229 shift, 407 functional
four-state reset check of the netlist  PASS                             PASS, with the partition inside
flat timing, SS                        \-                               setup and hold met (+68.8 /
                                                                        +34.9 ps); boundary rule FAIL,
                                                                        64.4 ps
flat timing, FF                        \-                               setup and hold met (+312.7 /
                                                                        +13.4 ps); boundary rule FAIL,
                                                                        50.2 ps
capacitance correlation                FAIL: 10.7% (-2.4% signed)       FAIL: 11.9% (+2.3% signed)
slack correlation                      PASS: 26.0 ps                    FAIL: 33.7 ps
hand-off read-back, block inputs       \-                               PASS
hand-off read-back, port timing        PASS: slow view 1.84 ps, fast    \-
                                       view 1.49 ps at most
=====================================  ===============================  ===============================

The boundary rule misses by more than in SO-4 because the west column's tree of the new top came out one level
deeper; the top's slack correlation misses because the spill area's pointer logic now holds most of the worst
post-CTS endpoints, which the post-CTS estimate prices pessimistically (``view-port-timing.rst``). Both stand in
``signoff/pending`` with the capacitance correlation.

Not run in SO-7: ``make all`` beyond what ``make signoff`` builds, and CI's own targets, which ran in CI on the
same commit (``doc/release.rst``).

SO-8, commit 8f49f78
====================

Release 1.2, from a fresh clone with an empty build folder. Both levels gave SIGNOFF PASS (excerpts in
``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_top  func setup at SS:  +49.9  u_part3 -> u_regs.events_q[17]
   msc_top  func hold at FF:   +11.1  scan_in[8] -> u_regs.reg_rdata[14]

The partition's DEF, GDS and views equal SO-7's byte for byte, and the top's DEF up to detailed placement too. Own
checks: targets, scan shift, hold buffers and the read-back pass; slack correlation 26.0 ps (partition) and 23.6 ps
(top) pass; the boundary rule of flat timing (37.3 ps at SS, 36.6 ps at FF) and the capacitance correlation (10.7%
and 12.2%) miss, as listed in ``signoff/pending``.

The worst paths above were first recorded as +98.9 ps (``rst_core_n`` to ``ftl_req_ready``) and +13.9 ps, the
first paths of each report's first path group. The figures above are those of the whole report, as
``runs/signoff.csv`` records them.

SO-9, commit 075344e
====================

Release 1.2's layouts built again with ``make -k all`` and signed off with ``make -k signoff`` (51 minutes), after the
excerpt script was made to list the worst paths of each whole report. Every build input equals release 1.2's, and
the run repeated SO-8's figures: SIGNOFF PASS at both levels with the same summary lines, the same own checks
passing and missing, and the same figures in ``runs/signoff.csv``. Its excerpts in ``runs/signoff/`` replace SO-8's.

.. code-block:: text

   msc_top  func setup at SS:  +49.9  u_part3 -> u_regs.events_q[17]
   msc_top  func hold at FF:   +11.1  scan_in[8] -> u_regs.reg_rdata[14]
   msc_top  targets: 32,555 placed cells, block 103,463; IR drop 1.00% (VDD), 1.15% with the partition;
            port registers 339.4 to 360.1 ps at SS (20.8 ps); trunk 136.8 to 142.7 ps at SS
   msc_top  hold buffers: 1,261, 259 on scan shift paths, 1,002 on functional paths
   flat     SS setup +57.0, hold +32.7 ps; FF setup +312.4, hold +11.1 ps; boundary 37.3 ps SS, 36.6 ps FF

SO-10, commit b5996b8
=====================

Release 1.3, from a fresh clone with an empty build folder (50 minutes). Both levels gave SIGNOFF PASS (excerpts in
``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_part func setup at SS:  +90.6  g_engine[0].u_engine/decode_offset[2] -> g_engine[0].u_engine/select_step[5]
   msc_part func hold at FF:   +13.6  g_engine[1].u_engine/read_patch_value[20] -> g_engine[1].u_engine/entry_value[20]
   msc_top  func setup at SS:  +78.7  u_part2_lockup_in_0 -> u_part2
   msc_top  func hold at FF:   +13.6  u_xlatm.g_part[0].u_fifo.g_entry[5].data_q[22] -> ...g_entry[4].data_q[22]
   msc_top  targets: FAIL trunk_slow: partition clock pins at 150.7, 150.6, 145.3, 144.0 ps, at most 150 ps
   msc_top  hold buffers: 991, 233 on scan shift paths, 758 on functional paths
   flat     SS setup +77.8, hold +41.0 ps; FF setup +296.7, hold +13.6 ps; boundary 46.5 ps SS, 54.0 ps FF

The top's final DEF equals EF-9's byte for byte, and the partition's equals EF-1's. Own checks: scan shift, hold
buffers, the read-back, slack correlation 13.0 ps (partition) and 21.7 ps (top), flat setup and hold and every target
but the trunk pass; the trunk, the boundary rule and the capacitance correlation (10.2% and 11.9%) miss, as listed in
``signoff/pending``. Not run in SO-10: CI's own targets, which ran in CI on the same commit, and ``make
estimate-error``, which was run afterwards in the same build folder.


SO-11, commit 5115769
=====================

Release 1.4, from a fresh clone with an empty build folder: ``make -k all signoff SIGNOFF_RUN=SO-11`` (61 minutes,
with CI running beside it for 12). Release 1.3's top was rebuilt from its unchanged scripts, byte for byte against
SO-10's final DEF, as was the partition, and the ECO'd top equals EC-1's. The sign-off command signed off the
partition and the ECO'd top (excerpts in ``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   msc_part     func setup at SS:  +90.6  g_engine[0].u_engine/decode_offset[2] -> g_engine[0].u_engine/select_step[5]
   msc_part     func hold at FF:   +13.6  g_engine[1].u_engine/read_patch_value[20] -> g_engine[1].u_engine/entry_value[20]
   msc_top_eco  func setup at SS:  +78.7  u_part2_lockup_in_0 -> u_part2
   msc_top_eco  func hold at FF:   +13.6  u_xlatm.g_part[0].u_fifo.g_entry[5].data_q[22] -> ...g_entry[4].data_q[22]
   msc_top_eco  shift setup at SS: +471.1 u_regs.access_addr_q[2] -> u_regs.read_data_q[25]
   msc_top_eco  frozen: 7 of 7; goals: 9 of 9 (74 cells added, 0 removed, resized or moved, 116 nets rerouted)
   msc_top_eco  targets: FAIL trunk_slow: partition clock pins at 150.7, 150.6, 145.3, 144.0 ps, at most 150 ps
   msc_top_eco  hold buffers: 991, 233 on scan shift paths, 758 on functional paths
   flat         SS setup +77.8, hold +41.0 ps; FF setup +296.7, hold +13.6 ps; boundary 46.5 ps SS, 54.0 ps FF

Own checks on the ECO'd top: scan shift through all nine chains (4,882 bits), the chain check (chain 0 at 3,723
flops, within 5%), the four-state reset check of both netlists, hold buffers, the read-back of the hand-off views
written from the ECO'd top, slack correlation 13.0 ps (partition) and 21.3 ps (top, against release 1.3's post-CTS
estimate), flat setup and hold and every target but the trunk pass. The trunk, the boundary rule and the
capacitance correlation (10.2% and 12.0%) miss, as listed in ``signoff/pending``. Not run in SO-11: the checks on
bad inputs (``targets-bad``, ``timing-bad``, ``readback-bad``), which ran in earlier releases and on the ECO's reset
check in EC-1, and ``make estimate-error``.

SO-12, commit bbb16a7
=====================

Release 1.5, from a fresh clone with an empty build folder: ``make -k all signoff SIGNOFF_RUN=SO-12`` (67 minutes,
with CI running beside it for 13). The partition was rebuilt byte for byte against release 1.4's final DEF, and the
top is new. The sign-off command signed off both levels (excerpts in ``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_top      func setup at SS:  +110.1 rst_core_n -> ftl_rsp_valid
   msc_top      func hold at FF:   +14.0  u_reqq[3].u_fifo.g_entry[0].data_q[76] -> u_reqq[2].req_data[52]
   msc_top      targets: PASS trunk_slow: partition clock pins at 137.2, 136.9, 137.1, 134.9 ps, at most 150 ps
   msc_top      targets: PASS port_clocks_clk_core_slow: 296 port registers 295.7 to 325.1 ps, spread 29.4 ps
   msc_top      trunk rule: PASS (root and spine runs 1.36 um or more from the M6 straps)
   msc_top      hold buffers: 1501, 374 on scan shift paths, 1127 on functional paths
   flat         SS setup +90.5, hold +31.9 ps; FF setup +305.2, hold +13.6 ps; boundary 27.4 ps SS, 41.0 ps FF

Own checks: scan shift through 8 and 9 chains (1,029 and 4,846 bits), the chain check, the four-state reset check of
both netlists, hold buffers, the trunk rule, every target, flat setup and hold, the boundary rule at SS, slack
correlation 13.0 ps (partition) and 20.0 ps (top), the clock tree measurement and the read-back of the hand-off views
pass. The boundary rule at FF (41.0 ps) and the capacitance correlation (10.2% and 11.8%) miss, as listed in
``signoff/pending``. The sign-off command recorded the top's new figures in ``runs/signoff.csv`` (``--record``). The
checks on bad inputs (``targets-bad``, ``timing-bad``, ``readback-bad``) were run on SO-12's build after it, and each
failed on its broken input as it must.

SO-13, commit 17eb58f
=====================

Release 1.6, from a fresh clone with an empty build folder: ``make -k all signoff`` (62 minutes, with CI running
beside it for 13). The run was started without ``SIGNOFF_RUN``, so its excerpts were written again from the same
reports under the run's name afterwards. Both levels are new: the RTL carries the partition's BUSY fix, the partition
has its port-register group and routes from M2, and the top has release 1.6's trees. The final DEFs of both levels
are byte for byte those of the development build CB-7. The sign-off command signed off both levels (excerpts in
``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_top      func setup at SS:  +95.1  ftl_req_valid -> u_ingress.u_skid.g_entry[0].data_q[9]
   msc_top      func hold at FF:   +11.6  u_spill.g_channel[0].u_fifo.g_entry[1].data_q[26] -> u_spill.g_channel[1]...
   msc_top      targets: PASS trunk_slow: partition clock pins at 143.0, 142.8, 140.4, 138.4 ps, at most 150 ps
   msc_top      targets: PASS port_clocks_clk_core_slow: 296 port registers 307.5 to 332.0 ps, spread 24.5 ps
   msc_part     targets: PASS port_clocks_clk_core_slow: 511 port registers 177.9 to 193.5 ps, spread 15.6 ps
   msc_top      trunk rule: PASS (root and spine runs 1.42 um or more from the M6 straps)
   msc_top      hold buffers: 1730, 365 on scan shift paths, 1365 on functional paths
   flat         SS setup +86.1, hold +28.2 ps; FF setup +279.4, hold +11.6 ps; boundary 23.2 ps SS, 25.2 ps FF

Own checks: scan shift through 8 and 9 chains (1,029 and 4,846 bits), the chain check, the four-state reset check of
both netlists, hold buffers, the trunk rule, every target, flat setup and hold, the boundary rule at SS and at FF,
slack correlation 10.7 ps (partition) and 19.8 ps (top), the clock tree measurement and the read-back of the
hand-off views pass. The capacitance correlation (10.8% and 12.0%) misses, as listed in ``signoff/pending``. The
sign-off command recorded both levels' figures in ``runs/signoff.csv`` (``--record``). The checks on bad inputs
(``targets-bad``, ``timing-bad``, ``readback-bad``) were run on SO-13's build after it, and each failed on its broken
input as it must. The hold buffer report (``make hold-report``) and the coupling study (``make fit-coupling`` with
SO-13's layouts, run record CE-1) were run on the same build.

SO-14, commit eafa9c6
=====================

The first release candidate of 1.7, from a fresh clone with an empty build folder: ``make -k all signoff`` (75
minutes, with CI running beside it for 14). Both levels carry the spare groups and the SRAM clock leads. The
partition gave SIGNOFF PASS (28 passed). The top failed one check:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1367 s
           fail drop/VDD: 2.4147 % (at most 2.25), 16.9 mV at clk_core_west_level1_2_pad012068 (65.421, 14.85)
   SIGNOFF FAIL msc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The worst point sat among six BUFx12f leaf buffers and drivers of the west tree and one padding buffer, within 3 um
of each other in the south strip near P0, where release 1.6 had one leaf buffer (its drop there was 8.3 mV). The top's
spare flops, two a group and far from other registers, had each taken a leaf buffer and a driver, which raised the
trees' leaf drivers from 22 to 40 (north2 from 1 to 10) and changed the west tree's clusters. The fix (89ad76b) takes
the spare flops off the clock while the trees are built and joins each to the nearest leaf of ungated registers. On
the development build that gave 1.33% (VDD) and 1.85% (VSS), but a spare flop 171 um from its leaf saw 89 ps of clock
slew at TT against sign-off's 60 ps, so a group further than 20 um from a leaf now gets a BUFx4 leaf of its own.

The project's own checks failed in two places. The targets check failed ``ir_share`` with the same figures, and the
partition's scan trace failed with ``34 scan flops on no chain (spare_00_00, spare_00_01, spare_01_00)``: the spare
flops, which stay out of the chains by design. The trace now counts them apart (62efb0e). Flat timing (boundary
26.4 ps at SS, 23.0 ps at FF), the clock tree measurement, the targets of both levels but the drop, hold buffers,
the reset checks and the slack correlation passed, and the capacitance correlation missed (10.5% and 12.1%), as in
``signoff/pending``.

SO-15, commit 59062b1
=====================

Release 1.7, from a fresh clone with an empty build folder: ``make -k all signoff`` (75 minutes, with CI running
beside it for 16). It carries SO-14's two fixes: the top's spare flops on the nearest ungated leaf or a BUFx4 leaf of
their own, and the scan trace counting spare flops apart. The final DEFs of both levels are byte for byte those of the
development build of the same commit, on which the rehearsals MR-3 and MR-4 ran. The sign-off command signed off both
levels (excerpts in ``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_top      func setup at SS:  +140.2  u_part2_lockup_in_1 -> u_part2
   msc_top      func hold at FF:   +13.3  u_regs.reg_rdata[1] -> u_regs.u_ack_sync.stage2
   msc_top      targets: PASS trunk_slow: partition clock pins at 148.0, 148.0, 139.7, 137.8 ps, at most 150 ps
   msc_top      targets: FAIL port_clocks_clk_core_slow: 296 port registers 294.4 to 330.7 ps after the clock pin, spread 36.2 ps (at most 30)
   msc_top      targets: PASS spare_cells: 31 groups, 620 cells, 80.9 um2, 1.86% of the 33321 other logic cells ...
   msc_part     targets: PASS port_clocks_clk_core_slow: 511 port registers 169.3 to 186.9 ps after the clock pin, spread 17.6 ps
   msc_part     targets: PASS spare_cells: 17 groups, 340 cells, 44.4 um2, 1.94% of the 17550 other logic cells ...
   hold buffers msc_part 529 (129 shift, 400 functional), msc_top 1559 (364 shift, 1195 functional)
   flat         SS setup +79.3, hold +27.6 ps; FF setup +314.2, hold +13.0 ps; boundary 28.6 ps SS, 25.9 ps FF

Own checks: scan shift through 8 and 9 chains (1,029 and 4,846 bits), the chain check, the reset checks of both
netlists, hold buffers, the trunk rule, flat setup and hold, the boundary rule, slack correlation 11.3 ps (partition)
and 21.9 ps (top), the clock tree measurement and the read-back of the hand-off views (every port within 2.07 ps at
SS and 1.63 ps at FF) pass, and every target but one. Two miss, as listed in ``signoff/pending``: the capacitance
correlation (10.5% and 12.1%), and the spread of the top's ``clk_core`` port registers at SS, 36.2 ps against 30
(21.0 ps at FF). The latest of them are ungated registers on three leaves that took spare flops in the fix for SO-14,
but a trial after the run with every spare group on a leaf of its own gave 36.6 ps, so the spare flops on those leaves
are not the cause, which was not found.
The sign-off command recorded both levels' figures in ``runs/signoff.csv`` (``--record``). CI (``.ci/run``, fresh
clone of 59062b1, empty HOME) passed in 15 min 57 s. The checks on bad inputs (``make targets-bad timing-bad
readback-bad``) were run on SO-15's build after it, and each failed on its broken input as it must, the spare items
and the prefixed hold buffer among them. ``make hold-report`` on the same build gives 529 and 1,559 hold buffers.

SO-16, commit f92517c
=====================

The first candidate of release 1.8, with the exact encoder (run record EX-1): ``make all`` in a clone of f92517c with
an empty build folder, then ``make -k signoff``. It was stopped during the top's sign-off, after the partition's had
ended:

.. code-block:: text

   SIGNOFF FAIL msc_part (not signed off): 27 passed; failed: mutants
   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   msc_part     targets: FAIL port_clocks_clk_core_slow: 511 port registers 178.3 to 200.5 ps after the clock pin,
                spread 22.2 ps (at most 30), insertion 200.5 ps (at most 200)

Every other check of the partition passed. The surviving mutants lay in the search's runs of exceptions alone, its
ways to reach a piece and the trace, most of them in the second engine of each partition, which the bench's
one-at-a-time cases did not reach. The bench gained target mappings that run on both engines of every partition and
bursts of lookup misses, and the partition's port registers were balanced to within 8 ps instead of 12.

SO-17, commit 754f0f4
=====================

Release 1.8: ``make -k all signoff`` in a clone of 754f0f4. Its layouts were built by ``make all`` in the same folder
at 49a7d00, whose layout inputs are those of 754f0f4 (the commits between change the bench, the case files and
documents), so ``make -k all signoff`` redid no layout stage. The sign-off command signed off both levels (excerpts in
``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS msc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   msc_part     mutants all 27 of 30, control 19 of 20; coverage lines 1,087 of 1,089, branches 417 of 418
   msc_top      mutants all 26 of 30, control 20 of 20; coverage lines 1,464 of 1,464, branches 563 of 563
   msc_part     targets: PASS port_clocks_clk_core_slow: 511 port registers 175.3 to 199.5 ps after the clock pin
   msc_top      targets: PASS port_clocks_clk_core_slow: 296 port registers 305.9 to 327.6 ps, spread 21.7 ps
   msc_top      targets: PASS trunk_slow: partition clock pins at 144.6, 144.7, 138.2, 136.7 ps, at most 150 ps
   hold buffers msc_part 530 (135 shift, 395 functional), msc_top 810 (353 shift, 457 functional)
   flat         SS setup +66.8, hold +33.7 ps; FF setup +288.3, hold +12.5 ps; boundary 34.1 ps SS, 24.5 ps FF

Own checks: scan shift through 8 and 9 chains (1,029 and 5,326 bits), the chain check, the reset checks of both
netlists, hold buffers, the trunk rule, flat setup and hold, the top's slack correlation (8.1 ps), the clock tree
measurement and the read-back of the hand-off views pass. The floorplan check reports the partition's utilisation,
75.0% against 53%, as open. Three checks miss and stand in ``signoff/pending``: the boundary rule at SS (34.1 ps,
u_part3's inputs, and 30.8 and 30.9 ps at u_part0 and u_part1), the partition's slack correlation (35.9 ps) and the
capacitance correlation (12.1% and 11.7%). The top's ``clk_core`` port registers, pending since SO-15, pass at
21.7 ps. The sign-off command recorded both levels' figures in ``runs/signoff.csv`` (``--record``). CI
(``.ci/run``, a clone of 754f0f4 with an empty HOME) passed in 18 min 43 s beside the run, and in 17 min 9 s on
98c8749, which adds this run's records. The checks on bad inputs (``make targets-bad timing-bad readback-bad``) were
run on SO-17's build after it, and each failed on its broken input as it must.
