source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners [partition_views $corners]
read_db [file join $::env(LAYOUT_DIR) patch.odb]
source $::env(TECH)
read_built_constraints $::env(SDC)
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# The patch was made in a session of its own, so each touched net is
# connected again here, for the global router to see it change, and loses
# its wires. All other nets keep theirs.
set channel [open [file join $::env(LAYOUT_DIR) touched.txt]]
set touched [split [string trim [read $channel]] "\n"]
close $channel
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch $held
}
puts "route: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
global_route -end_incremental
set markers [eco_detailed_route drt {}]
puts "drt: $markers router violations"
puts "drt: [count_wiring_faults] wiring faults"
puts "drt: [check_antennas] antenna violations"
save_stage drt
