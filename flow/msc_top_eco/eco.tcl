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
# Start cells are dont_touch, so that repair neither resizes nor moves them
# and only adds buffers; the patch's own cells stay free.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match eco_rev2_* $name] && ![string match $eco_new_registers $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [llength $held] start cells held"
routed_eco eco $corners [file join $::env(LAYOUT_DIR) drt.spef]
foreach inst $held {
  $inst setDoNotTouch 0
}
save_stage eco

# REPORT
# The new flops' clock arrival against the register-port flop on their leaf.
foreach corner $corners {
  foreach flop [concat [list $eco_leaf_of] [lsort [lmap cell [get_cells $eco_new_registers] {get_full_name $cell}]]] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $flop/CLK]}
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "eco: no rising clk_core arrival at $flop/CLK in: $text"
    }
    puts [format "eco: %s clock at %s early %.1f late %.1f ps" $corner $flop $early $late]
  }
}
report_stage_clocks eco $corners
report_stage_timing eco $corners
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
