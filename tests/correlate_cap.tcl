source [file join [file dirname [info script]] timing_common.tcl]

set level [need_env CAP_LEVEL]
set min_length 20.0                      ;# um, routed
set limit 5.0                            ;# %, mean absolute error

# INPUTS
set extracted [read_spef_totals [need_env CAP_SPEF]]
set source [open [need_env CAP_RC]]
set setup_cap {}
foreach {all layer kohm cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} \
    [read $source]] {
  dict set setup_cap $layer $cap
}
close $source
set layers [dict keys $setup_cap]
set count [llength $layers]

# NETS OVER THE LENGTH
set source [open [need_file [need_env CAP_NETS]]]
gets $source header
set nets {}
set unmatched 0
while {[gets $source line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields net routed_um - estimate_ff
  if {$routed_um <= $min_length} {
    continue
  }
  if {![dict exists $extracted $net] || [lindex [dict get $extracted $net] 0] <= 0} {
    incr unmatched
    continue
  }
  set extracted_ff [lindex [dict get $extracted $net] 0]
  set estimate_um [lrange $fields 5 [expr {4 + $count}]]
  set routed_layers [lrange $fields [expr {5 + 2 * $count}] [expr {4 + 3 * $count}]]
  dict set nets $net [list $estimate_ff $extracted_ff $estimate_um $routed_layers]
}
close $source
if {[dict size $nets] < 10} {
  check_fail "only [dict size $nets] nets over $min_length um match the extraction"
}
if {$unmatched > 0.01 * [dict size $nets]} {
  check_fail "$unmatched nets over $min_length um are missing from the extraction"
}

# ERRORS
set errors {}
set led_errors {}
set estimate_length {}
set routed_length {}
foreach layer $layers {
  dict set estimate_length $layer 0.0
  dict set routed_length $layer 0.0
}
set estimate_total 0.0
set extracted_total 0.0
dict for {net values} $nets {
  lassign $values estimate_ff extracted_ff estimate_um routed_layers
  set error [expr {100.0 * ($estimate_ff - $extracted_ff) / $extracted_ff}]
  lappend errors $error
  set estimate_total [expr {$estimate_total + $estimate_ff}]
  set extracted_total [expr {$extracted_total + $extracted_ff}]

  # Each net counts for the layer that holds most of its routed wire.
  set longest [tcl::mathfunc::max {*}$routed_layers]
  set led [lindex $layers [lsearch -exact $routed_layers $longest]]
  dict lappend led_errors $led $error
  foreach layer $layers estimate $estimate_um routed $routed_layers {
    dict set estimate_length $layer [expr {[dict get $estimate_length $layer] + $estimate}]
    dict set routed_length $layer [expr {[dict get $routed_length $layer] + $routed}]
  }
}
set mean_abs [mean [lmap error $errors {expr {abs($error)}}]]
set mean_signed [mean $errors]

# TABLES
set lines {}
lappend lines "Global-route estimate against extraction, $level, nets over $min_length um routed"
lappend lines ""
lappend lines [format "%-6s %12s %12s %10s %8s %10s %10s" layer "routed um" "estimate um" "C fF/um" nets "mean |err|" "mean err"]
foreach layer $layers {
  set routed [dict get $routed_length $layer]
  set estimate [dict get $estimate_length $layer]
  if {$routed == 0 && $estimate == 0} {
    continue
  }
  set led [expr {[dict exists $led_errors $layer] ? [dict get $led_errors $layer] : {}}]
  lappend lines [format "%-6s %12.0f %12.0f %10.4f %8d %9.1f%% %+9.1f%%" $layer $routed $estimate \
    [dict get $setup_cap $layer] [llength $led] [mean [lmap error $led {expr {abs($error)}}]] [mean $led]]
}
lappend lines "(nets count for the layer that holds most of their routed wire; C is the set-up's)"
lappend lines ""
lappend lines [format "%-10s %8s %12s %10s %12s %8s" level nets "mean |err|" "mean err" "total err" limit]
lappend lines [format "%-10s %8d %11.1f%% %+9.1f%% %+11.1f%% %7.1f%%" $level [dict size $nets] $mean_abs $mean_signed \
  [expr {100.0 * ($estimate_total - $extracted_total) / $extracted_total}] $limit]
write_lines [need_env CAP_TABLE] $lines
puts [join $lines "\n"]

set failures {}
if {$mean_abs > $limit} {
  lappend failures [format "mean absolute capacitance error %.1f%% is over %.1f%%" $mean_abs $limit]
}
check_result "capacitance correlation $level" $failures
