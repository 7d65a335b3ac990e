source [file join [file dirname [info script]] timing_common.tcl]

set corner [need_env FLAT_CORNER]
set report [need_env FLAT_REPORT]
set sdc [need_file [need_env FLAT_SDC]]
set skew_limit 30.0                      ;# ps, boundary registers on either side
set path_count 10                        ;# worst crossing paths kept in the report
set copies [read_flat_design $corner [need_env FLAT_TECH] [need_env FLAT_TOP] [need_env FLAT_PARTITION] \
  [need_env FLAT_TOP_NETLIST] [need_env FLAT_PART_NETLIST] [need_env FLAT_TOP_SPEF] [need_env FLAT_PART_SPEF]]
set partition [need_env FLAT_PARTITION]
set unloaded [unannotated_drivers]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# CROSSING PATHS
# Paths through any pin of a partition copy, the worst one to each endpoint. A search frees the path ends of the one
# before, so each is read into a list at once.
set boundary [get_pins -of_objects $copies]
set crossing {}
foreach side {max min} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack] \
      [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
  }
  if {![llength $ends]} {
    check_fail "no timed path crosses a partition boundary ($side)"
  }
  dict set crossing $side $ends
}

# BOUNDARY CLOCK ARRIVALS
# A register pair counts when both are edge-triggered flops on one clock. Clock gates, SRAMs and ports on a
# crossing path are left out, since they have no register on the far side to compare with.
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
proc clock_pin {pin} {
  global clock_pin_of
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} {
    return ""
  }
  set name [get_full_name $cells]
  return [expr {[dict exists $clock_pin_of $name] ? [dict get $clock_pin_of $name] : ""}]
}
proc inside_copy {pin} {
  global copies
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[string match "[get_full_name $copy]/*" $name]} {
      return [get_full_name $copy]
    }
  }
  return ""
}

set pairs {}
dict for {side ends} $crossing {
  foreach end $ends {
    lassign $end start finish slack start_clock finish_clock
    if {$start_clock ne $finish_clock} {
      continue
    }
    set launch [clock_pin $start]
    set capture [clock_pin $finish]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set from [inside_copy $launch]
    set to [inside_copy $capture]
    if {$from eq $to} {
      continue
    }
    set key "[get_full_name $launch] [get_full_name $capture]"
    if {[dict exists $pairs $key]} {
      continue
    }
    set launch_at [get_property $launch arrival_max_rise]
    set capture_at [get_property $capture arrival_max_rise]
    dict set pairs $key [list [expr {$from eq "" ? $to : $from}] [expr {$from eq "" ? "in" : "out"}] \
      $launch_at $capture_at [expr {$capture_at - $launch_at}]]
  }
}
if {![dict size $pairs]} {
  check_fail "no register pair found across a partition boundary"
}

# REPORT
set lines {}
lappend lines "Flat timing of [need_env FLAT_TOP] with [llength $copies] copies of $partition, corner $corner, $sdc"
lappend lines ""
lappend lines [format "%-22s %10s %12s" check "WNS (ps)" "TNS (ps)"]
lappend lines [format "%-22s %10.1f %12.1f" setup $setup_wns $setup_tns]
lappend lines [format "%-22s %10.1f %12.1f" hold $hold_wns $hold_tns]
foreach side {max min} name {setup hold} {
  lappend lines [format "%-22s %10.1f %12s" "$name, crossing" [lindex [dict get $crossing $side] 0 2] \
    "[llength [dict get $crossing $side]] ends"]
}
lappend lines ""
lappend lines "Unloaded drivers without parasitics: $unloaded"
lappend lines ""
lappend lines "Boundary clock arrivals, late, at the register clock pins (ps)"
lappend lines [format "%-10s %-4s %6s %10s %10s %10s %10s" copy way pairs "launch" "capture" "worst" "limit"]
set failures {}
foreach copy [lmap c $copies {get_full_name $c}] {
  foreach way {in out} {
    set launches {}
    set captures {}
    set worst 0.0
    set worst_key ""
    dict for {key values} $pairs {
      lassign $values where direction launch_at capture_at skew
      if {$where ne $copy || $direction ne $way} {
        continue
      }
      lappend launches $launch_at
      lappend captures $capture_at
      if {abs($skew) >= abs($worst)} {
        set worst $skew
        set worst_key $key
      }
    }
    if {![llength $launches]} {
      continue
    }
    lappend lines [format "%-10s %-4s %6d %10.1f %10.1f %+10.1f %10.1f" $copy $way [llength $launches] \
      [mean $launches] [mean $captures] $worst $skew_limit]
    if {abs($worst) > $skew_limit} {
      lappend failures [format "%s %s: clock arrivals %.1f ps apart, %s" $copy $way $worst $worst_key]
    }
  }
}
lappend lines "(launch and capture are the mean arrivals on the two sides; worst is the largest capture minus launch)"
if {$setup_wns < 0} {
  lappend failures [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold slack %.1f ps" $hold_wns]
}

write_lines $report $lines
foreach side {max min} {
  report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap slew} -digits 1 >> $report
}

puts [join $lines "\n"]
puts "report: $report"
check_result "flat timing $corner" $failures
