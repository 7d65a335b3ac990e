source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common metal_eco.tcl]

# METAL-ONLY ECO
set eco_region {225.0 0.0 380.0 119.07}  ;# um, the centre between u_part1 and u_part2
set eco_inverter INVx2_ASAP7_75t_R
set eco_reach 15.0                       ;# um from the group's centre to the driver and every load
set eco_max_loads 4
set eco_setup_slack 100.0                ;# ps through the net at both corners
set eco_hold_slack 20.0                  ;# ps
set eco_tree_ports [list rst_core_n rst_reg_n $scan_enable]   ;# roots of the reset and scan-enable trees
set eco_layers {M2 M4}                   ;# the changed nets keep below M5, so M5 to M9 stay as signed off
set block_lefs [list [file join $::env(PART_VIEWS) $partition.lef]]

set stage $::env(STAGE)
set eco_dir $::env(LAYOUT_DIR)
set corners {slow fast}

switch $stage {
  patch {
    read_corner_libraries $corners [partition_views $corners]
    read_db [file join $eco_dir start.odb]
    read_built_constraints $::env(SDC)
    source $::env(TECH)
    foreach corner $corners {
      read_spef -corner $corner [file join $eco_dir start.spef]
    }
    report_stage_timing patch $corners

    # GROUP AND NET
    set held [tree_nets $eco_tree_ports 3]
    set choice [choose_spare_net $eco_region $eco_inverter $eco_reach $eco_max_loads $held $eco_setup_slack \
      $eco_hold_slack]
    report_choice patch $choice $corners

    # EDIT
    set changed [join_inverter_pair [dict get $choice net] [dict get $choice first] [dict get $choice second]]
    puts "patch: changed nets [join $changed {, }], [destroy_wires $changed] wires destroyed"
    write_net_list [file join $eco_dir changed.txt] $changed
    save_stage patch
  }

  route {
    # A scratch session on the patched DEF, into whose text the new routes are
    # spliced.
    read_lefs $block_lefs
    read_def [file join $eco_dir patch.def]
    set changed [read_net_list [file join $eco_dir changed.txt]]
    lassign [hold_wires $changed] held shapes
    puts "route: $held nets held as special wiring, $shapes shapes"
    set_routing_layers -signal [join $eco_layers -] -clock $tech_clock_layers

    # The held wires count against the gcells' capacity, so overflow is
    # accepted and the detailed route is judged instead.
    set start [clock milliseconds]
    global_route -allow_congestion
    detailed_route -output_drc [file join $eco_dir route.drc] -bottom_routing_layer [lindex $eco_layers 0] \
      -top_routing_layer [lindex $eco_layers 1]
    set markers [finish_routing]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "route: %d nets routed in %.1f s, %d router violations" [llength $changed] $seconds $markers]
    foreach name $changed {
      puts "route: $name on [wire_layers [[ord::get_db_block] findNet $name]]"
    }
    write_def [file join $eco_dir route.def]
  }

  check {
    read_corner_libraries $corners [partition_views $corners]
    read_lefs $block_lefs
    read_def [file join $eco_dir eco.def]
    read_built_constraints $::env(SDC)
    source $::env(TECH)
    set changed [read_net_list [file join $eco_dir changed.txt]]

    # ROUTING
    with_output_to_variable text {
      detailed_route -check_only -output_drc [file join $eco_dir eco.drc]
    }
    regexp {Number of violations = (\d+)} $text -> markers
    set faults [count_wiring_faults]
    set antennas [check_antennas -report_file [file join $eco_dir antenna.rpt]]
    puts "check: $markers router violations, $faults wiring faults, $antennas antenna violations"
    write_db [file join $eco_dir eco.odb]

    # EXTRACTED TIMING
    foreach corner $corners {
      read_spef -corner $corner [file join $eco_dir eco.spef]
    }
    report_stage_timing check $corners
    foreach name [lrange $changed 0 2] {
      report_pin_slack check [pin_name [net_driver [[ord::get_db_block] findNet $name]]] $corners
    }
    foreach corner $corners {
      report_checks -through [get_pins [pin_name [net_driver [[ord::get_db_block] findNet [lindex $changed 2]]]]] \
        -path_delay max -scenes $corner
    }
    if {$markers || $faults || $antennas} {
      error "the patched top has $markers router violations, $faults wiring faults and $antennas antenna\
        violations"
    }
  }
}
