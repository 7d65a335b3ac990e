=======================================
SP-1: spare cell groups at both levels
=======================================

Release 1.6 has no spare cell, so any logic change after the base layers are made would need a new mask set. This
run adds the groups of the specification's section Spare cells to both levels and checks where they land. Both levels
were built from commit e02728c in a development build, from the floorplan to GDS and views, and the figures come from
``make check-targets-part check-targets-top``, ``make check-floorplan-part check-floorplan-top`` and the stage logs.
The release's own figures are those of run SO-14.

Groups
======

A group is 19 spares and a TIELOx1. The tile and the reach were chosen on the global placement of this build. In the
partition, tiles of 20 um gave 28 groups (3.2% of the cells) and 25 um gave 19, and tiles of 30 um gave 12 groups with
every logic cell within 27.2 um. At the top, 50 um tiles gave 34 groups (2.0%) and 60 um gave 30 or 31.

A first build without a margin passed the partition's reach but failed the top's by one cell, a port buffer that the
clock stage's repair put at the south edge:

.. code-block:: text

   FAIL spare_reach: 33542 logic cells and 28 groups, worst rebuffer232 at 481.2 1.2, 50.8 um from group 25, 1 beyond 50 um

The groups are therefore laid out for 5 um less than the reach at both levels, which took the partition from 12 to
17 groups. The review (R76) asked for the same margin in the partition, where 725 hold buffers of release 1.6 were
added after placement.

====================================  =======================  =======================
figure (final database)               msc_part                 msc_top
====================================  =======================  =======================
tile, reach, margin                   30, 30, 5 um             60, 50, 5 um
groups                                17                       31
spare cells, with the tie cells       340                      620
share of the other logic cells        1.94% of 17,550          1.87% of 33,181
spare area                            44.4 um2                 80.9 um2
share of the logic cell area          1.31% of 3,380.8 um2     1.58% of 5,132.7 um2
worst distance to a group             24.5 um                  47.5 um
spare flops (SDFHx1)                  34                       62
====================================  =======================  =======================

With the four partitions, the block holds 99 groups and 1,980 spare cells, 1.92% of the logic cells and 1.39% of
their area.

The partition's groups lie between its slot SRAMs, at x 25 to 80 um and y 11 to 91 um. The top's lie along the north
strip (y about 112 um) and the south strip (y 10 to 16 um) about every 40 to 70 um, in the centre between the spill
SRAMs (x 245 to 386 um), in the channel between P0 and P1 and in the west column. The channel between P2 and P3 holds too little logic for a group of its own and lies within reach of the strip
groups.

What the other checks see
=========================

* Utilisation. The partition's detailed placement is 54.9% without the spares and 55.6% with them, against 53% within
  2 points. The floorplan check judges the figure without the spares, since the target sizes the core for the logic.
* Scan. The 34 and 62 spare flops are scan flops outside the chains. The chains keep their lengths (703 or 704 in the
  partition, 3,714 to 3,719 through the block) and ends.
* Clock gating. The spare flops count as ungated registers: 95.5% of the partition's flops and 96.5% of the top's stay
  behind gates.
* Clock tree. Each spare flop's clock pin is on a net driven by a tree cell (``spare_cells`` checks this), and
  neither the partition's tree builder nor the top's clock script was stopped by them. At the top of this build each
  spare group's flops took a BUFx12f leaf and a BUFx12f driver of their own, which raised the trees' leaf drivers
  from 22 to 40. In the release candidate built from it (run SO-14) that failed the top's IR check, and the top's
  spare flops now join the nearest ungated leaf within 20 um (30 flops) or a BUFx4 leaf of their own (16 groups), as
  the specification's section Spare cells describes. Release 1.7 (run SO-15) has that form.
* Sign-off's structure, equivalence, RTL match and electrical checks passed on this build's partition (``signoff
  run signoff/msc_part.toml --only structure,equiv,rtl,electrical``), with no entry for the spares. The tie nets of
  46 pins meet every limit, since neither Liberty nor the SDC limits fanout.
* Kept. Every spare of the final databases stands where the detailed placement put it, in the same cell and
  orientation, LOCKED (``spare_kept``: 340 of 340 and 620 of 620).

Bad inputs
==========

``make check-targets-bad-part`` on this build:

.. code-block:: text

   FAIL spare_cells: 16 groups, 320 cells, 41.8 um2, 1.82% of the 17550 other logic cells and 1.24% of their 3380.8 um2, 2 faults {groups 00 to 16 with 16 present} ...
   FAIL spare_reach: 17550 logic cells and 16 groups, worst input1231 at 23.4 0.4, 34.6 um from group 08, 105 beyond 30 um
   FAIL spare_kept: 338 of 340 spares as placed in detail.odb, 1 resized, 1 moved, 0 removed, 0 added, 1 unlocked {spare_01_00 (23.274 13.770 R0 to 23.814 13.770 R0)} ...

The first two come from a copy without group 08, the third from a copy with one spare moved, one resized and one
unlocked.

Not checked
===========

No spare has been used yet except in the rehearsal of the metal-only method (runs MR-1 and MR-2), and no change of
revision 2's size has been mapped onto the groups. The top's sign-off checks were not run on this build.
