source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners [partition_views $corners]
read_db [file join $::env(LAYOUT_DIR) detail.odb]
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set block [ord::get_db_block]

# The trees aim at the partition's port registers by its own figures, which
# must come from the database that its views were written from.
set channel [open [file join $::env(LAYOUT_DIR) .. targets $partition figures.txt]]
set part_figures [read $channel]
close $channel
set part_db [file join $::env(PART_VIEWS) .. final.odb]
if {![dict exists $part_figures source_db] || [dict get $part_figures source_db] ne [lindex [exec md5sum $part_db] 0]} {
  error "the partition's figures do not come from $part_db, which its views come from"
}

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
  if {!$size} {
    return {}
  }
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

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each cluster of registers gets a leaf buffer of its own, driven by the
# register's clock gate or, for a register without one, by its root net. The
# gates become gate_cell and drive their leaf buffers directly, so the builder
# has no tree to make behind a gate. Each gate moves to the mean place of its
# leaves, where the placer had left it beside its enable logic.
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
    set places {}
    foreach cluster [clock_clusters [clock_sinks $pins] $leaf_size $leaf_span] {
      set leaf [drive_cluster $leaf_master ${name}_leaf[incr index] [list A $net] Y $cluster]
      lappend places [iterm_centre [$leaf findITerm A]]
      incr leaves
    }
    if {$driver ne "NULL"} {
      place_centred [$driver getInst] [mean_of [lmap place $places {lindex $place 0}]] \
        [mean_of [lmap place $places {lindex $place 1}]]
    }
  }
  return [list [expr {[llength $nets] - [llength $root_nets]}] $leaves]
}


# Register clock pins below a net as {pin cells iterm}, with the buffers and gates
# between the net and the pin counted. The spill SRAMs' clock pins count as
# registers, so that the balance sizes their buffers with the leaves beside
# them; left out, they came 25 ps after the registers at FF and 45 ps at SS.
proc registers_below {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net cells]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet] [expr {$cells + 1}]
      } elseif {[regexp {^BUF} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$cells + 1}]
      } elseif {[$master isSequential] && (![$master isBlock] || [$master getName] eq $::spill_macro)} {
        lappend found [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $cells $iterm]
      }
    }
  }
  return $found
}

proc late_rise {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no rising arrival at [get_full_name $pin] in: $text"
  }
  return $late
}

# The worst slew at the clock pins of the gates, buffers and registers below a
# net.
proc worst_clock_slew {net} {
  set worst 0.0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] ne $::spill_macro
          || ![regexp {^(BUF|ICG)} [$master getName]] && ![$master isSequential]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $worst
}

# The worst slew at the input pins of a net's loads, which a change of its
# driver moves most.
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Mean late arrival at SS and at FF of the registers below a net, from an
# even sample of at most 48 of them.
proc register_arrivals {net} {
  set registers [registers_below $net]
  if {![llength $registers]} {
    return {}
  }
  set step [expr {max(1, [llength $registers] / 48)}]
  set slow {}
  set fast {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set pin [lindex $registers $index 0]
    lappend slow [late_rise $pin slow]
    lappend fast [late_rise $pin fast]
  }
  return [list [mean_of $slow] [mean_of $fast]]
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# The larger of the misses at SS and at FF, the two taken as {slow fast} and
# each weighted.
proc corner_miss {arrivals goals {weights {1.0 1.0}}} {
  lassign $arrivals slow fast
  lassign $goals slow_goal fast_goal
  lassign $weights slow_weight fast_weight
  return [expr {max($slow_weight * abs($slow - $slow_goal), $fast_weight * abs($fast - $fast_goal))}]
}

# The cells on a net are brought to meet at SS and at FF, each by the strength
# from its family's list that lands nearest the latest of their fastest
# arrivals at each corner, so the tree keeps its levels. A balance struck at SS
# alone left the branches slowed by weak cells early at FF. A strength that
# leaves a clock pin below it slower than the limit is not taken. Cells with no
# register below stay.
proc balance_siblings {net families slew_limit} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![llength [registers_below [output_net $inst]]]} {
      continue
    }
    foreach family $families {
      if {[[$inst getMaster] getName] in $family} {
        set kept [$inst getMaster]
        set trials {}
        foreach name $family {
          $inst swapMaster [[ord::get_db] findMaster $name]
          if {$name eq [$kept getName] || [worst_clock_slew [output_net $inst]] <= $slew_limit} {
            lappend trials $name [register_arrivals [output_net $inst]]
          }
        }
        $inst swapMaster $kept
        lappend cells [list $inst $kept $trials]
      }
    }
  }
  if {[llength $cells] < 2} {
    return 0
  }
  set goals {}
  foreach corner {0 1} {
    lappend goals [tcl::mathfunc::max {*}[lmap cell $cells {
      tcl::mathfunc::min {*}[lmap arrivals [dict values [lindex $cell 2]] {lindex $arrivals $corner}]}]]
  }
  set changed 0
  foreach cell $cells {
    lassign $cell inst kept trials
    set best ""
    dict for {name arrivals} $trials {
      set miss [corner_miss $arrivals $goals]
      if {$best eq "" || $miss < $best_miss} {
        set best $name
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    incr changed [expr {$best ne [$kept getName]}]
  }
  return $changed
}

# Nets of a tree by depth below its tap, the tap's own net first.
proc tree_levels {net} {
  set levels [list [list $net]]
  while 1 {
    set next {}
    foreach net [lindex $levels end] {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [$master getName]]} {
          lappend next [output_net [$iterm getInst]]
        }
      }
    }
    if {![llength $next]} {
      return $levels
    }
    lappend levels $next
  }
}

