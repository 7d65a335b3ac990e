source [file join [file dirname [info script]] timing_common.tcl]
package require math::linearalgebra

set min_length 20.0                      ;# um, routed
set min_wire 500.0                       ;# um of estimated wire, for a layer to be fitted
set max_change 3.0                       ;# a fitted value beyond this factor of the set-up's is refused

# $(rc) is {layer {kohm_per_um ff_per_um}} of a set-up wire RC file.
proc read_rc {path} {
  set source [open [need_file $path]]
  set rc {}
  foreach {all layer kohm cap} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} [read $source]] {
    dict set rc $layer [list $kohm $cap]
  }
  close $source
  if {![dict size $rc]} {
    check_fail "no layer RC in $path"
  }
  return $rc
}

# Least squares of relative error: each row is divided by its measured value, so long and short nets weigh alike.
proc fit {rows targets measured} {
  set matrix {}
  set vector {}
  foreach row $rows target $targets value $measured {
    lappend matrix [lmap x $row {expr {$x / $value}}]
    lappend vector [expr {$target / $value}]
  }
  return [math::linearalgebra::leastSquaresSVD $matrix $vector]
}

proc mean_abs_error {predicted measured} {
  mean [lmap p $predicted m $measured {expr {100.0 * abs($p - $m) / $m}}]
}

set fitted {}
set report {}
foreach {level nets_file spef rc_file} [need_env FIT_INPUTS] {
  set rc [read_rc $rc_file]
  set layers [dict keys $rc]
  set count [llength $layers]
  set extracted [read_spef_totals $spef]

  # NETS
  set cap_rows {}
  set res_rows {}
  set cap_measured {}
  set res_measured {}
  set cap_setup {}
  set res_setup {}
  set via_ohms {}
  set source [open [need_file $nets_file]]
  gets $source header
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields net routed_um - estimate_ff estimate_ohm
    if {$routed_um <= $min_length || ![dict exists $extracted $net]} {
      continue
    }
    lassign [dict get $extracted $net] extracted_ff extracted_ohm
    if {$extracted_ff <= 0 || $extracted_ohm <= 0} {
      continue
    }
    set cap_um [lrange $fields 5 [expr {4 + $count}]]
    set res_um [lrange $fields [expr {5 + $count}] [expr {4 + 2 * $count}]]

    # What the estimate adds beyond its wires is the vias' resistance, which stays as the kit gives it.
    set wire_ohm 0.0
    foreach layer $layers length $res_um {
      set wire_ohm [expr {$wire_ohm + 1000.0 * [lindex [dict get $rc $layer] 0] * $length}]
    }
    lappend cap_rows $cap_um
    lappend res_rows $res_um
    lappend cap_measured $extracted_ff
    lappend res_measured $extracted_ohm
    lappend cap_setup $estimate_ff
    lappend res_setup $estimate_ohm
    lappend via_ohms [expr {$estimate_ohm - $wire_ohm}]
  }
  close $source
  if {[llength $cap_rows] < 50} {
    check_fail "$level: only [llength $cap_rows] nets over $min_length um match the extraction"
  }

  # LAYERS TO FIT
  set totals [lrepeat $count 0.0]
  foreach row $cap_rows {
    set totals [lmap total $totals length $row {expr {$total + $length}}]
  }
  set chosen {}
  foreach layer $layers total $totals {
    if {$total >= $min_wire} {
      lappend chosen [lsearch $layers $layer]
    }
  }

  # CAPACITANCE AND RESISTANCE
  # Layers that are not fitted keep the set-up's value, and their part is taken off the measured figure first.
  foreach kind {cap res} column {1 0} scale {1.0 1000.0} {
    set rows {}
    set targets {}
    foreach row [set ${kind}_rows] value [set ${kind}_measured] via [expr {$kind eq "res" ? $via_ohms : [lrepeat [llength $cap_rows] 0.0]}] {
      set fixed $via
      foreach layer $layers length $row {
        if {[lsearch $chosen [lsearch $layers $layer]] < 0} {
          set fixed [expr {$fixed + $scale * [lindex [dict get $rc $layer] $column] * $length}]
        }
      }
      lappend rows [lmap index $chosen {expr {$scale * [lindex $row $index]}}]
      lappend targets [expr {$value - $fixed}]
    }
    set solution [fit $rows $targets [set ${kind}_measured]]
    set values {}
    foreach layer $layers {
      set at [lsearch $chosen [lsearch $layers $layer]]
      set setup [lindex [dict get $rc $layer] $column]
      set value [expr {$at < 0 ? $setup : [lindex $solution $at]}]
      if {$value <= $setup / $max_change || $value >= $setup * $max_change} {
        check_fail [format "%s %s: fitted %s %.5g against %.5g in the set-up" $level $layer $kind $value $setup]
      }
      lappend values $value
    }
    set predicted {}
    foreach row [set ${kind}_rows] via [expr {$kind eq "res" ? $via_ohms : [lrepeat [llength $cap_rows] 0.0]}] {
      lappend predicted [expr {$via + [tcl::mathop::+ 0.0 {*}[lmap value $values length $row {expr {$scale * $value * $length}}]]}]
    }
    dict set fitted $level $kind $values
    dict set report $level $kind [list [mean_abs_error [set ${kind}_setup] [set ${kind}_measured]] \
      [mean_abs_error $predicted [set ${kind}_measured]]]
  }
  dict set report $level nets [llength $cap_rows]
  dict set report $level layers $layers
  dict set report $level chosen [lmap index $chosen {lindex $layers $index}]
  dict set report $level totals $totals
  dict set report $level rc $rc
}

