set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
source [file join $root flow $level setup.tcl]
source [file join $root tests hold_cells.tcl]

# TARGETS
set slvt_max_share 0.25
set gated_min_share 0.70
set insertion_budget [dict get {msc_part 200.0 msc_top 150.0} $level]   ;# ps, partition registers and top trunk
set port_spread_max 30.0                                                ;# ps, port registers of one clock
set ir_budget [dict create msc_part 0.75 msc_top 2.25]                  ;# percent of the supply, each level
set ir_total_max 3.0                                                    ;# percent, both levels added
set corners {slow fast}
set exempt_ports {scan_* rst_core_n rst_reg_n}                          ;# no budget in function mode, or asynchronous

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# An item whose figures cannot be read fails with the reason.
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "not measured: $message"
  }
}

proc share {part whole} {
  return [expr {$whole > 0 ? double($part) / $whole : 0.0}]
}

# DESIGN
set block_libs {}
if {$level eq "msc_top"} {
  foreach corner $corners {
    dict set block_libs $corner [file join $::env(PART_VIEWS) ${partition}_$corner.lib]
  }
}
read_corner_libraries $corners $block_libs
read_db $::env(CHECK_DB)
read_constraints $::env(SDC)
source $::env(TECH)
set block [ord::get_db_block]
set partitions [expr {$level eq "msc_top" ? [instances_of $partition] : {}}]

if {$level eq "msc_top"} {
  set channel [open $::env(PART_FIGURES)]
  set part_figures [read $channel]
  close $channel
  foreach key {slvt cells flops gated} {
    if {![dict exists $part_figures $key]} {
      error "$::env(PART_FIGURES) gives no $key"
    }
  }
}
set figures [dict create]

proc is_flop {master} {
  return [expr {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]}]
}

proc is_tree_cell {master} {
  return [expr {[$master getName] in [concat $::tech_clock_buffers $::tech_clock_inverters $::tech_trunk_buffers]}]
}

# SLVT SHARE
item slvt_share {
  lassign [tech_slvt_share] slvt cells share
  dict set figures slvt $slvt
  dict set figures cells $cells
  set detail [format "%d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
  if {$level eq "msc_top"} {
    set count [llength $partitions]
    set slvt [expr {$slvt + $count * [dict get $part_figures slvt]}]
    set cells [expr {$cells + $count * [dict get $part_figures cells]}]
    set share [share $slvt $cells]
    append detail [format ", with %d partitions %d of %d (%.1f%%)" $count $slvt $cells [expr {100 * $share}]]
  }
  result slvt_share [expr {$cells > 0 && $share <= $slvt_max_share}] \
    "$detail, at most [expr {round(100 * $slvt_max_share)}]%"
}

# CLOCK GATING
# A flop counts as gated when its clock pin is reached from a clock gate's output through tree buffers and inverters
# alone.
proc gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![is_tree_cell $master] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

item clock_gating {
  set flops 0
  set behind_gate 0
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
      incr flops
      incr behind_gate [gated $inst]
    }
  }
  dict set figures flops $flops
  dict set figures gated $behind_gate
  set share [share $behind_gate $flops]
  set detail [format "%d of %d flops behind a clock gate (%.1f%%)" $behind_gate $flops [expr {100 * $share}]]
  if {$level eq "msc_top"} {
    set count [llength $partitions]
    set behind_gate [expr {$behind_gate + $count * [dict get $part_figures gated]}]
    set flops [expr {$flops + $count * [dict get $part_figures flops]}]
    set share [share $behind_gate $flops]
    append detail [format ", with %d partitions %d of %d (%.1f%%)" $count $behind_gate $flops [expr {100 * $share}]]
  }
  result clock_gating [expr {$flops > 0 && $share >= $gated_min_share}] \
    "$detail, at least [expr {round(100 * $gated_min_share)}]%"
}