# Each local tree's cells from its tap to the registers, and the late latency
# below the tap's output.
proc report_local_trees {stage trees corners} {
  dict for {name net} $trees {
    set driver [net_driver $net]
    set registers [registers_below $net]
    set depths [lsort -unique -integer [lmap entry $registers {lindex $entry 1}]]
    foreach corner $corners {
      set start 0.0
      if {$driver ne "NULL"} {
        set start [late_rise [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $corner]
      }
      set latencies [lmap entry $registers {expr {[late_rise [lindex $entry 0] $corner] - $start}}]
      puts [format "%s: %s %s tree, %d registers %s cells below the tap, latency %.1f to %.1f ps, mean %.1f ps" \
        $stage $corner $name [llength $registers] [join $depths " or "] {*}[min_max $latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    }
  }
}

# TRUNK
# The clock pin feeds a root buffer in the south strip, and a spine runs from
# it along the strip to a fork midway between the clock pins of P0 and P1, and
# likewise of P2 and P3. Each fork drives its two partition pins over equal
# branches, so the four pins arrive together by construction. A single BUFx24
# stage over the 185 um to each fork came out faster than two. The pin net
# drives the root and the west tree's first buffer only. The north trees'
# feeds on it had slowed the root's input by 4.8 ps, so they and the centre
# tree are fed from the root's output.
if {$trunk_buffer ni $tech_trunk_buffers} {
  error "$trunk_buffer is not in the set-up's trunk buffers"
}
set core_net [[$block findBTerm $core_clock] getNet]
set register_net [[$block findBTerm $register_clock] getNet]
set partition_clocks {}
foreach inst [instances_of $partition] {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend partition_clocks $pin
}

# The trunk runs on M6 along the strip, so its buffers stand in the row nearest
# the middle of the widest gap between the strip's supply straps on that layer,
# and are held there. Legalized a row down, the root's west leg ran 80 nm from
# a VDD strap.
proc strap_gap_middle {layer_name x low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges [list $low]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name || [$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu
            || [$box yMax] < $low * $dbu || [$box yMin] > $high * $dbu} {
          continue
        }
        lappend edges [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
  if {[llength $edges] < 3} {
    error "no $layer_name supply strap crosses x $x between y $low and $high um"
  }
  lappend edges $high
  set edges [lsort -real $edges]
  set best_width -1
  foreach {bottom top} $edges {
    if {$top - $bottom > $best_width} {
      set best_width [expr {$top - $bottom}]
      set middle [expr {($bottom + $top) / 2}]
    }
  }
  return $middle
}

proc row_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row at x $x"
  }
  return $best
}

# Places the instance centred at x in the row and holds it there.
proc hold_in_row {inst row x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}]
  set left [expr {[$box xMin] + round(double($left - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

lassign [box_of [$block findBTerm $core_clock]] pin_x0 - pin_x1
set root_x [expr {($pin_x0 + $pin_x1) / 2}]
set strip_top [lindex [box_of [lindex [instances_of $partition] 0]] 1]
set trunk_row [row_at $root_x [strap_gap_middle $trunk_strap_layer $root_x 0.0 $strip_top]]
set strip_y [lindex [box_of $trunk_row] 1]
set strip_y [expr {$strip_y + ([lindex [box_of $trunk_row] 3] - $strip_y) / 2}]
set root_net [add_clock_buffer $trunk_buffer ${core_clock}_root $core_net $root_x $strip_y]
hold_in_row [[net_driver $root_net] getInst] $trunk_row $root_x
puts [format "cts: trunk row %s at y %.2f um, root held at x %.2f um" [$trunk_row getName] $strip_y $root_x]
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
    hold_in_row [[net_driver $net] getInst] [row_at $x $strip_y] $x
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
# The top's own registers hang on local trees, each below a tap that a line of
# buffers brings from a point of the trunk. Every gate drives leaf buffers of
# up to 16 registers directly, and the leaves of ungated registers get a
# driver of their own in the gates' place, so each register sits exactly one
# gate or driver and one leaf below its tree's last level. The levels between
# the tap and the gates are set per tree, and their buffers are placed at the
# mean place of the clusters that they drive. Each spill SRAM's clock pin gets
# a buffer of its own, which takes a leaf's place among the registers.
# The spare flops leave the clock net while the trees are built and then join
# the nearest ungated leaf. Two a group and far from other registers, they
# took a leaf buffer and a driver of their own and stacked clock buffers in
# the south strip, where the static drop rose over the top's share.
set spare_clocks {}
foreach iterm [$core_net getITerms] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_clocks $iterm
    $iterm disconnect
  }
}

lassign [split_clock_leaves [list $core_net $register_net] $clock_gate_cell $clock_leaf_buffer $clock_leaf_size \
  $clock_leaf_span] gates leaves
set macro_buffers {}
foreach sram [instances_of $spill_macro] {
  set pin [$sram findITerm clk]
  drive_cluster [[ord::get_db] findMaster $clock_macro_buffer] [$sram getName]_clock [list A [$pin getNet]] Y \
    [clock_sinks [list $pin]]
  lappend macro_buffers [$sram getName]_clock
}
puts "cts: $gates clock gates, $leaves leaf buffers"

# Loads of each clock's root net, each given to the tree whose tap is nearest.
# An SRAM's clock goes with the registers that write it, because its 50 ps
# hold time at every corner leaves no room for skew between two trees.
set tree_loads [dict create]
set tree_nets [dict create]
foreach {name clock source x y levels line feed_x} $local_trees {
  dict set tree_loads $name {}
}
foreach clock [list $core_clock $register_clock] {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "${core_clock}_root"} {
      continue
    }
    set macro [expr {[[$iterm getInst] getName] in $macro_buffers}]
    lassign [iterm_centre $iterm] x y
    set nearest ""
    foreach {name tree_clock - tap_x tap_y - - -} $local_trees {
      if {$tree_clock ne $clock || $macro && $name ni $clock_macro_trees} {
        continue
      }
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best $distance
      }
    }
    dict lappend tree_loads $nearest $iterm
  }
}

