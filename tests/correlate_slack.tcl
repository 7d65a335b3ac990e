source [file join [file dirname [info script]] timing_common.tcl]

set level [need_env SLACK_LEVEL]
set limit 30.0                           ;# ps, mean absolute difference
set max_missing 0.05                     ;# share of the endpoints that may be gone from the final netlist
read_tech_file [need_env SLACK_TECH]

# POST-CTS SLACK
set source [open [need_file [need_env SLACK_CTS]]]
set after_cts {}
while {[gets $source line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line name slack clock
  if {![string is double -strict $slack]} {
    check_fail "cannot read the line '$line'"
  }
  dict set after_cts $name [list $slack $clock]
}
close $source
if {![dict size $after_cts]} {
  check_fail "no endpoint in [need_env SLACK_CTS]"
}

# FINAL LAYOUT
foreach lib [concat $tech_libs_slow [expr {[info exists ::env(SLACK_BLOCK_LIBS)] ? $::env(SLACK_BLOCK_LIBS) : ""}]] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [need_env SLACK_NETLIST]]
link_design $level
read_spef [need_file [need_env SLACK_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [need_env SLACK_SDC]]
set_propagated_clock [all_clocks]

# An endpoint can end paths of several groups, and its slack is the least. Names are compared without the escapes
# that each tool writes differently.
set final {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
  set slack [get_property $end slack]
  if {![dict exists $final $name] || $slack < [dict get $final $name]} {
    dict set final $name $slack
  }
}

# TABLE
set lines {}
lappend lines "Post-CTS slack against extracted slack of the final layout, $level, worst [dict size $after_cts] endpoints after the clock tree"
lappend lines ""
lappend lines [format "%-60s %-9s %10s %10s %10s" endpoint clock "post-CTS" extracted difference]
set differences {}
set missing {}
dict for {name values} $after_cts {
  lassign $values slack clock
  if {![dict exists $final $name]} {
    lappend missing $name
    lappend lines [format "%-60s %-9s %10.1f %10s %10s" $name $clock $slack - -]
    continue
  }
  set extracted [dict get $final $name]
  lappend differences [expr {$extracted - $slack}]
  lappend lines [format "%-60s %-9s %10.1f %10.1f %+10.1f" $name $clock $slack $extracted [expr {$extracted - $slack}]]
}
set mean_abs [mean [lmap difference $differences {expr {abs($difference)}}]]

# The extracted slack of the same endpoints, in the form of the post-CTS list.
if {[info exists ::env(SLACK_EXTRACTED)]} {
  set extracted_lines [list "# endpoint slack_ps clock"]
  dict for {name values} $after_cts {
    if {[dict exists $final $name]} {
      lappend extracted_lines [format "%s %.2f %s" $name [dict get $final $name] [lindex $values 1]]
    }
  }
  write_lines $::env(SLACK_EXTRACTED) $extracted_lines
}
set summary {}
lappend summary [format "%-10s %10s %10s %14s %14s %8s %8s" level endpoints missing "mean |diff|" "mean diff" limit "WNS"]
lappend summary [format "%-10s %10d %10d %11.1f ps %+11.1f ps %5.1f ps %+8.1f" $level [llength $differences] \
  [llength $missing] $mean_abs [mean $differences] $limit [tcl::mathfunc::min {*}[dict values $final]]]
lappend summary "(difference is extracted minus post-CTS slack; WNS is the final layout's, extracted)"
write_lines [need_env SLACK_TABLE] [concat [lrange $lines 0 1] $summary [list ""] [lrange $lines 2 end]]
puts [join $summary "\n"]

set failures {}
if {[llength $missing] > $max_missing * [dict size $after_cts]} {
  lappend failures "[llength $missing] of the endpoints are gone from the final netlist, such as [lindex $missing 0]"
}
if {![llength $differences]} {
  check_fail "no endpoint of [need_env SLACK_CTS] is timed in the final layout"
}
if {$mean_abs > $limit} {
  lappend failures [format "mean absolute slack difference %.1f ps is over %.1f ps" $mean_abs $limit]
}
check_result "slack correlation $level" $failures
