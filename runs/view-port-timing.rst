======================================
Partition timing views against flat
======================================

The top is timed against ``msc_part``'s Liberty views, so each view must give the same slack at every port as flat
timing of the partition's netlist and SPEF. ``make readback-timing-slow`` and ``-fast`` compare them under the
partition's flow constraints, with a tolerance of 5 ps for setup and 6 ps for hold in either direction. The error is
the view's slack minus flat slack: a positive error is an optimistic view, a negative one a pessimistic view.

Release 1.0 failed the comparison at two ports. The flow's views stage wrote the views with the router's
``write_timing_model``, one corner a session and without driving cells.

============================  ===========  ==========  ==========  ========
port and check                corner       view ps     flat ps     error
============================  ===========  ==========  ==========  ========
``rsp_credit`` setup          SS           355.74      348.21      +7.53
``xlat_credit`` setup         SS           \-          \-          +4.09
``spill_rsp_data[67]`` hold   SS           -116.00     -103.31     -12.69
``rsp_credit`` setup          FF           \-          \-          +4.04
``spill_rsp_data[67]`` hold   FF           -76.95      -69.10      -7.85
============================  ===========  ==========  ==========  ========

So the slow view was optimistic at ``rsp_credit`` and pessimistic at ``spill_rsp_data[67]``. Release 1.0's notes and
pending row called the hold error optimistic; its sign says otherwise.

Finding the causes (VP-1 to VP-6)
=================================

Each run is one short timing session on release 1.0's hand-off netlist and SPEF (a rebuild of 9dd2d24, whose
read-back gives SO-4's figures to the digit), in the router or in ``sta``. A table value of the view is compared
with flat timing at the same clock and data slews, set with ``set_input_transition`` and no driving cell, as the
view is written. A setup value is the period less the slack, with no uncertainty and the input delay taken off; a
hold value is minus the slack.

VP-1, reproduction.
  The router's ``write_timing_model`` on the hand-off netlist and SPEF gives tables equal to the handed-off view
  to the last digit, and the read-back on it gives the same three failures. The view stage itself is not at fault.

VP-2, slews and loads at the table indices.
  At ``rsp_credit``, the slow view's tables equal flat timing at their own indices for three of the four checks:
  setup rise 99.41 against 99.39 ps at clock and data slews of 0 ps, hold rise 77.98 against 77.97, hold fall 93.53
  against 93.53, and the same within 0.02 ps at 40 and 20 ps. Only setup fall is off, 101.88 against 108.40 ps,
  by the same 6.5 ps at every index. Indexing is not the cause. With the driving cells taken out of both sides,
  the view matches flat timing at every port within 0.62 ps; with them, ports differ by 1 to 1.8 ps, as the
  read-back shows (the driving cell sees the port's routed net in flat timing and one pin capacitance in the view).

VP-3, rise and fall through the credit counters' full adders.
  The worst falling-input setup path of ``rsp_credit`` runs through ``_8158_`` (FAx1) from A to CON and then from
  CON to SN, an arc between two outputs of the cell (slack 332.60 ps at zero slews). The next path takes A to SN
  directly (339.17 ps). In the router's timer, with the CON-to-SN arcs of FAx1 disabled, the falling setup is
  101.88 ps at zero slews and 97.52 at 40 and 20 ps, the view's values exactly. **Cause 1: the router's
  write_timing_model leaves out arcs from one output of a cell to another.** ``xlat_credit`` and
  ``spill_req_credit`` go through the same kind of counter.

VP-4, one port to registers on several clock leaves and gates.
  ``spill_rsp_data[67]`` reaches 59 registers and 8 clock-gate enables. The view's hold value (85.05 ps at zero
  slews) is not a merge of checks: the router's own timer gives the same 85.05 ps on the same netlist and SPEF,
  through ``u_lookup/_4006_`` (AO331x1), whose A1 and B1 inputs carry one net. The router times inputs that carry
  one net as switching together, which gives B1 to Y 22.73 ps. ``sta`` and openroad, which sign-off runs, take the
  single-input arc, 36.40 ps, and give 73.64 ps. With ``set_joint_inputs 0`` in the router the view gives 73.65 and
  68.56 ps against flat 73.64 and 68.60. **Cause 2: the router times a gate's inputs that carry one net as switching
  together, and sign-off's timer does not.**

VP-5, derates and clock reconvergence pessimism.
  An input's check has no launch clock path, so reconvergence pessimism plays no part. The derates are in the
  view's tables: VP-2's matches are with the flow constraints' derates on both sides. Not a cause. The open timer's
  ``write_timing_model``, tried as a stand-in, writes a single value for each check (no slew index), 16.5 ps under
  flat timing at ``rsp_credit``'s rising setup, so it was not used.

