============================
ECO stage and hand-off views
============================

Both levels were run from the floorplan through the new partition ECO stage, fill, final, views and the hand-off
folders, on the flow after 2fec6d6. The common layout library changed, so every stage ran again. Figures are in ps,
from the stage logs and the read-back reports under ``build``.

ECO stage
=========

Until now the partition's detailed-route stage repaired timing on extracted wires itself, with a command that only
the layout tool has, while the top had a separate ECO stage. We moved that repair out of the route stage into an ECO
stage of its own at the partition, and both levels now call one procedure, ``routed_eco`` in
``flow/common/layout.tcl``. The reasons:

* The route stage then only routes, so a change to the repair settings restarts the flow at the ECO stage and not at
  detailed routing.
* The last violations are fixed in one place at both levels, with OpenROAD's commands, and the ECO log shows the
  routed slack before and after the repair.
* The repair in the route stage found nothing to do on the current layout (setup +62.9, hold +13.9, no limit
  violations), so moving it costs nothing today.

The stage extracts the routed database, times it at SS and FF, and repairs only where setup, hold, slew, capacitance
or fanout miss. Unchanged cells are locked during legalisation so that only new and resized cells move. Every net
whose pins changed or moved loses its wires before the incremental global route, and the detailed route is retried on
the nets named by a DRT-1231 stop.

Neither layout misses on extracted wires, so the stage changed nothing and the final layouts, views and GDS are
unchanged (the partition's abstract and timing views have the same checksums as before).

=======================  ================  ================  ==========================================
stage                    SS setup / hold   FF setup / hold   other
=======================  ================  ================  ==========================================
partition, drt before    +62.9 / +32.9     +227.9 / +13.9    repair in the route stage, nothing changed
partition, drt now       +62.9 / +32.9     +227.9 / +13.9    route only, 0 router violations
partition, eco           +62.9 / +32.9     +227.9 / +13.9    worst 13.9, 0 limit violations, no repair
top, eco                 +73.2 / +32.4     +298.3 / +11.6    worst 11.6, 0 limit violations, no repair
=======================  ================  ================  ==========================================

To see the repair branch work, the stage was run once at each level on a scratch copy of the routed database with
tightened scratch constraints. Those constraints were not committed.

============================================  ===============  =============  ======================================
scratch case                                  FF hold before   FF hold after  repair
============================================  ===============  =============  ======================================
partition, period 1,120, hold uncertainty 25  -3.1 (-610.5)    +4.3           3,216 hold buffers, 115 resized, 9 s
top, hold uncertainty 22                      -2.4 (-7.8)      +8.2           5,948 hold buffers, 22 s
============================================  ===============  =============  ======================================

Both routed to 0 router violations, 0 wiring faults and 0 antenna violations. Hold repair stopped short of the 6 ps
target at the partition (RSZ-0064), which is the known limit of one round. No DRT-1231 stop occurred, so the retry
path is still untested.

Hand-off views
==============

``make handoff`` filled ``build/handoff/msc_part`` and ``build/handoff/msc_top`` with 12 files each and a manifest.
The read-back checks gave these results:

==========================  =======  ============================================================================
check                       result   note
==========================  =======  ============================================================================
readback-blocks             pass     every top stage was built on the handed-off LEF, Liberty and GDS
readback-timing-slow        fail     view optimistic by +8.98 (``xlat_credit``), +7.46 (``spill_req_credit``)
readback-timing-fast        pass     worst +4.45 setup (``xlat_credit``), -5.19 hold (``spill_rsp_data[66]``)
readback-bad                pass     an edited LEF and the fast view at SS are both refused
==========================  =======  ============================================================================

The SS failure is in the timing view, not in the flat timing. The layout tool's own flat timing of the same path
gives 360.43 ps of setup slack against 360.44 ps in the open timer, and the view gives 369.42 ps. Only the falling
input is off (the rising one is within 3.3 ps), and both ports feed the credit counters, whose paths run through
full-adder cells. The tolerance was not raised. The top's paths into those pins are also covered by flat timing
across the hierarchy, which reads the partition's netlist and not its view. ``make flat-timing-slow`` on these
layouts passed:

.. code-block:: text

   setup                        72.9          0.0
   hold                         31.6          0.0
   setup, crossing             130.4    4869 ends
   hold, crossing               60.8    4869 ends

No port's worst path passes through an SRAM, so none of the read-back figures rests on the typical-only SRAM view.

Not done: the whole sign-off was not run again, since the layouts did not change, and flat timing was run at SS
only. The retry after DRT-1231 has not met a real stop, and the cause of the view's error at the credit inputs was
not found.
