===============================================
PG-1: the partition's port registers as a group
===============================================

Release 1.5 builds the partition with the tree builder's tree, which leaves its 511 port registers 22.1 ps apart at SS
and 23.0 ps at FF. The group balance of CB-3 narrowed this but failed sign-off's DRC deck on one V0.M1.AUX.3 marker.
This run restores the balance in a new form, finds the marker's cause and removes it. The partition was built from
release 1.5's detailed placement (commit ec9eef9) through GDS and views. Figures are extracted and timed alone, from
``make check-targets-part`` and ``tests/check_targets.tcl``.

Late port registers
===================

Ten ungated port registers hang on one branch, ``clkbuf_0_clk``, ``clkbuf_leaf_0_clk`` (BUFx24, 12 loads),
``clkbuf_leaf_5_clk`` (BUFx12f, 12 loads) and four leaf buffers at the east edge. Although they lie fewer cells
below the root than the gated registers, the branch's long wires put them about 10 ps after the group's median at SS
and 14 ps at FF. Release 1.5's two worst fast-corner boundary pairs launch from ``rsp_valid`` and ``req_credit``.
Delaying the rest of the group to them, as CB-3 did, widens the boundary offset at FF, so the balance now moves them
forward instead.

Each leaf's late port registers get one or two buffers of their own, fed from an earlier net of the branch. The
first try fed them over the wire from ``clkbuf_leaf_0_clk``, which put them on time at SS but 8 ps late at FF. With
the first buffer of a pair halfway to the feed's driver, a cell drives the long run and they follow the group at
both corners. The clock stage's log:

.. code-block:: text

   cts: 3 late port registers of clknet_leaf_19_clk moved onto BUFx2 BUFx2 fed from clknet_leaf_0_clk, miss 16.5 to 4.1 ps
   cts: 2 late port registers of clknet_leaf_32_clk moved onto BUFx4 BUFx8 fed from clknet_leaf_10_clk, miss 13.5 to 2.8 ps
   cts: 4 late port registers of clknet_leaf_14_clk moved onto BUFx4 BUFx4 fed from clknet_leaf_0_clk, miss 15.8 to 4.5 ps
   cts: 1 late port registers of clknet_leaf_17_clk moved onto BUFx12f fed from clknet_leaf_5_clk, miss 16.6 to 6.3 ps
   cts: 2 late port registers of clknet_leaf_20_clk moved onto BUFx2 BUFx2 fed from clknet_leaf_0_clk, miss 22.3 to 3.9 ps
   cts: port registers aimed at 182.9 ps at SS and 106.4 ps at FF, 5 late leaves moved, 0 of 9 early leaves buffered

No early leaf took a buffer, because a buffer below a leaf adds about 20 ps and would put its registers further from
the median than they are.

===========================  =========================  =========================
registers (extracted)        release 1.5, SS / FF (ps)  PG-1, SS / FF (ps)
===========================  =========================  =========================
all 511                      171.6-193.7 / 99.0-122.0   171.6-187.5 / 98.9-112.8
spread                       22.1 / 23.0                15.9 / 13.8
median                       182.1 / 105.6              181.6 / 105.2
ten ungated, late branch     192.0-193.7 / 118.9-122.0  179.9-185.2 / 109.3-112.8
``rsp_valid``                193.1 / 118.9              180.0 / 109.4
``req_credit``               188.2 / 114.2              176.9 / 107.4
===========================  =========================  =========================

Insertion (the latest port register) is 187.5 ps at SS, within the 200 ps budget. The figures file gives
``port_offset_slow 27.0`` and ``port_offset_fast 22.1``, against 24.9 and 20.3 in release 1.5. The top reads these
offsets to aim its trees, so its trees must be balanced again on this partition before the boundary pairs improve.

The DRC marker
==============

With the router from M1, as in release 1.5, the partition of an earlier form of this balance gave the marker again,
in a new place:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 154 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (72.76, 27.67) in msc_part; stock blocks have none

It lies on the A2 pin of ``g_engine[1].u_engine/_2360_`` (OAI21x1). The pin's M1 bar is 18 nm tall, as tall as its
V0, so the V0 is flush with M1 above and below, which is what the rule asks for. The nearest M2 tracks run 17 nm
below and 19 nm above the bar's centre. The router put a VIA12 on each, joined them with an M1 wire 3 nm off the
V0's centre, and filled the notches between that wire and the pin with two 7 nm M1 patches
(``RECT ( -16 -11 -9 8 )`` and ``RECT ( -16 26 -9 47 )`` in the DEF). The merged M1 covered the V0 with no flush
side. The router's own check does not know this rule, and the flow's documents already leave M1 to the cell pins.

The detailed router now starts at M2 (``route_bottom_layer``), as global routing does. It then lays no M1 wire or
patch and reaches each M1 pin by a VIA12 alone. On the same clock tree and placement:

==============  ===============================  ==================================================
router from     M1 wires / patches in the DEF    sign-off drc
==============  ===============================  ==================================================
M1              6,605 / 124                      FAIL, V0.M1.AUX.3 at (72.76, 27.67)
M2              0 / 0                            PASS, the window holding (72.76, 27.67) was checked
==============  ===============================  ==================================================

The final layout passed the drc item at the default draw of windows and with ``--seed 2`` and ``--seed 3``, which
together covered about half of the die's 110 windows. The router's final check reports 0 violations, 0 wiring
faults and 0 antenna violations, and setup and hold after routing stay at +60.9 ps (SS) and +14.9 ps (FF).

Own checks and sign-off
=======================

The partition's own checks passed on the final build: ``check-targets-part`` (7 of 7, with the IR share read from
the sign-off run below), ``readback-timing-slow`` and ``readback-timing-fast``, and the floorplan and chain checks.
The views stay within 1.5 ps of flat port timing at both corners, against 5 ps for setup and 6 ps for hold.

.. code-block:: text

   PASS port_clocks_clk_core_slow: 511 port registers 171.6 to 187.5 ps after the clock pin, spread 15.9 ps
   PASS port_clocks_clk_core_fast: 511 port registers 98.9 to 112.8 ps after the clock pin, spread 13.8 ps
   PASS ir_share: VDD 0.19%, VSS 0.20%, at most 0.75%

One whole sign-off ran on the final build (``signoff run signoff/msc_part.toml``), with setup slack 83.4 ps and hold
slack 14.1 ps:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 493 s
   SIGNOFF PASS msc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What failed and what was not checked
====================================

* The deck samples windows, so no draw checks the whole die. The M1 build of the final balance passed all three
  draws, which shows how easily the marker is missed. The fix rests on the router laying no M1 at all.
* The top was not rebuilt on this partition, so flat timing across the boundary and the top's own checks were not run.
* ``check-targets-part`` reads the IR share from a whole sign-off run, which was given by path.
