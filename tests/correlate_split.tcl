source [file join [file dirname [info script]] timing_common.tcl]

set level [need_env SPLIT_LEVEL]
set min_length 20.0                      ;# um, routed, as in the capacitance correlation
set access_layer M1                      ;# cell pins only, so its wire is pin access
set closure 0.01                         ;# largest share by which the layers may miss the estimate

# SET-UP AND EXTRACTION
set source [open [need_file [need_env SPLIT_RC]]]
set setup_cap {}
foreach {all layer kohm cap} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} \
    [read $source]] {
  dict set setup_cap $layer $cap
}
close $source
set layers [dict keys $setup_cap]
set count [llength $layers]
if {!$count} {
  check_fail "no layer RC in [need_env SPLIT_RC]"
}
set extracted [read_spef_totals [need_env SPLIT_SPEF]]

# Each net is a clock net, a signal net to a macro or partition pin, one to a port, or another signal net.
set source [open [need_file [need_env SPLIT_KINDS]]]
set net_kinds {}
foreach line [split [read $source] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 1] ni {clock macro port signal}} {
    check_fail "cannot read the net kind line '$line'"
  }
  dict set net_kinds {*}$line
}
close $source
if {[lsearch -exact [dict values $net_kinds] clock] < 0} {
  check_fail "no clock net in [need_env SPLIT_KINDS]"
}

# GUIDES
# The wire length report gives each net's guide length by layer and its vias on a grt line. It adds a gcell to
# every wire, so the guides serve for reference and the estimate's own route is split instead.
set source [open [need_file [need_env SPLIT_GUIDES]]]
gets $source header
set columns [lmap column [lrange $header 5 end] {string map {_wl {}} $column}]
set guides {}
while {[gets $source line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "grt:"} {
    continue
  }
  if {[llength $fields] != [llength $header] || ![string is integer -strict [lindex $fields 4]]} {
    check_fail "cannot read the guide line '$line'"
  }
  set lengths [lmap layer $layers {
    set at [lsearch $columns $layer]
    expr {$at < 0 ? 0.0 : [lindex $fields [expr {5 + $at}]]}
  }]
  dict set guides [string map {\\ {}} [lindex $fields 1]] [list [lindex $fields 4] $lengths]
}
close $source
if {![dict size $guides]} {
  check_fail "the wire length report has no global route"
}

# NETS
# The estimate prices a layer's capacitance on a length of its own, which is its route's length times an allowance
# for crowded gcells; the length that it prices for resistance is the route's length alone. Each net's error is cut
# into three parts of its extracted capacitance, which add up to the whole:
#   length    set-up C times the route's length less the routed length, on the routing layers
#   pin       set-up C times the estimate's length less the routed length on the access layer
#   C per um  the crowding allowance, and the set-up C on the routed wire against the extraction
# Vias carry no capacitance in the extraction rules, so they are counted beside the parts.
set source [open [need_file [need_env SPLIT_NETS]]]
gets $source header
set nets {}
set unmatched 0
set worst_closure 0.0
while {[gets $source line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 + 3 * $count || ![string is double -strict [lindex $fields 1]]} {
    check_fail "cannot read the net line '$line'"
  }
  lassign $fields net routed_um routed_vias estimate_ff
  if {$routed_um <= $min_length} {
    continue
  }
  if {![dict exists $extracted $net] || [lindex [dict get $extracted $net] 0] <= 0 || ![dict exists $guides $net]} {
    incr unmatched
    continue
  }
  if {![dict exists $net_kinds $net]} {
    check_fail "$net has no kind in [need_env SPLIT_KINDS]"
  }
  set extracted_ff [lindex [dict get $extracted $net] 0]
  set priced [lrange $fields 5 [expr {4 + $count}]]
  set route [lrange $fields [expr {5 + $count}] [expr {4 + 2 * $count}]]
  set routed [lrange $fields [expr {5 + 2 * $count}] [expr {4 + 3 * $count}]]
  lassign [dict get $guides $net] guide_vias guide_um

  set rebuilt 0.0
  set on_routed 0.0
  set length 0.0
  set access 0.0
  set crowding 0.0
  set route_sum 0.0
  set routed_sum 0.0
  foreach layer $layers priced_um $priced route_um $route wire_um $routed {
    set cap [dict get $setup_cap $layer]
    set rebuilt [expr {$rebuilt + $cap * $priced_um}]
    set on_routed [expr {$on_routed + $cap * $wire_um}]
    if {$layer eq $access_layer} {
      set access [expr {$access + $cap * ($priced_um - $wire_um)}]
      continue
    }
    set length [expr {$length + $cap * ($route_um - $wire_um)}]
    set crowding [expr {$crowding + $cap * ($priced_um - $route_um)}]
    set route_sum [expr {$route_sum + $route_um}]
    set routed_sum [expr {$routed_sum + $wire_um}]
  }
  if {$estimate_ff > 0.1} {
    set worst_closure [expr {max($worst_closure, abs($rebuilt - $estimate_ff) / $estimate_ff)}]
  }

  # The length part splits further into the length itself, priced at the mean set-up C of the routed wire, and
  # the layers that the route puts it on.
  set routing_cap [expr {$on_routed - [dict get $setup_cap $access_layer] * [lindex $routed [lsearch $layers $access_layer]]}]
  set wire [expr {$routed_sum > 0 ? $routing_cap / $routed_sum * ($route_sum - $routed_sum) : 0.0}]

  set longest [tcl::mathfunc::max {*}$routed]
  set detail [dict get $net_kinds $net]
  set scale [expr {100.0 / $extracted_ff}]
  dict set nets $net [dict create kind [expr {$detail eq "clock" ? "clock" : "signal"}] detail $detail \
    led [lindex $layers [lsearch -exact $routed $longest]] extracted $extracted_ff estimate $estimate_ff \
    on_routed $on_routed priced_um $priced route_um $route routed_um $routed guide_um $guide_um \
    routed_vias $routed_vias guide_vias $guide_vias \
    total [expr {$scale * ($estimate_ff - $extracted_ff)}] length [expr {$scale * $length}] \
    wire [expr {$scale * $wire}] layers [expr {$scale * ($length - $wire)}] access [expr {$scale * $access}] \
    per_um [expr {$scale * ($crowding + $on_routed - $extracted_ff)}] crowding [expr {$scale * $crowding}] \
    setup [expr {$scale * ($on_routed - $extracted_ff)}]]
}
close $source
if {[dict size $nets] < 10} {
  check_fail "only [dict size $nets] nets over $min_length um match the extraction and the guides"
}
if {$unmatched > 0.01 * [dict size $nets]} {
  check_fail "$unmatched nets over $min_length um are missing from the extraction or the guides"
}
if {$worst_closure > $closure} {
  check_fail [format "the set-up's layer C misses the estimate by up to %.1f%%, so it is not the estimate's RC" \
    [expr {100 * $worst_closure}]]
}

