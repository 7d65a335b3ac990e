lassign $argv out_dir fit_file estimate_file
set platform [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts stderr "make_tech: $message"
    exit 1
}

# KIT FILES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set rc_rules $platform/rcx_patterns.rules
set platform_rc $platform/setRC.tcl
set lib_dir $platform/lib/NLDM
set flavours {R RVT L LVT SL SLVT}
set synth_flavours {R RVT L LVT}
set macros {fakeram_256x128 fakeram7_256x32}

# The platform's configuration names one release of each Liberty group.
set releases {}
foreach {all group corner release suffix} [regexp -all -inline \
        {asap7sc7p5t_([A-Z]+)_PLACEHOLDERVT_([A-Z]+)_nldm_([0-9]+)(\.lib(?:\.gz)?)} \
        [read_text $platform/config.mk]] {
    dict set releases $group $corner "$release$suffix"
}
if {[dict size $releases] != 5} {
    fail "expected five Liberty groups in the platform configuration, found [dict keys $releases]"
}

proc cell_libs {vt corner} {
    global lib_dir releases
    set files {}
    dict for {group corners} $releases {
        set path $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $corners $corner]
        if {![file exists $path]} {
            fail "missing $path"
        }
        lappend files $path
    }
    return $files
}

foreach name $macros {
    foreach kind {lef lib} path [list $platform/lef/$name.lef $lib_dir/$name.lib] {
        if {![file exists $path]} {
            fail "missing $path"
        }
        dict set macro_files $name $kind $path
    }
}

