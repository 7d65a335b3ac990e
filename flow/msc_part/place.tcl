source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set previous [dict get {scan floorplan global scan detail global} $stage]

read_libraries slow
read_db [file join $::env(LAYOUT_DIR) $previous.odb]
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

switch $stage {
  scan {
    puts "scan: [swap_scan_flops $scan_enable] flops swapped"
    global_connect
    save_stage scan
  }

  global {
    # The target density leaves the rows a few points above their fill, so
    # the cells spread nearly evenly and repair finds room everywhere.
    set row_fill [row_fill]
    global_placement -timing_driven -density [format %.2f [expr {$row_fill + 0.06}]]

    # SCAN CHAINS
    set block [ord::get_db_block]
    lassign $scan_ports scan_in scan_out
    set flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set chains [order_chains $flops [llength [ports_matching $scan_in*]]]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      stitch_chain [[$block findBTerm "$scan_in\[$chain\]"] getNet] [lindex $chains $chain] \
        [$block findBTerm "$scan_out\[$chain\]"] $sync_first_stage
    }
    puts "global: [llength $chains] scan chains of [llength [lindex $chains 0]] to [llength [lindex $chains end]] flops"

    # SPARE CELLS
    lassign [add_spare_groups $spare_cells $spare_tie $spare_tile $spare_reach $spare_margin $spare_clock] groups count area
    puts [format "global: %d spare groups, %d cells, %.1f um2" $groups $count $area]
    puts [format "global: utilisation %.1f%%, rows filled to %.1f%%" [expr {100 * [utilisation]}] [expr {100 * $row_fill}]]
    save_stage global
  }

  detail {
    # Every port that switches meets a buffer of its own, so the top sees one
    # known load and drive at each pin.
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $tech_setup_margin(place)
    detailed_placement
    optimize_mirroring
    lock_spares
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
    estimate_parasitics -placement
    report_stage_cells detail
    puts [format "detail: utilisation %.1f%%" [expr {100 * [utilisation]}]]
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    save_stage detail
    write_verilog -remove_cells $tap_cell [file join $::env(LAYOUT_DIR) detail.v]
  }
}