# CLOCK TREE CELLS
# Every cell between a clock port and the clock pins is a tree buffer or inverter of the set-up, or a clock gate.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set tree_cells 0
item clock_cells {
  set bad {}
  set sinks 0
  foreach port $clock_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || [is_flop $master]} {
          incr sinks
        } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential] && $pin eq "CLK"} {
          incr sinks
        } elseif {[is_tree_cell $master]} {
          incr tree_cells
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend bad "[$inst getName] ([$master getName])"
          incr tree_cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  result clock_cells [expr {[llength $bad] == 0 && $sinks > 0}] \
    "$tree_cells tree cells, $sinks clock pins from [join $clock_ports {, }] [lrange $bad 0 4]"
}

# HOLD CELLS
# Hold repair may use buffers and delay cells only. Those outside the set-up's own hold list are counted apart.
item hold_cells {
  set bad {}
  set outside 0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      incr count
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB)} $master]} {
        lappend bad "[$inst getName] ($master)"
      } elseif {$master ni $tech_hold_cells} {
        incr outside
      }
    }
  }
  result hold_cells [expr {[llength $bad] == 0}] \
    "$count hold buffers, $outside of them outside the set-up's hold list, [llength $bad] neither buffer nor delay cell [lrange $bad 0 4]"
}

# SPARE CELLS
# Group GG holds the tie cell spare_GG_tie and the members spare_GG_MM. Logic
# cells are the other cells of type CORE.
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc is_logic {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![is_spare $inst]}
}

proc short_name {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {}
}

proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_([0-9]{2})_([0-9]{2}|tie)$} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# The spares of the detail stage's database, where they were last placed, are
# listed by a session of their own, since one session holds one database.
proc placed_spares {} {
  if {[info exists ::placed_spares]} {
    return $::placed_spares
  }
  if {![info exists ::env(SPARE_START_DB)] || ![file exists $::env(SPARE_START_DB)]} {
    error "no start database in SPARE_START_DB"
  }
  set script [file join $::root tests spare_places.tcl]
  set ::env(SPARE_DB) $::env(SPARE_START_DB)
  set text [exec [info nameofexecutable] -exit $script 2>@1]
  set placed {}
  foreach line [split $text "\n"] {
    if {[string match "spare *" $line]} {
      lassign $line - name master x y orient status
      dict set placed $name [list $master $x $y $orient]
    } elseif {[regexp {^spare_places: ([0-9]+) spares$} $line -> listed]} {
      set total $listed
    }
  }
  if {![info exists total] || $total != [dict size $placed] || $total == 0} {
    error "no spares listed from $::env(SPARE_START_DB): [lrange [split $text "\n"] end-2 end]"
  }
  set ::placed_spares $placed
  return $placed
}

