set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
source [file join $root flow $level setup.tcl]
read_db $::env(CHECK_DB)

# TARGETS
set target_utilisation 0.53              ;# partition, at the first placement
set utilisation_tolerance 0.02
set target_aspect 5.0                    ;# top, width over height
set aspect_tolerance 0.03
set max_channel 12.0                     ;# P0-P1 and P2-P3
set chain_balance 0.05                   ;# core chains

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $macro_halo halo_x halo_y
set passed 0
set failed 0
set open 0
set judged {}

# A missed item that stands in signoff/pending as NAME_LEVEL is reported as
# open and does not fail the check, as sign-off treats its own pending items.
set pending {}
set pending_file [open [file join $root signoff pending]]
foreach line [split [read $pending_file] \n] {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $pending_file

# A database after the clock tree is judged on the scan items alone, named in
# CHECK_ONLY, because the floorplan targets hold at the first placement.
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : {}}]
set lockups_expected [expr {[info exists ::env(CHECK_LOCKUPS)] && $::env(CHECK_LOCKUPS)}]

proc result {name ok detail} {
  if {[llength $::only] && $name ni $::only} {
    return
  }
  lappend ::judged $name
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {"${name}_$::level" in $::pending} {
    incr ::open
    puts "OPEN $name: $detail (missed, listed in signoff/pending)"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc level_of {layer_name} {
  return [[$::tech findLayer $layer_name] getRoutingLevel]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# LIMITS
lassign [split $tech_signal_layers -] signal_bottom signal_top
set supply_layers $tech_supply_layers
set limits_text [read [open [file join $root signoff $level.limits.toml]]]
regexp -line {^top_layer = "(\S+)"} $limits_text -> limit_top
regexp -line {^top_supply_layer = "(\S+)"} $limits_text -> limit_supply

lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}

# PLACEMENT
result placed [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] cells, $unplaced unplaced"

# UTILISATION
# The target sizes the core for the logic, so the spare cells are left out of
# the figure judged against it. The figure with them is printed beside it.
set logic_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] eq "CORE" && [string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area $master]}]
  } elseif {[$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set measured [expr {$logic_area / $free_area}]
set with_spares [expr {($logic_area + $spare_area) / $free_area}]
set measured_text [format "%.1f%%, %.1f%% with %.1f um2 of spares" [expr {100 * $measured}] [expr {100 * $with_spares}] \
  $spare_area]
if {$level eq "msc_part"} {
  result utilisation [expr {abs($measured - $target_utilisation) <= $utilisation_tolerance && $utilisation == $target_utilisation}] \
    [format "%s, against %.0f%% within %.0f points, flow set to %.0f%%" $measured_text \
      [expr {100 * $target_utilisation}] [expr {100 * $utilisation_tolerance}] [expr {100 * $utilisation}]]
} else {
  result utilisation [expr {$with_spares < 1.0}] "$measured_text (no target at this level)"
}

# OUTLINE
if {$level eq "msc_part"} {
  set slot_height [um [[[ord::get_db] findMaster $slot_macro] getHeight]]
  result outline [expr {abs($height - $slot_height - 2 * $halo_y) <= 1.0}] \
    [format "%.3f x %.3f um, slot SRAM %.1f um plus halos within 1 um" $width $height $slot_height]
} else {
  set ratio [expr {$width / $height}]
  result outline [expr {abs($ratio - $target_aspect) / $target_aspect <= $aspect_tolerance && $aspect_ratio == $target_aspect}] \
    [format "%.3f x %.3f um, ratio %.3f against %.1f within %.0f%%, flow set to %.1f" $width $height $ratio \
      $target_aspect [expr {100 * $aspect_tolerance}] $aspect_ratio]
}

# MACROS INSIDE, APART AND CLEAR OF CELLS
set bad {}
foreach macro $macros {
  set box [box_of $macro]
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend bad "[$macro getName] outside the die"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $box [box_of $other]]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $bad] == 0}] "[llength $macros] macros [join $bad {; }]"

