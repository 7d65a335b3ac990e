source [file join [file dirname [info script]] timing_common.tcl]
package require math::linearalgebra

# PLACEMENT AND CLOCK-TREE ESTIMATE AGAINST EXTRACTION
# Reads, for each level, the table of placement_estimate.tcl and the extraction of the same final layout. It reports
# the error of the set-up's placement estimate, and with FIT_OUT set it fits the estimate and reports the fit's error
# on the same nets.
#
# Signal nets: the estimate prices a net's length in each direction at one capacitance a micron. The fit gives each
# routing layer its own capacitance per micron of estimated length, with a net's estimated length in a direction
# shared among that direction's layers as its routed wire is. The estimate's value in a direction is then the mean
# of that direction's layers, each weighted by its estimated length over the level's nets, so that the level's
# total capacitance stays that of the per-layer fit.
# Clock nets: the estimate prices them by the clock layers' own values; the clock layers get one fitted value.
# All fits are least squares of the capacitance in fF, over every net short or long: a driver's delay error follows
# its load's error in fF, and repair acts on all nets.

set split_um 20.0                 ;# nets under and over this routed length are reported apart
set min_share 0.01                ;# a layer with less of the level's estimated length is merged into its direction's
set min_ff 0.1                    ;# nets under this extracted capacitance are left out of relative errors
set max_change 2.0                ;# a fitted value beyond this factor of the rules' 0.15 fF/um is refused
set res_tolerance 0.10            ;# fitted resistances used only if both levels agree to this on every layer

proc fit_columns {rows targets} {
  return [math::linearalgebra::leastSquaresSVD $rows $targets]
}

# Mean absolute and mean signed relative error in %, and the total's error in %, of nets in a length range.
proc errors {predicted measured lengths low high} {
  global min_ff
  set abs {}
  set signed {}
  set sum_p 0.0
  set sum_m 0.0
  foreach p $predicted m $measured length $lengths {
    if {$length < $low || $length >= $high} {
      continue
    }
    set sum_p [expr {$sum_p + $p}]
    set sum_m [expr {$sum_m + $m}]
    if {$m < $min_ff} {
      continue
    }
    lappend abs [expr {100.0 * abs($p - $m) / $m}]
    lappend signed [expr {100.0 * ($p - $m) / $m}]
  }
  if {![llength $abs]} {
    return [list 0 - - -]
  }
  return [list [llength $abs] [mean $abs] [mean $signed] [expr {100.0 * ($sum_p - $sum_m) / $sum_m}]]
}

proc error_line {label values} {
  lassign $values count abs signed total
  if {$count == 0} {
    return [format "  %-34s %7s" $label "no nets"]
  }
  return [format "  %-34s %7d %9.1f%% %+9.1f%% %+9.1f%%" $label $count $abs $signed $total]
}

set fitting [expr {[info exists ::env(FIT_OUT)] && $::env(FIT_OUT) ne ""}]
set report [list "Placement and clock-tree estimate against extraction" \
  "(nets: count in the relative errors, which leave out nets under $min_ff fF; total: error of the summed capacitance)"]
set fit_lines {}
set fitted_res {}

