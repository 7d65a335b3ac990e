source [file join [file dirname [info script]] timing_common.tcl]
package require math::linearalgebra

set min_length 20.0                      ;# um, routed, as in the capacitance correlation
set min_wire 500.0                       ;# um of estimated wire, for a layer to take a term

# INPUTS
# Each layout is RUN:LEVEL:TIMING_DIR:USAGE_TABLE, the timing folder holding the level's nets.txt and slow.spef.
proc need_double {value what} {
  if {![string is double -strict $value]} {
    check_fail "cannot read $what"
  }
  return $value
}

proc read_layout {timing_dir usage_file} {
  set extracted [read_spef_totals [need_file $timing_dir/slow.spef]]

  set source [open [need_file $usage_file]]
  gets $source header
  if {![regexp {^# net, on each of (.+): gcells with_capacity usage_ratio free_tracks guide_density below_ratio above_ratio} \
      $header -> usage_layers]} {
    check_fail "$usage_file: cannot read the header '$header'"
  }
  set usage {}
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 1 + 7 * [llength $usage_layers]} {
      check_fail "$usage_file: cannot read the line '$line'"
    }
    foreach value [lrange $fields 1 end] {
      need_double $value "$usage_file: the line '$line'"
    }
    dict set usage [lindex $fields 0] [lrange $fields 1 end]
  }
  close $source

  set source [open [need_file $timing_dir/nets.txt]]
  gets $source header
  if {![regexp {um on (.+): for capacitance} $header -> layers] || $layers ne $usage_layers} {
    check_fail "$timing_dir/nets.txt: its layers do not match $usage_file"
  }
  set count [llength $layers]
  set nets {}
  set unmatched 0
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 + 3 * $count} {
      check_fail "$timing_dir/nets.txt: cannot read the line '$line'"
    }
    foreach value [lrange $fields 1 end] {
      need_double $value "$timing_dir/nets.txt: the line '$line'"
    }
    lassign $fields net routed_um - estimate_ff
    if {$routed_um <= $::min_length} {
      continue
    }
    if {![dict exists $extracted $net] || [lindex [dict get $extracted $net] 0] <= 0 || ![dict exists $usage $net]} {
      incr unmatched
      continue
    }
    set priced [lrange $fields 5 [expr {4 + $count}]]
    set ratio {}
    set free {}
    set density {}
    set below {}
    set above {}
    foreach {gcells with_capacity ratio_sum free_sum density_sum below_sum above_sum} [dict get $usage $net] {
      set cells [expr {max($with_capacity, 1)}]
      lappend ratio [expr {$ratio_sum / $cells}]
      lappend free [expr {$free_sum / $cells}]
      lappend density [expr {$density_sum / $cells}]
      lappend below [expr {$below_sum / $cells}]
      lappend above [expr {$above_sum / $cells}]
    }
    set longest [tcl::mathfunc::max {*}$priced]
    dict set nets $net [dict create estimate $estimate_ff extracted [lindex [dict get $extracted $net] 0] \
      priced $priced led [lsearch -exact $priced $longest] ratio $ratio free $free density $density \
      below $below above $above]
  }
  close $source
  if {[dict size $nets] < 50} {
    check_fail "$timing_dir: only [dict size $nets] nets over $::min_length um match the extraction and the guides"
  }
  if {$unmatched > 0.01 * [dict size $nets]} {
    check_fail "$timing_dir: $unmatched nets over $::min_length um are missing from the extraction or the guides"
  }
  return [list $layers $nets]
}

set layouts {}
foreach entry [need_env COUPLING_LAYOUTS] {
  set parts [split $entry :]
  if {[llength $parts] != 4} {
    check_fail "cannot read the layout '$entry' (RUN:LEVEL:TIMING_DIR:USAGE_TABLE)"
  }
  lassign $parts run level timing_dir usage_file
  lassign [read_layout $timing_dir $usage_file] layers nets
  if {[info exists all_layers] && $layers ne $all_layers} {
    check_fail "$timing_dir: layers $layers differ from $all_layers"
  }
  set all_layers $layers
  dict set layouts "$run $level" $nets
}
set fit_names {}
foreach name [need_env COUPLING_FIT] {
  set name [string map {: " "} $name]
  if {![dict exists $layouts $name]} {
    check_fail "the fit layout '$name' is not among the layouts"
  }
  lappend fit_names $name
}
set count [llength $all_layers]

