source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)

# The views are written one corner a session, because with several loaded
# every view takes the slow corner's clock-to-output, and without the driving
# cells, whose delay would otherwise be folded into every arc.
if {$stage eq "views"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
read_corner_libraries $corners [partition_views $corners]
read_db [file join $::env(LAYOUT_DIR) [dict get {fill eco final fill views final} $stage].odb]
source $::env(TECH)
read_built_constraints $::env(SDC) [expr {$stage ne "views"}]
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set block [ord::get_db_block]

switch $stage {
  fill {
    # Every row is filled. Decap cells stay out, because their M1 could come
    # too near the routed wires.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set fillers [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_cells ? 1 : [continue]}}]]
    puts "fill: $fillers filler cells"
    save_stage fill
  }

  final {
    # CHECKS
    with_output_to_variable text {
      detailed_route -check_only -output_drc [file join $::env(LAYOUT_DIR) final.drc]
    }
    regexp {Number of violations = (\d+)} $text -> markers
    puts "final: $markers router violations"
    count_wiring_faults
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS

    save_stage final
    write_verilog -remove_cells [concat $tap_cell $fill_cells] [file join $::env(LAYOUT_DIR) final.v]

    # EXTRACTED TIMING
    set spef [file join $::env(LAYOUT_DIR) final.spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    # REPORT
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$master getName] ni $fill_cells} {
        incr cells
      }
    }
    puts "final: $cells placed cells besides taps and fill, [llength [instances_of $partition]] partitions"
    puts [format "final: utilisation %.1f%%" [expr {100 * [utilisation]}]]
    report_design_area
    report_stage_clocks final $corners
    foreach corner $corners {
      report_clock_latency -include_internal_latency -scenes $corner
      report_clock_skew -scenes $corner -include_internal_latency
    }
    report_stage_timing final $corners
    foreach corner $corners {
      report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
      report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    tech_check_slvt
  }

  views {
    source [file join [file dirname [info script]] .. common views.tcl]
    set corner $::env(CORNER)
    set views [file join $::env(LAYOUT_DIR) views]
    file mkdir $views
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/msc_top_$corner.spef
    read_spef $views/msc_top_$corner.spef
    report_stage_timing views $corners
    time_inputs_alone
    write_timing_model -library_name msc_top_$corner $views/msc_top_$corner.lib
    repair_view_checks $views/msc_top_$corner.lib {clk_core clk_reg}
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $views/msc_top.lef
      write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/msc_top.v
      write_verilog -include_pwr_gnd $views/msc_top_physical.v
    }
  }
}
