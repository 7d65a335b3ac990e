# CHAIN TRACE
# Timing repair can move a scan input behind a pair of inverters, the first of
# them on the functional path, so a trace passes inverters as well.
proc scan_passes_through {inst pin} {
  set master [[$inst getMaster] getName]
  return [expr {([regexp {^(BUF|HB|INV)} $master] && $pin eq "A") || ([string match DLL* $master] && $pin eq "D")}]
}

# The next stop on a scan path from a net, through buffers and lockup latches:
# a scan flop's SI, a block's scan input or a scan output port. The result is
# {kind object load}, where load is the pin on the first net that leads there.
proc next_scan_stop {net} {
  set pending {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [list $iterm $iterm]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] iterm load
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst $load]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm $load]
    }
    if {![scan_passes_through $inst $pin]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port $bterm $load]
        }
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend pending [list $next $load]
        }
      }
    }
  }
  return {}
}

# The pin that a segment's tail moves: the stop itself, or the input of the
# first buffer or latch on the way back from it whose input net carries the
# scan path alone. Repair can put the path behind a buffer or an inverter that
# also drives functional loads, and such a cell must stay where it is.
proc scan_tail {pin} {
  while 1 {
    set net [$pin getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    lappend loads {*}[$net getBTerms]
    set driver [net_driver $net]
    if {[llength $loads] != 1 || $driver eq "NULL"} {
      return $pin
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set pin [$inst findITerm A]
    } elseif {[string match DLL* $master]} {
      set pin [$inst findITerm D]
    } else {
      return $pin
    }
  }
}

# A segment runs from a head net over its flops to the pin that leads from
# the last flop's output on to a port or a block: {head flops tail}.
proc trace_segment {net} {
  set flops {}
  while 1 {
    set stop [next_scan_stop $net]
    if {$stop eq ""} {
      error "scan path from [$net getName] stops after [llength $flops] flops"
    }
    lassign $stop kind object load
    if {$kind ne "flop"} {
      if {![llength $flops]} {
        error "scan path from [$net getName] reaches [expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}] with no flop"
      }
      return [list [[[lindex $flops 0] findITerm SI] getNet] $flops [scan_tail $object]]
    }
    if {[llength $flops] > 100000} {
      error "scan path from [$net getName] loops"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

# Core segments behind a block's scan outputs
proc block_segments {before count} {
  set segments {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend segments [trace_segment [[$before findITerm "scan_out\[$chain\]"] getNet]]
  }
  return $segments
}

proc port_segments {scan_in {chains {}}} {
  set block [ord::get_db_block]
  set segments {}
  if {![llength $chains]} {
    for {set chain 0} {$chain < [llength [ports_matching $scan_in*]]} {incr chain} {
      lappend chains $chain
    }
  }
  foreach chain $chains {
    lappend segments [trace_segment [[$block findBTerm "$scan_in\[$chain\]"] getNet]]
  }
  return $segments
}

# ORDER BY CLOCK LEAF
proc flop_point {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour walk through one leaf
proc walk_flops {flops x y} {
  set left [lmap flop $flops {list $flop {*}[flop_point $flop]}]
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend walk $flop
    set left [lreplace $left $best $best]
  }
  return [list $walk $x $y]
}

# The flops are grouped by the net on their clock pin. The leaves are cut
# into stripes by x, one for each chain as at placement, and each stripe is
# walked south down its west half and north up its east half. The flops then
# fill the chains in that order with the lengths given, so a chain changes
# leaf only between neighbouring leaves.
proc order_by_leaf {flops lengths} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set entries {}
  dict for {net members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [flop_point $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend entries [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set entries [lsort -real -index 1 $entries]

  set total [llength $flops]
  set count [llength $lengths]
  set stripes [lrepeat $count {}]
  set before 0
  foreach entry $entries {
    set size [llength [lindex $entry 0]]
    set stripe [expr {min($count - 1, int(($before + $size / 2.0) * $count / $total))}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $entry]]
    incr before $size
  }

  set sequence {}
  set x 0
  set y 0
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -real -index 2 [lrange $stripe $half end]]
    foreach entry [concat $down $up] {
      lassign [walk_flops [lindex $entry 0] $x $y] walk x y
      lappend sequence {*}$walk
    }
  }

  set chains {}
  set start 0
  foreach length $lengths {
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return [list $chains [dict size $leaves]]
}

# STITCHING BY LEAF
# Nets left without loads, and the buffers that fed only them
proc drop_scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } else {
        $driver disconnect
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Each group of segments shares its flops, which are ordered by leaf and
# stitched again with the segments' own lengths, heads and tails. As at
# placement, a segment never ends on a synchroniser's first stage.
proc stitch_by_leaf {groups sync_first_stage} {
  set block [ord::get_db_block]
  set leaf_count 0
  set changes 0
  set lengths_out {}
  foreach segments $groups {
    set flops {}
    set lengths {}
    set old_nets {}
    foreach segment $segments {
      lassign $segment head members tail
      lappend flops {*}$members
      lappend lengths [llength $members]
      lappend old_nets [[$tail getNet] getName]
    }
    lassign [order_by_leaf $flops $lengths] chains leaves
    incr leaf_count $leaves

    foreach flop $flops {
      set input [$flop findITerm SI]
      lappend old_nets [[$input getNet] getName]
      $input disconnect
    }
    foreach segment $segments chain $chains {
      lassign $segment head members tail
      if {[llength $chain] > 1 && [string match $sync_first_stage [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }
      set net $head
      set leaf ""
      foreach flop $chain {
        [$flop findITerm SI] connect $net
        set clock [[$flop findITerm CLK] getNet]
        if {$leaf ne "" && $clock ne $leaf} {
          incr changes
        }
        set leaf $clock
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block scan_[$flop getName]]
          $output connect $net
        }
      }
      $tail disconnect
      $tail connect $net
      lappend lengths_out [llength $chain]
    }
    foreach name [lsort -unique $old_nets] {
      drop_scan_net $name
    }
  }
  return "[llength $lengths_out] scan segments of [join $lengths_out { }] flops stitched again over $leaf_count clock leaves,\
    $changes leaf changes along them"
}

# LOCKUP LATCHES
proc insert_lockup {net loads clock latch_cell name point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_cell] $name]
  set output [odb::dbNet_create $block ${name}_q]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $output
  [$latch findITerm CLK] connect $clock
  lassign $point x y
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  return $latch
}

# A block launches its chains on its own tree, which the top reaches only at
# the block's clock pin. Each block scan output that feeds a flop or another
# block gets a latch next to the block's scan output pins, clocked through a
# buffer of its own from the net on the block's clock pin, so that net gains
# one buffer input and no long branch. The latches close about 60 ps after the
# pin, well before the block's flops launch. A chain that leaves the die gets
# no latch, which would move the output's change to the falling edge.
proc block_output_lockups {blocks clock_pin latch_cell buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst $blocks {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
          && [lindex [next_scan_stop [$iterm getNet]] 0] ne "port"} {
        lappend outputs $iterm
      }
    }
    if {![llength $outputs]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $outputs {
      lassign [iterm_centre $iterm] px py
      set x [expr {$x + $px / [llength $outputs]}]
      set y [expr {$y + $py / [llength $outputs]}]
    }
    lassign [box_of $inst] left bottom right top
    set y [expr {$y > ($bottom + $top) / 2 ? $top + 1.0 : $bottom - 1.0}]

    set name [$inst getName]
    set pin [$inst findITerm $clock_pin]
    lassign [iterm_centre $pin] pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_lockup_buffer]
    set clock [odb::dbNet_create $block ${name}_lockup_clock]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $clock
    set pin_y [expr {$pin_y > ($bottom + $top) / 2 ? $top + 1.0 : $bottom - 1.0}]
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED

    foreach iterm $outputs {
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      lappend loads {*}[$net getBTerms]
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> chain
      insert_lockup $net $loads $clock $latch_cell ${name}_lockup_$chain [list $x $y]
      incr added
    }
  }
  return $added
}

# The top's flop in front of a block scan input launches on a top leaf, which
# clocks its latch too.
proc block_input_lockups {blocks latch_cell} {
  set added 0
  foreach inst $blocks {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![string match scan_in* $pin] || $net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set flop [$driver getInst]
      regexp {\[(\d+)\]} $pin -> chain
      insert_lockup $net [list $iterm] [[$flop findITerm CLK] getNet] $latch_cell \
        [$inst getName]_lockup_in_$chain [lmap value [flop_point $flop] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
      incr added
    }
  }
  return $added
}
