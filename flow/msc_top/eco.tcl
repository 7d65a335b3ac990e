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

proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Worst setup and hold slack over the corners, and the count of slew,
# capacitance and fanout violations.
proc routed_misses {corners} {
  set worst 1e9
  foreach corner $corners {
    foreach side {max min} {
      set worst [expr {min($worst, [worst_slack -$side -scene $corner])}]
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limits [regexp -all {VIOLATED} $text]
  return [list $worst $limits]
}

# EXTRACTED TIMING
# The database is saved ahead of every extraction, which drops the router's
# patches.
save_stage eco
extract_routed
report_stage_timing eco-before $corners
lassign [routed_misses $corners] worst limits
puts [format "eco: worst slack %.1f ps, %d limit violations on the routed design" $worst $limits]

# REPAIR
# Only a design that misses on extracted wires is changed. The repair works on
# the extracted parasitics, and the wires of every net that it touches are
# routed again.
if {$worst < 0 || $limits > 0} {
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $tech_setup_margin(route)
  repair_timing -hold -setup_margin $tech_setup_margin(route) -hold_margin $tech_hold_margin(route)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  with_output_to_variable text {
    detailed_route -output_drc [file join $::env(LAYOUT_DIR) eco.drc] -verbose 1
  }
  puts $text
  set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
  puts "eco: $markers router violations"
  count_wiring_faults
  tech_check_slvt
  save_stage eco
  extract_routed
  lassign [routed_misses $corners] worst limits
  puts [format "eco: worst slack %.1f ps, %d limit violations after repair" $worst $limits]
}

# REPORT
report_stage_clocks eco $corners
report_stage_timing eco $corners
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
