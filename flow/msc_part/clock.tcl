source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners
read_db [file join $::env(LAYOUT_DIR) detail.odb]
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# CLOCK GATES
# The wrappers instantiate the smallest clock gate. With the strongest
# low-threshold gate the builder drops the root buffer it put below each gate,
# so a gated branch runs root, two buffers, gate, leaf buffer, and the tree
# comes out about 13 ps shallower.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne $clock_gate_cell} {
    $inst swapMaster $gate_master
  }
}

# CLOCK TREE
# The SRAMs come off the clock while the tree is built and go back onto the
# register tree near their pins, two levels above its leaves, so that they are
# clocked about with the registers.
set macro_clocks [detach_macro_clocks [list $slot_macro $scratch_macro]]

# With the small buffers of the set-up the tree grew to seven levels and about
# 240 ps, so only the larger ones are used.
set clock_buffers {}
foreach cell $tech_clock_buffers {
  if {[regsub {_ASAP7.*} $cell {}] in $clock_buffer_sizes} {
    lappend clock_buffers $cell
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew
attach_macro_clocks $macro_clocks $clock_macro_buffer [expr {[lindex $macro_halo 0] + 1.0}] $clock_macro_levels

# SCAN CHAINS BY CLOCK LEAF
puts "cts: [stitch_by_leaf [list [port_segments [lindex $scan_ports 0]]] $sync_first_stage]"

# TIMING AFTER THE TREE
read_built_constraints $::env(SDC)
estimate_parasitics -placement
report_stage_clocks cts $corners
report_stage_timing cts $corners

repair_design
tech_free_slvt
repair_timing -setup -setup_margin $tech_setup_margin(cts)
tech_free_hold_cells
repair_timing -hold -setup_margin $tech_setup_margin(cts) -hold_margin $tech_hold_margin(cts)
detailed_placement
check_placement -verbose
tech_check_slvt

# REPORT
estimate_parasitics -placement
report_stage_clocks cts $corners
report_clock_skew
report_clock_skew -hold
report_stage_cells cts
puts [format "cts: utilisation %.1f%%" [expr {100 * [utilisation]}]]
report_stage_timing cts $corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
save_stage cts
