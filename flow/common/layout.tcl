# TOOL COMMANDS
# The few commands that only the layout tool has are reached through the procedures of its hook file.
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] scan.tcl]

# KIT AND CONSTRAINTS
# The technology set-up names the kit files, but the rest of it wants Liberty
# read and the design linked. Its plain settings are taken first, alone.
proc read_tech_settings {} {
  set source [open $::env(TECH)]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set tech_\w+ } $line]} {
      uplevel #0 $line
    }
  }
  close $source
}

proc read_lefs {{block_lefs {}}} {
  foreach lef [concat [list $::tech_lef] $::tech_cell_lefs $::tech_macro_lefs $block_lefs] {
    read_lef $lef
  }
}

# The cell libraries come first in the set-up's lists, because the first one
# read sets the units (ps, fF).
proc read_libraries {corner {block_libs {}}} {
  foreach lib [concat [set ::tech_libs_$corner] $block_libs] {
    read_liberty $lib
  }
}

proc read_constraints {sdc {keep_driving_cells 1}} {
  if {$keep_driving_cells} {
    read_sdc $sdc
    return
  }

  # The driving cells name the slow library, and write_timing_model would fold
  # their delay into every arc of the fast view.
  set source [open $sdc]
  set text [read $source]
  close $source
  set stripped [file join $::env(LAYOUT_DIR) [file rootname [file tail $sdc]]_nodrive_[pid].sdc]
  set sink [open $stripped w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sink $line
    }
  }
  close $sink
  read_sdc $stripped
  file delete $stripped
}

# STAGES
proc save_stage {name} {
  set path [file join $::env(LAYOUT_DIR) $name]
  write_db $path.odb
  write_def $path.def
}

# SCAN
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_${vt}
  }
  return ""
}

proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet $scan_enable_port]
  if {$scan_enable eq "NULL"} {
    error "no net on port $scan_enable_port"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }

    # The scan flop has two more pins than the plain one, so the instance is
    # rebuilt under its own name rather than given a new master.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# The clock port that reaches a flop, back through clock gates and buffers.
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Flops are cut into equal stripes by x, one a chain. Each chain runs south
# down the west half of its stripe and back north up the east half, so both of
# its ends lie near the north edge.
proc order_chains {flops count} {
  set placed {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $placed [expr {$chain * [llength $placed] / $count}] [expr {($chain + 1) * [llength $placed] / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
  }
  return $chains
}

# Removes what drove a net that has lost its last load, such as the buffers
# and tie cell behind a scan output that the RTL held at zero.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver ne "" && [[$driver getMaster] isBlock]} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Links the flops from the head net, QN to SI, and moves the tail (a port or a
# partition's scan input) onto the last flop's output. No chain may end on a
# synchroniser's first stage, so such a flop trades places with the one before.
proc stitch_chain {head flops tail sync_first_stage} {
  set block [ord::get_db_block]
  if {[llength $flops] > 1 && [string match $sync_first_stage [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set net $head
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getName]]
      $output connect $net
    }
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $net
  drop_unloaded $old
}

# QUERIES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc box_of {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc snap {value grid {rounding round}} {
  set steps [expr {double($value) / $grid}]
  if {abs($steps - round($steps)) < 1e-6} {
    set steps [expr {round($steps)}]
  }
  return [format %.4f [expr {[tcl::mathfunc::$rounding $steps] * $grid}]]
}

# PINS
# Each group of ports goes to a span of one edge, or to the middle of the edge
# spans given as "middle". Every port must be in a group.
proc place_pin_groups {pin_groups spans middle layers} {
  set block [ord::get_db_block]
  set height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  lassign $layers horizontal vertical
  set edge_names {north top south bottom west left east right}
  set placed {}
  foreach {edge side patterns} $pin_groups {
    set names [ports_matching $patterns]
    if {[llength $names] == 0} {
      error "no port matches $patterns"
    }
    if {$side eq "middle"} {
      foreach name $names {
        set y [expr {$edge eq "north" ? $height : 0}]
        place_pin -pin_name $name -layer $vertical -location "$middle $y" -force_to_die_boundary
      }
    } else {
      lassign [dict get $spans $edge,$side] from to
      set_io_pin_constraint -pin_names $names -region [dict get $edge_names $edge]:[format %.3f $from]-[format %.3f $to]
    }
    lappend placed {*}$names
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
      error "port [$bterm getName] is in no pin group"
    }
  }
  place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 2.0
}

