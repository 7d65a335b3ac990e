source [file join [file dirname [info script]] timing_common.tcl]

set rc_file [need_env ESTIMATE_RC]
set work [need_env ESTIMATE_WORK]
set table [need_env ESTIMATE_TABLE]
file mkdir $work
read_tech_file [need_env ESTIMATE_TECH]
set_thread_count 4

# DESIGN
foreach lib [concat $tech_libs_slow [expr {[info exists ::env(ESTIMATE_BLOCK_LIBS)] ? $::env(ESTIMATE_BLOCK_LIBS) : ""}]] {
  read_liberty [need_file $lib]
}
read_db [need_file [need_env ESTIMATE_DB]]

# GLOBAL-ROUTE ESTIMATE
# The routed database keeps its global-route guides, and the estimate reads them as the flow did before detailed
# routing, with the set-up's wire RC.
source $rc_file
estimate_parasitics -global_routing -spef_file $work/estimate.spef
report_wire_length -net * -global_route -detailed_route -verbose -file $work/length.txt

# LENGTH ON EACH LAYER
# The estimate's own length on a layer is read by pricing that layer alone at 1 kohm and 1 fF a micron, with every
# other layer and all vias free. It differs from the guides' length in the wire length report, and the length that
# the estimate prices for resistance differs from the one for capacitance.
set source [open $rc_file]
set rc_text [read $source]
close $source
set setup_cap {}
foreach {all layer kohm cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
  dict set setup_cap $layer $cap
}
set layers [dict keys $setup_cap]
set vias [lmap {all via} [regexp -all -inline -line {^set_layer_rc -via (\S+)} $rc_text] {set via}]
if {![llength $layers]} {
  check_fail "no layer RC in $rc_file"
}

foreach probe $layers {
  foreach layer $layers {
    set value [expr {$layer eq $probe ? 1.0 : 0.0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance 0.0
  }
  estimate_parasitics -global_routing -spef_file $work/probe_$probe.spef
}
source $rc_file

# NET TABLE
set estimate [read_spef_totals $work/estimate.spef]
set probes {}
foreach layer $layers {
  dict set probes $layer [read_spef_totals $work/probe_$layer.spef]
}

set routed {}
set source [open $work/length.txt]
gets $source header
set columns [lmap column [lrange $header 5 end] {string map {_wl {}} $column}]
while {[gets $source line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "drt:"} {
    dict set routed [string map {\\ {}} [lindex $fields 1]] [list [lindex $fields 2] [lindex $fields 4] [lrange $fields 5 end]]
  }
}
close $source
if {![dict size $routed]} {
  check_fail "the wire length report has no routed net"
}

# The estimate must be the sum of its layers, or the lengths would not serve a fit.
set lines [list "# net routed_um routed_vias estimate_ff estimate_ohm, um on $layers: for capacitance, for resistance, routed"]
set worst 0.0
dict for {net values} $estimate {
  lassign $values estimate_ff estimate_ohm
  if {![dict exists $routed $net]} {
    continue
  }
  lassign [dict get $routed $net] routed_um routed_vias routed_layers
  set cap_lengths {}
  set res_lengths {}
  set rebuilt 0.0
  foreach layer $layers {
    lassign [dict get $probes $layer $net] probe_ff probe_ohm
    lappend cap_lengths [format %.3f $probe_ff]
    lappend res_lengths [format %.3f [expr {$probe_ohm / 1000.0}]]
    set rebuilt [expr {$rebuilt + $probe_ff * [dict get $setup_cap $layer]}]
  }
  if {$estimate_ff > 0.1} {
    set worst [expr {max($worst, abs($rebuilt - $estimate_ff) / $estimate_ff)}]
  }
  set on_layers [lmap layer $layers {
    set at [lsearch $columns $layer]
    expr {$at < 0 ? 0 : [lindex $routed_layers $at]}
  }]
  lappend lines [format "%s %.3f %d %.5f %.3f %s %s %s" $net $routed_um $routed_vias $estimate_ff $estimate_ohm \
    $cap_lengths $res_lengths $on_layers]
}
write_lines $table $lines

# KINDS OF NET
# Clock nets, signal nets to a macro or partition pin, signal nets to a port, and the rest.
set kinds {}
foreach net [[ord::get_db_block] getNets] {
  set kind signal
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  } elseif {[$net getSigType] eq "CLOCK"} {
    set kind clock
  } elseif {[llength [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]]} {
    set kind macro
  } elseif {[llength [$net getBTerms]]} {
    set kind port
  }
  lappend kinds "[string map {\\ {}} [$net getName]] $kind"
}
write_lines $work/net_kinds.txt [lsort $kinds]
puts [format "estimate: %d nets, sum of the layers within %.2f%% of the estimate" [expr {[llength $lines] - 1}] \
  [expr {100 * $worst}]]
if {$worst > 0.01} {
  check_fail [format "the estimate is not the sum of its layers (%.1f%% off)" [expr {100 * $worst}]]
}