foreach {level table spef} [need_env FIT_INPUTS] {
  set extracted [read_spef_totals $spef]
  set source [open [need_file $table]]
  set columns {}
  set directions {}
  set clock_layers {}
  set nets {}
  while {[gets $source line] >= 0} {
    if {[regexp {^# net kind setup_ff routed_um, routed um on: (.*), then} $line -> names]} {
      set columns $names
    } elseif {[regexp {^# directions: (.*)$} $line -> names]} {
      set directions $names
    } elseif {[regexp {^# clock layers: (.*)$} $line -> names]} {
      set clock_layers $names
    } elseif {[string index $line 0] ne "#"} {
      lappend nets [regexp -all -inline {\S+} $line]
    }
  }
  close $source
  if {![llength $columns] || [llength $columns] != [llength $directions] || ![llength $clock_layers]} {
    check_fail "$table has no layer header"
  }
  set count [llength $columns]

  # SIGNAL NETS
  # First pass: the level's routed wire on each layer, which shares a net's estimated length where the net has no
  # routed wire in that direction.
  set level_routed [lrepeat $count 0.0]
  set signal {}
  set clock {}
  set unmatched 0
  foreach fields $nets {
    lassign $fields net kind setup_ff routed_um
    if {![dict exists $extracted $net]} {
      incr unmatched
      continue
    }
    set ext_ff [lindex [dict get $extracted $net] 0]
    set ext_ohm [lindex [dict get $extracted $net] 1]
    set on_layers [lrange $fields 4 [expr {3 + $count}]]
    set estimate [lrange $fields [expr {4 + $count}] end]
    if {$kind eq "signal"} {
      if {[llength $estimate] != 2} {
        check_fail "$table: bad signal line for $net"
      }
      set level_routed [lmap total $level_routed length $on_layers {expr {$total + $length}}]
      lappend signal [list $net $setup_ff $routed_um $on_layers $estimate $ext_ff $ext_ohm]
    } elseif {$kind eq "clock"} {
      if {[llength $estimate] != [llength $clock_layers]} {
        check_fail "$table: bad clock line for $net"
      }
      lappend clock [list $net $setup_ff $routed_um $estimate $ext_ff]
    } else {
      check_fail "$table: unknown kind $kind"
    }
  }
  if {[llength $signal] < 100 || [llength $clock] < 10} {
    check_fail "$level: only [llength $signal] signal and [llength $clock] clock nets match the extraction"
  }

  set attributed_rows {}
  set totals [lrepeat $count 0.0]
  foreach entry $signal {
    lassign $entry net setup_ff routed_um on_layers estimate
    set row [lrepeat $count 0.0]
    foreach direction {h v} length $estimate {
      set indices [lsearch -all -exact $directions $direction]
      set shares [lmap index $indices {lindex $on_layers $index}]
      if {[tcl::mathop::+ 0.0 {*}$shares] <= 0.0} {
        set shares [lmap index $indices {lindex $level_routed $index}]
      }
      set sum [tcl::mathop::+ 0.0 {*}$shares]
      if {$sum <= 0.0} {
        continue
      }
      foreach index $indices share $shares {
        lset row $index [expr {$length * $share / $sum}]
      }
    }
    lappend attributed_rows $row
    set totals [lmap total $totals length $row {expr {$total + $length}}]
  }

  # Layers with at least min_share of the estimated length are fitted; the others join the fitted layer of their
  # direction that carries the most.
  set all_length [tcl::mathop::+ 0.0 {*}$totals]
  set chosen {}
  foreach index [lsort -integer [lsearch -all -regexp $directions {^[hv]$}]] {
    if {[lindex $totals $index] >= $min_share * $all_length} {
      lappend chosen $index
    }
  }
  set host {}
  foreach direction {h v} {
    set candidates [lmap index $chosen {expr {[lindex $directions $index] eq $direction ? $index : [continue]}}]
    if {![llength $candidates]} {
      check_fail "$level: no layer in direction $direction carries $min_share of the estimated length"
    }
    set best [lindex [lsort -real -decreasing -index 1 [lmap index $candidates {list $index [lindex $totals $index]}]] 0 0]
    foreach index [lsearch -all -exact $directions $direction] {
      dict set host $index [expr {$index in $chosen ? $index : $best}]
    }
  }

  set cap_rows {}
  set cap_targets {}
  set res_targets {}
  foreach row $attributed_rows entry $signal {
    set merged [lrepeat [llength $chosen] 0.0]
    foreach index [dict keys $host] {
      set at [lsearch $chosen [dict get $host $index]]
      lset merged $at [expr {[lindex $merged $at] + [lindex $row $index]}]
    }
    lappend cap_rows $merged
    lappend cap_targets [lindex $entry 5]
    lappend res_targets [expr {[lindex $entry 6] / 1000.0}]
  }
  set cap_fit [fit_columns $cap_rows $cap_targets]
  set res_fit [fit_columns $cap_rows $res_targets]
  set weights {}
  foreach index $chosen value $cap_fit {
    set weight 0.0
    foreach other [dict keys $host] {
      if {[dict get $host $other] == $index} {
        set weight [expr {$weight + [lindex $totals $other]}]
      }
    }
    if {$value <= 0.15 / $max_change || $value >= 0.15 * $max_change} {
      check_fail [format "%s %s: fitted %.4f fF/um, beyond a factor %.1f of 0.15" $level [lindex $columns $index] \
        $value $max_change]
    }
    dict set weights [lindex $columns $index] $weight
  }
  foreach direction {h v} {
    set sum 0.0
    set weight_sum 0.0
    foreach index $chosen value $cap_fit {
      if {[lindex $directions $index] eq $direction} {
        set sum [expr {$sum + $value * [dict get $weights [lindex $columns $index]]}]
        set weight_sum [expr {$weight_sum + [dict get $weights [lindex $columns $index]]}]
      }
    }
    set direction_cap($direction) [expr {$sum / $weight_sum}]
  }
  set setup_pred {}
  set fit_pred {}
  set measured {}
  set lengths {}
  foreach entry $signal {
    lassign $entry net setup_ff routed_um on_layers estimate ext_ff
    lassign $estimate h v
    lappend setup_pred $setup_ff
    lappend fit_pred [expr {$direction_cap(h) * $h + $direction_cap(v) * $v}]
    lappend measured $ext_ff
    lappend lengths $routed_um
  }

  # CLOCK NETS
  set clock_rows {}
  set clock_targets {}
  set clock_totals [lrepeat [llength $clock_layers] 0.0]
  foreach entry $clock {
    lassign $entry net setup_ff routed_um estimate ext_ff
    lappend clock_rows $estimate
    lappend clock_targets $ext_ff
    set clock_totals [lmap total $clock_totals length $estimate {expr {$total + $length}}]
  }
  set clock_all [tcl::mathop::+ 0.0 {*}$clock_totals]
  set clock_chosen [lmap index [lsearch -all $clock_layers *] {
    expr {[lindex $clock_totals $index] >= $min_share * $clock_all ? $index : [continue]}
  }]
  # The clock nets are too few to part the layers, whose lengths go together (one horizontal, one vertical), so the
  # clock layers take one value together.
  set xy 0.0
  set xx 0.0
  foreach row $clock_rows target $clock_targets {
    set x [tcl::mathop::+ 0.0 {*}$row]
    set xy [expr {$xy + $x * $target}]
    set xx [expr {$xx + $x * $x}]
  }
  set clock_fit [expr {$xy / $xx}]
  if {$clock_fit <= 0.15 / $max_change || $clock_fit >= 0.15 * $max_change} {
    check_fail [format "%s clock: fitted %.4f fF/um, beyond a factor %.1f of 0.15" $level $clock_fit $max_change]
  }
  set clock_fit [lrepeat [llength $clock_chosen] $clock_fit]
  set clock_setup {}
  set clock_pred {}
  set clock_measured {}
  set clock_lengths {}
  foreach entry $clock row $clock_rows {
    lassign $entry net setup_ff routed_um estimate ext_ff
    lappend clock_setup $setup_ff
    set value 0.0
    foreach index $clock_chosen cap $clock_fit {
      set value [expr {$value + $cap * [lindex $row $index]}]
    }
    lappend clock_pred $value
    lappend clock_measured $ext_ff
    lappend clock_lengths $routed_um
  }

  # REPORT
  lappend report "" [format "%s: %d signal and %d clock nets (%d estimated nets not in the extraction)" $level \
    [llength $signal] [llength $clock] $unmatched]
  lappend report [format "  %-34s %7s %10s %10s %10s" "" nets "mean |err|" "mean err" "total"]
  foreach label {"set-up" "fit"} values [list $setup_pred $fit_pred] {
    if {$label eq "fit" && !$fitting} {
      continue
    }
    lappend report [error_line "signal, under $split_um um, $label" [errors $values $measured $lengths 0 $split_um]]
    lappend report [error_line "signal, over $split_um um, $label" [errors $values $measured $lengths $split_um 1e9]]
    lappend report [error_line "signal, all, $label" [errors $values $measured $lengths 0 1e9]]
  }
  foreach label {"set-up" "fit"} values [list $clock_setup $clock_pred] {
    if {$label eq "fit" && !$fitting} {
      continue
    }
    lappend report [error_line "clock, all, $label" [errors $values $clock_measured $clock_lengths 0 1e9]]
  }
  if {$fitting} {
    lappend report [format "  %-6s %-4s %14s %12s %12s" layer dir "estimated um" "C fF/um" "R kohm/um"]
    foreach index $chosen cap $cap_fit res $res_fit {
      lappend report [format "  %-6s %-4s %14.0f %12.4f %12.5f" [lindex $columns $index] [lindex $directions $index] \
        [dict get $weights [lindex $columns $index]] $cap $res]
      dict set fitted_res [lindex $columns $index] $level $res
    }
    lappend report [format "  signal estimate: %.4f fF/um horizontal, %.4f fF/um vertical" $direction_cap(h) $direction_cap(v)]
    foreach index $clock_chosen cap $clock_fit {
      lappend report [format "  clock  %-4s %14.0f %12.4f" [lindex $clock_layers $index] [lindex $clock_totals $index] $cap]
    }
    set signal_fit {}
    foreach index $chosen cap $cap_fit {
      lappend signal_fit [lindex $columns $index] [list [lindex $directions $index] [format %.6g $cap] \
        [format %.0f [dict get $weights [lindex $columns $index]]]]
    }
    set clock_values {}
    foreach index $clock_chosen cap $clock_fit {
      lappend clock_values [lindex $clock_layers $index] [format %.6g $cap]
    }
    set all_err [errors $fit_pred $measured $lengths 0 1e9]
    lappend fit_lines "" [format "# %s: %d signal nets, mean |error| %.1f%% fitted against %.1f%% with the rules' values" \
      $level [lindex $all_err 0] [lindex $all_err 1] [lindex [errors $setup_pred $measured $lengths 0 1e9] 1]]
    lappend fit_lines "set estimate_fit($level) \{"
    lappend fit_lines "  signal \{"
    foreach {layer values} $signal_fit {
      lappend fit_lines "    $layer {$values}"
    }
    lappend fit_lines "  \}" "  clock {$clock_values}" "\}"
  }
}

# RESISTANCE
# The rules' resistance per layer is the same at both levels; a fitted value that differs between the levels takes
# up something else, such as vias and detours, and is not used.
if {$fitting} {
  set agree 1
  set compared 0
  lappend report "" "Fitted resistance (kohm per um of estimated length) on layers fitted at both levels:"
  dict for {layer values} $fitted_res {
    if {[dict size $values] < 2} {
      continue
    }
    incr compared
    set numbers [dict values $values]
    set spread [expr {([tcl::mathfunc::max {*}$numbers] - [tcl::mathfunc::min {*}$numbers]) / [tcl::mathfunc::min {*}$numbers]}]
    if {$spread > $res_tolerance} {
      set agree 0
    }
    lappend report [format "  %-4s %s  differ by %.0f%%" $layer [join [lmap {l v} $values {format "%s %.5f" $l $v}] ", "] \
      [expr {100.0 * $spread}]]
  }
  if {!$compared} {
    set agree 0
  }
  set verdict [expr {$agree ? "agree" : ($compared ? "do not agree" : "were not compared")}]
  lappend report [format "  the levels %s to within %.0f%%, so the rules' resistance %s" $verdict \
    [expr {100.0 * $res_tolerance}] [expr {$agree ? "may be replaced" : "stays"}]]
  set lines [list "# [string toupper "fitted placement and clock-tree estimate, ff per um"]" \
    "# Written by make fit-estimate (tests/fit_estimate.tcl) from the final layouts of the run named below, so it is" \
    "# not edited by hand. Signal: each layer's direction, capacitance per um of estimated length, and estimated um" \
    "# that weigh it into its direction's value. Clock: each clock layer's capacitance per um of estimated length." \
    "# Fitted resistances $verdict between the levels to within [format %.0f [expr {100.0 * $res_tolerance}]]%." \
    "set estimate_fit_run {[need_env FIT_RUN]}"]
  write_lines [need_env FIT_OUT] [concat $lines $fit_lines]
}

write_lines [need_env FIT_TABLE] $report
puts [join $report "\n"]