# AREA
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc utilisation {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [expr {$cell_area / ($core_area - $macro_area)}]
}

proc row_fill {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / $dbu / $dbu}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  return [expr {$cell_area / $row_area}]
}

# SPARE CELLS
# Groups of unused cells for later metal-only changes. The core is cut into
# square tiles, and each tile that holds logic gets a group at the mean place
# of its logic cells, moved off the macros, their halos and the blockages.
# Further rounds add groups for the logic cells still out of reach. Every
# input of a group is tied low by its own tie cell, and each spare flop's
# clock pin joins the clock net, so that the tree builder gives it a leaf
# near it. The flops stay free until the tree stands, because the tree
# builder stops on a dont_touch sink.
proc spare_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}
}

proc logic_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      lappend places [lrange [box_centre [box_of $inst]] 0 1]
    }
  }
  return $places
}

proc box_centre {box} {
  lassign $box left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc spare_keepouts {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    set halo [$inst getHalo]
    lassign {0 0 0 0} halo_left halo_bottom halo_right halo_top
    if {$halo ne "NULL"} {
      lassign [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {expr {double($value) / $dbu}}] \
        halo_left halo_bottom halo_right halo_top
    }
    lappend boxes [list [expr {$left - $halo_left - $margin}] [expr {$bottom - $halo_bottom - $margin}] \
      [expr {$right + $halo_right + $margin}] [expr {$top + $halo_top + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    lassign [box_of $blockage] left bottom right top
    lappend boxes [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
      [expr {$top + $margin}]]
  }
  return $boxes
}

proc spare_place_free {x y keepouts core} {
  lassign $core core_left core_bottom core_right core_top
  if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} {
    return 0
  }
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# The nearest free place, searched on square rings of 0.5 um steps.
proc spare_anchor {x y keepouts core} {
  for {set ring 0} {$ring <= 200} {incr ring} {
    set offset [expr {0.5 * $ring}]
    set points [list [list $x $y]]
    if {$ring > 0} {
      set points {}
      for {set step [expr {-$ring}]} {$step <= $ring} {incr step} {
        set along [expr {0.5 * $step}]
        lappend points [list [expr {$x + $along}] [expr {$y - $offset}]] [list [expr {$x + $along}] [expr {$y + $offset}]] \
          [list [expr {$x - $offset}] [expr {$y + $along}]] [list [expr {$x + $offset}] [expr {$y + $along}]]
      }
    }
    foreach point [lsort -real -index 2 [lmap point $points {
      lassign $point px py
      list $px $py [expr {abs($px - $x) + abs($py - $y)}]
    }]] {
      lassign $point px py
      if {[spare_place_free $px $py $keepouts $core]} {
        return [list $px $py]
      }
    }
  }
  error "no free place for a spare group within 100 um of $x $y"
}

# Global placement leaves a few cells of the top over the partitions, which
# legalization then moves to the nearest free rows. Their places are taken to
# the nearest edge of the box.
proc outside_macros {place boxes} {
  lassign $place x y
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$left - 0.1}] $y [expr {$x - $left}]] [list [expr {$right + 0.1}] $y [expr {$right - $x}]] \
        [list $x [expr {$bottom - 0.1}] [expr {$y - $bottom}]] [list $x [expr {$top + 0.1}] [expr {$top - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

# Means of the given places by tile.
proc tile_means {places tile} {
  set sums {}
  foreach place $places {
    lassign $place x y
    set key [list [expr {int(floor($x / $tile))}] [expr {int(floor($y / $tile))}]]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] sum_x sum_y count
    } else {
      lassign {0.0 0.0 0} sum_x sum_y count
    }
    dict set sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  set means {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $sums]]] {
    lassign [dict get $sums $key] sum_x sum_y count
    lappend means [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $means
}

proc out_of_reach {places anchors reach} {
  set far {}
  foreach place $places {
    lassign $place x y
    set near 0
    foreach anchor $anchors {
      lassign $anchor ax ay
      if {abs($ax - $x) + abs($ay - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend far $place
    }
  }
  return $far
}

# Places a group's cells in rows of at most the given width, centred on the
# anchor, in the orientation of each row. Legalization moves them a little.
proc place_spare_group {insts x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set lines {}
  set line {}
  set used 0.0
  foreach inst $insts {
    set cell_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {[llength $line] && $used + $cell_width > $width} {
      lappend lines $line
      set line {}
      set used 0.0
    }
    lappend line $inst
    set used [expr {$used + $cell_width}]
  }
  lappend lines $line
  set bottom [expr {$y - [llength $lines] * $row_height / 2}]
  foreach line $lines {
    set row_y [expr {round($bottom * $dbu)}]
    set orient R0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        set row_y [$box yMin]
        set orient [$row getOrient]
        break
      }
    }
    set line_width [tcl::mathop::+ {*}[lmap inst $line {expr {double([[$inst getMaster] getWidth]) / $dbu}}]]
    set left [expr {round(($x - $line_width / 2) * $dbu)}]
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    set bottom [expr {$bottom + $row_height}]
  }
}

# cells: master and count pairs for one group; tile, reach and margin in um,
# the groups laid out for the reach less the margin; the flops' clock pins join
# clock_net.
proc add_spare_groups {cells tie_cell tile reach margin clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area [$block getCoreArea]
  set core [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {expr {double($value) / $dbu}}]
  set keepouts [spare_keepouts 2.0]
  set places [lmap place [logic_places] {outside_macros $place [spare_keepouts 0.0]}]
  set anchors {}
  set far $places
  for {set round 0} {$round < 4 && [llength $far]} {incr round} {
    foreach mean [tile_means $far $tile] {
      lappend anchors [spare_anchor {*}$mean $keepouts $core]
    }
    set far [out_of_reach $places $anchors [expr {$reach - $margin}]]
  }
  if {[llength $far]} {
    error "[llength $far] logic cells lie over $reach um from a spare group, such as at [lindex $far 0]"
  }

  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    error "no clock net $clock_net for the spare flops"
  }
  set group 0
  set row_width 4.0                      ;# um, two or three rows a group
  foreach anchor [lsort -real -index 0 $anchors] {
    set prefix [format spare_%02d $group]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $low
    set insts [list $tie]
    set member 0
    foreach {cell count} $cells {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "no spare cell $cell in the kit"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master [format %s_%02d $prefix $member]]
        incr member
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock : $low}]
        }
        lappend insts $inst
      }
    }
    place_spare_group $insts {*}$anchor $row_width
    incr group
  }
  global_connect

  set count 0
  set area 0.0
  foreach inst [spare_instances] {
    incr count
    set area [expr {$area + [master_area [$inst getMaster]]}]
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets spare_*_low]
  return [list $group $count $area]
}