VP-6, each fix alone and both.
  Views written in a scratch session with each change, read back as ``make readback`` does.

  ===============================  ================================  ================================
  views                            SS                                FF
  ===============================  ================================  ================================
  release 1.0                      +7.53 setup, -12.69 hold, FAIL    -7.85 hold, FAIL
  inputs one by one only           +7.53 setup, FAIL                 PASS
  output arcs re-timed only        -12.69 hold, FAIL                 -7.85 hold, FAIL
  both                             PASS                              PASS
  ===============================  ================================  ================================

The fix
=======

Both are in the views stage (``flow/msc_part/finish.tcl``, and the top's alike), commit db33bc5:

* ``time_inputs_alone``, a hook of ``tools/layout_hooks.tcl``, sets the router to time each input alone before the
  model is written.
* ``repair_view_checks`` (``flow/common/views.tcl``) finds the ports whose worst setup or hold path takes an
  arc between two outputs of one cell, probed at the corners of the slew range, times each such port again at
  every index of its check tables, and writes the tables back into the view. An output reached that way stops
  the stage, because clock-to-output tables are not re-timed; none is. Tables of ports without such arcs,
  re-timed once as a check of the method, came out within 0.02 ps of the written ones.

The partition's stage log for each corner:

.. code-block:: text

   views: rsp_credit setup_rising fall re-timed, largest change +6.60 ps
   views: xlat_credit setup_rising fall re-timed, largest change +3.49 ps
   views: spill_req_credit setup_rising fall re-timed, largest change +1.52 ps
   views: 3 ports with output-to-output arcs re-timed in build/msc_part/views/msc_part_slow.lib
   views: rsp_credit setup_rising fall re-timed, largest change +3.63 ps
   views: spill_req_credit setup_rising fall re-timed, largest change +0.66 ps
   views: 2 ports with output-to-output arcs re-timed in build/msc_part/views/msc_part_fast.lib

The partition's layout did not change. Its fill and final stages ran again because their script changed, and
gave the same DEF, database and GDS, byte for byte; only the three Liberty views differ.

Before and after
================

Worst and mean error per port group, in ps, from ``make readback``: release 1.0's views (VP-1) against those of
commit a6ed351. Every port's view and flat slack are listed in ``build/readback/port_timing_CORNER.txt``.

.. list-table:: SS, slow view
   :header-rows: 1

   * - group
     - arc
     - ports
     - 1.0 worst / mean
     - 1.1 worst / mean
   * - requests and responses
     - setup at inputs
     - 95
     - +7.53 / +1.03
     - +1.01 / +0.96
   * - requests and responses
     - hold at inputs
     - 95
     - -1.31 / -1.28
     - -1.31 / -1.28
   * - requests and responses
     - clock to output, late
     - 50
     - -1.84 / -1.53
     - -1.84 / -1.53
   * - requests and responses
     - clock to output, early
     - 50
     - +1.09 / +0.99
     - +1.09 / +0.99
   * - translations and spill
     - setup at inputs
     - 74
     - +4.09 / +1.00
     - +1.01 / +0.94
   * - translations and spill
     - hold at inputs
     - 74
     - -12.69 / -1.38
     - -1.28 / -1.19
   * - translations and spill
     - clock to output, late
     - 138
     - -1.74 / -1.51
     - -1.74 / -1.51
   * - translations and spill
     - clock to output, early
     - 138
     - +1.01 / +0.99
     - +1.01 / +0.99
   * - status and reset
     - setup / hold at inputs
     - 1
     - +0.95, -1.21
     - +0.95, -1.21
   * - status and reset
     - clock to output, late / early
     - 6
     - -1.66, +1.08
     - -1.66, +1.08
   * - scan
     - setup / hold at inputs
     - 9
     - +1.04, -1.32
     - +1.04, -1.32
   * - scan
     - clock to output, late / early
     - 8
     - -1.77, +1.08
     - -1.77, +1.08

.. list-table:: FF, fast view
   :header-rows: 1

   * - group
     - arc
     - ports
     - 1.0 worst / mean
     - 1.1 worst / mean
   * - requests and responses
     - setup at inputs
     - 95
     - +4.04 / +0.98
     - +0.98 / +0.95
   * - requests and responses
     - hold at inputs
     - 95
     - -1.29 / -1.24
     - -1.27 / -1.24
   * - requests and responses
     - clock to output, late
     - 50
     - -1.48 / -1.45
     - -1.48 / -1.45
   * - requests and responses
     - clock to output, early
     - 50
     - +1.01 / +0.97
     - +1.01 / +0.97
   * - translations and spill
     - setup at inputs
     - 74
     - +1.66 / +0.95
     - +1.08 / +0.95
   * - translations and spill
     - hold at inputs
     - 74
     - -7.85 / -1.47
     - -1.36 / -1.33
   * - translations and spill
     - clock to output, late
     - 138
     - -1.49 / -1.47
     - -1.49 / -1.47
   * - translations and spill
     - clock to output, early
     - 138
     - +1.01 / +0.94
     - +1.01 / +0.94
   * - status and reset
     - setup / hold at inputs
     - 1
     - +1.06, -1.35
     - +1.06, -1.35
   * - status and reset
     - clock to output, late / early
     - 6
     - -1.41, +1.03
     - -1.41, +1.03
   * - scan
     - setup / hold at inputs
     - 9
     - +1.04, -1.33
     - +1.04, -1.33
   * - scan
     - clock to output, late / early
     - 8
     - -1.47, +1.01
     - -1.47, +1.01

The groups of one port or a few ports show worst and mean as one pair. What stays is a bias of about 1 ps in each
arc (views optimistic at input setup and early outputs, pessimistic at input hold and late outputs), which VP-2
traced to the driving cell at the ports. It is within tolerance and was left.

The top on the new views (SO-6)
===============================

New views start the top again from its floorplan, which reads the slow view. The whole ``make signoff`` from a fresh
clone of 83135f0 (SO-6) gave SIGNOFF PASS on the partition and SIGNOFF FAIL on the top:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.009765 ns (at least 0), u_rspm.g_part[0].u_fifo.g_entry[3].data_q[24]$_SDFF_PP0_/QN
               to u_rspm.part_credit[0]$_SDFF_PP0_/SI; 1 of 15632 endpoints miss, by 0.009765 ns in all
         fail hold/shift/FF: (the same path)

Flat timing at FF found the same path at -9.8 ps, while the top's ECO stage had timed it at +8.1 ps and left it.
The hop runs from a register on the centre tree to one at the end of the west column's tree, whose clock crosses
two 160 um trunk wires. On the same netlist, the router's timer gives -9.7 ps when it reads openroad's SPEF and
+8.1 ps on its own extraction: the router's extraction gives each of those wires 13 to 17 ps less delay. The ECO
had been timing the routed design on the router's extraction since release 1.0; that layout happened to have no
such hop.

Fix (commit fc6b61f): the ECO stage reads an extraction of the routed DEF in openroad with the kit's rules and the
set-up's via resistances, made as sign-off's is (``flow/common/extract.tcl``, which the project's own timing checks
already used). The partition's ECO then reads setup +68.8 and hold +13.3 ps, as its sign-off does, and changes
nothing. The top's reads hold -9.7 ps and adds 26 hold buffers:

.. code-block:: text

   eco: worst setup 94.1 ps, hold -9.7 ps, 0 limit violations on the routed design
   eco: 26 cells more, 52 nets touched, 0 wires destroyed
   eco: 1 router violations
   eco: worst setup 80.4 ps, hold 14.3 ps, 0 limit violations after repair

The one router violation is a wiring loop on ``clknet_leaf_19_clk_core_centre_tap1_clock`` (M1, at 322.7, 55.5 um
beside three clock gates), which the detailed route had already left before the ECO; routing the net again whole
gave the same loop, so that step was not kept. SO-6's routing, DRC and LVS checks passed with it.

The rebuilt top is a new placement. Against release 1.0's top, its west column's tree came out one level deeper
(latency below its tap 151.7 to 161.4 ps, against 128.9 to 142.6), and two of the project's checks moved:

=========================================  ================  ================
check                                      release 1.0       rebuilt top
=========================================  ================  ================
flat timing boundary rule, SS              36.5 ps           64.4 ps
slack correlation, msc_top (limit 30 ps)   27.5 ps           33.7 ps
worst post-CTS endpoint                    80.2 ps           59.8 ps
=========================================  ================  ================

155 of the 200 worst post-CTS endpoints are now in the spill area's pointer logic, whose long nets the post-CTS
estimate (the extraction rules' capacitance at 75% neighbouring tracks) prices 39 ps worse on average than the
extraction; in release 1.0 those endpoints were 92 of 200 and 28 ps apart. No attempt was made on either in this
work. Both stand in ``signoff/pending``. The sign-off run of release 1.1 is SO-7 (``clean-signoff.rst``).