# ERRORS
proc mean_abs_error {nets predicted} {
  set errors {}
  foreach entry [dict values $nets] value $predicted {
    set extracted [dict get $entry extracted]
    lappend errors [expr {100.0 * abs($value - $extracted) / $extracted}]
  }
  mean $errors
}

proc mean_signed_error {nets predicted} {
  mean [lmap entry [dict values $nets] value $predicted {
    expr {100.0 * ($value - [dict get $entry extracted]) / [dict get $entry extracted]}
  }]
}

# A term's columns for one net: the estimate's length on each chosen layer, for the usage term also that length times
# the mean usage over capacity of the gcells that the guides cross there, and for the neighbours term further the
# usage of the layers below and above and the other nets' guides in the same gcells.
set term_kinds {layer {} usage {ratio} neighbours {ratio below above density}}

proc term_row {entry chosen term} {
  set row {}
  foreach index $chosen {
    lappend row [lindex [dict get $entry priced] $index]
  }
  foreach kind [dict get $::term_kinds $term] {
    foreach index $chosen {
      lappend row [expr {[lindex [dict get $entry priced] $index] * [lindex [dict get $entry $kind] $index]}]
    }
  }
  return $row
}

# Least squares of the relative error, solved from the normal equations, so that long and short nets weigh alike.
proc fit_term {nets chosen term} {
  set size [expr {[llength $chosen] * (1 + [llength [dict get $::term_kinds $term]])}]
  set normal [math::linearalgebra::mkMatrix $size $size 0.0]
  set right [math::linearalgebra::mkVector $size 0.0]
  dict for {net entry} $nets {
    set scale [expr {1.0 / [dict get $entry extracted]}]
    set row [lmap value [term_row $entry $chosen $term] {expr {$value * $scale}}]
    set target [expr {([dict get $entry extracted] - [dict get $entry estimate]) * $scale}]
    for {set i 0} {$i < $size} {incr i} {
      set x [lindex $row $i]
      lset right $i [expr {[lindex $right $i] + $x * $target}]
      for {set j 0} {$j < $size} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $x * [lindex $row $j]}]
      }
    }
  }

  # A column that is zero on every net, such as the usage below M2, takes no value.
  set kept [lmap i [lsearch -all $right *] {expr {[lindex $normal $i $i] > 1e-12 ? $i : [continue]}}]
  set reduced [lmap i $kept {lmap j $kept {lindex $normal $i $j}}]
  if {[catch {math::linearalgebra::solveGauss $reduced [lmap i $kept {lindex $right $i}]} solution]} {
    check_fail "the $term term cannot be fitted: $solution"
  }
  set values [lrepeat $size 0.0]
  foreach i $kept value $solution {
    lset values $i $value
  }
  return $values
}

proc apply_term {nets chosen term values} {
  lmap entry [dict values $nets] {
    expr {[dict get $entry estimate] + [tcl::mathop::+ 0.0 {*}[lmap x [term_row $entry $chosen $term] value $values {
      expr {$x * $value}
    }]]}
  }
}

# EXPLAINED SHARE
# A net's relative error is also that of its capacitance per micron. Each net counts for the layer that holds most
# of its global route, whose mean usage is set against that error. Over all nets, the share of the summed squared
# error that a term removes.
proc r_squared {xs ys} {
  if {[llength $xs] < 10} {
    return ""
  }
  set mean_x [mean $xs]
  set mean_y [mean $ys]
  set sxy 0.0
  set sxx 0.0
  set syy 0.0
  foreach x $xs y $ys {
    set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
    set syy [expr {$syy + ($y - $mean_y) ** 2}]
  }
  expr {$sxx > 0 && $syy > 0 ? $sxy * $sxy / ($sxx * $syy) : 0.0}
}

proc relative_error {entry {value ""}} {
  if {$value eq ""} {
    set value [dict get $entry estimate]
  }
  expr {($value - [dict get $entry extracted]) / [dict get $entry extracted]}
}

proc explained {nets predicted} {
  set total 0.0
  set left 0.0
  foreach entry [dict values $nets] value $predicted {
    set left [expr {$left + [relative_error $entry $value] ** 2}]
    set total [expr {$total + [relative_error $entry] ** 2}]
  }
  expr {1.0 - $left / $total}
}

