source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set previous [dict get {scan floorplan global scan detail global} $stage]

read_libraries slow [list [file join $::env(PART_VIEWS) ${partition}_slow.lib]]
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
    # The top fills under a fifth of its rows. A target of one half keeps each
    # unit together near its pins rather than spread thin along the strips.
    global_placement -timing_driven -density 0.5

    # SCAN CHAINS
    # The top's core flops sit between two partitions in each core chain, and
    # the register port's flops make a chain of their own.
    set block [ord::get_db_block]
    set core_flops {}
    set register_flops {}
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [clock_port_of $inst]
        if {$clock eq $core_clock} {
          lappend core_flops $inst
        } elseif {$clock eq $register_clock} {
          lappend register_flops $inst
        } else {
          error "scan flop [$inst getName] is clocked from '$clock'"
        }
      }
    }
    lassign [lmap index $chain_gap {lindex [instances_of $partition] $index}] before after
    lassign $scan_ports scan_in scan_out
    set chains [order_chains $core_flops $core_chains]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      stitch_chain [[$before findITerm "$scan_out\[$chain\]"] getNet] [lindex $chains $chain] \
        [$after findITerm "$scan_in\[$chain\]"] $sync_first_stage
    }
    stitch_chain [[$block findBTerm "$scan_in\[$core_chains\]"] getNet] [lindex [order_chains $register_flops 1] 0] \
      [$block findBTerm "$scan_out\[$core_chains\]"] $sync_first_stage
    puts "global: [llength $core_flops] core flops in $core_chains chains, [llength $register_flops] register port flops in one"
    puts [format "global: utilisation %.1f%%, rows filled to %.1f%%" [expr {100 * [utilisation]}] [expr {100 * [row_fill]}]]
    save_stage global
  }

  detail {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $tech_setup_margin(place)
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
    estimate_parasitics -placement
    report_design_area
    puts [format "detail: utilisation %.1f%%" [expr {100 * [utilisation]}]]
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    save_stage detail
    write_verilog -remove_cells $tap_cell [file join $::env(LAYOUT_DIR) detail.v]
  }
}