set intruders {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
                     [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps $keep_out [box_of $cell]]} {
      lappend intruders "[$cell getName] in the halo of [$macro getName]"
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  "halo $halo_x x $halo_y um, [llength $intruders] cells inside [lrange $intruders 0 4]"

# MACRO ORIENTATION AND PIN EDGES
# A memory's signal pins all sit on one edge. In front of that edge, to the
# clearance depth, there must be neither another macro nor the die edge.
set mirror {R0 {} MY {left right right left} MX {bottom top top bottom} R180 {left right right left bottom top top bottom}}
set bad {}
foreach macro $macros {
  set master [$macro getMaster]
  set orient [$macro getOrient]
  if {$level eq "msc_top" && [$master getName] eq $partition} {
    continue
  }
  if {![dict exists $mirror $orient]} {
    lappend bad "[$macro getName] rotated ($orient)"
    continue
  }
  set pin_box {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] sx0 sy0 sx1 sy1
        if {$pin_box eq ""} {
          set pin_box [list $sx0 $sy0 $sx1 $sy1]
        }
        lassign $pin_box px0 py0 px1 py1
        set pin_box [list [expr {min($px0, $sx0)}] [expr {min($py0, $sy0)}] [expr {max($px1, $sx1)}] [expr {max($py1, $sy1)}]]
      }
    }
  }
  lassign $pin_box px0 py0 px1 py1
  set side [expr {$px1 <= [$master getWidth] / 10 ? "left" : $px0 >= [$master getWidth] * 9 / 10 ? "right" :
                  $py1 <= [$master getHeight] / 10 ? "bottom" : "top"}]
  set side [string map [dict get $mirror $orient] $side]

  lassign [box_of $macro] x0 y0 x1 y1
  set front [dict get [dict create \
    left   [list [expr {$x0 - $pin_clearance}] $y0 $x0 $y1] \
    right  [list $x1 $y0 [expr {$x1 + $pin_clearance}] $y1] \
    bottom [list $x0 [expr {$y0 - $pin_clearance}] $x1 $y0] \
    top    [list $x0 $y1 $x1 [expr {$y1 + $pin_clearance}]]] $side]
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < $die_x0 || $fy0 < $die_y0 || $fx1 > $die_x1 || $fy1 > $die_y1} {
    lappend bad "[$macro getName] ($orient) has its pins on the $side facing the die edge"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $front [box_of $other]]} {
      lappend bad "[$macro getName] ($orient) has its pins on the $side facing [$other getName]"
    }
  }
}
result pin_edges [expr {[llength $bad] == 0}] "clearance $pin_clearance um [join $bad {; }]"

if {$level eq "msc_top"} {
  set bad {}
  foreach inst [instances_of $partition] orient $partition_orients {
    if {$inst eq "" || [$inst getOrient] ne $orient} {
      lappend bad "[expr {$inst eq "" ? "missing" : [$inst getName]}] is [expr {$inst eq "" ? "-" : [$inst getOrient]}], not $orient"
    }
  }
  result orientation [expr {[llength $bad] == 0}] "partitions $partition_orients [join $bad {; }]"

  # The partitions' M5 pins must land on the top's M5 tracks in either orientation.
  set grid [$block findTrackGrid [$tech findLayer M5]]
  foreach x [$grid getGridX] {
    set track($x) 1
  }
  set off 0
  set count 0
  foreach inst [instances_of $partition] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      incr count
      if {![info exists track([expr {([$box xMin] + [$box xMax]) / 2}])]} {
        incr off
      }
    }
  }
  result pin_tracks [expr {$off == 0}] "$count partition pins, $off off the M5 tracks"

  set boxes {}
  foreach inst [instances_of $partition] {
    lappend boxes [box_of $inst]
  }
  set boxes [lsort -real -index 0 $boxes]
  set channels [list [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}] [expr {[lindex $boxes 3 0] - [lindex $boxes 2 2]}]]
  result channels [expr {[tcl::mathfunc::max {*}$channels] <= $max_channel && $channel <= $max_channel}] \
    [format "P0-P1 %.3f um, P2-P3 %.3f um, at most %.1f, flow set to %.1f" {*}$channels $max_channel $channel]
}

# PIN SIDES
set tolerance 0.2
set middle_x [expr {($die_x0 + $die_x1) / 2}]
if {$level eq "msc_top"} {
  set boxes [lsort -real -index 0 [lmap inst [instances_of $partition] {box_of $inst}]]
  set centre [list [lindex $boxes 1 2] [lindex $boxes 2 0]]
} else {
  set centre [list [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}]]
}
set bad {}
set grouped {}
foreach {edge side patterns} $pin_groups {
  foreach name [ports_matching $patterns] {
    lappend grouped $name
    lassign [box_of [$block findBTerm $name]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set on_edge [dict get [dict create \
      north [expr {abs($y1 - $die_y1) <= $tolerance}] south [expr {abs($y0 - $die_y0) <= $tolerance}] \
      west [expr {abs($x0 - $die_x0) <= $tolerance}] east [expr {abs($x1 - $die_x1) <= $tolerance}]] $edge]
    set in_span [dict get [dict create \
      west [expr {$x < $middle_x}] east [expr {$x > $middle_x}] band 1 \
      centre [expr {$x >= [lindex $centre 0] && $x <= [lindex $centre 1]}] \
      middle [expr {$x >= [lindex $centre 0] && $x <= [lindex $centre 1]}]] $side]
    if {!$on_edge || !$in_span} {
      lappend bad "$name at [format {%.2f %.2f} $x [expr {($y0 + $y1) / 2}]] not on $edge $side"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    lappend bad "[$bterm getName] in no group"
  }
}
result pin_sides [expr {[llength $bad] == 0}] "[llength $grouped] ports [lrange $bad 0 4]"

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $floating] == 0}] "[llength $floating] supply pins off the grid [lrange $floating 0 4]"

