==========
Run table
==========

Each row is one run of the flow from a committed state. Slack is at SS with the flow constraints; hold is at FF
unless marked. Placement figures use ideal clocks. Records of the runs that decided something are linked in the last
column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells / area
     - record
   * - S1
     - 8b726b0
     - msc_part
     - synthesis
     - +1.2 (estimate)
     - 0
     - not timed
     - \-
     - \-
     - 15,502 / 6,118 um2
     - first-synthesis.rst
   * - S1
     - 8b726b0
     - msc_top
     - synthesis
     - +2.5 (estimate)
     - 0
     - not timed
     - \-
     - \-
     - 24,172 / 6,393 um2
     - first-synthesis.rst
   * - P0
     - before 8b726b0
     - msc_top
     - global route estimate
     - -668
     - \-
     - \-
     - 79,519
     - \-
     - \-
     - first-placement.rst
   * - P1
     - 8b726b0
     - msc_part
     - detailed placement, global route estimate
     - +107 (+101 at GR)
     - 0
     - \-
     - 0
     - \-
     - 15,506, utilization 54.5%
     - first-placement.rst
   * - P1
     - 8b726b0
     - msc_top
     - detailed placement, global route estimate
     - +131 (+134 at GR)
     - 0
     - \-
     - 0
     - \-
     - 24,178
     - first-placement.rst
   * - R1
     - a711d06
     - msc_part
     - GDS and views
     - +78.2 (sign-off timing)
     - 0
     - +13.2 (FF)
     - 0
     - 0 router violations
     - 19,488 / 3,481 um2
     - partition-back-end.rst
   * - R2
     - 0bfebc6
     - msc_top
     - GDS and views
     - +81.3 (sign-off timing)
     - 0
     - +9.5 (FF)
     - 0
     - 0 router violations
     - 36,296 placed
     - top-back-end.rst
   * - SO-P1
     - 12d1e94
     - msc_part
     - whole sign-off, SIGNOFF PASS
     - +78.2
     - 0
     - +13.2
     - \-
     - 0
     - 19,488 / 3,481 um2
     - signoff.rst
   * - SO-T1
     - f10fc70
     - msc_top
     - whole sign-off, SIGNOFF PASS
     - +81.3
     - 0
     - +9.5
     - \-
     - 0
     - 36,296; block 114,248
     - signoff.rst
   * - OC-1
     - c632502
     - both
     - own checks on the final layouts
     - flat +72.9
     - 0
     - flat +11.2
     - \-
     - \-
     - \-
     - signoff.rst
   * - R3
     - after 2fec6d6
     - msc_part
     - ECO stage, GDS, views and hand-off folder
     - +62.9 (extracted)
     - 0
     - +13.9 (FF)
     - \-
     - 0 router violations
     - 19,448 / 3,479 um2
     - eco-and-handoff.rst
   * - R4
     - after 2fec6d6
     - msc_top
     - ECO stage, GDS, views and hand-off folder
     - +73.2 (extracted)
     - 0
     - +11.6 (FF)
     - \-
     - 0 router violations
     - 36,270 placed
     - eco-and-handoff.rst
   * - R5
     - 2fec6d6 with the change
     - msc_part
     - GDS and views, sign-off slack
     - +32.7 (sign-off timing)
     - 0
     - +13.2 (FF)
     - 0
     - 0 router violations
     - 17,612 / 3,364 um2
     - scan-chains.rst
   * - R6
     - 2fec6d6 with the change
     - msc_top
     - GDS and views
     - +35.1 (extracted)
     - 0
     - +14.7 (FF)
     - 0
     - 0 router violations
     - 33,476 placed
     - scan-chains.rst
   * - R7
     - 2fec6d6 with the change
     - msc_part
     - GDS and views
     - +65.2
     - 0
     - +11.8 (FF)
     - 0
     - 0 router violations
     - 19,316
     - clock-insertion.rst
   * - R8
     - 2fec6d6 with the change
     - msc_top
     - GDS and views; flat timing
     - +83.7 (flat +76.7)
     - 0
     - +13.4 (FF; flat +12.0)
     - 0
     - 0 router violations
     - 34,377 placed
     - clock-insertion.rst
   * - R9
     - 487fe49
     - msc_part
     - GDS and views, with scan by leaf, trunk and fitted C
     - +63.6 (extracted)
     - 0
     - +12.4 (FF)
     - 0
     - 0 router violations
     - 17,873 / 3,421 um2
     - clock-insertion.rst
   * - R10
     - 1cb111d
     - msc_top
     - GDS and views; flat timing fails its boundary rule
     - +85.9 (flat +85.9)
     - 0
     - +12.9 (FF; flat +9.5)
     - 0
     - 0 router violations
     - 31,746 placed; block 103,238
     - clock-insertion.rst
   * - SO-2
     - 1cb111d
     - msc_part
     - clean make signoff; SIGNOFF FAIL (equiv, rtl, gatesim, power, ir)
     - \-
     - \-
     - \-
     - 0
     - 0 router violations
     - \-
     - scan-chains.rst
   * - SO-3
     - 0c85d17
     - both
     - clean make signoff; partition SIGNOFF PASS, top SIGNOFF FAIL (clocks: lockup clock slew 66 ps at TT)
     - +68.8 / +111.8
     - 0
     - +9.1 / +13.1 (FF)
     - 0
     - 0
     - 17,767 / 32,507 placed
     - clean-signoff.rst
   * - SO-4
     - ef895a1
     - both
     - clean make signoff; SIGNOFF PASS at both levels; own checks pass but flat timing's boundary rule,
       capacitance correlation and view port timing
     - +68.8 / +113.7
     - 0
     - +9.1 / +13.6 (FF)
     - 0
     - 0
     - 17,767 / 32,385 placed; block 103,453
     - clean-signoff.rst
   * - SO-5
     - d4fa1cd
     - both
     - clean make all signoff; reproduces SO-4 figure for figure
     - +68.8 / +113.7
     - 0
     - +9.1 / +13.6 (FF)
     - 0
     - 0
     - 17,767 / 32,385 placed; block 103,453
     - clean-signoff.rst
   * - VP-1 to VP-6
     - 9dd2d24
     - msc_part
     - timing sessions on release 1.0's hand-off netlist and SPEF; causes of the views' port errors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - view-port-timing.rst
   * - SO-6
     - 83135f0
     - both
     - clean make signoff on the re-timed views; partition SIGNOFF PASS, top SIGNOFF FAIL (slack: hold at FF
       -9.8 ps in both modes, one scan hop to the west tree)
     - +68.8 / +104.4
     - 0
     - +9.1 / -9.8 (FF)
     - 0
     - 0
     - 17,767 / 31,747 placed
     - view-port-timing.rst, clean-signoff.rst
   * - SO-7
     - a6ed351
     - both
     - clean make signoff, release 1.1; SIGNOFF PASS at both levels; own checks pass but flat timing's boundary
       rule, capacitance correlation and the top's slack correlation
     - +68.8 / +104.4
     - 0
     - +9.1 / +14.2 (FF)
     - 0
     - 0
     - 17,767 / 31,773 placed; block 102,841
     - clean-signoff.rst, view-port-timing.rst
   * - CP-1
     - before 8f49f78, SS balance and HB cells
     - msc_top
     - final, flat timing; fixed-level local trees balanced at SS
     - +85.1
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - \-
     - clock-plan.rst
   * - CP-3
     - 8f49f78
     - msc_top
     - final, flat timing, own checks; fixed-level local trees balanced at SS and FF
     - +31.5
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - \-
     - clock-plan.rst
   * - SO-8
     - 8f49f78
     - both
     - clean make signoff, release 1.2; SIGNOFF PASS at both levels; own checks pass but flat timing's boundary
       rule and capacitance correlation
     - +68.8 / +49.9
     - 0
     - +9.1 / +11.1 (FF)
     - 0
     - 0
     - \-
     - clean-signoff.rst, clock-plan.rst
   * - SO-9
     - 075344e
     - both
     - release 1.2's layouts built again, make signoff; SIGNOFF PASS at both levels, every figure as in SO-8
     - +68.8 / +49.9
     - 0
     - +9.1 / +11.1 (FF)
     - 0
     - 0
     - \-
     - clean-signoff.rst
   * - EF-1
     - 2855339
     - both
     - final and own checks; fitted estimate, release 1.2's clock plan; top port registers spread 72.8 ps
     - +75.2 / +62.9
     - 0
     - +13.5 / +14.1 (FF)
     - 0
     - 0
     - \-
     - estimate-fit.rst
   * - EF-2 to EF-12
     - 2855339 with changes
     - msc_top
     - clock plans on the fitted placement, clock stage to own checks; EF-9 kept
     - see record
     - 0
     - see record
     - 0
     - 0
     - \-
     - estimate-fit.rst
   * - SO-10
     - b5996b8
     - both
     - clean make signoff, release 1.3; SIGNOFF PASS at both levels; own checks pass but the trunk budget, flat timing's boundary rule and capacitance correlation
     - +90.6 / +78.7
     - 0
     - +13.6 / +13.6 (FF)
     - 0
     - 0
     - \-
     - clean-signoff.rst, estimate-fit.rst
   * - TR-1
     - 8eff049 and b5996b8 (SO-9 and SO-10 layouts)
     - msc_top
     - the trunk from the root to P0 and P1 read and timed at SS in both releases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - trunk-wire.rst
   * - EC-1
     - 0c3c6a8 to 3330c24
     - msc_top
     - revision 2 ECO on release 1.3's final top to GDS and views; sign-off without the bench checks: every check run passes, ECO targets met
     - +78.7
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 32,978 placed cells, 74 added
     - eco-revision2.rst
   * - SO-11
     - 5115769
     - both
     - clean make -k all signoff, release 1.4; SIGNOFF PASS on msc_part and the ECO'd top (msc_top_eco); own checks pass but the trunk budget, flat timing's boundary rule and capacitance correlation
     - +90.6 / +78.7
     - 0
     - +13.6 / +13.6 (FF)
     - 0
     - 0
     - 17,727 / 32,978 placed cells
     - clean-signoff.rst, eco-revision2.rst
   * - CB-1
     - 5115769 (SO-11 layouts)
     - both
     - release 1.4's clock trees per stage at SS and FF: insertion, spread, cell and wire delay, FF over SS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clock-budgets.rst
   * - CB-2
     - b5996b8 layout and 4a02126 to d90de06
     - msc_top
     - trunk rule trial routes on release 1.3's top, then the top built to GDS with seven trunk plans; the SLVT trunk (V12) reaches the partition pins at 136.5 ps at SS
     - +79.7 (V12)
     - 0
     - +13.9 (FF, V12)
     - 0
     - 0
     - \-
     - clock-budgets.rst
   * - CB-3
     - 9504deb
     - msc_part
     - partition port registers balanced as a group: spread 22.0 to 14.7 ps at SS; sign-off fails one DRC marker (V0.M1.AUX.3); taken out
     - +74.5
     - 0
     - +13.9 (FF)
     - 0
     - 1 (deck)
     - 17,769 placed cells
     - clock-budgets.rst
   * - CB-4
     - 4a02126 to d90de06
     - both
     - boundary plans: V1 34.5 / 41.9 ps, V12 37.3 / 42.2 ps, V17 27.4 / 41.0 ps at SS / FF; V13 to V15 judged at the clock stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clock-budgets.rst
   * - SO-12
     - bbb16a7
     - both
     - clean make -k all signoff, release 1.5; SIGNOFF PASS on msc_part and msc_top; own checks pass but flat timing's boundary rule at FF and capacitance correlation
     - +90.6 / +110.1
     - 0
     - +13.6 / +14.0 (FF)
     - 0
     - 0
     - 17,727 / 35,979 placed cells
     - clean-signoff.rst, clock-budgets.rst
   * - PG-1
     - f237f3e and d5899ec
     - msc_part
     - port registers balanced as a group, late ungated ones moved forward: spread 22.1 to 15.9 ps at SS and 23.0 to 13.8 ps at FF; the router from M2 clears V0.M1.AUX.3; SIGNOFF PASS
     - +83.4
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 17,734 placed cells
     - port-register-group.rst
   * - BS-1
     - 0190500 RTL with abe564a's bench; a96258f
     - both
     - RTL simulation: the registers run's BUSY sweep fails 3 reads on release 1.5's RTL and none with the fix (cccfbf2); bench, coverage and mutants (default draw and seed 7) pass on both levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - busy-status.rst
   * - CB-5
     - cc73fa8 and variants
     - msc_top
     - clock stage only, on release 1.5's placement: eight tree plans; halves fed 122 um out on the root's net land within 1.3 ps of the partitions' middle at SS and FF
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - boundary-plans.rst
   * - CB-6
     - 145b91d
     - both
     - development build to the targets with the port-register group and the BUSY fix; boundary 22.9 / 27.7 ps at SS / FF; capacitance correlation 10.8% and 12.0%
     - +90.3 / +74.5 (flat)
     - 0
     - +11.6 (FF, flat)
     - 0
     - \-
     - 17,760 / 33,452 placed cells
     - boundary-plans.rst
   * - CB-7
     - 4d7a04d
     - msc_top
     - CB-6 with the north trees' lines on the root's net; boundary 23.2 / 25.2 ps at SS / FF; trunk 143.0 ps
     - +86.1 (flat)
     - 0
     - +11.6 (FF, flat)
     - 0
     - \-
     - 33,512 placed cells
     - boundary-plans.rst
   * - CE-1
     - c85c128
     - both
     - the global router's usage along each net's guides against the capacitance error, on SO-12's layouts and SO-11's top; a per-layer usage term leaves 11.2 to 11.8% out of sample, not adopted
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - coupling-estimate.rst
   * - SO-13
     - 17eb58f
     - both
     - clean make -k all signoff, release 1.6; SIGNOFF PASS on msc_part and msc_top; own checks pass but capacitance correlation; boundary 23.2 / 25.2 ps at SS / FF
     - +90.3 / +95.1
     - 0
     - +12.9 / +11.6 (FF)
     - 0
     - 0
     - 17,760 / 33,512 placed cells
     - clean-signoff.rst, boundary-plans.rst
   * - SP-1
     - e02728c
     - both
     - spare groups after global placement: 17 in the partition and 31 at the top, 1.94% and 1.87% of the logic cells, every logic cell within 24.5 and 47.5 um of a group; targets, floorplan, chain and bad-input checks pass; sign-off structure, equivalence, RTL match and electrical pass at both levels
     - +68.3 / +77.7
     - 0
     - +10.9 / +9.2 (FF)
     - 0
     - 0
     - 17,873 / 33,770 placed cells
     - spare-cells.rst
   * - HC-1
     - e02728c and clock-stage trials
     - both
     - SRAM clocks aimed ahead of their writers: hold buffers 725 to 529 in the partition and 1,730 to 1,441 at the top, none left on the top's SRAM inputs; boundary pairs within 26.4 ps at SS and 23.0 ps at FF in flat timing
     - +68.3 / +77.7
     - 0
     - +10.9 / +9.2 (FF)
     - 0
     - 0
     - 529 / 1,441 hold buffers
     - hold-causes.rst
   * - MR-1, MR-2
     - scripts of 8e7dc71 on a development build of the first spare flow (12 groups in the partition, 28 at the top)
     - both
     - metal-only rehearsal: two spare inverters joined into one net, four nets routed in 1.9 s and 4.2 s with every other wire held; sign-off frozen, equivalence, routing, parasitics and slack pass
     - +35.6 / +91.2 (sign-off)
     - 0
     - +13.7 / +10.1 (sign-off)
     - \-
     - 0
     - 0 cells added
     - metal-rehearsal.rst
   * - SO-14
     - eafa9c6
     - both
     - clean make -k all signoff, first candidate of release 1.7: SIGNOFF PASS on msc_part; msc_top fails IR (VDD 2.41% against 2.25%, at the west tree's stacked buffers), the scan trace fails on the spare flops; boundary 26.4 / 23.0 ps at SS / FF
     - +79.3 / +73.4
     - 0
     - +12.9 / +13.1 (FF)
     - 0
     - 0
     - 529 / 1,441 hold buffers
     - clean-signoff.rst
   * - MR-3, MR-4
     - 8e7dc71's scripts on the layouts of 59062b1 (byte for byte SO-15's)
     - both
     - metal-only rehearsal on release 1.7's layouts: four nets routed in 2.3 s and 6.7 s with every other wire held; sign-off frozen, equivalence, routing, parasitics and slack pass
     - +79.2 / +140.2 (sign-off)
     - 0
     - +12.9 / +13.3 (sign-off)
     - \-
     - 0
     - 0 cells added
     - metal-rehearsal.rst
   * - SO-15
     - 59062b1
     - both
     - clean make -k all signoff, release 1.7; SIGNOFF PASS on msc_part and msc_top; own checks pass but the capacitance correlation and the top's clk_core port-register spread at SS (36.2 ps); boundary 28.6 / 25.9 ps at SS / FF
     - +79.3 / +140.2
     - 0
     - +12.9 / +13.3 (FF)
     - 0
     - 0
     - 17,550 / 33,321 placed cells and 340 / 620 spares
     - clean-signoff.rst, spare-cells.rst, hold-causes.rst
   * - EX-1
     - 23bfd49 to 1f44cfc, development builds
     - both
     - exact encoder: unit benches against the search as built and an exhaustive search, the delta-sign fault found by the bench's delta-limit case and fixed, partition at 53% held to 1,884 sites; partition routed at 75% utilisation, 0 violations
     - +38.2 (flow, part)
     - 0
     - +13.9 (FF, flow, part)
     - 0
     - 0
     - 26,747 placed cells in the partition
     - exact-encoder.rst
   * - SO-16
     - f92517c
     - both
     - make all and make -k signoff, first candidate of release 1.8, stopped in the top's sign-off: msc_part fails mutants only (22 of 30), partition port registers 200.5 ps against 200
     - +66.9 (sign-off, part)
     - 0
     - +12.9 (FF, part)
     - 0
     - 0
     - 24,723 synthesized cells in the partition
     - clean-signoff.rst
   * - SO-17
     - 754f0f4
     - both
     - make -k all signoff, release 1.8; SIGNOFF PASS on msc_part and msc_top; own checks pass but the boundary rule at SS (34.1 ps), the partition's slack correlation (35.9 ps) and the capacitance correlation; utilisation 75.0% open
     - +66.9 / +92.5
     - 0
     - +12.9 / +12.5 (FF)
     - 0
     - 0
     - 27,025 / 32,735 placed cells and 360 / 640 spares
     - clean-signoff.rst, exact-encoder.rst
