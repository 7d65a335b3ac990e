source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set previous [dict get {grt cts drt grt} $stage]

set corners {slow fast}
read_corner_libraries $corners [partition_views $corners]
read_db [file join $::env(LAYOUT_DIR) $previous.odb]
source $::env(TECH)
read_built_constraints $::env(SDC)
tech_bar_cells
tech_free_slvt
tech_free_hold_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tracks that global routes take across the line x = cut within the band of
# rows from low to high, by horizontal layer, against the tracks there.
proc strip_usage {cut low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round($cut * $dbu)}]
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set used {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      if {[$layer getDirection] eq "HORIZONTAL" && [$box xMin] < $cut && [$box xMax] > $cut
          && [$box yMax] > $low && [$box yMin] < $high} {
        dict set layers [$layer getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      dict incr used $layer
    }
  }
  set figures {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL" || ![dict exists $used [$layer getName]]} {
      continue
    }
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y >= $low && $y < $high} {
        incr tracks
      }
    }
    lappend figures "[$layer getName] [dict get $used [$layer getName]]/$tracks"
  }
  return [join $figures {, }]
}

switch $stage {
  grt {
    # GLOBAL ROUTE
    global_route -congestion_iterations 100 -verbose

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    report_stage_timing grt-before $corners
    # No repair_design here: on global routes it buffers thousands of nets
    # that cross the partitions for edge rates that no limit asks for, and the
    # slew and load limits were met at placement.
    repair_timing -setup -setup_margin $tech_setup_margin(grt)
    repair_timing -hold -setup_margin $tech_setup_margin(grt) -hold_margin $tech_hold_margin(grt)
    detailed_placement
    check_placement -verbose

    # The hold buffers change thousands of nets, so the design is routed
    # again in full for the guides that detailed routing follows.
    global_route -congestion_iterations 100 -verbose
    tech_check_slvt

    # REPORT
    # The strips are sized at the cut between P1 and the centre.
    lassign [box_of [lindex [instances_of $partition] 1]] - part_bottom cut part_top
    set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
    puts "grt: north strip at x [format %.1f $cut]: [strip_usage $cut $part_top $height]"
    puts "grt: south strip at x [format %.1f $cut]: [strip_usage $cut 0 $part_bottom]"
    estimate_parasitics -global_routing
    report_design_area
    puts [format "grt: utilisation %.1f%%" [expr {100 * [utilisation]}]]
    report_stage_clocks grt $corners
    report_stage_timing grt $corners
    foreach corner $corners {
      report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
      report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
    }
    save_stage grt
  }

  drt {
    # DETAILED ROUTE
    with_output_to_variable text {
      detailed_route -output_drc [file join $::env(LAYOUT_DIR) drt.drc] -verbose 1
    }
    puts $text
    set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
    puts "drt: $markers router violations"
    count_wiring_faults
    save_stage drt
  }
}
