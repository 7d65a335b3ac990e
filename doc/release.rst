===========
Release 1.0
===========

Release 1.0 of Pompeianred-MSC is the commit tagged ``v1.0``. Its build files are those of commit ef895a1, on
which the whole sign-off run SO-4 was made from a fresh clone; the commits after it change documents, run records
and the way the sign-off excerpts name their commit. The RTL is frozen at bacde06.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on both levels in run SO-4, but three of the
project's own checks miss: the capacitance correlation at both levels, the boundary rule of flat timing, and the
partition view's port timing at two ports. Each stands in ``signoff/pending`` with its best figure and cause. The
first two had three or more attempts each; the view's error was found at the end of this work and not attempted.

Contents
========

* The RTL (``rtl/``), its testbench and reference model (``tb/``), unit benches, the four-state reset check, the
  chunk-order checkers and the protocol models.
* Constraints by mode (``constraints/``): the flow's file and the function and scan shift modes of each level.
* The flow library: technology set-up, synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO
  and finishing scripts for ``msc_part`` and ``msc_top`` (``flow/``, ``tools/``), driven by make.
* The sign-off configuration with the specification's locked limits (``signoff/``).
* Documents: the plan (``doc/spec.rst``), the interface, the design review, the flow library and technology
  set-up, the correlation tables, and the integration notes.
* Hand-off views, built by ``make handoff`` into ``build/handoff/LEVEL``: GDS, LEF, Liberty at SS, TT and FF, the
  final netlist with and without physical cells, SPEF per corner, the SDC of each mode and a manifest. They are not
  committed.

What was run
============

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - SO-4, ``make -k signoff`` from a fresh clone of ef895a1
     - SIGNOFF PASS on msc_part and msc_top, both modes, every check. Own checks: targets, scan shift, hold buffers,
       netlist reset checks, slack correlation and block inputs pass; the boundary rule of flat timing, the
       capacitance correlation and the view's port timing miss.
   * - SO-5, ``make -k all signoff`` from a fresh clone of d4fa1cd
     - SIGNOFF PASS at both levels; every sign-off figure and own check equal to SO-4's.
   * - CI, ``.ci/run`` from a fresh clone of 8b2e209 with an empty HOME
     - passed in 10 min 46 s, run beside a sign-off run: lock, design, bench, coverage, mutants, rules, unit benches, reset check, partition flow
       through placement with the floorplan check, equivalence of the placed netlist, early checks. Its build files
       differ from ef895a1 only after placement (the lockup clock buffer).

The figures of the release are those of SO-4, in the README's table, ``runs/clean-signoff.rst``,
``runs/signoff/`` and ``runs/signoff.csv``. The main ones:

=========================================  ======================  ======================
figure                                     msc_part                msc_top
=========================================  ======================  ======================
setup / hold slack, sign-off               +68.8 / +9.1 ps         +113.7 / +13.6 ps
placed cells                               17,767                  32,385; block 103,453
static IR drop, worst rail                 0.15%                   1.04%; 1.20% together
clock insertion at the budgets             177.6 to 198.6 ps       trunk 137.3 to 145.4 ps
capacitance correlation                    10.7% (missed)          11.8% (missed)
slack correlation                          26.0 ps                 27.5 ps
flat timing, setup / hold                  \-                      SS +68.8 / +33.1 ps,
                                                                   FF +317.4 / +13.4 ps
boundary registers, flat timing            \-                      36.5 ps SS, 36.4 ps FF
                                                                   (missed)
=========================================  ======================  ======================

What was not run
================

* CI on ef895a1 itself; the lockup clock buffer changed after the CI run, which stops at placement and does not
  reach the clock tree.
* The flow's own LVS (``make lvs`` fails as installed); LVS and DRC are the sign-off command's.
* Gate-level simulation with delays; the sign-off command's gate-level runs and the project's netlist checks run
  without them.

Open items
==========

==========================  ================================  ===============================================
item                        best figure (limit)               cause
==========================  ================================  ===============================================
capacitance correlation     10.7% and 11.8% (5%)              each net's coupling to its neighbours, which a
                                                              per-layer value cannot follow; three attempts
                                                              in doc/correlation.rst
flat timing boundary rule   36.5 ps SS, 36.4 ps FF (30 ps);   the top's west column and the strip registers
                            34.2 ps with the trunk missed     near partition 0 arrive late against the
                                                              partitions' port registers; five attempts in
                                                              runs/clock-insertion.rst
partition view port timing  12.7 ps hold, 7.5 ps setup        the written timing view differs from flat timing
                            (6 and 5 ps)                      of the same netlist at two ports; not found
==========================  ================================  ===============================================

Known limits of the design that are not misses: NOFIT answers, the encoder's measured gap (review finding R14), and
the south merge's wait bound are described in the integration notes.
