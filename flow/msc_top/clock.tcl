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
# pin, to its earliest and its latest register, from its timing view.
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
  return $delays
}

# CLOCK LEAVES
# Register clock pins as {iterm x y}, cut across their longer side into as
# many parts as the size limit asks, and again until each part also lies
# within the span.
proc clock_clusters {sinks limit span} {
  set size [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($size + $limit - 1) / $limit}]
  if {$parts <= 1 && ($size == 1 || ($width <= $span && $height <= $span))} {
    return [list $sinks]
  }
  set parts [expr {max(2, $parts)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {max(1, round(double($size) * ($parts / 2) / $parts))}]
  return [concat [clock_clusters [lrange $sorted 0 $cut-1] $limit $span] \
    [clock_clusters [lrange $sorted $cut end] $limit $span]]
}

proc clock_sinks {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[iterm_centre $iterm]}]
}

# Register clock pins on a net, clock gates and macros left out.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc place_centred {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# A new instance of the master with its inputs on the given {pin net} pairs,
# and a new clock net on its output. The cluster's pins move onto that net,
# and the instance is placed at their mean place.
proc drive_cluster {master name inputs output cluster} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  set x 0.0
  set y 0.0
  foreach sink $cluster {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $net
    set x [expr {$x + $sink_x / [llength $cluster]}]
    set y [expr {$y + $sink_y / [llength $cluster]}]
  }
  place_centred $inst $x $y
  return $inst
}

# A trunk buffer at a given place, fed from the input net. Returns its output
# net.
proc add_clock_buffer {cell name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_centred $inst $x $y
  return $net
}

# Each cluster of registers gets a leaf buffer of its own, driven by the
# register's clock gate or, for a register without one, by its root net. The
# gates become gate_cell and drive their leaf buffers directly, so the builder
# has no tree to make behind a gate.
proc split_clock_leaves {root_nets gate_cell leaf_cell leaf_size leaf_span} {
  set db [ord::get_db]
  set gate_master [$db findMaster $gate_cell]
  set leaf_master [$db findMaster $leaf_cell]
  set nets $root_nets
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  set leaves 0
  foreach net $nets {
    set pins [register_clock_pins $net]
    if {![llength $pins]} {
      continue
    }
    set driver [net_driver $net]
    set name [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
    set index 0
    foreach cluster [clock_clusters [clock_sinks $pins] $leaf_size $leaf_span] {
      drive_cluster $leaf_master ${name}_leaf[incr index] [list A $net] Y $cluster
      incr leaves
    }
  }
  return [list [expr {[llength $nets] - [llength $root_nets]}] $leaves]
}

# Mean late arrival at the registers below a net, through buffers and gates.
proc mean_arrival_below {net} {
  set total 0.0
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# TRUNK
# The clock pin feeds a root buffer in the south strip, and a spine runs from
# it along the strip to a fork midway between the clock pins of P0 and P1, and
# likewise of P2 and P3. Each fork drives its two partition pins over equal
# branches, so the four pins arrive together by construction. With the
# trunk's double width and spacing a single BUFx24 stage over the 185 um to
# each fork came out faster than two.
set core_net [[$block findBTerm $core_clock] getNet]
set register_net [[$block findBTerm $register_clock] getNet]
set partition_clocks {}
foreach inst [instances_of $partition] {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend partition_clocks $pin
}
lassign [box_of [$block findBTerm $core_clock]] pin_x0 - pin_x1
set root_x [expr {($pin_x0 + $pin_x1) / 2}]
set strip_y [expr {[lindex [box_of [lindex [instances_of $partition] 0]] 1] / 2}]
set root_net [add_clock_buffer $trunk_buffer ${core_clock}_root $core_net $root_x $strip_y]
set trunk_nets [dict create pin $core_net root $root_net]
set trunk_ends [dict create pin [list $root_x $strip_y] root [list $root_x $strip_y]]
set spine_nets [list $root_net]
foreach side {west east} pair {{0 1} {2 3}} {
  set pins [lmap index $pair {lindex $partition_clocks $index}]
  set fork_x [expr {([lindex [iterm_centre [lindex $pins 0]] 0] + [lindex [iterm_centre [lindex $pins 1]] 0]) / 2}]
  set stages [expr {max(1, int(ceil(abs($fork_x - $root_x) / $trunk_step)))}]
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($fork_x - $root_x) * $stage / $stages}]
    set net [add_clock_buffer $trunk_buffer ${core_clock}_$side$stage $net $x $strip_y]
    lappend spine_nets $net
  }
  dict set trunk_nets $side $net
  dict set trunk_ends $side [list $fork_x $strip_y]
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "cts: %s partitions fed from a fork at x %.1f um over %d spine buffers" $side $fork_x $stages]
}

