source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set reports [file join $::env(LAYOUT_DIR) reports]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $reports

switch $stage {
  fill {
    read_corner_libraries slow
    read_db [file join $::env(LAYOUT_DIR) $routed_stage.odb]
    source $::env(TECH)
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set fillers 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $fill_cells} {
        incr fillers
      }
    }
    puts "fill: $fillers filler cells"
    save_stage fill
  }

  final {
    set corners {slow fast}
    read_corner_libraries $corners
    read_db [file join $::env(LAYOUT_DIR) fill.odb]
    read_built_constraints $::env(SDC)
    source $::env(TECH)
    set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

    # CHECKS
    with_output_to_variable text {
      detailed_route -check_only -output_drc $reports/final_drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer
    }
    puts $text
    regexp {Number of violations = (\d+)} $text -> markers
    puts "final: $markers router violations"
    puts "final: [count_wiring_faults] wiring faults"
    puts "final: [check_antennas -report_file $reports/antenna_final.rpt] antenna violations"
    check_power_grid -net VDD
    check_power_grid -net VSS

    # REPORT
    extract_parasitics -ext_model_file $rules -for_timing
    report_stage_clocks final $corners
    report_stage_timing final $corners
    report_clock_skew
    report_clock_skew -hold
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_stage_cells final
    report_cell_usage
    report_wire_length -summary
    puts [format "final: utilisation %.1f%%" [expr {100 * [utilisation]}]]

    # IR DROP
    # An estimate at the slow corner with default activity, fed where the top
    # meets the M6 supply pins.
    report_power -corner slow
    foreach net {VDD VSS} {
      analyze_power_grid -net $net -corner slow -fed_at_ports
    }

    save_stage final
    write_verilog -remove_cells [concat $tap_cell $fill_cells] [file join $::env(LAYOUT_DIR) final.v]
  }

  views {
    # One corner a session, because with several loaded every view takes the
    # slow corner's clock-to-output. The driving cells stay out of the
    # constraints, or their delay would be folded into every arc.
    source [file join [file dirname [info script]] .. common views.tcl]
    set corner $::env(CORNER)
    set views [file join $::env(LAYOUT_DIR) views]
    file mkdir $views
    read_corner_libraries [list $corner]
    read_db [file join $::env(LAYOUT_DIR) final.odb]
    read_built_constraints $::env(SDC) 0
    source $::env(TECH)

    extract_parasitics -ext_model_file $rules
    write_spef $views/${level}_$corner.spef
    read_spef $views/${level}_$corner.spef
    report_stage_clocks views $corner
    report_stage_timing views $corner
    time_inputs_alone
    write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
    repair_view_checks $views/${level}_$corner.lib {clk}
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $views/$level.lef
      write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/$level.v
      write_verilog -include_pwr_gnd $views/${level}_physical.v
    }
  }
}
