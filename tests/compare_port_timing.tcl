source [file join [file dirname [info script]] timing_common.tcl]

set report [need_env COMPARE_REPORT]
set corner [need_env COMPARE_CORNER]

# Stage margins of the technology set-up, in ps.
proc read_margins {path} {
  set source [open [need_file $path]]
  set text [read $source]
  close $source
  foreach check {setup hold} {
    if {![regexp -line "^array set tech_${check}_margin \\{(.*)\\}" $text -> values]} {
      check_fail "no $check margins in $path"
    }
    array set margins $values
    if {![info exists margins(route)]} {
      check_fail "no routed $check margin in $path"
    }
    dict set found $check $margins(route)
  }
  return $found
}

# TOLERANCE
# The view may differ from flat timing by no more than the margins that the
# flow keeps on extracted wires, setup at the inputs and late outputs, hold at
# the inputs and early outputs. The top closes its paths to the partition's
# pins on the view, so a larger error could hide a miss behind a met path.
array set tolerance [read_margins [need_env COMPARE_TECH]]

# Groups follow the interfaces of the constraints. Every port must be in one.
set groups {
  "requests and responses" {req_* rsp_*}
  "translations and spill" {xlat_* spill_*}
  "status and reset"       {rst_n events* busy}
  scan                     {scan_*}
}

proc read_table {path} {
  set source [open [need_file $path]]
  set ports {}
  while {[gets $source line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      check_fail "unparsed line in $path: $line"
    }
    lassign $line name direction setup hold sram
    dict set ports $name [list $direction $setup $hold $sram]
  }
  close $source
  if {![dict size $ports]} {
    check_fail "$path holds no port"
  }
  return $ports
}

proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

set flat [read_table [need_env COMPARE_FLAT]]
set model [read_table [need_env COMPARE_MODEL]]

# DIFFERENCES
# Model slack minus flat slack, so a positive difference is an optimistic
# view. Every timed port of one side must be timed alike on the other.
set failures {}
set worst {}
set port_lines {}
foreach name [lsort -dictionary [dict keys $flat]] {
  lassign [dict get $flat $name] direction flat_setup flat_hold sram
  set group [group_of $name]
  if {$group eq ""} {
    lappend failures "port $name is in no group"
    continue
  }
  if {![dict exists $model $name]} {
    lappend failures "port $name is missing from the view"
    continue
  }
  lassign [dict get $model $name] model_direction model_setup model_hold
  if {$model_direction ne $direction} {
    lappend failures "port $name is an $direction in the netlist and an $model_direction in the view"
    continue
  }
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      continue
    }
    if {$flat_slack eq "-" || $model_slack eq "-"} {
      lappend failures "port $name has a $check path on one side only"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    set key [list $group $direction $check]
    if {![dict exists $worst $key]} {
      dict set worst $key [list 0.0 "" 0 0 0.0 0.0]
    }
    lassign [dict get $worst $key] kept kept_name count any_sram sum absolute_sum
    if {$count == 0 || abs($difference) > abs($kept)} {
      set kept $difference
      set kept_name $name
    }
    dict set worst $key [list $kept $kept_name [incr count] [expr {$any_sram || $sram}] \
      [expr {$sum + $difference}] [expr {$absolute_sum + abs($difference)}]]
    lappend port_lines [format "%-24s %-6s %-5s %10.2f %10.2f %+8.2f" $name $direction $check $model_slack $flat_slack \
      $difference]
    if {abs($difference) > $tolerance($check)} {
      lappend failures [format "%s %s: view differs by %+.2f ps (view %.2f, flat %.2f), over %s ps" $name $check \
        $difference $model_slack $flat_slack $tolerance($check)]
    }
  }
}
foreach name [dict keys $model] {
  if {![dict exists $flat $name]} {
    lappend failures "port $name of the view is not in the netlist"
  }
}
if {![dict size $worst]} {
  check_fail "no port was timed on both sides"
}

# REPORT
set arcs {input,setup "setup at inputs" input,hold "hold at inputs" output,setup "clock to output, late"
  output,hold "clock to output, early"}
set lines [list "Port timing of the view against flat timing at $corner, model minus flat slack (ps)" \
  [format "%-24s %-24s %6s %8s %8s %8s %9s  %s" group arc ports worst mean "mean |d|" tolerance "worst port"]]
foreach {group patterns} $groups {
  foreach {arc label} $arcs {
    lassign [split $arc ,] direction check
    if {![dict exists $worst [list $group $direction $check]]} {
      continue
    }
    lassign [dict get $worst [list $group $direction $check]] difference name count sram sum absolute_sum
    lappend lines [format "%-24s %-24s %6d %+8.2f %+8.2f %8.2f %9s  %s%s" $group $label $count $difference \
      [expr {$sum / $count}] [expr {$absolute_sum / $count}] $tolerance($check) $name \
      [expr {$sram ? " (through an SRAM, estimate)" : ""}]]
  }
}
write_lines $report [concat $lines [list "" [format "%-24s %-6s %-5s %10s %10s %8s" port dir check view flat \
  difference]] $port_lines]
puts [join $lines "\n"]
check_result "port timing $corner" $failures