# A small buffer beside the source's driver feeds each line, so the source
# net gains one light input and the trunk keeps its timing. The line's
# buffers then stand no more than a spine step apart.
set taps {}
set tree_sources [dict create]
set direct_lines {}
foreach {name clock source x y levels line feed_x} $local_trees {
  dict set tree_sources $name $source
  if {$source eq "port"} {
    set net [[$block findBTerm $clock] getNet]
  } elseif {$line in {direct end}} {
    lassign [dict get $trunk_ends $source] from_x from_y
    if {$feed_x ne "-"} {
      set from_x $feed_x
    }
    set net [add_clock_buffer $trunk_feed_buffer ${clock}_${name}_feed [dict get $trunk_nets $source] \
      $from_x $from_y]
    lappend spine_nets $net
    lappend direct_lines $name
    if {$line eq "end"} {
      set net [add_clock_buffer $trunk_buffer ${clock}_${name}_tap $net $x $y]
    }
    dict set taps $name $net
  } else {
    lassign [dict get $trunk_ends $source] from_x from_y
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set across [expr {abs($x - $from_x)}]
    set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
    set net [add_clock_buffer $trunk_feed_buffer ${clock}_${name}_feed [dict get $trunk_nets $source] \
      $from_x $from_y]
    for {set stage 0} {$stage <= $stages} {incr stage} {
      set way [expr {$length * $stage / $stages}]
      if {$way <= $across} {
        set point [list [expr {$from_x + ($x - $from_x) * $way / max($across, 1e-3)}] $from_y]
      } else {
        set point [list $x [expr {$from_y + ($y - $from_y) * ($way - $across) / abs($y - $from_y)}]]
      }
      lappend spine_nets $net
      set net [add_clock_buffer $trunk_buffer ${clock}_${name}_tap$stage $net {*}$point]
    }
    dict set taps $name $net
  }

  set loads [dict get $tree_loads $name]
  set gate_pins {}
  set leaf_pins {}
  foreach iterm $loads {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend leaf_pins $iterm
    }
  }
  set index 0
  foreach cluster [clock_clusters [clock_sinks $leaf_pins] $clock_fanout $clock_driver_span] {
    set driver [drive_cluster [[ord::get_db] findMaster $clock_driver_buffer] ${clock}_${name}_driver[incr index] \
      {} Y $cluster]
    lappend gate_pins [$driver findITerm A]
  }
  set drivers $index
  set inputs $gate_pins
  for {set level $levels} {$level >= 1} {incr level -1} {
    set index 0
    set next {}
    foreach cluster [clock_clusters [clock_sinks $inputs] $clock_fanout $clock_level_span] {
      set buffer [drive_cluster [[ord::get_db] findMaster $clock_level_buffer] ${clock}_${name}_level${level}_[incr index] \
        {} Y $cluster]
      lappend next [$buffer findITerm A]
    }
    set inputs $next
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
  dict set tree_nets $name $net
  puts [format "cts: %s tree of %s from %s, %d gates and %d leaf drivers, %d levels above them, %d inputs on its tap" \
    $name $clock $source [expr {[llength $gate_pins] - $drivers}] $drivers $levels [llength $inputs]]
}
detailed_placement

