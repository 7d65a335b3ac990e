==================
Top back end
==================

The top was taken from detailed placement through its clock tree, routing, fill and GDS on the partition's final
views (commit 0bfebc6; the outputs were unchanged by the later hook commits). Figures are in ps; TNS was 0 at every
stage after repair.

=====================  ========  =======  ========  =======  ==========================================
stage                  SS setup  SS hold  FF setup  FF hold  other
=====================  ========  =======  ========  =======  ==========================================
detail (ideal clocks)  +106      \-       \-        \-       scan_en tree of 368 buffers
clock tree             +42       +36      +271      +15      3,095 hold buffers
global route           +41       +35      +268      +13      overflow 0, 1,418 more hold buffers
routed, extracted      +73       +32      +298      +12      0 router violations
sign-off (SO-T1)       +81.3     \-       \-        +9.5     latency 337 ps, skew 24 ps, port skew 8 ps
=====================  ========  =======  ========  =======  ==========================================

Strip use at the cut between P1 and the centre (x = 224 um), as tracks used over tracks available, answers review
finding R10:

=======  ========  ========  ========  ================
strip    M2        M4        M6        M4 and M6
=======  ========  ========  ========  ================
north    152/266   164/214   101/160   71%
south    180/419   204/338   132/253   57%
=======  ========  ========  ========  ================

The north strip runs above the plan's 60% because the partitions' response links run as direct links (see the
specification) and the queues sit near the centre; it routed with no overflow.

Scan enable
-----------

At placement ``scan_en`` to partition 3 missed by 16.5 ps through a chain of repair buffers 18 deep. A clustered
tree (308 leaf buffers, 13 above) replaced it, held with dont_touch because setup repair otherwise chained its
buffers again. Arrival at P3 went from 867 to 584 ps.

Clock tree and partitions
-------------------------

With the partitions' clock pins left on the tree builder's net, the top's flops came out at 438 to 460 ps and the
partition pins at about 195 ps. The partition and SRAM clock pins are now taken off before the tree is built. Each
partition gets its own buffer line from the root, lengthened until its pin arrival plus the view's insertion delay
meets the top flops' mean, and the SRAMs go back onto the register tree near their pins. Flat timing then passes with
boundary registers within 28.6 ps at SS. The cost is the trunk: the partition pins sit at 197 to 203 ps against the
plan's 150 ps, because the top's own tree is about 335 ps deep. Holding the register block's flops at the centre made
the tree deeper (566 ps, -349 ps setup) and was undone.

Routing
-------

A placed partition abstract whose obstructions ran 0.023 um past the block edge covered its M5 pins and gave 5,245
router violations; the final views end at the edge. 48 more violations sat where the top's M5 pins met M5 straps at
the die edges; the floorplan now blocks those strap columns while pins are placed. Global-route repair added 4,777
buffers for edges that no limit asks for and was taken out of that stage; slew and load limits still pass.

The first sign-off failed ``electrical:port_buffers`` on 18 ports; the placement stage now buffers every port.
