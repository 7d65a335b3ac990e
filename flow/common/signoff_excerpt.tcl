#!/usr/bin/env tclsh
# Usage: signoff_excerpt.tcl RUN_FOLDER RUN_NAME COMMIT OUT
package require json

proc fail {message} {
  puts stderr "signoff_excerpt: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# The worst paths of a whole timing report, over all its path groups, as start, end and slack in ps. A report
# lists its groups one after the other, so its first paths are only the first group's.
proc worst_paths {path count} {
  set paths {}
  set start ""
  set end ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set end ""
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$start eq "" || $end eq ""} {
        fail "slack without start or end point in $path"
      }
      lappend paths [list $start $end [expr {1000.0 * $slack}]]
      set start ""
    }
  }
  if {![llength $paths]} {
    fail "no path in $path"
  }
  return [lrange [lsort -real -increasing -index 2 $paths] 0 [expr {$count - 1}]]
}

lassign $argv folder run commit out
if {$out eq ""} {
  fail "usage: signoff_excerpt.tcl RUN_FOLDER RUN_NAME COMMIT OUT"
}
set report [json::json2dict [read_text [file join $folder report.json]]]

# SUMMARY
set text "Excerpt of sign-off run $run ([dict get $report name], commit $commit), written by flow/common/signoff_excerpt.tcl\n"
append text "from its report.json and timing reports.\n\n"
append text "verdict: [dict get $report verdict]\n"
if {[llength [dict get $report not_run]]} {
  append text "not run: [join [dict get $report not_run] {, }]\n"
}
append text "\n"
dict for {check body} [dict get $report checks] {
  set items [dict get $body items]
  set passed [llength [lsearch -all -index 1 -exact [lmap item $items {list x [dict get $item status]}] pass]]
  if {![llength $items]} {
    append text [format "%-5s %s\n" [string toupper [dict get $body status]] $check]
    continue
  }
  append text [format "%-5s %-12s %d of %d items passed\n" [string toupper [dict get $body status]] $check \
    $passed [llength $items]]
  foreach item $items {
    if {[dict get $item status] eq "fail"} {
      append text "        fail [dict get $item name]: [dict get $item text]\n"
    }
  }
}

# WORST PATHS
foreach mode {func shift} {
  foreach {corner side file} {SS setup setup.rpt FF hold hold.rpt} {
    set path [file join $folder timing $mode $corner $file]
    append text "\n$mode $side at $corner, three worst paths of the whole report (slack ps, start, end):\n"
    foreach entry [worst_paths $path 3] {
      lassign $entry start end slack
      append text [format "  %+8.1f  %s -> %s\n" $slack $start $end]
    }
  }
}

set sink [open $out w]
puts -nonewline $sink $text
close $sink
puts "signoff_excerpt: wrote $out"