# FITTED VALUES
set lines {}
lappend lines "# [string toupper "fitted wire rc, kohm and ff per um"]"
lappend lines "# Written by make fit-rc from the final layouts, so it is not edited by hand."
lappend lines "set rc_fit_run {[need_env FIT_RUN]}"
dict for {level kinds} $fitted {
  lappend lines ""
  lappend lines [format "# %s: %d nets, capacitance error %.1f%% fitted against %.1f%%" $level [dict get $report $level nets] \
    [lindex [dict get $report $level cap] 1] [lindex [dict get $report $level cap] 0]]
  lappend lines "set rc_fit($level) \{"
  foreach layer [dict get $report $level layers] res [dict get $kinds res] cap [dict get $kinds cap] {
    if {$layer in [dict get $report $level chosen]} {
      lappend lines [format "  %-3s {%.6g %.6g}" $layer $res $cap]
    }
  }
  lappend lines "\}"
}
write_lines [need_env FIT_OUT] $lines

# TABLE
set table {}
lappend table "Per-layer RC fitted to extraction, nets over [format %.0f $min_length] um routed"
dict for {level kinds} $fitted {
  lappend table ""
  lappend table [format "%-8s %-6s %12s %12s %12s %12s %12s" $level layer "estimate um" "R set-up" "R fitted" "C set-up" "C fitted"]
  foreach layer [dict get $report $level layers] total [dict get $report $level totals] \
      res [dict get $kinds res] cap [dict get $kinds cap] {
    if {$layer ni [dict get $report $level chosen]} {
      continue
    }
    lassign [dict get $report $level rc $layer] setup_res setup_cap
    lappend table [format "%-8s %-6s %12.0f %12.5f %12.5f %12.4f %12.4f" "" $layer $total $setup_res $res $setup_cap $cap]
  }
  lappend table [format "%-8s %-6s %12s %12s %12s" "" "" "mean |err|" "set-up" "fitted"]
  foreach kind {cap res} name {capacitance resistance} {
    lassign [dict get $report $level $kind] before after
    lappend table [format "%-8s %-6s %12s %11.1f%% %11.1f%%" "" "" $name $before $after]
  }
}
lappend table "(R in kohm/um, C in fF/um)"
write_lines [need_env FIT_TABLE] $table
puts [join $table "\n"]
puts "fit: [need_env FIT_OUT]"
