source [file join [file dirname [info script]] timing_common.tcl]

# Rows of a table are "group count min mean max spread cell wire stages", the group holding a slash.
proc table_rows {path} {
  set source [open [need_file $path]]
  set rows {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(\S+/\S+)\s+(\d+(\s+-?[\d.]+){7})$} $line -> group values]} {
      dict set rows $group $values
    }
  }
  close $source
  if {![dict size $rows]} {
    check_fail "no table rows in $path"
  }
  return $rows
}

# FF OVER SS
if {[info exists env(TREES_MODE)] && $env(TREES_MODE) eq "ratio"} {
  set slow [table_rows [need_env TREES_SLOW]]
  set fast [table_rows [need_env TREES_FAST]]
  set lines [list "FF over SS of the mean insertion and of its cell and wire parts" ""]
  lappend lines [format "%-24s %7s %10s %10s %10s %8s %8s %8s" group count "SS (ps)" "FF (ps)" insertion cell wire \
    "wire SS"]
  set failures {}
  dict for {group values} $slow {
    if {![dict exists $fast $group]} {
      lappend failures "$group is missing from the FF table"
      continue
    }
    lassign $values count - slow_mean - - slow_cell slow_wire
    lassign [dict get $fast $group] - - fast_mean - - fast_cell fast_wire
    set ratios {}
    foreach numerator [list $fast_mean $fast_cell $fast_wire] denominator [list $slow_mean $slow_cell $slow_wire] {
      lappend ratios [expr {$denominator > 0 ? [format %.3f [expr {$numerator / $denominator}]] : "-"}]
    }
    lappend lines [format "%-24s %7d %10.1f %10.1f %10s %8s %8s %7.0f%%" $group $count $slow_mean $fast_mean \
      {*}$ratios [expr {$slow_mean > 0 ? 100.0 * $slow_wire / $slow_mean : 0}]]
  }
  lappend lines "(wire SS is the wire share of the mean insertion at SS)"
  write_lines [need_env TREES_REPORT] $lines
  puts [join $lines "\n"]
  check_result "clock tree ratios" $failures
  exit 0
}

# DESIGN
set corner [need_env TREES_CORNER]
set report [need_env TREES_REPORT]
set sdc [need_file [need_env TREES_SDC]]
set partition [need_env TREES_PARTITION]
set copies [read_flat_design $corner [need_env TREES_TECH] [need_env TREES_TOP] $partition \
  [need_env TREES_TOP_NETLIST] [need_env TREES_PART_NETLIST] [need_env TREES_TOP_SPEF] [need_env TREES_PART_SPEF]]
set unloaded [unannotated_drivers]
set copy_names [lmap copy $copies {get_full_name $copy}]
set exempt_pins {clk rst_n scan_*}       ;# partition pins with no functional budget
set port_trees {clk_reg register}        ;# tree of the gates that hang on the port itself

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK PATHS
# Each clock network pin maps to {arrival wire cells tree entry}: the late rising arrival, its part on nets, the cells
# passed since the clock port, the local tree of the last cell named after one, and {arrival wire cells name} at the
# first pin inside a partition copy. The copy's own clock pin is hierarchical and has no arrival, so the input of the
# copy's root buffer stands for it.
set tree_pattern "^(?:[join [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] |])_(\[a-z0-9\]+(?:_\[a-z\]+)?)_(?:feed|tap|level|driver|pad)"
set paths {}

proc copy_of {name} {
  set prefix [lindex [split $name /] 0]
  expr {$prefix in $::copy_names && [string first / $name] > 0 ? $prefix : ""}
}

proc net_driver {pin} {
  set connected [$pin connected_pin_iterator]
  set driver ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver]} {
      set driver $other
    }
  }
  $connected finish
  if {$driver eq ""} {
    check_fail "no driver on the clock net of [get_full_name $pin]"
  }
  return $driver
}

