source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set previous [dict get {grt cts drt grt} $stage]
set corners {slow fast}
set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

read_corner_libraries $corners
read_db [file join $::env(LAYOUT_DIR) $previous.odb]
read_built_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
tech_free_slvt
tech_free_hold_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
load_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

switch $stage {
  grt {
    set_global_routing_layer_adjustment $tech_signal_layers $route_layer_adjustment
    global_route_reported grt -congestion_report_file $reports/congestion.rpt
    estimate_parasitics -global_routing
    report_stage_timing grt $corners

    # REPAIR ON GLOBAL ROUTES
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $tech_setup_margin(grt)
    repair_timing -hold -setup_margin $tech_setup_margin(grt) -hold_margin $tech_hold_margin(grt)
    detailed_placement
    global_route_reported grt -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    check_placement -verbose
    tech_check_slvt
    puts "grt: [check_antennas -report_file $reports/antenna_grt.rpt] antenna violations"

    estimate_parasitics -global_routing
    report_stage_clocks grt $corners
    report_stage_timing grt $corners
    report_stage_cells grt
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    save_stage grt
  }

  drt {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
      -top_routing_layer $route_top_layer
    set markers [finish_routing]
    puts "drt: $markers router violations"
    puts "drt: [check_antennas -report_file $reports/antenna_drt.rpt] antenna violations"
    save_stage drt

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    report_stage_clocks drt $corners
    report_stage_timing drt $corners
    report_stage_cells drt
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_wire_length -summary
  }
}
