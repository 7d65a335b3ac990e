===========
Release 1.0
===========

Release 1.0 of Pompeianred-MSC is the block at commit RELEASE_COMMIT. Its build files are those of commit ef895a1, on
which the whole sign-off run SO-4 was made from a fresh clone; the commits after it change documents and run records
only. The RTL is frozen at bacde06.

**The block is not signed off.** The sign-off command gives SIGNOFF PASS on both levels in run SO-4, but three of the
project's own checks miss: the capacitance correlation at both levels, the boundary rule of flat timing, and the
partition view's port timing at two credit inputs. Each stands in ``signoff/pending`` with its best figure and
cause, after three or more attempts.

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

============================================  ======================================================================
run                                           result
============================================  ======================================================================
SO-4, ``make -k signoff`` from a fresh        SO4_RESULTS
clone of ef895a1
CI, ``.ci/run`` from a fresh clone of         passed in 8 min 57 s with an empty HOME: lock, design, bench,
8b2e209, with the build files of ef895a1      coverage, mutants, rules, unit benches, reset check, partition flow
but for the lockup clock buffer               through placement with the floorplan check, equivalence of the placed
                                              netlist, early checks
============================================  ======================================================================

SO4_DETAILS

What was not run
================

* A second fresh clone at the release commit. Its build files equal those of ef895a1, so SO-4 stands for it.
* CI on ef895a1 itself; the lockup clock buffer changed after the CI run, which stops at placement and does not
  reach the clock tree.
* The flow's own LVS (``make lvs`` fails as installed); LVS and DRC are the sign-off command's.
* Gate-level simulation with delays; the sign-off command's gate-level runs and the project's netlist checks run
  without them.

Open items
==========

PENDING_TABLE
