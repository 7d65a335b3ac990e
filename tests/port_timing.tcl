source [file join [file dirname [info script]] timing_common.tcl]

set corner [need_env PORT_CORNER]
set netlist [need_file [need_env PORT_NETLIST]]
set sdc [need_file [need_env PORT_SDC]]
set table [need_env PORT_TABLE]
read_tech_file [need_env PORT_TECH]
if {![info exists tech_libs_$corner]} {
  check_fail "the set-up has no $corner libraries"
}

# The partition's ports with their direction and bus range, from its netlist.
proc netlist_ports {path module} {
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp -indices -line "^module $module\\s*\\(" $text found]} {
    check_fail "no module $module in $path"
  }
  set body [string range $text [lindex $found 1] end]
  set body [string range $body 0 [string first "\nendmodule" $body]]
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $body] {
    lappend ports [list $direction $range $name]
  }
  if {![llength $ports]} {
    check_fail "module $module in $path declares no port"
  }
  return $ports
}

# DESIGN
# The flat side links the partition's netlist with its SPEF. The model side
# links a wrapper that holds one instance of the timing view, with the same
# port names, so that both read the same constraints.
foreach lib [set tech_libs_$corner] {
  read_liberty $lib
}
set partition [need_env PORT_PARTITION]
if {[info exists ::env(PORT_VIEW)] && $::env(PORT_VIEW) ne ""} {
  set side model
  read_liberty [need_file $::env(PORT_VIEW)]
  set ports [netlist_ports $netlist $partition]
  set names [lmap port $ports {lindex $port 2}]
  set lines [list "module ${partition}_view ([join $names {, }]);"]
  foreach port $ports {
    lassign $port direction range name
    lappend lines "  $direction $range $name;"
  }
  lappend lines "  $partition u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);" endmodule
  set wrapper [file rootname $table]_view.v
  write_lines $wrapper $lines
  read_verilog $wrapper
  link_design ${partition}_view
  if {[get_property [get_cells u_view] is_hierarchical]} {
    check_fail "the wrapper's instance is not linked to the timing view"
  }
} else {
  set side flat
  read_verilog $netlist
  link_design $partition
  read_spef [need_file [need_env PORT_SPEF]]
}

# CONSTRAINTS
# The flow's constraints are read before the clock is propagated, so that
# every port delay counts from the clock edge at the clock port in both
# sessions. Slack then differs between the sides only by the arcs.
read_sdc $sdc
set_propagated_clock [all_clocks]

# PORTS
proc worst_path {check args} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $ends 0]
}

# The SRAMs have a typical view alone, so a path through one is an estimate
# at the other corners. The timer does not mark them as macros, so they are
# known by the masters of the set-up's macro list.
set srams [lmap lef $tech_macro_lefs {file rootname [file tail $lef]}]
proc through_sram {path_end} {
  foreach point [get_property $path_end points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells] && [get_property $cells ref_name] in $::srams} {
      return 1
    }
  }
  return 0
}

set clock_ports [get_full_name [get_property [all_clocks] sources]]
set lines [list "# port direction setup_slack hold_slack sram ($side, corner $corner, $sdc)"]
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures {}
  set sram 0
  foreach check {max min} {
    set path_end [worst_path $check $option $port]
    if {$path_end eq ""} {
      lappend figures -
      continue
    }
    lappend figures [format %.2f [get_property $path_end slack]]
    if {$side eq "flat"} {
      set sram [expr {$sram || [through_sram $path_end]}]
    }
    incr timed
  }
  lappend lines [format "%s %s %s %s %d" $name $direction {*}$figures $sram]
}
if {!$timed} {
  check_fail "no timed path at any port"
}
write_lines $table $lines
puts "port timing: [expr {[llength $lines] - 1}] ports of the $side side at $corner written to $table"
