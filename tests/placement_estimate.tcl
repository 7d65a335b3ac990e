source [file join [file dirname [info script]] timing_common.tcl]

# PLACEMENT ESTIMATE OF A ROUTED LAYOUT
# Writes, for every net of the final database, the length that the placement estimate prices in each direction,
# the set-up's own placement estimate, and the routed length on each layer, for the estimate fit (fit_estimate.tcl).
set rc_file [need_env PLACEMENT_RC]
set work [need_env PLACEMENT_WORK]
set table [need_env PLACEMENT_TABLE]
file mkdir $work
read_tech_file [need_env PLACEMENT_TECH]
set_thread_count 4

foreach lib [concat $tech_libs_slow [expr {[info exists ::env(PLACEMENT_BLOCK_LIBS)] ? $::env(PLACEMENT_BLOCK_LIBS) : ""}]] {
  read_liberty [need_file $lib]
}
read_db [need_file [need_env PLACEMENT_DB]]
read_sdc [need_file [need_env PLACEMENT_SDC]]
set_propagated_clock [all_clocks]
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers
set all_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend all_layers [$layer getName]
  }
}

# THE SET-UP'S ESTIMATE
# The estimate prices signal wires by set_wire_rc -signal and clock wires by the values of the layers that they will
# be routed on, and it leaves clock nets out until the clocks are propagated.
source $rc_file
estimate_parasitics -placement -spef_file $work/setup.spef

# LENGTH IN EACH DIRECTION AND ON EACH LAYER
# The estimate's length of a signal net in a direction is read by pricing that direction alone at 1 fF a micron. A
# clock net's length on a layer is read by pricing that layer alone at 1 fF a micron, with every layer keeping the
# set-up's resistance, since the estimate shares a clock net's wire among the layers by their resistance. A probe at
# a millionth of that everywhere (the estimate refuses a capacitance of 0) must give next to nothing, or the table
# would hold more than the estimate's wire.
set setup_ohm {}
set source [open $rc_file]
foreach {all layer kohm cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} [read $source]] {
  dict set setup_ohm $layer $kohm
}
close $source
# Every routing layer with a wire RC is probed for clock nets.
set all_layers [lmap layer $all_layers {expr {[dict exists $setup_ohm $layer] ? $layer : [continue]}}]
if {[llength $all_layers] < 2} {
  check_fail "$rc_file gives the routing layers no wire RC"
}
set clock_layers $all_layers
proc set_probe {h v layer} {
  global all_layers setup_ohm
  set_wire_rc -signal -h_resistance $h -h_capacitance $h -v_resistance $v -v_capacitance $v
  foreach name $all_layers {
    set_layer_rc -layer $name -resistance [dict get $setup_ohm $name] -capacitance [expr {$name eq $layer ? 1.0 : 1e-6}]
  }
}
foreach {probe h v layer} [concat {h 1.0 1e-6 none v 1e-6 1.0 none none 1e-6 1e-6 none} \
    [concat {*}[lmap layer $clock_layers {list $layer 1e-6 1e-6 $layer}]]] {
  set_probe $h $v $layer
  estimate_parasitics -placement -spef_file $work/probe_$probe.spef
}
source $rc_file

# ROUTED LENGTH ON EACH LAYER
report_wire_length -net * -detailed_route -verbose -file $work/length.txt
set routed {}
set source [open $work/length.txt]
gets $source header
set columns [lmap column [lrange [regexp -all -inline {\S+} $header] 5 end] {string map {_wl {}} $column}]
while {[gets $source line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "drt:"} {
    dict set routed [string map {\\ {}} [lindex $fields 1]] [list [lindex $fields 2] [lrange $fields 5 end]]
  }
}
close $source
if {![dict size $routed] || ![llength $columns]} {
  check_fail "the wire length report has no routed net"
}
set directions {}
foreach layer $columns {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    check_fail "the wire length report names an unknown layer $layer"
  }
  lappend directions [dict get {HORIZONTAL h VERTICAL v} [$tech_layer getDirection]]
}

# NET TABLE
set setup [read_spef_totals $work/setup.spef]
foreach probe [concat h v none $clock_layers] {
  dict set probes $probe [read_spef_totals $work/probe_$probe.spef]
}
dict for {net values} [dict get $probes none] {
  if {[lindex $values 0] > 0.01} {
    check_fail "$net keeps [lindex $values 0] fF with the wires priced at a millionth"
  }
}
set lines [list "# net kind setup_ff routed_um, routed um on: $columns, then estimate um: signal nets h v, clock nets on $clock_layers" \
  "# directions: $directions" "# clock layers: $clock_layers"]
set counts {signal 0 clock 0}
dict for {net values} $setup {
  if {![dict exists $routed $net]} {
    continue
  }
  # A net is of the kind whose probes price it: the estimate decides which nets are clock nets.
  set lengths {}
  foreach probe [concat h v $clock_layers] {
    if {![dict exists $probes $probe $net]} {
      check_fail "$net is in the set-up's estimate but not in probe $probe"
    }
    dict set lengths $probe [lindex [dict get $probes $probe $net] 0]
  }
  set clock_um [tcl::mathop::+ 0.0 {*}[lmap layer $clock_layers {dict get $lengths $layer}]]
  set signal_um [expr {[dict get $lengths h] + [dict get $lengths v]}]
  if {$clock_um > 0.01 && $signal_um > 0.01} {
    check_fail "$net is priced both as a signal and as a clock net"
  }
  set kind [expr {$clock_um > 0.01 ? "clock" : "signal"}]
  set estimate [lmap probe [expr {$kind eq "clock" ? $clock_layers : {h v}}] {format %.3f [dict get $lengths $probe]}]
  dict incr counts $kind
  lassign [dict get $routed $net] routed_um on_layers
  lappend lines [format "%s %s %.5f %.3f %s %s" $net $kind [lindex $values 0] $routed_um $on_layers $estimate]
}
write_lines $table $lines
if {[dict get $counts signal] < 100 || [dict get $counts clock] < 10} {
  check_fail "only [dict get $counts signal] signal and [dict get $counts clock] clock nets are both estimated and routed"
}
puts "placement estimate: [dict get $counts signal] signal and [dict get $counts clock] clock nets in $table"
