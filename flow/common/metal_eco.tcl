# SPARE GROUPS
# Spare cells by the group's two-digit number, its tie cell among them.
proc spare_groups {} {
  set groups {}
  foreach inst [spare_instances] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

proc group_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [box_centre [box_of $inst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }
}

# Members of the master that are still spare: every input on the group's tie
# net and the output free.
proc free_spares {group members master_name} {
  set tie_net "spare_${group}_low"
  set free {}
  foreach inst $members {
    if {[[$inst getMaster] getName] ne $master_name || [[output_iterm $inst] getNet] ne "NULL"} {
      continue
    }
    set tied 1
    foreach iterm [input_iterms $inst] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_net} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

# Groups whose centre lies in the region, nearest its centre first, as
# {group centre free_cells} triples.
proc groups_in_region {region master_name} {
  lassign $region left bottom right top
  set middle_x [expr {($left + $right) / 2.0}]
  set middle_y [expr {($bottom + $top) / 2.0}]
  set found {}
  dict for {group members} [spare_groups] {
    lassign [group_centre $members] x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      continue
    }
    set free [free_spares $group $members $master_name]
    lappend found [list $group [list $x $y] $free [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
  }
  return [lmap entry [lsort -real -index 3 $found] {lrange $entry 0 2}]
}

# NETS LEFT ALONE
# The nets of the trees behind the given ports: reset and scan enable. A tree
# is followed through buffers and inverters, and through up to max_flops flops
# whose data, set or reset pin it reaches, so that a reset synchroniser's
# output and its buffers belong to it.
proc tree_nets {ports max_flops} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on port $port"
    }
    lappend pending [list [$bterm getNet] 0]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net flops
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [output_iterm $inst]
      if {[$master isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential]} {
        if {$pin ni {SE SI CLK} && $flops < $max_flops} {
          lappend pending [list [$output getNet] [expr {$flops + 1}]]
        }
      } elseif {[llength [input_iterms $inst]] == 1} {
        lappend pending [list [$output getNet] $flops]
      }
    }
  }
  return $found
}

# NET CHOICE
proc iterm_distance {iterm point} {
  lassign [iterm_centre $iterm] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# Signal nets of one driver and one to max_loads loads, all within reach of
# the point, and none of them a clock, tie, spare, port or macro pin, a scan
# input or scan enable, or a net of the held trees. Each comes as
# {net driver loads detour}, where detour is the wire to and from the point
# along x and y, shortest first.
proc nets_near {point reach max_loads held} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]
        || [string match spare_* [$net getName]] || [dict exists $held [$net getName]]} {
      continue
    }
    set driver "NULL"
    set loads {}
    set usable 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"
          || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI CLK}
          || [string match TIE* [$master getName]] || [iterm_distance $iterm $point] > $reach} {
        set usable 0
        break
      }
      if {[$iterm isOutputSignal]} {
        if {$driver ne "NULL"} {
          set usable 0
          break
        }
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {!$usable || $driver eq "NULL" || [llength $loads] == 0 || [llength $loads] > $max_loads} {
      continue
    }
    set detour [iterm_distance $driver $point]
    foreach load $loads {
      set detour [expr {$detour + [iterm_distance $load $point]}]
    }
    lappend found [list $net $driver $loads $detour]
  }
  return [lsort -real -index 3 $found]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack of the paths through a pin at one corner, or INF.
