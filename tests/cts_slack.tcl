source [file join [file dirname [info script]] timing_common.tcl]

set count 200                            ;# worst endpoints kept
read_tech_file [need_env CTS_TECH]
set_thread_count 4

# DESIGN
foreach lib [concat $tech_libs_slow [expr {[info exists ::env(CTS_BLOCK_LIBS)] ? $::env(CTS_BLOCK_LIBS) : ""}]] {
  read_liberty [need_file $lib]
}
read_db [need_file [need_env CTS_DB]]
set ::clock_tree_built 1
read_sdc [need_file [need_env CTS_SDC]]
source [need_file [need_env CTS_RC]]
set_propagated_clock [all_clocks]

# FLOW ESTIMATE
estimate_parasitics -placement

# WORST ENDPOINTS
set lines [list "# endpoint slack_ps clock"]
set seen {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  lappend lines [format "%s %.2f %s" $name [get_property $end slack] [get_name [get_property $end endpoint_clock]]]
  if {[dict size $seen] == $count} {
    break
  }
}
if {[dict size $seen] < $count} {
  check_fail "only [dict size $seen] timed endpoints after the clock tree"
}
write_lines [need_env CTS_OUT] $lines
puts "cts slack: worst [lindex $lines 1]"