proc clock_path {pin} {
  global paths port_trees tree_pattern
  set name [get_full_name $pin]
  if {[dict exists $paths $name]} {
    return [dict get $paths $name]
  }
  if {[$pin is_top_level_port]} {
    set path [list 0.0 0.0 0 [expr {[dict exists $port_trees $name] ? [dict get $port_trees $name] : $name}] {}]
  } elseif {[$pin is_driver]} {
    set cell [$pin instance]
    set input {}
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $candidate clocks]]} {
        lappend input $candidate
      }
    }
    if {[llength $input] != 1} {
      check_fail "[get_full_name $cell] has [llength $input] clock inputs"
    }
    lassign [clock_path $input] - wire cells tree entry
    regexp $tree_pattern [get_full_name $cell] -> tree
    set path [list [get_property $pin arrival_max_rise] $wire [incr cells] $tree $entry]
  } else {
    set driver [net_driver $pin]
    lassign [clock_path $driver] start wire cells tree entry
    set arrival [get_property $pin arrival_max_rise]
    set wire [expr {$wire + $arrival - $start}]
    if {![llength $entry] && [copy_of $name] ne ""} {
      set entry [list $arrival $wire $cells $name]
    }
    set path [list $arrival $wire $cells $tree $entry]
  }
  dict set paths $name $path
  return $path
}

# REGISTERS
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $name
  clock_path $pin
}
set group_of {}
set entries {}
dict for {cell name} $clock_pins {
  lassign [dict get $paths $name] - - - tree entry
  set copy [copy_of $name]
  if {$copy eq ""} {
    dict lappend group_of tree/$tree $name
  } else {
    if {![llength $entry]} {
      check_fail "the clock path of $name does not enter $copy"
    }
    dict lappend group_of $copy/all $name
    dict set entries $copy [lindex $entry 3] $entry
  }
}

# BOUNDARY REGISTERS
# Registers reached from a copy's pins with no register between, on either side of the pins.
proc register_pins {pins} {
  set found {}
  foreach pin $pins {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] && [dict exists $::clock_pins [get_full_name $cells]]} {
      dict set found [dict get $::clock_pins [get_full_name $cells]] 1
    }
  }
  return [dict keys $found]
}

set boundary_top {}