item spare_cells {
  set mix [dict create $spare_tie 1]
  foreach {cell count} $spare_cells {
    dict incr mix $cell $count
  }
  set groups [spare_groups]
  set faults {}
  set count 0
  set area 0.0
  set by_master {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    incr count
    set area [expr {$area + [master_area [$inst getMaster]]}]
    dict incr by_master [short_name [[$inst getMaster] getName]]
    if {![regexp {^spare_[0-9]{2}_([0-9]{2}|tie)$} [$inst getName]]} {
      lappend faults "[$inst getName] in no group"
    }
  }
  if {![dict size $groups]} {
    error "no spare groups"
  }

  # Group numbers, and groups placed
  set numbers [lsort [dict keys $groups]]
  if {[scan [lindex $numbers end] %d] != [llength $numbers] - 1} {
    lappend faults "groups 00 to [lindex $numbers end] with [llength $numbers] present"
  }
  set placed_groups {}
  foreach name [dict keys [placed_spares]] {
    if {[regexp {^spare_([0-9]{2})_} $name -> group]} {
      dict set placed_groups $group 1
    }
  }
  foreach group [lsort [dict keys $placed_groups]] {
    if {$group ni $numbers} {
      lappend faults "group $group placed but gone"
    }
  }

  # Mix of each group
  foreach group $numbers {
    set insts [dict get $groups $group]
    set found {}
    foreach inst $insts {
      dict incr found [[$inst getMaster] getName]
    }
    foreach master [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
      set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
      set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
      if {$have != $want} {
        lappend faults "spare_$group has $have [short_name $master], wants $want"
      }
    }

    # Every input on the tie net but a flop's clock, which hangs on a leaf of the tree
    set low spare_${group}_low
    foreach inst $insts {
      set flop [is_flop [$inst getMaster]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[string match *_tie [$inst getName]]} {
          if {[$iterm isOutputSignal] && $net_name ne $low} {
            lappend faults "$pin drives [expr {$net_name eq "" ? "nothing" : $net_name}], not $low"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} {
            lappend faults "$pin drives $net_name"
          }
        } elseif {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
          set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
          set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
          if {$driver_master eq "" || (![is_tree_cell [[$driver getInst] getMaster]] && ![string match ICG* $driver_master])} {
            lappend faults "$pin on [expr {$net_name eq "" ? "no net" : $net_name}], driven by no tree cell"
          }
        } elseif {$net_name ne $low} {
          lappend faults "$pin on [expr {$net_name eq "" ? "no net" : $net_name}], not $low"
        }
      }
    }
  }

  # Share of the logic
  set logic_cells 0
  set logic_area 0.0
  foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
      incr logic_cells
      set logic_area [expr {$logic_area + [master_area [$inst getMaster]]}]
    }
  }
  foreach key {spare_groups spare_cells spare_area logic_cells logic_area} value \
      [list [llength $numbers] $count [format %.1f $area] $logic_cells [format %.1f $logic_area]] {
    dict set figures $key $value
  }
  set detail [format "%d groups, %d cells, %.1f um2, %.2f%% of the %d other logic cells and %.2f%% of their %.1f um2" \
    [llength $numbers] $count $area [expr {100 * [share $count $logic_cells]}] $logic_cells \
    [expr {100 * [share $area $logic_area]}] $logic_area]
  if {$level eq "msc_top"} {
    foreach key {spare_groups spare_cells spare_area logic_cells logic_area} {
      if {![dict exists $part_figures $key]} {
        error "$::env(PART_FIGURES) gives no $key"
      }
    }
    set parts [llength $partitions]
    set block_groups [expr {[llength $numbers] + $parts * [dict get $part_figures spare_groups]}]
    set block_count [expr {$count + $parts * [dict get $part_figures spare_cells]}]
    set block_area [expr {$area + $parts * [dict get $part_figures spare_area]}]
    set block_logic [expr {$logic_cells + $parts * [dict get $part_figures logic_cells]}]
    set block_logic_area [expr {$logic_area + $parts * [dict get $part_figures logic_area]}]
    append detail [format ", with %d partitions %d groups, %d cells, %.1f um2, %.2f%% and %.2f%%" $parts $block_groups \
      $block_count $block_area [expr {100 * [share $block_count $block_logic]}] [expr {100 * [share $block_area $block_logic_area]}]]
  }
  set masters [join [lmap {master number} [lsort -stride 2 $by_master] {format "%s %d" $master $number}] {, }]
  if {[llength $faults]} {
    append detail ", [llength $faults] faults [lrange $faults 0 4]"
  }
  result spare_cells [expr {[llength $faults] == 0}] \
    "$detail, each group [tcl::mathop::+ {*}[dict values $mix]] cells, by master $masters"
}

# Every logic cell lies within reach of a group's centre, the mean of its members' centres.
item spare_reach {
  set centres {}
  dict for {group insts} [spare_groups] {
    set members [lmap inst $insts {expr {[string match *_tie [$inst getName]] ? [continue] : $inst}}]
    if {![llength $members]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [box_of $inst] left bottom right top
      set sum_x [expr {$sum_x + ($left + $right) / 2}]
      set sum_y [expr {$sum_y + ($bottom + $top) / 2}]
    }
    lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  if {![llength $centres]} {
    error "no spare groups"
  }
  set worst -1.0
  set cells 0
  set far 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    incr cells
    lassign [box_of $inst] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set nearest Inf
    foreach centre $centres {
      lassign $centre group centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $spare_reach} {
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_detail [format "%s at %.1f %.1f, %.1f um from group %s" [$inst getName] $x $y $nearest $nearest_group]
    }
  }
  if {!$cells} {
    error "no logic cells"
  }
  result spare_reach [expr {$far == 0}] [format "%d logic cells and %d groups, worst %s, %d beyond %.0f um" \
    $cells [llength $centres] $worst_detail $far $spare_reach]
}

