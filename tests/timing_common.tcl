# RESULTS
proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc check_result {name failures} {
  if {[llength $failures]} {
    foreach failure $failures {
      puts "  $failure"
    }
    puts "$name: FAIL"
    exit 1
  }
  puts "$name: PASS"
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    check_fail "cannot read $path"
  }
  return $path
}

# TECHNOLOGY SET-UP
# Only the plain settings are taken. The rest of the set-up wants a linked design in the router.
proc read_tech_file {path} {
  set source [open [need_file $path]]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set tech_\w+ } $line]} {
      uplevel #0 $line
    }
  }
  close $source
}

# FLAT DESIGN
# The top linked to the partition's netlist, the top's SPEF and one copy of the partition's SPEF for each instance.
# Returns the partition instances.
proc read_flat_design {corner tech top partition top_netlist part_netlist top_spef part_spef} {
  read_tech_file $tech
  if {![info exists ::tech_libs_$corner]} {
    check_fail "the set-up has no $corner libraries"
  }
  foreach lib [set ::tech_libs_$corner] {
    read_liberty $lib
  }
  read_verilog [need_file $part_netlist]
  read_verilog [need_file $top_netlist]
  link_design $top

  set copies [get_cells * -filter "ref_name == $partition"]
  if {![llength $copies]} {
    check_fail "no instance of $partition in the top's netlist"
  }
  foreach copy $copies {
    if {![llength [get_cells [get_full_name $copy]/*]]} {
      check_fail "[get_full_name $copy] is not linked to the partition's netlist"
    }
  }

  read_spef [need_file $top_spef]
  foreach copy $copies {
    read_spef -path [get_full_name $copy] [need_file $part_spef]
  }
  return $copies
}

# A driver without parasitics, or with parasitics on only part of its net, must have no load, or a file did not
# match its netlist. Returns the number of unloaded drivers without parasitics.
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set missed {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend missed $name
      continue
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {$loads} {
      lappend missed $name
    } else {
      incr unloaded
    }
  }
  if {[llength $missed]} {
    check_fail "[llength $missed] loaded drivers have no parasitics, such as [lindex $missed 0]"
  }
  return $unloaded
}

# Via resistances of the set-up's wire RC file, in ohms.
proc tech_via_ohms {rc_file} {
  set source [open [need_file $rc_file]]
  set text [read $source]
  close $source
  set vias {}
  foreach {all via kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    dict set vias $via [expr {1000.0 * $kohm}]
  }
  if {![dict size $vias]} {
    check_fail "no via resistance in $rc_file"
  }
  return $vias
}

# SPEF
# {net {capacitance_ff resistance_ohm}} of every net, with names as the file gives them but without escapes.
proc read_spef_totals {path} {
  set source [open [need_file $path]]
  fconfigure $source -buffersize 1048576
  set names {}
  set nets {}
  set cap_scale ""
  set res_scale ""
  set net ""
  set in_res 0
  while {[gets $source line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set word [lindex [split $line] 0]
      switch -- $word {
        *C_UNIT {
          lassign $line - value unit
          set cap_scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
        }
        *R_UNIT {
          lassign $line - value unit
          set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
        }
        *D_NET {
          lassign $line - net total
          if {[dict exists $names $net]} {
            set net [dict get $names $net]
          }
          set net [string map {\\ {}} $net]
          dict set nets $net [list [expr {$total * $cap_scale}] 0.0]
          set resistance 0.0
          set in_res 0
        }
        *RES {
          set in_res 1
          continue
        }
        *END {
          if {$net ne ""} {
            dict set nets $net [list [lindex [dict get $nets $net] 0] [expr {$resistance * $res_scale}]]
          }
          set net ""
          set in_res 0
        }
        default {
          if {$net eq "" && [regexp {^\*[0-9]+$} $word]} {
            dict set names $word [lindex $line 1]
          }
          set in_res 0
        }
      }
      continue
    }
    if {$in_res} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 4} {
        set resistance [expr {$resistance + [lindex $fields 3]}]
      }
    }
  }
  close $source
  if {$cap_scale eq "" || $res_scale eq "" || ![dict size $nets]} {
    check_fail "$path holds no parasitics"
  }
  return $nets
}

# NUMBERS
proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc write_lines {path lines} {
  file mkdir [file dirname $path]
  set sink [open $path w]
  puts $sink [join $lines "\n"]
  close $sink
}