foreach copy $copy_names {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $copy/*] {
    if {[lsearch -glob $exempt_pins [$pin port_name]] >= 0} {
      continue
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found [register_pins [concat \
    [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] \
    [get_fanin -to $inputs -startpoints_only -trace_arcs enabled] \
    [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -trace_arcs enabled]]]
  foreach name $found {
    set owner [copy_of $name]
    if {$owner eq $copy} {
      dict lappend group_of $copy/port $name
    } elseif {$owner eq ""} {
      dict set boundary_top $name 1
    }
  }
}
foreach name [dict keys $boundary_top] {
  dict lappend group_of boundary/[lindex [dict get $paths $name] 3] $name
}

# BOUNDARY PAIRS
# The worst path to each endpoint through a copy's pins, taken as flat timing takes them.
set boundary [get_pins -of_objects $copies]
set pairs {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_name [get_property $end startpoint_clock]] ne [get_name [get_property $end endpoint_clock]]} {
      continue
    }
    set launch [lindex [register_pins [list [get_property $end startpoint]]] 0]
    set capture [lindex [register_pins [list [get_property $end endpoint]]] 0]
    if {$launch ne "" && $capture ne "" && [copy_of $launch] ne [copy_of $capture]} {
      dict set pairs [list $launch $capture] 1
    }
  }
}
if {![dict size $pairs]} {
  check_fail "no register pair found across a partition boundary"
}

set worst {}
foreach pair [dict keys $pairs] {
  lassign $pair launch capture
  lassign [dict get $paths $launch] launch_at - - launch_tree
  lassign [dict get $paths $capture] capture_at - - capture_tree
  if {[copy_of $launch] eq ""} {
    set key "$launch_tree in"
  } elseif {[copy_of $capture] eq ""} {
    set key "$capture_tree out"
  } else {
    set key "partition across"
  }
  set skew [expr {$capture_at - $launch_at}]
  dict incr counts $key
  if {![dict exists $worst $key] || abs($skew) > abs([lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $skew $launch $capture]
  }
}

# REPORT
proc row {group values} {
  set insertions [lmap value $values {lindex $value 0}]
  set min [tcl::mathfunc::min {*}$insertions]
  set max [tcl::mathfunc::max {*}$insertions]
  format "%-24s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.2f" $group [llength $values] $min [mean $insertions] $max \
    [expr {$max - $min}] {*}[lmap index {1 2 3} {mean [lmap value $values {lindex $value $index}]}]
}

# {insertion cell wire stages} of each register, counted from the port or from the copy's clock pin.
proc register_values {names from_pin} {
  lmap name $names {
    lassign [dict get $::paths $name] arrival wire cells - entry
    if {$from_pin} {
      lassign $entry entry_arrival entry_wire entry_cells
      set arrival [expr {$arrival - $entry_arrival}]
      set wire [expr {$wire - $entry_wire}]
      set cells [expr {$cells - $entry_cells}]
    }
    list $arrival [expr {$arrival - $wire}] $wire $cells
  }
}

set lines {}
lappend lines "Clock trees of [need_env TREES_TOP] with [llength $copies] copies of $partition, corner $corner, $sdc"
lappend lines ""
lappend lines "Late rising arrivals from the clock port in ps, with the mean split into cell and wire delay"
lappend lines [format "%-24s %7s %8s %8s %8s %8s %8s %8s %7s" group count min mean max spread cell wire stages]
set failures {}
foreach copy $copy_names {
  if {![dict exists $entries $copy]} {
    lappend failures "no register of $copy has a clock path"
    continue
  }
  lappend lines [row trunk/$copy [lmap entry [dict values [dict get $entries $copy]] {
    lassign $entry arrival wire cells
    list $arrival [expr {$arrival - $wire}] $wire $cells
  }]]
}
set groups [lsort [dict keys $group_of]]
foreach kind {tree boundary} {
  foreach group [lsearch -all -inline -glob $groups $kind/*] {
    lappend lines [row $group [register_values [dict get $group_of $group] 0]]
  }
}
foreach copy $copy_names {
  foreach kind {port all} {
    if {![dict exists $group_of $copy/$kind]} {
      lappend failures "$copy has no $kind registers"
      continue
    }
    lappend lines [row $copy/$kind [register_values [dict get $group_of $copy/$kind] 0]]
    lappend lines [row $copy/$kind.pin [register_values [dict get $group_of $copy/$kind] 1]]
  }
}
lappend lines "(a trunk row ends at the input of the copy's root buffer, and the port's drive cell counts as wire;"
lappend lines " a .pin row counts from there)"
lappend lines ""
lappend lines "Unloaded drivers without parasitics: $unloaded"

# Every local tree named in the top's cells must clock some registers.
set trees [dict values $port_trees]
foreach cell [get_cells *] {
  if {[regexp $tree_pattern [get_full_name $cell] -> tree]} {
    lappend trees $tree
  }
}
foreach tree [lsort -unique $trees] {
  if {![dict exists $group_of tree/$tree]} {
    lappend failures "no register on the $tree tree"
  }
}

lappend lines ""
lappend lines "Boundary register pairs by the top's tree, capture minus launch (ps)"
lappend lines [format "%-10s %-7s %6s %8s  %s" tree way pairs worst "launch -> capture"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] skew launch capture
  lappend lines [format "%-10s %-7s %6d %+8.1f  %s -> %s" {*}$key [dict get $counts $key] $skew $launch $capture]
}

write_lines $report $lines
puts [join $lines "\n"]
puts "report: $report"
check_result "clock trees $corner" $failures
