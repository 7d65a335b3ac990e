# TIMING VIEWS
# write_timing_model leaves out the arcs that run from one output of a cell to
# another (FAx1 CON to SN), which the timer and sign-off follow. A port whose
# worst path takes such an arc gets a check from a shorter path. Those ports
# are timed again here at every index of their check tables, and the tables in
# the written view are replaced.

# A path takes an output-to-output arc where two output pins of one instance
# follow each other.
proc takes_output_arc {path_end} {
  set last_cell ""
  set last_output 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cells [get_cells -quiet -of_objects $pin]
    set output [expr {[llength $cells] && [get_property $pin direction] eq "output"}]
    set cell [expr {[llength $cells] ? [get_full_name $cells] : ""}]
    if {$output && $last_output && $cell eq $last_cell} {
      return 1
    }
    set last_cell $cell
    set last_output $output
  }
  return 0
}

proc worst_port_path {check edge direction port} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  return [lindex [find_timing_paths -path_delay $check $option $port -group_path_count 1 -endpoint_path_count 1] 0]
}

# LIBERTY TEXT
# The end of the group whose opening brace is at or after start.
proc group_end {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced group at $start"
}

proc table_template {text name} {
  set start [string first "lu_table_template($name)" $text]
  if {$start < 0} {
    error "no template $name in the view"
  }
  set body [string range $text $start [group_end $text $start]]
  foreach axis {1 2} {
    if {![regexp "variable_$axis : (\\w+);" $body -> variable($axis)] ||
        ![regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
      error "template $name has no axis $axis"
    }
    set index($axis) [split [string map {" " ""} $values] ,]
  }
  if {$variable(1) ne "related_pin_transition" || $variable(2) ne "constrained_pin_transition"} {
    error "template $name is indexed by $variable(1) and $variable(2)"
  }
  return [list $index(1) $index(2)]
}

# {type edge template related first last} of each check table of a pin, where
# first and last enclose the table's values(...) statement.
proc pin_check_tables {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in the view"
  }
  set end [group_end $text $start]
  set tables {}
  set cursor $start
  while {[set timing [string first "timing()" $text $cursor]] >= 0 && $timing < $end} {
    set timing_end [group_end $text $timing]
    set body [string range $text $timing $timing_end]
    regexp {timing_type : (\w+);} $body -> type
    regexp {related_pin : "([^"]+)";} $body -> related
    if {$type ni {setup_rising hold_rising}} {
      error "pin $pin has a $type check, which is not timed here"
    }
    foreach edge {rise fall} {
      set table [string first "${edge}_constraint(" $text $timing]
      if {$table < 0 || $table > $timing_end} {
        error "pin $pin has no $edge table for $type"
      }
      regexp -start $table {_constraint\((\w+)\)} $text -> template
      set first [string first "values(" $text $table]
      set last [expr {[string first ");" $text $first] + 1}]
      lappend tables [list $type $edge $template $related $first $last]
    }
    set cursor $timing_end
  }
  return $tables
}

proc format_values {rows} {
  set lines [lmap row $rows {format {"%s"} [join [lmap value $row {format %.2f $value}] ,]}]
  return "values([join $lines ",\\\n "])"
}

# RE-TIMING
# The session is left with no clock uncertainty and with checks measured from
# the port's own arrival, as write_timing_model measures them.
proc repair_view_checks {view clock_ports} {
  set source [open $view]
  set text [read $source]
  close $source

  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    foreach port $clock_ports {
      if {$port in [get_full_name [get_property $clock sources]]} {
        set period($port) [get_property $clock period]
      }
    }
  }
  foreach port $clock_ports {
    if {![info exists period($port)]} {
      error "no clock is defined on port $port"
    }
  }

  # Ports whose worst path takes an output-to-output arc at a corner of the
  # slew range, probed with every data port at the same slew.
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
    }
  }
  set probes {{0 0} {0 300} {300 0} {300 300}}
  set affected {}
  foreach probe $probes {
    lassign $probe clock_slew data_slew
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_input_transition $data_slew $inputs
    foreach port [concat $inputs $outputs] {
      set direction [get_property $port direction]
      foreach check {max min} {
        foreach edge {rise fall} {
          set path_end [worst_port_path $check $edge $direction $port]
          if {$path_end ne "" && [takes_output_arc $path_end]} {
            if {$direction eq "output"} {
              error "output [get_full_name $port] is reached through an output-to-output arc, which is not timed here"
            }
            dict set affected [get_full_name $port] 1
          }
        }
      }
    }
  }

  # Every check table of an affected port, at each index.
  set changes {}
  foreach name [dict keys $affected] {
    set port [get_ports $name]
    foreach table [pin_check_tables $text $name] {
      lassign $table type edge template related
      if {$related ni $clock_ports} {
        error "pin $name is checked against $related, which is not a clock port"
      }
      lassign [table_template $text $template] clock_index data_index
      set check [dict get {setup_rising max hold_rising min} $type]
      set rows {}
      foreach clock_slew $clock_index {
        set_input_transition $clock_slew [get_ports $related]
        set row {}
        foreach data_slew $data_index {
          set_input_transition $data_slew $port
          set path_end [worst_port_path $check $edge input $port]
          set slack [get_property $path_end slack]
          set launch [get_property [lindex [get_property $path_end points] 0] arrival]
          if {$check eq "max"} {
            lappend row [expr {$period($related) - $launch - $slack}]
          } else {
            lappend row [expr {$launch - $slack}]
          }
        }
        lappend rows $row
      }
      dict set changes $name $type $edge $rows
    }
  }

  # Tables are replaced from the end of the file backwards, so that the
  # positions found before stay valid.
  set edits {}
  dict for {name types} $changes {
    foreach table [pin_check_tables $text $name] {
      lassign $table type edge template related first last
      lappend edits [list $first $last [dict get $types $type $edge] $name $type $edge]
    }
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last rows name type edge
    set old [string range $text $first $last]
    set old_values [lmap value [regexp -all -inline {[-\d.]+} [string range $old 7 end]] {expr {$value}}]
    set new_values [concat {*}$rows]
    set shift 0.0
    foreach old_value $old_values new_value $new_values {
      if {abs($new_value - $old_value) > abs($shift)} {
        set shift [expr {$new_value - $old_value}]
      }
    }
    puts [format "views: %s %s %s re-timed, largest change %+.2f ps" $name $type $edge $shift]
    set text [string replace $text $first $last [format_values $rows]]
  }
  set sink [open $view w]
  puts -nonewline $sink $text
  close $sink
  puts "views: [dict size $affected] ports with output-to-output arcs re-timed in $view"
}