# ROUTING AND CUT LAYERS FROM THE TECHNOLOGY LEF
set layers {}
set routing {}
set in_string 0
foreach line [split [read_text $tech_lef] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    set quoted [expr {[regexp -all {"} $line] % 2}]
    if {$in_string} {
        set in_string [expr {!$quoted}]
        continue
    }
    if {$quoted} {
        set in_string 1
    }
    if {![llength $words] || [lindex $words 0] eq "PROPERTY"} {
        continue
    }
    set key [lindex $words 0]
    set value [lindex $words 1]
    if {$key eq "LAYER" && [llength $words] == 2} {
        set layer $value
        continue
    }
    if {![info exists layer]} {
        continue
    }
    if {$key eq "END" && $value eq $layer} {
        unset layer
        continue
    }
    switch -- $key {
        TYPE {
            if {$value eq "ROUTING" && $layer ni $routing} {
                lappend routing $layer
            }
        }
        DIRECTION {
            dict set layers $layer direction $value
        }
        WIDTH - EDGECAPACITANCE {
            if {![dict exists $layers $layer [string tolower $key]]} {
                dict set layers $layer [string tolower $key] $value
            }
        }
        RESISTANCE {
            dict set layers $layer resistance [lindex $words end-1]
        }
        CAPACITANCE {
            dict set layers $layer capacitance [lindex $words end-1]
        }
    }
}
set metals [lsearch -all -inline -regexp $routing {^M[0-9]+$}]
if {[llength $metals] != 9} {
    fail "expected M1 to M9 in $tech_lef, found $metals"
}

# WIRE RC
# The kit's LEF carries no RESISTANCE or CAPACITANCE, so each layer falls back to the extraction rules for a
# minimum-width wire between the layers below and above, with its neighbouring tracks 75% used.
set rules [read_text $rc_rules]
proc rule_row {rules pattern} {
    if {![regexp "\nMetal $pattern\nDIST count \[1-9\]\[0-9\]* width (\[0-9.\]+)\n(\[^\n\]+)" $rules -> width row]} {
        return {}
    }
    return [list $width {*}$row]
}

set neighbours 1.5
foreach metal $metals {
    set level [string range $metal 1 end]
    set width [dict get $layers $metal width]
    if {[dict exists $layers $metal resistance] && [dict exists $layers $metal capacitance]} {
        set edge [expr {[dict exists $layers $metal edgecapacitance] ? [dict get $layers $metal edgecapacitance] : 0.0}]
        set ohm [expr {[dict get $layers $metal resistance] / $width / 1000.0}]
        set cap [expr {1000.0 * ([dict get $layers $metal capacitance] * $width + 2.0 * $edge)}]
        dict set wire_rc $metal [list $ohm $cap "LEF"]
        continue
    }
    set resistance [rule_row $rules "$level RESOVER 0"]
    set coupling [rule_row $rules "$level OVER [expr {$level - 1}] UNDER [expr {$level + 1}]"]
    if {![llength $coupling]} {
        set coupling [rule_row $rules "$level UNDER [expr {$level + 1}]"]
    }
    if {![llength $resistance] || ![llength $coupling]} {
        fail "no extraction rule for $metal in $rc_rules"
    }
    lassign $resistance rule_width - - - ohm
    lassign $coupling - - cc fringe
    if {abs($rule_width - $width) > 1e-6} {
        fail "$metal is $width um wide in the LEF and $rule_width um in the extraction rules"
    }
    dict set wire_rc $metal [list $ohm [expr {1000.0 * ($fringe + $neighbours * $cc)}] \
        "extraction rules, neighbouring tracks 75% used"]
}

# FITTED WIRE RC
# The fitted capacitance replaces the rules' value per level on the layers that carried enough wire when it was
# made. It is kept only if it names the run whose layouts it came from. The resistance stays with the rules: the
# fitted values differ by up to 42% between the levels on one layer, so they take up other errors, and with them the
# partition's clock tree came out 22 ps deeper (run CC-4).
if {$fit_file eq ""} {
    fail "no fitted RC file given"
}
set fit_reader [interp create -safe]
if {[catch {$fit_reader eval [read_text $fit_file]} message]} {
    fail "cannot read $fit_file: $message"
}
if {![$fit_reader eval {info exists rc_fit_run}] || [string trim [$fit_reader eval {set rc_fit_run}]] eq ""} {
    fail "$fit_file does not name the run that it was fitted on"
}
set fit_run [string trim [$fit_reader eval {set rc_fit_run}]]
set fitted {}
foreach level [$fit_reader eval {array names rc_fit}] {
    foreach {metal values} [$fit_reader eval [list set rc_fit($level)]] {
        lassign $values ohm cap
        if {$metal ni $metals || [llength $values] != 2 || ![string is double -strict $ohm]
                || ![string is double -strict $cap] || $ohm <= 0 || $cap <= 0} {
            fail "$fit_file: bad entry '$metal {$values}' for $level"
        }
        dict set fitted $level $metal [list $ohm $cap "R: extraction rules, C: fitted to extraction on $fit_run"]
    }
}
interp delete $fit_reader

# FITTED PLACEMENT ESTIMATE
# Placement, its repair, the clock tree and repair after it price a signal net by its estimated length in each
# direction. Each layer's capacitance per um of estimated length is fitted to extraction, and a direction takes the
# mean of its layers weighted by their estimated length, so that the level's total stays that of the layer fit.
if {$estimate_file eq ""} {
    fail "no fitted placement estimate file given"
}
set estimate_reader [interp create -safe]
if {[catch {$estimate_reader eval [read_text $estimate_file]} message]} {
    fail "cannot read $estimate_file: $message"
}
if {![$estimate_reader eval {info exists estimate_fit_run}] || [string trim [$estimate_reader eval {set estimate_fit_run}]] eq ""} {
    fail "$estimate_file does not name the run that it was fitted on"
}
set estimate_run [string trim [$estimate_reader eval {set estimate_fit_run}]]
set estimate_fit {}
foreach level [$estimate_reader eval {array names estimate_fit}] {
    set entry [$estimate_reader eval [list set estimate_fit($level)]]
    if {![dict exists $entry signal] || ![dict exists $entry clock]} {
        fail "$estimate_file: $level has no signal or clock fit"
    }
    foreach direction {h v} {
        set sum 0.0
        set weights 0.0
        dict for {metal values} [dict get $entry signal] {
            lassign $values layer_direction cap weight
            if {$metal ni $metals || [llength $values] != 3 || $layer_direction ni {h v}
                    || ![string is double -strict $cap] || ![string is double -strict $weight] || $cap <= 0 || $weight <= 0} {
                fail "$estimate_file: bad signal entry '$metal {$values}' for $level"
            }
            if {$layer_direction ne [string tolower [string index [dict get $layers $metal direction] 0]]} {
                fail "$estimate_file: $metal is not $layer_direction in $tech_lef"
            }
            if {$layer_direction eq $direction} {
                set sum [expr {$sum + $cap * $weight}]
                set weights [expr {$weights + $weight}]
            }
        }
        if {$weights <= 0} {
            fail "$estimate_file: no $direction layer for $level"
        }
        dict set estimate_fit $level signal $direction [expr {$sum / $weights}]
    }
    set clock_caps [lsort -unique [dict values [dict get $entry clock]]]
    if {[llength $clock_caps] != 1 || ![string is double -strict $clock_caps] || $clock_caps <= 0} {
        fail "$estimate_file: the clock layers of $level need one fitted value"
    }
    dict set estimate_fit $level clock $clock_caps
}
interp delete $estimate_reader

# The kit's vias have no resistance in the LEF or the extraction rules either, so the platform's figures stand.
set vias {}
foreach {all via ohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read_text $platform_rc]] {
    dict set vias $via $ohm
    if {[dict exists $layers $via resistance]} {
        dict set vias $via [expr {[dict get $layers $via resistance] / 1000.0}]
    }
}

# CELL LISTS
# Fractional drives crowd the pins on M1 and M2, scan flops arrive by swap after the floorplan, and clock gates,
# reset flops and latches come from the RTL only. DFFHQx4 and DFFLQx4 have no scan twin.
set barred {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set slvt {*_ASAP7_75t_SL}

proc timing_tables {path} {
    set text [read_text $path]
    set starts {}
    set at 0
    while {[set at [string first "\n  cell (" $text $at]] >= 0} {
        lappend starts $at
        incr at
    }
    lappend starts [string length $text]
    set tables {}
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set body [string range $text $start $end]
        regexp {cell \(([A-Za-z0-9_]+)\)} $body -> name
        foreach kind {cell_rise cell_fall} {
            set at [string first "$kind (" $body]
            if {$at < 0} {
                continue
            }
            set from [string first "values (" $body $at]
            set to [string first ");" $body $from]
            set rows [lmap {- row} [lrange [split [string range $body $from $to] \"] 0 end-1] { set row }]
            set row [split [lindex $rows [expr {[llength $rows] / 2}]] ,]
            dict set tables $name $kind [string trim [lindex $row [expr {[llength $row] / 2}]]]
        }
        regexp {function : "([^"]*)"} $body -> function
        dict set tables $name function $function
        regexp {\n\s*area : ([0-9.]+)} $body -> area
        dict set tables $name area $area
    }
    return $tables
}

# Clock cells: buffers and inverters of a flavour whose rise and fall delays, at the middle of each cell's own table,
# differ by at most 8% at every corner. The trees use LVT. The top's trunk and the lines to its local trees may use
# the balanced SLVT buffers, which took 14 ps off the trunk at SS and speed up from SS to FF more like the wire-heavy
# path into the partitions.
set imbalance_limit 0.08
proc balanced_cells {vt} {
    global barred imbalance_limit
    set report {}
    foreach corner {SS TT FF} {
        set path [lsearch -inline [cell_libs $vt $corner] *INVBUF*]
        dict for {name table} [timing_tables $path] {
            if {![regexp {^(BUF|INV|CKINV)} $name] || ![dict exists $table cell_rise] || ![dict exists $table cell_fall]} {
                continue
            }
            set rise [dict get $table cell_rise]
            set fall [dict get $table cell_fall]
            set imbalance [expr {abs($rise - $fall) / (($rise + $fall) / 2.0)}]
            dict lappend report $name [format %.3f $imbalance]
        }
    }
    set cells {}
    dict for {name values} $report {
        set barred_cell 0
        foreach pattern $barred {
            if {[string match $pattern $name]} {
                set barred_cell 1
            }
        }
        if {!$barred_cell && [llength $values] == 3 && [tcl::mathfunc::max {*}$values] <= $imbalance_limit} {
            lappend cells $name
        }
    }
    return $cells
}
set clock_cells [balanced_cells LVT]
set clock_buffers [lsearch -all -inline $clock_cells BUF*]
set clock_inverters [lsearch -all -inline -regexp $clock_cells {^(INV|CKINV)}]
if {![llength $clock_buffers]} {
    fail "no clock buffer meets the rise and fall balance"
}
set trunk_buffers [lsearch -all -inline [balanced_cells SLVT] BUF*]

# Hold cells: the delay cells and the smallest buffer of the regular flavour.
set hold_cells {}
set smallest {}
dict for {name table} [timing_tables [lsearch -inline [cell_libs RVT SS] *INVBUF*]] {
    if {[dict get $table function] ne "A"} {
        continue
    }
    if {[string match HB* $name]} {
        lappend hold_cells $name
    } elseif {![llength $smallest] || [dict get $table area] < [lindex $smallest 1]} {
        set smallest [list $name [dict get $table area]]
    }
}
lappend hold_cells [lindex $smallest 0]

# STAGE MARGINS
# Setup margins shrink as the wire estimate nears extraction. The hold margin after routing keeps the 4 to 6 ps by
# which a block reads worse in flat timing than alone, on top of the clocks' 8 ps uncertainty.
set setup_margin {place 40 cts 30 grt 15 route 5}
set hold_margin {place 0 cts 15 grt 10 route 6}
set synth_late_derate 1.10

# WRITE THE SET-UP
proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc layer_range {from to} {
    global metals
    lrange $metals [lsearch $metals $from] [lsearch $metals $to]
}

set levels {
    msc_part {signal {M2 M6} clock {M4 M6} supply {M1 M6} rc_signal {M2 M6}}
    msc_top  {signal {M2 M7} clock {M4 M7} supply {M8 M9} rc_signal {M2 M7}}
}

set cell_lefs {}
foreach {vt name} $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {corner role} {SS slow TT typical FF fast} {
    set libs {}
    foreach {vt name} $flavours {
        lappend libs {*}[cell_libs $name $corner]
    }
    dict set corner_libs $role $libs
}
set macro_libs [lmap name $macros { dict get $macro_files $name lib }]
set macro_lefs [lmap name $macros { dict get $macro_files $name lef }]

foreach level [dict keys $fitted] {
    if {![dict exists $levels $level]} {
        fail "$fit_file fits an unknown level $level"
    }
}
dict for {level plan} $levels {
    if {![dict exists $fitted $level]} {
        fail "$fit_file has no fit for $level"
    }
    # Global routes and, in the router, clock nets at every stage are priced by the layers' values: the rules'
    # resistance and the capacitance fitted to global routes. Signal nets before global routing are priced by
    # set_wire_rc.
    set rc "# [string toupper "kohm and ff per um"]\n"
    foreach metal $metals {
        lassign [dict get $wire_rc $metal] ohm cap source
        append rc [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g ;# %s\n" $metal $ohm $cap $source]
    }
    dict for {via ohm} $vias {
        append rc "set_layer_rc -via $via -resistance $ohm ;# platform RC script\n"
    }

    append rc "\n# [string toupper "fitted capacitance for global routes"]\n"
    foreach metal $metals {
        if {![dict exists $fitted $level $metal]} {
            continue
        }
        set ohm [lindex [dict get $wire_rc $metal] 0]
        lassign [dict get $fitted $level $metal] - cap source
        append rc [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g ;# %s\n" $metal $ohm $cap $source]
    }

    # The resistance is the rules' mean over each direction's signal layers, as set_wire_rc -layers takes it.
    if {![dict exists $estimate_fit $level]} {
        fail "$estimate_file has no fit for $level"
    }
    append rc "\n# [string toupper "fitted placement estimate"]\n"
    foreach direction {h v} {
        set ohms {}
        foreach metal [layer_range {*}[dict get $plan rc_signal]] {
            if {[string tolower [string index [dict get $layers $metal direction] 0]] eq $direction} {
                lappend ohms [lindex [dict get $wire_rc $metal] 0]
            }
        }
        set wire_ohm($direction) [expr {[tcl::mathop::+ 0.0 {*}$ohms] / [llength $ohms]}]
        set wire_cap($direction) [dict get $estimate_fit $level signal $direction]
    }
    append rc [format "set_wire_rc -signal -h_resistance %.6g -h_capacitance %.6g -v_resistance %.6g -v_capacitance %.6g\n" \
        $wire_ohm(h) $wire_cap(h) $wire_ohm(v) $wire_cap(v)]
    append rc [format "set_wire_rc -clock -resistance %.6g -capacitance %.6g\n" \
        [lindex [dict get $wire_rc M5] 0] [dict get $estimate_fit $level clock]]
    append rc "# R: extraction rules; C: fitted to extraction on $estimate_run\n"
    write_file $out_dir/$level.rc.tcl $rc

    set text "# [string toupper "kit files"]\n"
    append text "set tech_level $level\n"
    append text "set tech_lef $tech_lef\n"
    append text "set tech_cell_lefs {$cell_lefs}\n"
    append text "set tech_macro_lefs {$macro_lefs}\n"
    foreach role {slow typical fast} {
        append text "set tech_libs_$role {[dict get $corner_libs $role] $macro_libs}\n"
    }
    append text "\n# [string toupper "routing layers"]\n"
    lassign [dict get $plan signal] low high
    append text "set tech_signal_layers $low-$high\n"
    lassign [dict get $plan clock] low high
    append text "set tech_clock_layers $low-$high\n"
    append text "set tech_supply_layers {[layer_range {*}[dict get $plan supply]]}\n"
    append text "\n# [string toupper "wire rc"]\n"
    append text "# This file is sourced once the design is linked, with the standard cells' Liberty read first.\n"
    append text "source \[file join \[file dirname \[file normalize \[info script\]\]\] $level.rc.tcl\]\n"
    append text "\n# [string toupper "cell lists"]\n"
    append text "# SLVT is barred until timing repair after the clock tree, and the hold cells until hold repair.\n"
    append text "# tech_check_slvt counts SLVT instances against all placeable logic cells after each repair.\n"
    append text "set tech_dont_use {$barred}\n"
    append text "set tech_slvt_cells {$slvt}\n"
    append text "set tech_slvt_max_share 0.25\n"
    append text "set tech_clock_buffers {$clock_buffers}\n"
    append text "set tech_clock_inverters {$clock_inverters}\n"
    append text "set tech_trunk_buffers {$trunk_buffers}\n"
    append text "set tech_hold_cells {$hold_cells}\n"
    append text "\n# [string toupper "stage margins, ps"]\n"
    append text "array set tech_setup_margin {$setup_margin}\n"
    append text "array set tech_hold_margin {$hold_margin}\n"
    append text {
proc tech_bar_cells {} {
    global tech_dont_use tech_slvt_cells
    set_dont_use [concat $tech_dont_use $tech_slvt_cells]
}

proc tech_free_slvt {} {
    global tech_slvt_cells
    unset_dont_use $tech_slvt_cells
}

proc tech_free_hold_cells {} {
    global tech_hold_cells
    unset_dont_use $tech_hold_cells
}

proc tech_slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells [expr {$cells ? double($slvt) / $cells : 0.0}]]
}

proc tech_check_slvt {} {
    global tech_slvt_max_share
    lassign [tech_slvt_share] slvt cells share
    puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $share}]]
    if {$share > $tech_slvt_max_share} {
        error "SLVT share [format %.3f $share] is over $tech_slvt_max_share"
    }
}

tech_bar_cells
}
    write_file $out_dir/$level.tcl $text
}

set synth_lefs {}
set synth_libs {}
foreach {vt name} $synth_flavours {
    lappend synth_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend synth_libs {*}[cell_libs $name SS]
}
set synth "set tech_lef $tech_lef\n"
append synth "set tech_cell_lefs {$synth_lefs}\n"
append synth "set tech_synth_libs {$synth_libs}\n"
append synth "set tech_synth_macro_libs {$macro_libs}\n"
append synth "set tech_synth_late_derate $synth_late_derate\n"
write_file $out_dir/synthesis.tcl $synth
write_file $out_dir/dont_use.synth [join [concat $barred $slvt] \n]\n

puts "clock buffers: $clock_buffers"
puts "trunk buffers: $trunk_buffers"
puts "clock inverters: [expr {[llength $clock_inverters] ? $clock_inverters : "none within the balance limit"}]"
puts "hold cells: $hold_cells"
dict for {metal rc} $wire_rc {
    puts [format "%-3s R %.5f kohm/um  C %.4f fF/um  (%s)" $metal {*}$rc]
}
dict for {level layers} $fitted {
    dict for {metal rc} $layers {
        puts [format "%-3s R %.5f kohm/um  C %.4f fF/um  (%s, %s)" $metal {*}$rc $level]
    }
}