set lines {}
lappend lines "Global-route capacitance against extraction and the global router's usage, nets over $min_length um routed"
lappend lines ""
lappend lines "R2 of the relative error against the mean usage, free tracks and other nets' guides of the leading layer's gcells"
lappend lines [format "%-18s %-6s %6s %10s %10s %10s %10s" layout layer nets "mean use" "R2 use" "R2 free" "R2 guides"]
dict for {name nets} $layouts {
  foreach layer $all_layers index [lsearch -all $all_layers *] {
    set led [dict filter $nets script {net entry} {expr {[dict get $entry led] == $index}}]
    if {[dict size $led] < 10} {
      continue
    }
    set errors [lmap entry [dict values $led] {relative_error $entry}]
    set cells [list [format "%-18s %-6s %6d" $name $layer [dict size $led]]]
    lappend cells [format "%10.3f" [mean [lmap entry [dict values $led] {lindex [dict get $entry ratio] $index}]]]
    foreach kind {ratio free density} {
      lappend cells [format "%10.3f" [r_squared [lmap entry [dict values $led] {lindex [dict get $entry $kind] $index}] $errors]]
    }
    lappend lines [join $cells " "]
  }
  set errors [lmap entry [dict values $nets] {relative_error $entry}]
  set means {}
  foreach kind {ratio free density} {
    dict set means $kind [lmap entry [dict values $nets] {
      set length [tcl::mathop::+ 0.0 {*}[dict get $entry priced]]
      expr {[tcl::mathop::+ 0.0 {*}[lmap x [dict get $entry priced] value [dict get $entry $kind] {expr {$x * $value}}]] / $length}
    }]
  }
  lappend lines [format "%-18s %-6s %6d %10.3f %10.3f %10.3f %10.3f" $name all [dict size $nets] \
    [mean [dict get $means ratio]] {*}[lmap kind {ratio free density} {r_squared [dict get $means $kind] $errors}]]
}
lappend lines "(all: each net's usage as the mean over its layers, weighted by the estimate's length)"

# FITS
# Each fit is made on one layout and applied to every layout. Layers with little wire in the fitted layout take no
# term. The term of per-layer constants alone is given for reference.
lappend lines ""
lappend lines "Mean absolute and mean signed error of each net's capacitance, and the share of the squared error removed"
lappend lines [format "%-18s %-18s %-10s %6s %8s %7s %9s" fitted applied term nets "mean |err|" "mean err" removed]
dict for {name nets} $layouts {
  set baseline [lmap entry [dict values $nets] {dict get $entry estimate}]
  lappend lines [format "%-18s %-18s %-10s %6d %7.2f%% %+6.2f%% %10s" - $name none [dict size $nets] \
    [mean_abs_error $nets $baseline] [mean_signed_error $nets $baseline] -]
}
set terms {}
foreach fit_name $fit_names {
  set nets [dict get $layouts $fit_name]
  set totals [lrepeat $count 0.0]
  dict for {net entry} $nets {
    set totals [lmap total $totals length [dict get $entry priced] {expr {$total + $length}}]
  }
  set chosen {}
  foreach total $totals index [lsearch -all $all_layers *] {
    if {$total >= $min_wire} {
      lappend chosen $index
    }
  }
  foreach term [dict keys $term_kinds] {
    set values [fit_term $nets $chosen $term]
    dict set terms $fit_name $term [list $chosen $values]
    dict for {name target} $layouts {
      set predicted [apply_term $target $chosen $term $values]
      lappend lines [format "%-18s %-18s %-10s %6d %7.2f%% %+6.2f%% %9.1f%%" $fit_name $name $term [dict size $target] \
        [mean_abs_error $target $predicted] [mean_signed_error $target $predicted] [expr {100.0 * [explained $target $predicted]}]]
    }
  }
}

lappend lines ""
lappend lines "Terms in fF per um of the estimate's length: a constant and a slope on usage over capacity, per layer"
dict for {fit_name kinds} $terms {
  lassign [dict get $kinds usage] chosen values
  set size [llength $chosen]
  foreach index $chosen constant [lrange $values 0 $size-1] slope [lrange $values $size end] {
    lappend lines [format "%-18s %-6s %+9.4f %+9.4f" $fit_name [lindex $all_layers $index] $constant $slope]
  }
}
write_lines [need_env COUPLING_TABLE] $lines
puts [join $lines "\n"]
puts "coupling fit: [need_env COUPLING_TABLE]"
