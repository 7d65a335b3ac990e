=================
Clock insertion
=================

We reworked both clock trees against the plan's budgets: port registers of the partition at most 200 ps after its
clock pin, and the top's trunk at each partition clock pin in at most 150 ps, both at SS with the 5% late derate.
Both levels were run from the floorplan to the views on 2fec6d6 with the changes of this record. Figures are in ps
and at SS unless marked. Insertion figures come from ``make check-targets-part`` and ``make check-targets-top``,
estimated from the placement at the clock tree stage and from the extracted SPEF on the final layout.

Partition
=========

The gated branch set the floor. The tree builder put a root buffer of its own below each clock gate, so a gated
register sat five cells from the pin. Capture clock of an update queue entry, run R1:

::

   40.84 1230.71 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
   37.04 1267.75 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   31.63 1299.37 ^ u_updq/g_entry[3].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
   28.74 1328.11 ^ clkbuf_0_u_updq__0004_/Y (BUFx24_ASAP7_75t_L)
   30.10 1358.21 ^ clkbuf_leaf_5_u_updq__0004_/Y (BUFx12f_ASAP7_75t_L)

Ungated registers were padded to the same depth. We tried three ways to shorten the gated branch, each judged at the
clock tree stage.

#. Copies of each gate, one for every 16 registers, each driving its registers directly, with the tree built
   above the copies alone. The builder drove 35 to 40 gate inputs from each of its 16 leaf buffers, which took
   78 ps a stage: port registers 197 to 241.
#. Leaf buffers of 16 registers below the gates, and a copy of the gate for every 8 leaf buffers. Port registers
   came to 178 to 206, and 170.2 to 197.5 on the final layout. The equivalence check could not prove the netlist
   with gate copies (no answer, registers unpaired), while the same tree without copies was proved. Sign-off proves
   the final netlist against the synthesised one, so we dropped the copies.
#. The stock tree with every gate swapped to ICGx8DC_ASAP7_75t_L. With the stronger gate the builder leaves out the
   root buffer below a gate, and small groups hang on the gate directly. This one is kept.

A kept large group now reads:

::

   47.74   64.53 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
   43.30  107.83 ^ clkbuf_leaf_4_clk/Y (BUFx16f_ASAP7_75t_L)
   46.53  154.36 ^ u_lookup/u_sd_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
   48.03  202.39 ^ clkbuf_leaf_9_u_lookup__1353_/Y (BUFx12f_ASAP7_75t_L)

====================================  ======================  ======================
figure                                before (R1)             after (R7)
====================================  ======================  ======================
registers at the tree stage           164.6 to 229.5, 193.1   151.5 to 212.0, 179.6
port registers at the tree stage      198.9 to 215.9          182.8 to 206.0
port registers, final, extracted      192 to 211              174.9 to 198.4
port registers at FF, final           \-                      102.8 to 119.3
skew of the tree, builder's figure    22.2                    27.4
tree buffers                          375                     307
hold buffers, tree / global route     2,086 / \-              2,164 / 192
setup / hold / FF hold, tree stage    +54.3 / +31.7 / +15.0   +63.8 / +41.5 / +15.0
setup / FF hold, global route         +59.2 / +13.0           +66.8 / +11.4
setup / FF hold, routed               +62.9 / +13.9           +65.2 / +11.8
mean insertion of the slow view       163                     148.1
====================================  ======================  ======================

The budget is met on the final layout with 1.6 ps to spare, and missed by 6 ps in the estimate at the tree stage,
which read 5 to 8 ps high in each of the three runs taken to the end. The margin is thin.

Top
===

The builder's tree reached every top register with small buffers over 9 to 10 levels (356 to 370 ps), because the
west column lies 270 um from the clock pin and every branch was balanced to it. The partition pins were then padded
to about 200 ps so that their registers met the top's.

The trunk is now laid out from the floorplan. A root buffer stands beside the clock pin in the south strip, and one
BUFx24 stage on each side reaches a fork midway between the clock pins of P0 and P1 (and of P2 and P3), which drives
both pins over equal 56 um branches. The top's registers hang on two local trees, built by the builder below their
tap nets alone: the centre tree is fed from the root, the west column from the clock pin through a BUFx4 and a line
of BUFx24. Every gate is ICGx8DC and drives leaf buffers of 16 registers directly, so no gated net has to be listed
for the builder. Each local tree is then padded until its registers reach the latest register of the partition's
slow view behind its pin. The trunk is routed with double width and spacing on M4 to M7.

#. Two BUFx24 stages of 93 um on each side, taps hung on the trunk nets. The west tap loaded its fork, and P0 came
   9 ps after P1. With each tap fed through a buffer of its own the pins came together, at 168 to 169 in the
   estimate.
#. One stage on each side and both taps fed from the root. The extracted trunk came to 133.9 to 138.2, but flat
   timing failed by up to 58 ps: the west column, 270 um out, was late to the partitions' event registers
   (``u_partN/events_q`` to ``u_regs.events_q``). A west line fed from the pin by a BUFx24 loaded the pin and
   slowed the trunk to 143 to 148. With the rule given before the balance, the centre also came 20 ps early,
   because the estimate counts a fresh rule on the trunk but prices the local trees' wires high.