# TABLES
proc rst_table {widths header rows} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells [list [format "%-*s" [lindex $widths 0] [lindex $row 0]]]
    foreach width [lrange $widths 1 end] cell [lrange $row 1 end] {
      lappend cells [format "%*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return $lines
}

proc error_cells {members part} {
  set values [lmap entry $members {dict get $entry $part}]
  list [format %.1f%% [mean [lmap value $values {expr {abs($value)}}]]] [format %+.1f%% [mean $values]]
}

proc sum_of {members key {index ""}} {
  tcl::mathop::+ 0.0 {*}[lmap entry $members {
    expr {$index eq "" ? [dict get $entry $key] : [lindex [dict get $entry $key] $index]}
  }]
}

set groups {}
dict for {net entry} $nets {
  foreach kind [list [dict get $entry kind] all] {
    dict lappend groups $kind,[dict get $entry led] $entry
    dict lappend groups $kind,all $entry
  }
}

set lines {}
lappend lines "Capacitance error split by cause, $level, nets over [format %.0f $min_length] um routed"
lappend lines ""
lappend lines "Errors are shares of each net's extracted capacitance, given as the mean absolute and then the mean signed"
lappend lines "value. The three parts add up to the total. Each net counts for the layer that holds most of its routed"
lappend lines "wire."
foreach kind {signal clock all} {
  set rows {}
  foreach layer [concat $layers all] {
    if {![dict exists $groups $kind,$layer]} {
      continue
    }
    set members [dict get $groups $kind,$layer]
    set row [list $layer [llength $members]]
    foreach part {total length access per_um} {
      lappend row {*}[error_cells $members $part]
    }
    lappend rows $row
  }
  if {[llength $rows]} {
    lappend lines "" "$kind nets" ""
    lappend lines {*}[rst_table {6 6 8 8 8 8 8 8 8 8} \
      {layer nets total signed length signed pin signed "C per um" signed} $rows]
  }
}
lappend lines "" "Length is the global route's length against the routed length on the routing layers, pin the estimate's"
lappend lines "$access_layer wire against the routed $access_layer wire, and C per um the estimate's capacitance per micron of"
lappend lines "its route against the extracted capacitance per micron of routed wire."

# Each part in two: the length itself and its layers, the estimate's crowding allowance and the set-up's C.
set rows {}
foreach kind {signal clock all} {
  if {![dict exists $groups $kind,all]} {
    continue
  }
  set members [dict get $groups $kind,all]
  set row [list $kind [llength $members]]
  foreach part {wire layers crowding setup} {
    lappend row {*}[error_cells $members $part]
  }
  lappend rows $row
}
lappend lines "" "Length part as wire length and layers, C per um part as crowding allowance and set-up C" ""
lappend lines {*}[rst_table {6 6 8 8 8 8 8 8 8 8} {nets count wire signed layers signed crowding signed "set-up C" signed} \
  $rows]

# Lengths, vias and C per micron by layer. The extracted C per micron is taken over the nets that a layer leads.
foreach kind {signal clock} {
  if {![dict exists $groups $kind,all]} {
    continue
  }
  set members [dict get $groups $kind,all]
  set rows {}
  foreach layer $layers index [lsearch -all $layers *] {
    set routed [sum_of $members routed_um $index]
    set route [sum_of $members route_um $index]
    set priced [sum_of $members priced_um $index]
    set guide [sum_of $members guide_um $index]
    if {$routed == 0 && $priced == 0 && $guide == 0} {
      continue
    }
    set cap [dict get $setup_cap $layer]
    set estimate_cap [expr {$route > 0 ? [format %.4f [expr {$cap * $priced / $route}]] : "-"}]
    set extracted_cap -
    if {[dict exists $groups $kind,$layer]} {
      set led [dict get $groups $kind,$layer]
      set wire 0.0
      foreach entry $led {
        set wire [expr {$wire + [tcl::mathop::+ 0.0 {*}[dict get $entry routed_um]]}]
      }
      set extracted_cap [format %.4f [expr {[sum_of $led extracted] / $wire}]]
    }
    lappend rows [list $layer [format %.0f $routed] [format %.0f $route] \
      [expr {$routed > 0 ? [format %+.1f%% [expr {100.0 * ($route - $routed) / $routed}]] : "-"}] \
      [format %.0f $guide] [format %.4f $cap] $estimate_cap $extracted_cap]
  }
  lappend lines "" "$kind nets, wire by layer (um) and C per um of wire (fF)" ""
  lappend lines {*}[rst_table {6 9 9 8 9 8 8 9} {layer routed route diff. guides set-up estimate extracted} $rows]
  lappend lines "" [format "Vias of the %s nets: %.0f in the global routes, %.0f routed." $kind \
    [sum_of $members guide_vias] [sum_of $members routed_vias]]
}
lappend lines "" "Route is the global route's own length, which the estimate prices for resistance. Its C per um is the"
lappend lines "set-up's times the crowding allowance."

# C per um by kind of net and by routed length.
proc per_um_row {name members} {
  set wire 0.0
  set route 0.0
  foreach entry $members {
    set wire [expr {$wire + [tcl::mathop::+ 0.0 {*}[dict get $entry routed_um]]}]
    set route [expr {$route + [tcl::mathop::+ 0.0 {*}[dict get $entry route_um]]}]
  }
  list $name [llength $members] [format %.4f [expr {[sum_of $members on_routed] / $wire}]] \
    [format %.4f [expr {[sum_of $members estimate] / $route}]] [format %.4f [expr {[sum_of $members extracted] / $wire}]] \
    {*}[error_cells $members per_um]
}
set rows {}
foreach {detail name} {clock clock macro "to macros" port "to ports" signal "other signal"} {
  set members [lmap entry [dict values $nets] {expr {[dict get $entry detail] eq $detail ? $entry : [continue]}}]
  if {[llength $members]} {
    lappend rows [per_um_row $name $members]
  }
}
foreach {low high} {20 50 50 100 100 1e9} {
  set members [lmap entry [dict values $nets] {
    set length [tcl::mathop::+ 0.0 {*}[dict get $entry routed_um]]
    expr {$length > $low && $length <= $high ? $entry : [continue]}
  }]
  if {[llength $members]} {
    lappend rows [per_um_row [expr {$high > 1e8 ? "over $low um" : "$low to $high um"}] $members]
  }
}
lappend lines "" "C per um by kind of net and by routed length (fF)" ""
lappend lines {*}[rst_table {12 6 8 8 9 8 8} {nets count set-up estimate extracted "C per um" signed} $rows]

set members [dict get $groups all,all]
set largest {}
foreach part {length access per_um} name {length pin "C per um"} {
  lappend largest [list $name [mean [lmap entry $members {expr {abs([dict get $entry $part])}}]]]
}
lassign [lindex [lsort -real -decreasing -index 1 $largest] 0] name value
lappend lines "" [format "Largest part over all nets: %s, %.1f%% mean absolute." $name $value]
write_lines [need_env SPLIT_TABLE] $lines
puts [join $lines "\n"]
puts "correlation split $level: PASS"
