source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners
read_db [file join $::env(LAYOUT_DIR) drt.odb]
read_built_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
tech_free_slvt
tech_free_hold_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# EXTRACTED TIMING AND REPAIR
routed_eco eco $corners [file join $::env(LAYOUT_DIR) drt.spef] [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]

# REPORT
report_stage_clocks eco $corners
report_stage_timing eco $corners
report_stage_cells eco
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