proc corner_slack {pin corner side} {
  with_output_to_variable text {
    report_checks -through [get_pins $pin] -path_delay $side -scenes $corner -format end
  }
  if {[regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return INF
}

# The first net near a group, shortest detour first, whose driver has the
# given setup and hold slack at both corners. The driver pin's slack is the
# worst over every path through the net and every corner.
proc choose_net {candidates setup_slack hold_slack} {
  foreach candidate $candidates {
    lassign $candidate net driver
    set pin [get_pins [pin_name $driver]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF"} {
      continue
    }
    if {$setup >= $setup_slack && $hold >= $hold_slack} {
      return $candidate
    }
  }
  return ""
}

# The group nearest the region's centre with two free inverters and a net
# that passes choose_net, as a dict.
proc choose_spare_net {region inverter reach max_loads held setup_slack hold_slack} {
  foreach entry [groups_in_region $region $inverter] {
    lassign $entry group centre free
    if {[llength $free] < 2} {
      continue
    }
    set choice [choose_net [nets_near $centre $reach $max_loads $held] $setup_slack $hold_slack]
    if {$choice ne ""} {
      lassign $choice net driver loads detour
      return [dict create group $group centre $centre first [lindex $free 0] second [lindex $free 1] net $net \
        driver $driver loads $loads detour $detour]
    }
  }
  error "no net within $reach um of a spare group in $region has $setup_slack ps of setup and $hold_slack ps of\
    hold slack"
}

proc report_choice {stage choice corners} {
  dict with choice {
    puts [format "%s: group %s at %.1f %.1f um, inverters %s and %s" $stage $group {*}$centre [$first getName] \
      [$second getName]]
    puts [format "%s: net %s, driver %s, %d loads, %.1f um from the driver to the group and on to the loads" $stage \
      [$net getName] [pin_name $driver] [llength $loads] $detour]
    puts "$stage: loads [join [lmap load $loads {pin_name $load}] {, }]"
    report_pin_slack $stage [pin_name $driver] $corners
    puts "$stage: [$net getName] was wired on [wire_layers $net]"
    puts "$stage: spare_${group}_low was wired on [wire_layers [[ord::get_db_block] findNet spare_${group}_low]]"
  }
}

proc report_pin_slack {stage pin corners} {
  foreach corner $corners {
    puts [format "%s: %s slack through %s setup %s ps, hold %s ps" $stage $corner $pin [corner_slack $pin $corner max] \
      [corner_slack $pin $corner min]]
  }
}

# PATCH
# The two inverters leave the tie net and join in series into the net: its
# driver keeps the net and the first inverter's input, the second inverter
# drives every former load on a net of its own. The spares and the tie net
# are dont_touch, which the database enforces, so the mark is lifted for the
# edit and set again after it.
proc join_inverter_pair {net first second} {
  set block [ord::get_db_block]
  set tie_net [[lindex [input_iterms $first] 0] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach object [list $first $second $tie_net] {
    $object setDoNotTouch 0
  }

  set middle [odb::dbNet_create $block [$first getName]_out]
  set output [odb::dbNet_create $block [$second getName]_out]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  set first_input [lindex [input_iterms $first] 0]
  set second_input [lindex [input_iterms $second] 0]
  $first_input disconnect
  $first_input connect $net
  [output_iterm $first] connect $middle
  $second_input disconnect
  $second_input connect $middle
  [output_iterm $second] connect $output

  foreach object [list $first $second $tie_net] {
    $object setDoNotTouch 1
  }
  return [list [$net getName] [$middle getName] [$output getName] [$tie_net getName]]
}

# HELD WIRES
# Every routed net but the changed ones becomes special, its wires and vias
# copied shape for shape into special wiring. The router may move the wires
# of a design to make way, whatever their marks, but it leaves special wiring
# alone, so only the changed nets are routed, against the others as fixed
# metal.
proc hold_wires {changed} {
  set held 0
  set shapes 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
      incr held
    }
    $net setSpecial
  }
  return [list $held $shapes]
}

# Layers that carry wire or vias of the net, for the record.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

proc write_net_list {path names} {
  set sink [open $path w]
  puts $sink [join $names "\n"]
  close $sink
}

proc read_net_list {path} {
  set source [open $path]
  set names [split [string trim [read $source]] "\n"]
  close $source
  if {![llength $names]} {
    error "no nets in $path"
  }
  return $names
}