# The spares are held in their legal places from detailed placement on.
proc lock_spares {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus LOCKED
  }
}

# Once the tree stands, the spare flops are held like the rest.
proc hold_spares {} {
  set_dont_touch [get_cells [lmap inst [spare_instances] {$inst getName}]]
}

# CORNERS
# Each corner gets the cell and macro libraries of the set-up plus the block
# views in block_libs, a dict of corner to files.
proc read_corner_libraries {corners {block_libs {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set files [set ::tech_libs_$corner]
    if {[dict exists $block_libs $corner]} {
      lappend files {*}[dict get $block_libs $corner]
    }
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

# Once the tree stands, the port budgets count from the registers' mean clock
# arrival, which the constraints look up only with this flag set.
proc read_built_constraints {sdc {keep_driving_cells 1}} {
  set ::clock_tree_built 1
  read_constraints $sdc $keep_driving_cells
  set_propagated_clock [all_clocks]
}

# MACRO CLOCKS
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. The clock pins of the macros whose masters match the
# patterns are taken off before the tree is built, and returned as
# {instance pin net} triples.
proc detach_macro_clocks {patterns} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set wanted 1
      }
    }
    if {![$master isBlock] || !$wanted} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Each detached clock pin gets a buffer of its own, placed just off the macro
# edge in front of the pin. The buffer hangs on the tree the given number of
# levels above the nearest ungated leaf net, so the macro is clocked with the
# registers around it or, with more levels, a little ahead of them.
proc attach_macro_clocks {detached buffer_cell clearance {levels 1}} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [iterm_centre $iterm] x y
    set leaf ""
    set best_distance 1e30
    foreach net [leaf_clock_nets $root_name] {
      lassign [iterm_centre [net_driver $net]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set leaf $net
        set best_distance $distance
      }
    }
    if {$leaf eq ""} {
      error "no leaf of the $root_name tree for $inst_name/$pin_name"
    }
    set feed $leaf
    for {set level 0} {$level < $levels} {incr level} {
      set driver [[net_driver $feed] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set feed [[lindex [lmap other [$driver getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getNet]
    }

    lassign [box_of $inst] left bottom right top
    set x [expr {abs($x - $left) < abs($x - $right) ? $left - $clearance : $right + $clearance}]
    $iterm connect $feed
    set name [string map {/ _ [ _ ] _ \\ {} . _} $inst_name]_clock
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $inst_name/$pin_name] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts [format "macro clock: %s/%s fed from %s, %d levels above a leaf %.1f um away" $inst_name $pin_name \
      [$feed getName] $levels $best_distance]
  }
}

proc iterm_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Nets of the tree under the root net that drive register clock pins through
# buffers alone, with no clock gate on the way.
proc leaf_clock_nets {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set has_register 1
      } elseif {[string match BUF* [$master getName]]} {
        set output [lindex [lmap other [[$iterm getInst] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$has_register && [net_driver $net] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock pins of the registers whose outputs reach an SRAM's inputs.
proc sram_writers {name} {
  set clocks {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] && [llength [set pin [get_pins -quiet [get_full_name $cell]/CLK]]]} {
      dict set clocks [get_full_name $pin] 1
    }
  }
  return [dict keys $clocks]
}

# Nets above a leaf net that reach it through tree buffers alone.
proc branch_feeds {net levels} {
  set feeds {}
  while {[llength $feeds] < $levels} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend feeds $net
  }
  return $feeds
}

# ECO ON THE ROUTED DESIGN
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Worst setup and hold slack over the corners, and the count of slew,
# capacitance and fanout violations.
proc routed_misses {corners} {
  set worst {max 1e9 min 1e9}
  foreach corner $corners {
    foreach side {max min} {
      dict set worst $side [expr {min([dict get $worst $side], [worst_slack -$side -scene $corner])}]
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limits [regexp -all {VIOLATED} $text]
  return [list [dict get $worst max] [dict get $worst min] $limits]
}

# The nets that break a slew, capacitance or fanout limit are repaired alone.
# Left free, the repair also buffered 520 nets of the routed top that broke no
# limit, and their new wires cost 125 ps of setup.
proc repair_limit_nets {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set broken {}
  foreach {- pin} [regexp -all -inline -line {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
    foreach net [get_nets -of_objects [get_pins $pin]] {
      dict set broken [get_full_name $net] 1
    }
  }
  if {![dict size $broken]} {
    error "no net found for the limit violations in: $text"
  }
  # The spares' tie nets keep their own hold.
  set held [lmap net [get_nets *] {
    set name [get_full_name $net]
    expr {[dict exists $broken $name] || [string match spare_* $name] ? [continue] : $net}
  }]
  set_dont_touch $held
  repair_design
  unset_dont_touch $held
  puts "repair: [dict size $broken] nets over a limit repaired alone"
}

# Each net's pins with the master, place and orientation of their cells. A
# net whose entry differs after a repair has lost its wiring's fit.
proc net_pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

proc destroy_wires {net_names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Nets named in a router error, directly or by one of their pins.
proc nets_in_message {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $text] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The router can stop with DRT-1231, a pin without an access point, on nets
# that the repair did not touch. Their wires are destroyed too and the route
# is run again, which has routed such a patch clean before.
proc eco_detailed_route {stage route_args} {
  for {set attempt 1} {[catch {detailed_route -output_drc [file join $::env(LAYOUT_DIR) $stage.drc] {*}$route_args} \
      message]} {incr attempt} {
    set nets [nets_in_message $message]
    if {$attempt == 3 || ![llength $nets] || ![regexp {1231|access point} $message]} {
      error $message
    }
    puts "$stage: router stopped on [llength $nets] nets, [lindex $nets 0] first, which lose their wires: $message"
    destroy_wires $nets
  }
  return [finish_routing]
}

# The routed database is extracted and timed at the corners, and repaired
# only where it misses. Only new and resized cells move in the legalisation,
# the nets whose pins changed or moved lose their wires, and global routing
# then detailed routing lay them again.
proc routed_eco {stage corners spef {route_args {}}} {
  # The database is saved ahead of every extraction, which drops the
  # router's patches.
  save_stage $stage

  # The repair reads openroad's extraction of the routed layout, made as
  # sign-off's is. The router's own gave a 160 um trunk wire of the top 13 ps
  # less delay, and a hold miss went through.
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  report_stage_timing $stage-before $corners
  # The design is repaired where it is short of the detailed-route margins,
  # which leave room for the flat timing of the levels together.
  lassign [routed_misses $corners] setup hold limits
  puts [format "%s: worst setup %.1f ps, hold %.1f ps, %d limit violations on the routed design" $stage $setup $hold \
    $limits]
  if {$setup >= $::tech_setup_margin(route) && $hold >= $::tech_hold_margin(route) && $limits == 0} {
    return
  }

  # REPAIR
  set before [net_pin_places]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$limits > 0} {
    repair_limit_nets
  }
  repair_timing -setup -setup_margin $::tech_setup_margin(route)
  repair_timing -hold -setup_margin $::tech_setup_margin(route) -hold_margin $::tech_hold_margin(route)

  # LEGALISATION
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  set touched {}
  dict for {name pins} [net_pin_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}]
  puts "$stage: $added cells more, [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
  global_route -end_incremental
  set markers [eco_detailed_route $stage $route_args]
  puts "$stage: $markers router violations"
  puts "$stage: [count_wiring_faults] wiring faults"
  puts "$stage: [check_antennas] antenna violations"
  tech_check_slvt

  save_stage $stage
  extract_routed
  lassign [routed_misses $corners] setup hold limits
  puts [format "%s: worst setup %.1f ps, hold %.1f ps, %d limit violations after repair" $stage $setup $hold $limits]
}

# REPORTS
# Figures of a stage go on lines that begin with its name.
proc report_stage_timing {stage corners} {
  foreach corner $corners {
    set figures {}
    foreach side {max min} {
      lappend figures [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]
    }
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner {*}$figures]
  }
}

# Rising clock arrival at each corner, for each clock: early and late at the
# level's own edge-triggered registers, late at the clock pins of its macros
# and hardened blocks, whose registers come later by their own trees, and the
# mean of early and late at the registers, from which the port budgets count.
proc report_stage_clocks {stage corners} {
  foreach corner $corners {
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      set name [get_name $clock]
      set early {}
      set late {}
      set macros {}
      foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp "\\($name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> pin_early pin_late]} {
          error "no rising arrival of $name at [get_full_name $pin] in: $text"
        }
        if {[get_property [$pin instance] is_macro]} {
          lappend macros $pin_late
        } else {
          lappend early $pin_early
          lappend late $pin_late
        }
      }
      if {[llength $late]} {
        puts [format "%s: %s %s registers early %.1f to %.1f ps, late %.1f to %.1f ps, late mean %.1f ps" \
          $stage $corner $name {*}[min_max $early] {*}[min_max $late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
      }
      if {[llength $macros]} {
        puts [format "%s: %s %s macro and block clock pins late %.1f to %.1f ps" $stage $corner $name {*}[min_max $macros]]
      }
      puts [format "%s: %s %s port budgets count from %.1f ps, the registers' mean of early and late" $stage $corner \
        $name [mean_clock_arrival $name $corner]]
    }
  }
}

proc min_max {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Global routing with its log kept, and one line of usage and overflow.
proc global_route_reported {stage args} {
  with_output_to_variable text {global_route -verbose {*}$args}
  puts $text
  if {[regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)} $text -> usage horizontal vertical overflow]} {
    puts "$stage: global routes use $usage% of the tracks, overflow $overflow (H $horizontal, V $vertical)"
  } else {
    puts "$stage: global routes finished"
  }
}

# Logic cells, clock and repair buffers and spares included, without taps and
# fill.
proc report_stage_cells {stage} {
  set count 0
  set area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr count
      set area [expr {$area + [master_area $master]}]
      if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + [master_area $master]}]
      }
    }
  }
  puts [format "%s: %d cells, %.1f um2, of them %d spare cells, %.1f um2" $stage $count $area $spares $spare_area]
}