# ROUTING LAYERS
set bad {}
if {[level_of $signal_top] > [level_of $limit_top]} {
  lappend bad "signal layers reach $signal_top over the limit $limit_top"
}
if {[level_of [lindex $supply_layers end]] > [level_of $limit_supply]} {
  lappend bad "supply layers reach [lindex $supply_layers end] over the limit $limit_supply"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [level_of $layer] > [level_of $limit_top]} {
        lappend bad "pin [$bterm getName] on $layer"
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [dict keys $grid_layers] {
  if {[level_of $layer] > [level_of $limit_supply]} {
    lappend bad "supply wires on $layer over the limit $limit_supply"
  }
}
foreach layer $supply_layers {
  if {$layer ni [dict keys $grid_layers] && ($level eq "msc_top" || $layer eq [lindex $supply_layers end])} {
    lappend bad "no supply wires on $layer"
  }
}
result layers [expr {[llength $bad] == 0}] \
  "signal $signal_bottom-$signal_top, grid on [lsort [dict keys $grid_layers]], limits $limit_top and $limit_supply [join $bad {; }]"

# SCAN
# Spare flops are scan flops with SI and SE on their group's tie net. They stay
# out of the chains, so that using one later changes no chain, and are counted
# apart from the chained flops.
set scan_flops 0
set spare_flops 0
set plain_flops {}
set stitched 0
foreach cell $cells {
  set name [[$cell getMaster] getName]
  if {[string match SDF* $name] && [string match spare_* [$cell getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $name]} {
    incr scan_flops
    if {[[$cell findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match DFF* $name] && ![string match $scan_exempt $name]} {
    lappend plain_flops [$cell getName]
  }
}
result scan_flops [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops and $spare_flops spare scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

if {$stitched == 0} {
  puts "NOTE scan_chains: not stitched yet, chain lengths not judged"
} else {
  set lengths {}
  set partition_chains {}
  if {$level eq "msc_top"} {
    set partition_chains [read [open $::env(PART_CHAINS)]]
  }
  # A chain is followed from its scan input, through buffers and delay cells
  # that repair may have added and through lockup latches, from each flop's QN
  # to the next SI. Each step between a partition and the next flop or
  # partition, and from the top's last flop into a partition, must pass exactly
  # one lockup latch once the chains are stitched by clock leaf. No other step
  # may pass one.
  set sync_ends {}
  set lockup_faults {}
  set lockup_count 0
  foreach port [ports_matching [list [lindex $scan_ports 0]*]] {
    set length 0
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    set last ""
    set from port
    set latches 0
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [regexp {^scan_in\[([0-9]+)\]$} $pin]} {
          set to [expr {$pin eq "SI" ? "flop" : "partition"}]
          set wanted [expr {$lockups_expected && ($from eq "partition" || ($from eq "flop" && $to eq "partition"))}]
          if {$latches != $wanted} {
            lappend lockup_faults "$port: $latches lockups from $from to [$inst getName]"
          }
          incr lockup_count $latches
          set from $to
          set latches 0
        }
        if {$pin eq "SI"} {
          incr length
          set last [$inst getName]
          set nets [list [[$inst findITerm QN] getNet]]
          break
        } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
          # A partition is crossed from scan_in[k] to scan_out[k], with the
          # length that its own check wrote.
          if {[string match $sync_first_stage $last]} {
            lappend sync_ends $last
          }
          set last ""
          incr length [lindex $partition_chains $chain]
          set nets [list [[$inst findITerm "scan_out\[$chain\]"] getNet]]
          break
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          # Timing repair can put a scan input behind a pair of inverters.
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
          incr latches
          lappend nets [[$inst findITerm Q] getNet]
        }
      }
    }
    if {$latches} {
      lappend lockup_faults "$port: $latches lockups from $from to the scan output"
    }
    if {[string match $sync_first_stage $last]} {
      lappend sync_ends $last
    }
    lappend lengths $length
  }
  set core [lrange $lengths 0 [expr {($level eq "msc_top" ? $core_chains : [llength $lengths]) - 1}]]
  set longest [tcl::mathfunc::max {*}$core]
  set shortest [tcl::mathfunc::min {*}$core]
  set expected $scan_flops
  if {$level eq "msc_top"} {
    set expected [expr {$scan_flops + [llength [instances_of $partition]] * [tcl::mathfunc::int [expr [join $partition_chains +]]]}]
  }
  set total [expr [join $lengths +]]
  result scan_chains [expr {$stitched == $scan_flops && $total == $expected && ($longest - $shortest) <= $chain_balance * $longest}] \
    "$stitched of $scan_flops flops stitched, $total of $expected on the chains, lengths $lengths, core chains within [expr {100 * $chain_balance}]%"
  result chain_ends [expr {[llength $sync_ends] == 0}] "[llength $sync_ends] segments end on a synchroniser's first stage $sync_ends"
  result lockups [expr {[llength $lockup_faults] == 0}] \
    "$lockup_count lockup latches, [expr {$lockups_expected ? "one" : "none"}] wanted at each partition edge [lrange $lockup_faults 0 4]"
  if {[info exists ::env(CHAINS_OUT)]} {
    set out [open $::env(CHAINS_OUT) w]
    puts $out $lengths
    close $out
  }
}

foreach name $only {
  if {$name ni $judged} {
    incr failed
    puts "FAIL $name: not judged"
  }
}
puts "check_floorplan: $passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
