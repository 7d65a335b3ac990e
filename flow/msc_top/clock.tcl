source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners [partition_views $corners]
read_db [file join $::env(LAYOUT_DIR) detail.odb]
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set block [ord::get_db_block]

# The partition's insertion delay at a corner for a given slew at its clock
# pin, midway between its earliest and latest register, from its timing view.
proc view_insertion {corner slew} {
  set source [open [file join $::env(PART_VIEWS) ${::partition}_$corner.lib]]
  set indices {}
  set tables {}
  set side ""
  while {[gets $source line] >= 0} {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      set side ""
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> index] && $side eq ""} {
      dict set indices $template [split $index ,]
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
      set table ""
    } elseif {$side ne "" && [regexp {cell_rise\((\w+)\)} $line -> table]} {
      continue
    } elseif {$side ne "" && $table ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      dict set tables $side [list $table [split $values ,]]
      set side ""
    }
  }
  close $source

  set delays {}
  foreach side {min max} {
    if {![dict exists $tables $side]} {
      error "no $side clock tree path in the $corner view"
    }
    lassign [dict get $tables $side] table values
    if {[llength $values] == 1} {
      lappend delays [lindex $values 0]
      continue
    }
    set slews [dict get $indices $table]
    set step 1
    while {$step < [llength $slews] - 1 && [lindex $slews $step] < $slew} {
      incr step
    }
    lassign [lrange $slews [expr {$step - 1}] $step] low high
    lassign [lrange $values [expr {$step - 1}] $step] low_value high_value
    lappend delays [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# SPILL SRAM CLOCKS
# The builder would put the spill SRAMs on a macro tree of their own and clock
# them far ahead of the flops around them. Their clock pins come off the net
# while the tree is built and go back onto the register tree near their pins.
set sram_clocks {}
foreach sram [instances_of $spill_macro] {
  set pin [$sram findITerm clk]
  lappend sram_clocks [list [$sram getName] clk [[$pin getNet] getName]]
  $pin disconnect
}

# Left on the net, the partitions' clock pins join the top's flops in one
# balanced tree whose branches to them come out slow, and every top flop then
# waits for the partitions. They get a trunk of their own below.
set partition_clocks {}
foreach inst [instances_of $partition] {
  lappend partition_clocks [$inst findITerm clk]
  [lindex $partition_clocks end] disconnect
}

# TREES
clock_tree_synthesis -buf_list $tech_clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
attach_macro_clocks $sram_clocks $clock_macro_buffer [expr {[lindex $macro_halo 0] + 1.0}]

# PARTITION TRUNK
# Each partition pin is reached from the root buffer by a line of buffers along
# the south strip. The line is then lengthened at the pin until the pin's
# arrival plus the partition's own insertion delay, midway between the
# earliest and latest register of its timing view, meets the mean arrival at
# the top's flops, so that registers on both sides of a partition edge see the
# edge together.
set root_net [[$block findBTerm $core_clock] getNet]
set root_buffer [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set trunk_net [[output_of $root_buffer] getNet]
lassign [iterm_centre [output_of $root_buffer]] root_x root_y
set strip_y [expr {[lindex [box_of [lindex [instances_of $partition] 0]] 1] / 2}]
foreach pin $partition_clocks {
  $pin connect $trunk_net
  set name [[$pin getInst] getName]
  lassign [iterm_centre $pin] pin_x pin_y
  set length [expr {abs($pin_x - $root_x) + abs($root_y - $strip_y) + abs($pin_y - $strip_y)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set load "$name/clk"
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set way [expr {$length * ($stage - 0.5) / $stages}]
    set along [expr {abs($root_y - $strip_y)}]
    set across [expr {abs($pin_x - $root_x)}]
    if {$way < $along} {
      set point [list $root_x [expr {$root_y + ($strip_y - $root_y) * $way / $along}]]
    } elseif {$way < $along + $across} {
      set point [list [expr {$root_x + ($pin_x - $root_x) * ($way - $along) / $across}] $strip_y]
    } else {
      set point [list $pin_x [expr {$strip_y + ($way - $along - $across)}]]
    }
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $load -location $point \
      -buffer_name ${name}_trunk -net_name ${name}_trunk]
    set load [$buffer getName]/A
  }
  puts [format "cts: %s reached over %d buffers along %.0f um" $name $stages $length]
}

read_built_constraints $::env(SDC)
estimate_parasitics -placement
foreach pin $partition_clocks {
  set name [[$pin getInst] getName]
  set padding 0
  while 1 {
    set target [expr {[mean_clock_arrival $core_clock slow] - [view_insertion slow [get_property [get_pins $name/clk] slew_max]]}]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival > $target - $trunk_tolerance || $padding == $trunk_padding_limit} {
      break
    }
    lassign [iterm_centre $pin] pin_x pin_y
    insert_buffer -buffer_cell $trunk_pad_buffer -load_pins $name/clk -location [list $pin_x [expr {$pin_y - 2.0}]] \
      -buffer_name ${name}_pad -net_name ${name}_pad
    estimate_parasitics -placement
    incr padding
  }
  puts [format "cts: %s clock at %.1f ps for %.1f ps, %d buffers of padding" $name $arrival $target $padding]
}

# A clock of a few registers can be left without a buffer, which sign-off
# takes for no tree.
foreach clock [list $core_clock $register_clock] {
  set net [[$block findBTerm $clock] getNet]
  set buffered [lmap iterm [$net getITerms] {expr {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {![llength $buffered]} {
    insert_buffer -net [$net getName] -buffer_cell $clock_lone_buffer -buffer_name ${clock}_root -net_name ${clock}_root
    puts "cts: $clock had no tree, one buffer added"
  }
}

# SCAN CHAINS BY CLOCK LEAF
lassign [lmap index $chain_gap {lindex [instances_of $partition] $index}] before after
puts "cts: [stitch_by_leaf [list [block_segments $before $core_chains] \
  [port_segments [lindex $scan_ports 0] $core_chains]] $sync_first_stage]"
puts "cts: [block_output_lockups [instances_of $partition] clk $lockup_cell $lockup_clock_buffer] lockups after\
  the partitions, [block_input_lockups [list $after] $lockup_cell] before them"

# REPAIR
# The port budgets now count from the mean clock arrival at the registers.
read_built_constraints $::env(SDC)
estimate_parasitics -placement
report_stage_clocks cts $corners
report_stage_timing cts $corners

tech_free_slvt
repair_timing -setup -setup_margin $tech_setup_margin(cts)
tech_free_hold_cells
repair_timing -hold -setup_margin $tech_setup_margin(cts) -hold_margin $tech_hold_margin(cts)
detailed_placement
check_placement -verbose
tech_check_slvt

# REPORT
estimate_parasitics -placement
report_stage_clocks cts $corners
foreach corner $corners {
  report_clock_latency -include_internal_latency -scenes $corner
}
report_clock_skew -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_design_area
report_stage_timing cts $corners
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
save_stage cts
