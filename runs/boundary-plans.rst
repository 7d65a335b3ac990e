=========================================
CB-5 to CB-7: the boundary plans of 1.6
=========================================

Release 1.5 met the boundary rule of flat timing at SS (27.4 ps) and missed it at FF (41.0 ps against 30). Run record
CB-4 put the miss on the centre tree, which held 3,316 of the top's boundary registers and sped up from SS to FF by
0.61 against the partitions' 0.67, because 13% of its delay was wire against their 26%. These runs moved wire into
the centre tree, brought the west tree onto its target and narrowed the partition's port registers. Figures are late
rising arrivals from the ``clk_core`` port. Clock-stage figures are the stage log's, on the fitted placement estimate.
Routed figures are flat timing and ``make clock-trees`` on the extraction made as sign-off's.

CB-5: plans at the clock stage
==============================

Every plan below was run as the top's clock stage alone on release 1.5's placed top and partition views, so only
the trees differ. The target is the middle of the partitions' port registers (302 ps at SS and 206 ps at FF, within
1 ps between plans). Each cell gives the tree's mean register arrival at SS / FF and, for the centre, FF over SS.

.. list-table::
   :header-rows: 1

   * - plan
     - change
     - centre (west half)
     - centre (east half)
     - west tree
   * - 1.5
     - release 1.5: one centre tree fed from the root, first buffer, two line buffers, two tree levels
     - 312.4 / 193.2 (0.62)
     - \-
     - 338.7 / 238.0
   * - A
     - halves fed from the forks, the first buffer driving the tree level directly over the line
     - 389.6 / 285.0 (0.73)
     - 341.1 / 242.2 (0.71)
     - 304.8 / 195.0
   * - B
     - halves fed from the forks, one SLVT tap at the end of the line
     - 362.7 / 249.8 (0.69)
     - 352.2 / 245.3 (0.70)
     - 303.1 / 198.6
   * - C1
     - halves fed from the root's net 102 um out along the spine, tap at the end of the line
     - 306.5 / 204.4 (0.67)
     - 303.7 / 200.6 (0.66)
     - 304.1 / 200.5
   * - C2
     - as C1, 142 um out
     - 311.1 / 214.0 (0.69)
     - 302.0 / 210.3 (0.70)
     - 305.9 / 202.3
   * - D
     - as C1, 122 um out
     - 301.1 / 205.1 (0.68)
     - 301.1 / 204.5 (0.68)
     - 305.2 / 201.5
   * - E
     - D with early branches padded
     - 303.4 / 206.5 (0.68)
     - 302.2 / 205.1 (0.68)
     - 307.2 / 200.7

Fed from the forks, the halves come 40 to 90 ps late at SS: the spine buffer (42 ps at SS) and 185 um of spine come
before them, and with the first buffer driving the tree level straight over the line, that level saw a slow edge
and took 73 ps. The distance of the first buffer along the root's net sets the ratio, and its strength sets the
arrival, so C1, C2 and D bracket the partitions' 0.68. On D's centre halves a path runs through six cells (root,
first buffer, tap, tree level, gate or driver, leaf) with 68 ps of wire on a 313 ps path (22% by the stage's
estimate, 28% extracted). A variant of D with the north trees' lines ended at one tap as well brought north1 no
nearer and left north2 10 ps early at SS. Sizing left branches up to 45 ps early on the centre halves, such as a
level buffer over one gate, and E pads them (two to four buffers a tree).

The west tree of release 1.5 had its tap at x 5 um, while most of its registers (the register port's counters and
read gate) lie at x 75 to 116 um in the south strip and the channel. Its line ran 300 um west and its branches 110 um
back east, so it came 30 ps late at both corners. Fed from the west fork with its tap at x 85, y 15 um, it lands on
its target at SS with one buffer in front of the tap.

CB-6: the plan on the new partition and the fixed RTL
=====================================================

E was routed on release 1.5's partition first: the worst pair at SS was 34.0 ps (``u_part2/rsp_valid`` to a
response FIFO register), launched by one of the partition's late ungated port registers. A second run meant for FF
was made by mistake on the release 1.5 flow files and reproduced SO-12's 41.0 ps exactly, so E on release 1.5's
partition has no FF figure.

The plan was then built with the partition's port-register group (run record PG-1), on the RTL with the BUSY fix, at
commit 145b91d (a development build, not a clean clone). The partition's port registers span 15.6 ps at SS and 12.4 ps
at FF (insertion 193.5 ps). Routed and extracted:

.. list-table::
   :header-rows: 1

   * - group
     - count
     - SS mean
     - FF mean
     - FF over SS
     - wire at SS
   * - trunk to P0 / P3
     - 1
     - 141.0 / 136.9
     - 109.6 / 105.2
     - 0.78 / 0.77
     - 49% / 48%
   * - centre west half, boundary registers
     - 1,774
     - 304.7
     - 207.4
     - 0.68
     - 28%
   * - centre east half, boundary registers
     - 1,544
     - 304.0
     - 207.1
     - 0.68
     - 28%
   * - north1 tree, boundary registers
     - 393
     - 300.9
     - 193.3
     - 0.64
     - 17%
   * - north2 tree, boundary registers
     - 187
     - 308.3
     - 198.3
     - 0.64
     - 18%
   * - west tree, boundary registers
     - 16
     - 315.5
     - 201.6
     - 0.64
     - 20%
   * - P0 port registers
     - 519
     - 312.5
     - 213.7
     - 0.68
     - 26%

The centre halves now match the partitions' ratio. The worst boundary pair is 22.9 ps at SS (a spill response register
on the centre west half into P0's side queue) and 27.7 ps at FF, against 27.4 and 41.0 ps in release 1.5. The FF
figure is on the north1 tree (``u_part0/rsp_valid`` to a response FIFO register of ``u_rspm``), whose buffered line
still has 17% of wire and comes 20 ps before P0's port registers at FF, as review finding R60 foresaw. Flat setup and
hold pass (+74.5 ps at SS, +11.6 ps hold at FF). The top's ``clk_core`` port registers span 23.0 ps at SS (29.4 ps in
release 1.5) and the trunk reads 133.6 to 137.7 ps at SS.

The clock stage refuses the partition's figures when their digest differs from the partition's database: with a copy
of the figures whose ``source_db`` was changed, the stage stopped at once with ``the partition's figures do not come
from build/msc_part/views/../final.odb, which its views come from``; with the real figures the digest equals
``md5sum`` of the database (bf4c1f4d...).

CB-7: the north trees' lines on the root's net
==============================================

In CB-6 the worst pair at FF was on the north1 tree, whose buffered line from the root had 17% of wire. Both north
trees' lines then started on the root's net 122 um out, as the centre halves' do, and ended at one tap each. The
development build at commit 4d7a04d (CB-6's build with the top laid out again) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - CB-6
     - CB-7
   * - north1 / north2 trees, FF over SS
     - 0.64 / 0.65
     - 0.66 / 0.67
   * - north1 / north2 trees, mean at SS / FF
     - 301.0 / 193.4, 308.5 / 198.9
     - 304.4 / 201.6, 306.0 / 206.1
   * - worst boundary pair at SS / FF
     - 22.9 / 27.7 ps
     - 23.2 / 25.2 ps
   * - trunk at SS (four pins)
     - 133.6 to 137.7 ps
     - 138.4 to 143.0 ps
   * - top's ``clk_core`` port registers, spread at SS
     - 23.0 ps
     - 24.5 ps
   * - hold buffers of the top
     - 1,679
     - 1,730
   * - flat setup at SS / hold at FF
     - +74.5 / +11.6 ps
     - +86.1 / +11.6 ps

The worst pair at FF is still on north1 (``u_part0/rsp_valid`` to ``u_rspm``, 25.2 ps): the tree now has the
partitions' ratio within 0.02, but it sits 13 ps early at SS and 17 ps early at FF against P0's routed port
registers. The clock stage aimed it at the estimate's middle, and the estimate prices the spine below the extraction
(the partition pins came 8 ps later routed than at the clock stage). The four first buffers on the root's net cost the
trunk about 5 ps. CB-7's plan is the release's, and the release run SO-13 rebuilt both levels' final DEFs byte for
byte, so every CB-7 figure above is also SO-13's.

What failed and what was not checked
====================================

* The hold buffers of the top rose to 1,679 in CB-6 and 1,730 in CB-7 (1,501 in release 1.5, 991 in release 1.4). ``make
  hold-report`` puts 327 of them on writes into the west spill SRAM, whose clock comes through a BUFx2 driver the
  sizing chose (217 ps at FF) while its writers' first-beat registers sit on a branch at 177 ps, and 345 on the
  ingress skid, which the input ports reach (as in releases 1.4 and 1.5). Neither was changed.
* The clock stage judges with the placement estimate. Routed, the partition pins came 5 to 8 ps later than the
  estimate, so the trees, aimed at the estimate's middle, sit a few ps early against the routed partitions.
* Only one placement was used for the clock-stage plans, and one build for CB-6.
