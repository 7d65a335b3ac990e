source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners [partition_views $corners]
read_db [file join $::env(LAYOUT_DIR) drt.odb]
source $::env(TECH)
read_built_constraints $::env(SDC)
tech_bar_cells
tech_free_slvt
tech_free_hold_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# EXTRACTED TIMING AND REPAIR
routed_eco eco $corners [file join $::env(LAYOUT_DIR) drt.spef]

# REPORT
report_stage_clocks eco $corners
report_stage_timing eco $corners
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