# Each spare flop joins the nearest leaf of ungated registers. A group whose
# nearest leaf lies further than the spare leaf reach gets a small leaf buffer
# of its own, fed from that leaf's input net, because a spare flop 171 um from
# its leaf saw 89 ps of clock slew at TT against sign-off's 60.
set spare_leaves [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match ${core_clock}_leaf* [$inst getName]] ? [$inst findITerm Y] : [continue]}
}]
if {[llength $spare_clocks] && ![llength $spare_leaves]} {
  error "no ungated leaf of $core_clock for the spare flops"
}
set joined 0
set far_groups [dict create]
foreach iterm $spare_clocks {
  lassign [iterm_centre $iterm] x y
  set best ""
  foreach leaf $spare_leaves {
    lassign [iterm_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best_distance <= $spare_leaf_reach} {
    $iterm connect [$best getNet]
    incr joined
  } else {
    regexp {^spare_(\d\d)_} [[$iterm getInst] getName] -> group
    dict lappend far_groups $group [list $iterm [[[$best getInst] findITerm A] getNet]]
  }
}
dict for {group entries} $far_groups {
  set feed [lindex $entries 0 1]
  set pins [lmap entry $entries {lindex $entry 0}]
  set buffer [drive_cluster [[ord::get_db] findMaster $spare_leaf_buffer] ${core_clock}_spare_$group [list A $feed] Y \
    [clock_sinks $pins]]
}
puts [format "cts: %d spare flops on the nearest ungated leaves within %.0f um, %d groups on leaf buffers of their own" \
  $joined $spare_leaf_reach [dict size $far_groups]]

# From the leaves up, the cells that share a net are sized to meet, so each
# tree balances without a level of its own being added.
read_built_constraints $::env(SDC)
estimate_parasitics -placement
dict for {name net} $tree_nets {
  set changed 0
  foreach nets [lreverse [lrange [tree_levels $net] 0 end-1]] {
    foreach parent $nets {
      incr changed [balance_siblings $parent [list $tech_clock_buffers $clock_gate_sizes] $clock_slew_limit]
    }
  }
  puts "cts: $name tree balanced by $changed cells resized"
}

# EARLY BRANCHES
# A branch with one light gate or a few registers stays early whatever its
# cells' strength. From the tap down, a branch still more than the tolerance
# before its siblings' mean at SS gets a buffer in front of it, sized to land
# nearest that mean, and another while it stays early. A buffer that brings it
# no nearer is taken out again, and no strength is taken that leaves the pin
# that it drives slower than the tree's slew limit.
proc pad_branch {inst goal tolerance sizes limit} {
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set pads 0
  set slow [lindex [register_arrivals [output_net $inst]] 0]
  while {$slow < $goal - $tolerance && $pads < $limit} {
    set source [$input getNet]
    lassign [iterm_centre $input] x y
    set name [$inst getName]_pad$pads
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_clock
    estimate_parasitics -placement
    set pad [[net_driver [$input getNet]] getInst]
    set best ""
    foreach cell $sizes {
      $pad swapMaster [[ord::get_db] findMaster $cell]
      if {[load_slew [output_net $pad]] > $::clock_slew_limit} {
        continue
      }
      set trial [lindex [register_arrivals [output_net $inst]] 0]
      if {$best eq "" || abs($trial - $goal) < abs($best_slow - $goal)} {
        set best $cell
        set best_slow $trial
      }
    }
    if {$best eq "" || abs($best_slow - $goal) >= abs($slow - $goal)} {
      set net [$input getNet]
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    set slow $best_slow
    incr pads
  }
  return $pads
}

dict for {name net} $tree_nets {
  set padded 0
  foreach nets [tree_levels $net] {
    foreach parent $nets {
      set children {}
      foreach iterm [$parent getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
            && [llength [registers_below [output_net $inst]]]} {
          lappend children $inst
        }
      }
      if {[llength $children] < 2} {
        continue
      }
      set goal [lindex [register_arrivals $parent] 0]
      foreach inst $children {
        incr padded [pad_branch $inst $goal $branch_tolerance $branch_pad_sizes $branch_pad_limit]
      }
    }
  }
  puts "cts: $name tree early branches given $padded buffers"
}

# SCAN CHAINS BY CLOCK LEAF
# The lockups load the partition clock pins, so they go in ahead of the balance.
lassign [lmap index $chain_gap {lindex [instances_of $partition] $index}] before after
puts "cts: [stitch_by_leaf [list [block_segments $before $core_chains] \
  [port_segments [lindex $scan_ports 0] $core_chains]] $sync_first_stage]"
puts "cts: [block_output_lockups [instances_of $partition] clk $lockup_cell $lockup_clock_buffer] lockups after\
  the partitions, [block_input_lockups [list $after] $lockup_cell] before them"

# BALANCE
# Each local tree aims at the middle of the partitions' port registers'
# arrivals, at SS and at FF, since they meet the top's registers across the
# boundary. The partition's timing view gives its latest register behind the
# pin, and the partition's own figures how far before it that middle lies.
# The first buffer of each line is sized to land nearest, and a tree that
# still comes early gets buffers in front of its tap. A miss at FF counts
# less than one at SS, because both sides spread less at FF. A late tree is
# not met by padding the forks, which would spend the trunk's budget.
read_built_constraints $::env(SDC)
estimate_parasitics -placement
set targets {}
foreach pin $partition_clocks {
  set name [[$pin getInst] getName]
  set slew [get_property [get_pins $name/clk] slew_max]
  set middles {}
  foreach corner {slow fast} {
    if {![dict exists $part_figures port_offset_$corner]} {
      error "the partition's figures give no port register offset at the $corner corner"
    }
    lappend middles [expr {[late_rise [get_pins $name/clk] $corner] + [lindex [view_insertion $corner $slew] 1]
      - [dict get $part_figures port_offset_$corner]}]
  }
  lappend targets $middles
  puts [format "cts: %s port registers' middle at %.1f ps at SS, %.1f ps at FF" $name {*}$middles]
}
set goals [list [mean_of [lmap middles $targets {lindex $middles 0}]] \
  [mean_of [lmap middles $targets {lindex $middles 1}]]]
dict for {name net} $taps {
  set tap [[net_driver $net] getInst]
  set feed [$block findInst ${core_clock}_${name}_feed]
  set padding 0
  while 1 {
    set best ""
    if {$name in $direct_lines} {
      set sizes $line_feed_sizes
    } elseif {[dict get $tree_sources $name] eq "pin"} {
      set sizes $pin_feed_sizes
    } else {
      set sizes $trunk_feed_sizes
    }
    foreach cell $sizes {
      $feed swapMaster [[ord::get_db] findMaster $cell]
      if {[load_slew [output_net $feed]] > $clock_slew_limit} {
        continue
      }
      set arrivals [register_arrivals $net]
      if {$best eq "" || [corner_miss $arrivals $goals $aim_weights] < [corner_miss $best_arrivals $goals $aim_weights]} {
        set best $cell
        set best_arrivals $arrivals
      }
    }
    if {$best eq ""} {
      error "no first buffer of the $name tree keeps the pins that it drives within the slew limit"
    }
    $feed swapMaster [[ord::get_db] findMaster $best]
    lassign $best_arrivals slow fast
    if {$slow > [lindex $goals 0] - $trunk_tolerance || $padding == $trunk_padding_limit} {
      break
    }
    lassign [iterm_centre [$tap findITerm A]] x y
    insert_buffer -buffer_cell $trunk_pad_buffer -load_pins [get_pins [$tap getName]/A] -location [list $x $y] \
      -buffer_name ${core_clock}_${name}_pad -net_name ${core_clock}_${name}_pad
    estimate_parasitics -placement
    incr padding
  }
  puts [format "cts: %s tree registers at %.1f ps at SS for %.1f ps and %.1f ps at FF for %.1f ps, %d buffers of\
    padding, line fed by %s" $name $slow [lindex $goals 0] $fast [lindex $goals 1] $padding $best]
}

# The trunk's rule is given only after the balance. An estimate counts a rule
# given in the same session, but not the better wires that routing gives the
# local trees, so the balance is struck with both sides estimated alike. Once
# the database is read again, estimates leave the rule out altogether.
# The rule doubles the spacing only. The kit's width tables allow one and five
# times the least width, so the router wrote a double width as taper at the
# least width and without the rule's spacing. Five times the width on M6 and
# M7 gained 2 ps over the spacing alone, and on M5 it broke the spacing at the
# partitions' clock pins.
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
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

# SPILL SRAM CLOCKS
# Each spill SRAM's clock comes ahead of the registers that write it, as in
# the partition, since its 50 ps hold time otherwise calls for a buffer on
# most of its inputs. Its buffer moves to the net up its branch, and takes the
# strength, that land it nearest the leads at SS and FF. A miss at SS weighs
# half of one at FF, because hold binds at FF.
read_built_constraints $::env(SDC)
foreach sram [instances_of $spill_macro] {
  set name [$sram getName]
  set pin [get_pins $name/clk]
  set writers [sram_writers $name]
  if {![llength $writers]} {
    error "no register writes $name"
  }
  estimate_parasitics -placement
  set goals {}
  foreach corner {slow fast} lead $spill_clock_leads {
    set arrivals [lsort -real [lmap writer $writers {late_rise [get_pins $writer] $corner}]]
    lappend goals [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $lead}]
  }
  set before [lmap corner {slow fast} {late_rise $pin $corner}]
  set buffer [[net_driver [[$sram findITerm clk] getNet]] getInst]
  set input [$buffer findITerm A]
  set start [$input getNet]
  set best {}
  foreach feed [concat [list $start] [branch_feeds $start $spill_feed_levels]] {
    $input disconnect
    $input connect $feed
    foreach cell $spill_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[get_property $pin slew_max] > $clock_slew_limit} {
        continue
      }
      set miss 0.0
      foreach corner {slow fast} weight {0.5 1.0} goal $goals {
        set miss [expr {$miss + $weight * abs([late_rise $pin $corner] - $goal)}]
      }
      if {![llength $best] || $miss < [lindex $best 2]} {
        set best [list $feed $cell $miss]
      }
    }
  }
  if {![llength $best]} {
    error "no feed of $name keeps its clock pin within the slew limit"
  }
  lassign $best feed cell
  $input disconnect
  $input connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  if {$feed ne $start} {
    drop_unloaded $start
  }
  estimate_parasitics -placement
  puts [format "cts: %s clock at %.1f/%.1f ps (SS/FF) for %.1f/%.1f, %d writers, from %s by %s, was %.1f/%.1f" $name \
    {*}[lmap corner {slow fast} {late_rise $pin $corner}] {*}$goals [llength $writers] [$feed getName] \
    [regsub {_ASAP7.*} $cell {}] {*}$before]
}

# REPAIR
# The port budgets now count from the mean clock arrival at the registers.
read_built_constraints $::env(SDC)
estimate_parasitics -placement
report_stage_clocks cts $corners
report_stage_timing cts $corners

hold_spares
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
report_local_trees cts $tree_nets $corners
foreach {name - - x y - - -} $local_trees {
  if {![dict exists $tree_nets $name]} {
    continue
  }
  set distances {}
  foreach entry [registers_below [dict get $tree_nets $name]] {
    lassign [iterm_centre [lindex $entry 2]] register_x register_y
    lappend distances [expr {abs($register_x - $x) + abs($register_y - $y)}]
  }
  set distances [lsort -real $distances]
  puts [format "cts: %s tree registers %.0f um from its tap at the median, %.0f um at 95%%, %.0f um at most" $name \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances [expr {int(0.95 * [llength $distances])}]] \
    [lindex $distances end]]
}
report_design_area
report_stage_timing cts $corners
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
save_stage cts