#. The rule given after the balance, and the west line fed from the pin by a BUFx4 beside the root and then
   BUFx24s. A BUFx4 driving the first 160 um alone left the west column 30.5 ps from the partitions. Kept.

====================================  ======================  ==========================================
figure                                before (R2, OC-1)       after (R8)
====================================  ======================  ==========================================
trunk at the partition pins           197 to 203, estimated   136.0 to 139.8 extracted, 166.0 to 166.7
                                                              estimated
trunk at FF                           \-                      93.5 to 96.9 extracted
mean register arrival, tree stage     364.6                   335.7
builder's latency and skew            355.8 to 370.5, 14.7    centre 179.7 to 205.2, 25.4 below the tap
hold buffers, tree / global route     3,095 / 1,418           1,768 / 666
setup / hold / FF hold, tree stage    +42 / +36 / +15         +72.6 / +34.5 / +15.0
setup / hold / FF hold, global route  +41 / +35 / +13         +76.0 / +39.7 / +11.5
setup / hold / FF hold, routed        +73 / +32 / +12         +83.7 / +32.2 / +13.4
flat setup / hold, SS                 +72.9 / +31.6           +76.7 / +33.6
flat setup / hold, FF                 +298.2 / +11.2          +319.3 / +12.0
boundary registers, worst pair        28.6                    28.8 at SS, 28.7 at FF
====================================  ======================  ==========================================

``check-targets-top`` now reads the top's extracted SPEF on the final layout, as the partition's check does. The
placement estimate drops a net's non-default rule once the database is read again: the trunk of the first attempt
read 148.7 with the rule given in the session and 167.7 without it. On a copy with a BUFx2 as the root the check
failed at 284.9 to 288.6.

Not done
========

These notes were written on R7 and R8, before the merge below. The whole sign-off of the merged flow is run SO-4
(clean-signoff.rst), which gave SIGNOFF PASS at both levels with the partition's port registers at 177.6 to 198.6 ps
and the trunk at 137.3 to 145.4 ps.

Merged with the scan chains and the fitted capacitance
=======================================================

Runs R9 (partition) and R10 (top) took this trunk together with the scan chains stitched by clock leaf and the
technology set-up with the fitted capacitance (commit 487fe49 and later). The partition passes its budget and the
top's trunk passes, but the boundary rule of flat timing, which held by about 1 ps in R8, fails by 28 ps:

.. code-block:: text

   copy       way   pairs     launch    capture      worst      limit
   u_part0    in      455      347.3      337.7      -54.5       30.0
   u_part3    out    2382      328.0      343.8      +58.3       30.0
   u_part3 out: clock arrivals 58.3 ps apart, u_part3/u_lookup/out_valid_q$_SDFF_PP0_/CLK u_xlatm.part_credit[0]$_SDFF_PP0_/CLK

The top's registers at SS spread from 336 to 366 ps. The late ones are the west column (``u_regs.events_q``, 356 to
361 ps) and the strip registers near partition 0 that hang on the centre tree 220 um away
(``u_xlatm.part_credit[0]`` at 366 ps, ``u_rspm.part_credit[0]`` at 355 ps). The partitions' port registers lie at
316 to 342 ps. The estimate now reads the centre within 8 ps of extraction, since the fitted capacitance is lower,
so the local trees come out late where R8 had them early, and no padding can make a late tree earlier.

Each attempt below is one top run of about two minutes from the tree stage, with flat timing on the result.

======================================================  ==========  ==========  ==============
change                                                  worst SS    worst FF    trunk at SS
======================================================  ==========  ==========  ==============
as merged (kept)                                        58.3        49.7        136.9 to 143.2
pins padded by BUFx4 to the view's middle register      61.9        59.1        173.7 to 206.9
pins padded by BUFx4 to the view's latest register      34.2        42.6        172.5 to 179.2
pins padded by BUFx12f to the view's latest register    47.5        45.0        158.1 to 182.1
west tap in the west column, fed from the west fork     95.8        74.2        155.8 to 176.5
west line fed from the pin by a BUFx24                  56.6        51.4        140.8 to 148.3
stock tree with the pins padded (the flow before R7)    39.6        34.2        252.5 to 264.2
======================================================  ==========  ==========  ==============

Padding the pins delays the partitions as a whole, but one pad is 15 to 40 ps, coarser than the offset, and the
spread on both sides stays. A west tap fed from the fork loads the fork and its line starts with a small buffer, so
the west tree came 90 ps late. A strong first buffer on the west line loaded the pin, so the partitions moved with
the west tree. The stock tree is now deeper, at 413 ps mean, because the lockups and the new order
of the chains change its clusters. We kept the trunk as merged, which meets the trunk budget, and list the boundary
rule as pending with its cause. Flat setup and hold pass at both corners (SS +85.9 / +31.6 ps, FF +315.0 / +9.5 ps).
A tree for the west column and the strips near partition 0 from a third output of the west fork, as the review of
the changed plan proposes (R21, R22), is the next step; it was not tried.