# No spare is resized, moved, turned or taken out after detailed placement, and every one is held there.
item spare_kept {
  set placed [placed_spares]
  set changes {}
  set held {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED}} {
      dict lappend changes unlocked "$name ([$inst getPlacementStatus])"
    }
    if {![dict exists $placed $name]} {
      dict lappend changes added $name
      continue
    }
    dict set held $name 1
    lassign [dict get $placed $name] master x y orient
    set same 1
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized "$name ([short_name $master] to [short_name [[$inst getMaster] getName]])"
      set same 0
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      set dbu [$block getDbUnitsPerMicron]
      lassign [$inst getLocation] new_x new_y
      dict lappend changes moved [format "%s (%.3f %.3f %s to %.3f %.3f %s)" $name [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $orient [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [$inst getOrient]]
      set same 0
    }
    incr kept $same
  }
  foreach name [dict keys $placed] {
    if {![dict exists $held $name]} {
      dict lappend changes removed $name
    }
  }
  set counts [join [lmap kind {resized moved removed added unlocked} {
    format "%d %s" [expr {[dict exists $changes $kind] ? [llength [dict get $changes $kind]] : 0}] $kind
  }] {, }]
  set examples [lrange [concat {*}[dict values $changes]] 0 4]
  result spare_kept [expr {[dict size $changes] == 0}] \
    "$kept of [dict size $placed] spares as placed in [file tail $::env(SPARE_START_DB)], $counts $examples"
}

# PARASITICS
# Extracted parasitics are read where given (corner and file pairs), else wires are estimated from the placement.
set_propagated_clock [all_clocks]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set read {}
  foreach {corner spef} $::env(PARASITICS) {
    read_spef -corner $corner $spef
    dict set read $corner $spef
  }
  foreach corner $corners {
    if {![dict exists $read $corner]} {
      error "no extracted parasitics given for the $corner corner"
    }
  }
  set parasitics "extracted ([join [lmap {corner spef} $read {format "%s %s" $corner $spef}] {, }])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# CLOCK ARRIVAL
# The late arrival of the rising clock edge at a pin.
proc arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc flop_clock_pin {pin_name} {
  set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL" || ![is_flop [$inst getMaster]]} {
    return ""
  }
  return [$inst getName]/CLK
}

# PORT REGISTERS
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name in $clock_ports} {
    continue
  }
  set skip 0
  foreach pattern $exempt_ports {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set found [get_fanout -from [get_ports $name] -endpoints_only]
  } else {
    set found [get_fanin -to [get_ports $name] -startpoints_only]
  }
  foreach pin $found {
    set clock_pin [flop_clock_pin [get_full_name $pin]]
    if {$clock_pin ne ""} {
      dict set port_registers $clock_pin 1
    }
  }
}

set by_clock {}
foreach clock_pin [dict keys $port_registers] {
  foreach clock [get_property [get_pins $clock_pin] clocks] {
    dict lappend by_clock [get_name $clock] $clock_pin
  }
}

