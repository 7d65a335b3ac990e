===================
Integration notes
===================

This note is for the chip team that places ``msc_top`` between the FTL cluster and the flash back end. The ports,
their protocols and the ordering rules are in the interface document (Pompeianred-MSC interface).

Hand-off views
==============

``make`` writes every view from the committed files. Nothing below is committed; each is rebuilt on demand.

=========================================  =====================================================================
file                                       contents
=========================================  =====================================================================
build/msc_top/final.gds                    the top with the four partitions merged in; the SRAMs are black boxes
build/msc_top/final.def                    routed top layout
build/msc_top/views/msc_top.lef            abstract of the top
build/msc_top/views/msc_top_CORNER.lib     timing model of the top for slow, fast and typical, one corner a run
build/msc_top/views/msc_top.v              netlist of the top, without taps and fill
build/msc_top/views/msc_top_CORNER.spef    extracted parasitics of the top's own nets
build/msc_part/final.gds                   the partition
build/msc_part/views/                      the partition's LEF, Liberty for three corners, netlist and SPEF
constraints/msc_top.func.sdc               function mode constraints
constraints/msc_top.shift.sdc              scan shift constraints
=========================================  =====================================================================

For flat timing the top's netlist links the partition's netlist as a module, and each copy takes the partition's
SPEF with its instance path (``u_part0`` to ``u_part3``). ``make flat-timing`` does this at the slow and fast corners.

Outline and pins
================

The die is 595.35 x 119.07 um (5.00:1). The FTL ports (``ftl_*``) are on the north edge over the centre, the flash
back-end ports (``fbe_*``), ``clk_core`` and ``rst_core_n`` on the south edge at the centre, the register port,
``clk_reg``, ``rst_reg_n``, ``scan_en`` and ``scan_in`` on the west edge, and ``scan_out`` on the east edge. Signals
use M2 to M7; the top's supply straps are on M8 and M9.

Clocks and resets
=================

``clk_core`` (1.176 ns) and ``clk_reg`` (10 ns) are asynchronous to each other. Both resets are active low and may
assert at any time; each must stay low for at least 40 ns. The handshake outputs are forced low from the moment a reset
pin falls. In the signed layout the core clock arrives at the top's registers about 337 ps after the pin at SS and
212 ps at FF; the port budgets in the constraints count from the mean arrival at the port registers.

Power
=====

The supplies are VDD and VSS. The top's grid runs M5 to M9 and joins the partitions' M6 pins with M7 straps. It must
be fed from bumps at the M9 points listed in ``signoff/msc_top.power.toml``: two rows at y = 34.535 and 84.535 um,
alternating VDD and VSS every 6.48 um along the die, each bump covering two M9 straps of its net under a 16 um pad.
The static IR limit is 3% per rail for the block, shared as 0.75% in each partition and 2.25% in the top's grid, with
3 mW for each 256x128 SRAM and 1.5 mW for each 256x32 SRAM.

Scan
====

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``. Core chains 0 to 7 pass through partitions 0 and 1, the top's
own core flops and partitions 2 and 3; chain 8 holds the ``clk_reg`` flops. ASAP7's scan flops have only an inverted
output, so a chain inverts at every flop; the chain tables written by ``make scan-shift-top`` give each chain's cells
and the expected polarity. Shift runs at 10 ns on both clocks with ``scan_en`` at 1.