# LOCAL TREES
# The top's own registers hang on local trees in the centre and the west
# column, each below a tap that a line of buffers brings from the pin or the
# root. Gates drive leaf buffers directly, so the builder needs no list of
# gated nets and still balances gated against ungated registers. Each spill
# SRAM's clock pin gets a buffer of its own, which puts the SRAM among the
# registers rather than on a macro tree ahead of them.
lassign [split_clock_leaves [list $core_net $register_net] $clock_gate_cell $clock_leaf_buffer $clock_leaf_size \
  $clock_leaf_span] gates leaves
foreach sram [instances_of $spill_macro] {
  set pin [$sram findITerm clk]
  drive_cluster [[ord::get_db] findMaster $clock_macro_buffer] [$sram getName]_clock [list A [$pin getNet]] Y \
    [clock_sinks [list $pin]]
}
puts "cts: $gates clock gates, $leaves leaf buffers"
set loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${core_clock}_root"} {
    lappend loads $iterm
  }
}

# A small buffer beside the source's driver feeds each line, so the source
# net gains one light input and the trunk keeps its timing. The line's
# buffers then stand no more than a spine step apart.
set taps {}
foreach {name source x y} $local_taps {
  lassign [dict get $trunk_ends $source] from_x from_y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set across [expr {abs($x - $from_x)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net [add_clock_buffer $trunk_feed_buffer ${core_clock}_${name}_feed [dict get $trunk_nets $source] \
    $from_x $from_y]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set way [expr {$length * $stage / $stages}]
    if {$way <= $across} {
      set point [list [expr {$from_x + ($x - $from_x) * $way / max($across, 1e-3)}] $from_y]
    } else {
      set point [list $x [expr {$from_y + ($y - $from_y) * ($way - $across) / abs($y - $from_y)}]]
    }
    lappend spine_nets $net
    set net [add_clock_buffer $trunk_buffer ${core_clock}_${name}_tap$stage $net {*}$point]
  }
  dict set taps $name $net
}
foreach iterm $loads {
  lassign [iterm_centre $iterm] x y
  set nearest ""
  foreach {name - tap_x tap_y} $local_taps {
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $taps $nearest]
}
detailed_placement

set clock_buffers {}
foreach cell $tech_clock_buffers {
  if {[regsub {_ASAP7.*} $cell {}] in $clock_buffer_sizes} {
    lappend clock_buffers $cell
  }
}
clock_tree_synthesis -clk_nets [concat [lmap net [dict values $taps] {$net getName}] [$register_net getName]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# SCAN CHAINS BY CLOCK LEAF
# The lockups load the partition clock pins, so they go in ahead of the balance.
lassign [lmap index $chain_gap {lindex [instances_of $partition] $index}] before after
puts "cts: [stitch_by_leaf [list [block_segments $before $core_chains] \
  [port_segments [lindex $scan_ports 0] $core_chains]] $sync_first_stage]"
puts "cts: [block_output_lockups [instances_of $partition] clk $lockup_cell $lockup_clock_buffer] lockups after\
  the partitions, [block_input_lockups [list $after] $lockup_cell] before them"

# BALANCE
# The partitions' port registers sit near the late end of their trees, so
# each local tree aims at the latest register of the partition's timing view
# behind its pin. A tree that comes early gets buffers in front of its tap. A
# late one is left as it is, because padding the forks would spend the
# trunk's budget.
read_built_constraints $::env(SDC)
estimate_parasitics -placement
set targets {}
foreach pin $partition_clocks {
  set name [[$pin getInst] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  lappend targets [expr {$arrival + [lindex [view_insertion slow [get_property [get_pins $name/clk] slew_max]] 1]}]
  puts [format "cts: %s clock at %.1f ps, its latest register at %.1f ps" $name $arrival [lindex $targets end]]
}
set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
dict for {name net} $taps {
  set tap [[net_driver $net] getInst]
  set padding 0
  while 1 {
    set arrival [mean_arrival_below $net]
    if {$arrival > $target - $trunk_tolerance || $padding == $trunk_padding_limit} {
      break
    }
    lassign [iterm_centre [$tap findITerm A]] x y
    insert_buffer -buffer_cell $trunk_pad_buffer -load_pins [get_pins [$tap getName]/A] -location [list $x $y] \
      -buffer_name ${core_clock}_${name}_pad -net_name ${core_clock}_${name}_pad
    estimate_parasitics -placement
    incr padding
  }
  puts [format "cts: %s tree registers at %.1f ps for %.1f ps, %d buffers of padding" $name $arrival $target $padding]
}

# The trunk's rule is given only after the balance. An estimate counts a rule
# given in the same session, but not the better wires that routing gives the
# local trees, so the balance is struck with both sides estimated alike. Once
# the database is read again, estimates leave the rule out altogether.
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
foreach net $spine_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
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
