source [file join [file dirname [info script]] timing_common.tcl]

set table [need_env USAGE_TABLE]
read_db [need_file [need_env USAGE_DB]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# GCELL GRID
# The global router leaves each gcell's capacity and usage per layer in the database. Its usage counts the tracks
# that blockages and the layer adjustment take as well as those of the routes.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  check_fail "[need_env USAGE_DB] has no gcell grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
if {$columns < 2 || $rows < 2} {
  check_fail "the gcell grid is $columns by $rows"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]]} {
    lappend layers [$layer getName]
  }
}

set used_gcells 0
foreach name $layers {
  set layer [$tech findLayer $name]
  set ratios {}
  set free {}
  set capacities {}
  for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0} {
        lappend ratios [expr {double($usage) / $capacity}]
        incr used_gcells
      } else {
        lappend ratios -1
      }
      lappend free [expr {int($capacity - $usage)}]
      lappend capacities $capacity
    }
  }
  set ratio($name) $ratios
  set free_tracks($name) $free
  set capacity_of($name) $capacities
}
if {!$used_gcells} {
  check_fail "no gcell of the grid has routing capacity"
}

# GUIDES
# Each guide is a box of whole gcells on one layer. A net counts once in a gcell however many of its guides cover it.
proc guide_cells {guide} {
  global grid columns rows
  set box [$guide getBox]
  set x0 [$grid getXIdx [$box xMin]]
  set x1 [$grid getXIdx [expr {[$box xMax] - 1}]]
  set y0 [$grid getYIdx [$box yMin]]
  set y1 [$grid getYIdx [expr {[$box yMax] - 1}]]
  set cells {}
  for {set y $y0} {$y <= $y1 && $y < $rows} {incr y} {
    for {set x $x0} {$x <= $x1 && $x < $columns} {incr x} {
      lappend cells [expr {$y * $columns + $x}]
    }
  }
  return $cells
}

set net_cells {}
array set guide_nets {}
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells {}
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    foreach cell [guide_cells $guide] {
      dict set cells $name $cell 1
    }
  }
  if {![dict size $cells]} {
    continue
  }
  incr guided
  dict for {name on_layer} $cells {
    foreach cell [dict keys $on_layer] {
      incr guide_nets($name,$cell)
    }
  }
  dict set net_cells [string map {\\ {}} [$net getName]] $cells
}
if {!$guided} {
  check_fail "no net in [need_env USAGE_DB] has global-route guides"
}

# NET TABLE
# For each layer: gcells that the guides cross, those with capacity, and over those the sums of usage over capacity,
# of free tracks, of other nets' guides over capacity, and of usage over capacity on the layers below and above.
set pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]
set lines [list "# net, on each of $layers: gcells with_capacity usage_ratio free_tracks guide_density below_ratio above_ratio (sums); gcell $pitch um"]
dict for {net cells} $net_cells {
  set fields [list $net]
  foreach name $layers index [lsearch -all $layers *] {
    if {![dict exists $cells $name]} {
      lappend fields 0 0 0 0 0 0 0
      continue
    }
    set below [expr {$index > 0 ? [lindex $layers $index-1] : ""}]
    set above [expr {$index < [llength $layers] - 1 ? [lindex $layers $index+1] : ""}]
    set count 0
    set with_capacity 0
    set ratio_sum 0.0
    set free_sum 0
    set density_sum 0.0
    set below_sum 0.0
    set above_sum 0.0
    foreach cell [dict keys [dict get $cells $name]] {
      incr count
      set value [lindex $ratio($name) $cell]
      if {$value < 0} {
        continue
      }
      incr with_capacity
      set ratio_sum [expr {$ratio_sum + $value}]
      incr free_sum [lindex $free_tracks($name) $cell]
      set others [expr {$guide_nets($name,$cell) - 1}]
      set density_sum [expr {$density_sum + double($others) / [lindex $capacity_of($name) $cell]}]
      foreach side {below above} {
        set other [set $side]
        if {$other ne "" && [lindex $ratio($other) $cell] >= 0} {
          set ${side}_sum [expr {[set ${side}_sum] + [lindex $ratio($other) $cell]}]
        }
      }
    }
    lappend fields $count $with_capacity [format %.4f $ratio_sum] $free_sum [format %.4f $density_sum] \
      [format %.4f $below_sum] [format %.4f $above_sum]
  }
  lappend lines [join $fields " "]
}
write_lines $table $lines
puts "usage: $guided nets with guides on a $columns by $rows gcell grid of $pitch um"
