=====================================
EC-1: revision 2 as an ECO on the top
=====================================

Revision 2 adds CHUNKS_PEAK at 0x0C and the ID 0x4D534302 (specification, section Revision 2). It was made as a
functional ECO on release 1.3's final top, which make rebuilds from release 1.3's unchanged sources and scripts. EC-1
is the first build of the ECO stages and the sign-off of their result, at commits 0c3c6a8 to 3330c24 on the build
of SO-10. The plan and its review (R38 to R46 in doc/design_review.rst) came before the patch.

Patch
=====

The patched RTL was synthesized with release 1.3's script: 24,849 cells against 24,568, and 10 more flops. The
difference of the two netlists is not the patch, since synthesis maps much of the logic again. The patch was built
from the new flops' cones and the read path alone.

=============================  =====  ==========================================================================
part                           cells  content
=============================  =====  ==========================================================================
new flops                      10     SDFHx1 RVT, ``u_regs.chunks_peak_q[9:0]``
their cones                    35     9 OAI22, 5 AO32, 3 OA332, OA331, OA33, AOI21, NAND2, 2 OR2, 12 inverters,
                                      copied from the patched netlist
read path                      29     decode of 0x00 and 0x0C (9 gates), 10 NOR2 terms, AO21 on bit 0, OR3 on
                                      bit 1, OR2 on bits 2 to 9
=============================  =====  ==========================================================================

The cones join 22 nets of existing flops by name, each at the same QN pin in both netlists. The chunk count reaches
the west column only as read-mux logic, so its nets were joined 104 to 124 um from the new cells, and the core
reset and ``clear_q`` 48 um away; the address and write flops lie 4 to 7 um away. The new flops hang on
``clk_core_leaf3_clock`` with ``u_regs.ack_core_q``, and follow it in chain 0 ahead of ``u_regs.u_req_sync.stage2``.
All 74 cells were legalized inside the window at the register port (x 0 to 30 um, y 0 to 40 um), with every start
cell locked, and moved 0.0 um on average and 5.7 um at most from their seed.

Test patch
==========

The test patch was written from the specification's revision 2 section by another author than the RTL patch's, who
did not read the RTL patch. The model bounds CHUNKS_PEAK from below and above while changes are in flight and holds it
exact once settled, and every register read of every run is checked against it. The new run ``chunks_peak`` times
an allocation through the pins and reads the peak at ``t``, ``t + 1`` and ``t + 2``, lands a CLEAR on the edge of an
allocation, of a free and one edge before a free, resets the register port alone (once with a replacement running),
fills the area to 512 with eight engines replacing at once, and resets the core in mid-traffic. Every reset in every
run now reads CHUNKS_PEAK first after the reset ends.

=====================================================  ================================================================
broken copy of the patched RTL                         runs that failed, first message
=====================================================  ================================================================
old ID                                                 all 11, ``ID read 4d534301, expected 4d534302``
CLEAR ignored by the peak                              chunks_peak, ``CHUNKS_PEAK 5, expected 3 to 3``
peak follows CHUNKS_USED down                          6 runs, ``CHUNKS_PEAK 414, expected 504 to 512``
no lag of one edge                                     chunks_peak, read 4 one edge after an allocation, expected 3
CLEAR one edge late                                    chunks_peak, read 3 after a CLEAR at the edge before a free
peak of 9 bits                                         chunks_peak, read 511 with every engine replacing, expected 512
register-port reset clears the peak                    reset and chunks_peak, ``CHUNKS_PEAK 21, expected 36 to 77``
CLEAR loads CHUNKS_USED                                chunks_peak, read 4 after a CLEAR at the edge of a free
=====================================================  ================================================================

The eleven runs take 17.8 s of simulation together. Coverage of the patched RTL is 100% of lines and branches, and the
default mutant draw is caught 30 of 30 and 20 of 20 in control logic (sign-off, EC-1). An extra draw with seed 7,
run for review only, passed both bars (27 of 30, 19 of 20); its four survivors lie in release 1.3's logic (the
encoder's ``s2_last`` start term, a term of ``top_busy``, the lost reset of ``u_req_sync`` stage 2, which differs
only inside the core reset, and ``side_avail``), and no test was added for them. The bench's author also found four
places where the specification was loose: where a CLEAR lands against a read, the 512 row's wording, an allocation
and a free on one edge (which the spill area never gives), and the edges before the internal reset asserts. The
section was made exact on each.