if {$tree_cells == 0} {
  result port_clocks 0 "no clock tree built, so clock arrivals are not measured ([dict size $port_registers] port registers)"
} else {
  foreach clock [lsort [dict keys $by_clock]] {
    set pins [dict get $by_clock $clock]
    foreach corner $corners {
      item port_clocks_${clock}_$corner {
        set source [arrival [get_ports [get_full_name [get_property [get_clocks $clock] sources]]] $corner]
        set arrivals [lmap pin $pins {expr {[arrival [get_pins $pin] $corner] - $source}}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set spread [expr {$latest - $earliest}]
        set detail [format "%d port registers %.1f to %.1f ps after the clock pin, spread %.1f ps (at most %.0f)" \
          [llength $pins] $earliest $latest $spread $port_spread_max]
        set ok [expr {$spread <= $port_spread_max}]
        # The partition's own tree is held to its budget here, the top's trunk below.
        if {$level eq "msc_part"} {
          append detail [format ", insertion %.1f ps (at most %.0f)" $latest $insertion_budget]
          set ok [expr {$ok && $latest <= $insertion_budget}]
        }
        # The top's trees aim at the middle of the port registers' range, which the top finds from the view's
        # latest register less this offset. The middle, not the mean, bounds the worst pair.
        if {$level eq "msc_part" && $clock eq "clk_core"} {
          set registers [all_registers -edge_triggered -clock_pins]
          set latest_all [tcl::mathfunc::max {*}[lmap pin $registers {expr {[arrival $pin $corner] - $source}}]]
          set middle [expr {($earliest + $latest) / 2}]
          dict set figures port_offset_$corner [format %.1f [expr {$latest_all - $middle}]]
          append detail [format ", middle %.1f ps, %.1f ps before the latest register" $middle [expr {$latest_all - $middle}]]
        }
        result port_clocks_${clock}_$corner $ok "$detail, $parasitics"
      }
    }
  }
  if {[dict size $by_clock] == 0} {
    result port_clocks 0 "no register found on a port path"
  }
}

# TOP TRUNK
if {$level eq "msc_top" && $tree_cells > 0} {
  foreach corner $corners {
    item trunk_$corner {
      set source [arrival [get_ports $core_clock] $corner]
      set arrivals {}
      foreach inst $partitions {
        lappend arrivals [expr {[arrival [get_pins [$inst getName]/clk] $corner] - $source}]
      }
      set latest [tcl::mathfunc::max {*}$arrivals]
      result trunk_$corner [expr {[llength $arrivals] > 0 && $latest <= $insertion_budget}] \
        [format "partition clock pins at %s ps, at most %.0f ps, %s" [join [lmap value $arrivals {format %.1f $value}] ", "] \
          $insertion_budget $parasitics]
    }
  }
}

# IR DROP SHARES
# Each level's static drop is read from its sign-off report, per supply net where the report names one.
proc ir_drops {report} {
  if {$report eq "" || ![file exists $report]} {
    error "no sign-off report[expr {$report eq "" ? "" : " $report"}]"
  }
  set script {
import json, re, sys
report = json.load(open(sys.argv[1]))
check = report.get("checks", {}).get("ir")
if not check:
    sys.exit("the report has no ir check")
drops = {}
for item in check.get("items", []):
    if not item.get("name", "").startswith("drop/"):
        continue
    match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
    if not match:
        sys.exit(f"no drop measured on {item['name'][5:]}: {item.get('text', '')}")
    drops[item["name"][5:]] = float(match.group(1))
if not drops:
    sys.exit("the ir check gives no drop")
print(" ".join(f"{net} {drop}" for net, drop in sorted(drops.items())))
}
  return [exec python3 -c $script $report]
}

proc report_path {variable} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}

item ir_share {
  set drops [ir_drops [report_path IR_REPORT]]
  set worst [tcl::mathfunc::max {*}[dict values $drops]]
  set budget [dict get $ir_budget $level]
  result ir_share [expr {$worst <= $budget}] \
    "[join [lmap {net drop} $drops {format "%s %.2f%%" $net $drop}] {, }], at most $budget%"
}

if {$level eq "msc_top"} {
  item ir_total {
    set top_drops [ir_drops [report_path IR_REPORT]]
    set part_drops [ir_drops [report_path PART_IR_REPORT]]
    set totals {}
    dict for {net drop} $top_drops {
      set part_drop [expr {[dict exists $part_drops $net] ? [dict get $part_drops $net] : [tcl::mathfunc::max {*}[dict values $part_drops]]}]
      dict set totals $net [expr {$drop + $part_drop}]
    }
    result ir_total [expr {[tcl::mathfunc::max {*}[dict values $totals]] <= $ir_total_max}] \
      "partition and top added: [join [lmap {net drop} $totals {format "%s %.2f%%" $net $drop}] {, }], at most $ir_total_max%"
  }
}

# FIGURES FOR THE TOP
# The top's clock stage aims at these figures and reads the views made from the
# same database, so the figures name that database by its digest.
if {[info exists ::env(FIGURES_OUT)]} {
  dict set figures source_db [lindex [exec md5sum $::env(CHECK_DB)] 0]
  set out [open $::env(FIGURES_OUT) w]
  puts $out $figures
  close $out
}

puts "check_targets: $passed passed, $failed failed"
puts "check_targets: [expr {$failed > 0 ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