The edge landing rests on the bench's calibration through the pins at zero delay, with the stated clock periods, and
the 512 case on eight replacements accepted back to back; the pins cannot prove that their held chunks overlap, so
the model bounds that read to 504 to 512.

Proof, route and repair
=======================

Sign-off's equivalence check passed on the patched, unrouted database against the patched netlist in 26 s
(``make eco-proof``), with scan held off as the configuration states. The incremental route touched 108 nets, took
the wires off the 34 of them that had wires, and routed them with no router violation, wiring fault or antenna
violation. On the extracted routed layout the top met setup by 78.6 ps and hold by 13.6 ps, above the route margins,
so the repair added nothing. The whole ECO, from the patched netlist to GDS and views, took 1 min 37 s.

The new flops get their leaf's insertion. The leaf is driven by ``clk_core_leaf3``, a BUFx12f of the west tree at
(7.88, 22.41) um, which clocked only ``u_regs.ack_core_q`` and ``u_regs.u_req_sync.stage2`` before:

=====================  ===================  ===================
flop                   SS early / late      FF early / late
=====================  ===================  ===================
``u_regs.ack_core_q``  317.6 / 364.3 ps     214.9 / 244.3 ps
``chunks_peak_q``      318.1 to 318.8 /     215.4 to 216.2 /
                       364.9 to 365.9 ps    245.0 to 246.0 ps
=====================  ===================  ===================

Sign-off of the ECO'd top
=========================

``signoff run signoff/msc_top_eco.toml`` without the function checks (which waited for the test patch) passed every
check that it ran: frozen, equivalence, RTL, structure, crossings, placement, grid, routing, DRC, LVS, the timing
checks and the ECO's targets. The bench goals were not measured in that run.

=============================  ===================  ===================
figure                         target               EC-1
=============================  ===================  ===================
cells added                    at most 114          74
cells removed                  0                    0
cells resized                  0                    0
cells moved                    0                    0
nets rerouted                  at most 188          116
frozen items                   ports, pins, pin     7 of 7 pass, 10
                               order, outline,      exceptions used (the
                               placement, clock     new flops on the
                               tree                 tree)
=============================  ===================  ===================

=================================  ===================  ===================
figure                             release 1.3 (SO-10)  ECO'd top (EC-1)
=================================  ===================  ===================
placed cells (taps, fill aside)    32,904               32,978
setup slack at SS, extracted       +78.7 ps             +78.7 ps
hold slack at FF, extracted        +13.6 ps             +13.6 ps
hold buffers, shift / functional   233 / 758            233 / 758
DRC violations                     0                    0
chain 0 length                     3,713                3,723
flat setup SS / hold FF            +77.8 / +13.6 ps     +77.8 / +13.6 ps
boundary rule SS / FF              46.5 / 54.0 ps       46.5 / 54.0 ps
capacitance correlation            11.9%                12.0%
slack correlation                  21.7 ps              21.3 ps
=================================  ===================  ===================

The slack correlation of the ECO'd top compares its extracted slack with the post-CTS estimate of release 1.3's
layout, which the ECO keeps; no other post-CTS view exists. The scan shift passed through all nine chains of the
ECO'd netlist, and the chain check passed on the ECO'd database (chains within 5%). The four-state reset check of the
top's netlist first failed on the ECO'd top, because its bench expects revision 1's ID. Its change to 0x4D534302 is a
patch in ``eco/`` like the others, and the check then passed, and still fails on the broken copies.

SO-11, the whole sign-off from a fresh clone of release 1.4, rebuilt the same ECO'd top, byte for byte in its final
DEF, and signed it off with the bench checks included (``runs/clean-signoff.rst``).

What failed or went unchecked
=============================

* The first proof failed to read the patched database: a new cell and a new net had the same name. The cells were
  renamed, and the proof passed.
* The ECO's repair had nothing to do, so its path through the dont_touch start cells was not exercised on this
  patch.
* The boundary rule, the trunk at SS and the capacitance correlation stay as in release 1.3 (``signoff/pending``),
  because the ECO keeps the clock tree and the placement.
