set level $::env(HOLD_LEVEL)
set path $::env(HOLD_DB)
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]

proc verdict {ok text} {
  puts "hold_report: $text"
  puts "hold_report: [expr {$ok ? "PASS" : "FAIL"}]"
  exit [expr {!$ok}]
}

if {![file exists $path]} {
  verdict 0 "$level: no database $path"
}

# MACRO KINDS
# SRAMs are the macros of the set-up's LEFs, partitions those of the views.
proc lef_macros {files} {
  set names {}
  foreach file $files {
    set source [open $file]
    foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $source]] {
      lappend names $name
    }
    close $source
  }
  return $names
}

if {![info exists ::env(HOLD_TECH)] || ![file readable $::env(HOLD_TECH)]} {
  verdict 0 "$level: no technology set-up in HOLD_TECH"
}
set source [open $::env(HOLD_TECH)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set tech_macro_lefs } $line]} {
    eval $line
  }
}
close $source
set macro_kind {}
foreach name [lef_macros $tech_macro_lefs] {
  dict set macro_kind $name sram
}
set views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : ""}]
if {$views ne ""} {
  foreach name [lef_macros [glob -nocomplain -directory $views *.lef]] {
    dict set macro_kind $name partition
  }
}

read_db $path
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![dict exists $macro_kind [$master getName]]} {
    verdict 0 "$level: [$inst getName] is a [$master getName], found in neither the set-up's macros nor PART_VIEWS ($views)"
  }
}

# NETLIST HELPERS
proc is_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

source [file join [file dirname [info script]] hold_cells.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Same rule as the hold buffer count: scan inputs of flops and blocks and
# lockup latch inputs end shift paths.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDF* $master]} {
    return shift
  }
  if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
    return shift
  }
  if {$pin eq "D" && [string match DLL* $master]} {
    return shift
  }
  return functional
}

# LOCAL CLOCK TREES
# A register's tree is named by the cell nearest to it on its clock path whose
# name is the clock port's followed by the tree and an underscore
# (clk_core_west_...). The leaf buffers are named after their clock gates, so
# the walk goes back through buffers and gates to the port.
set tree_of_net {}

proc clock_tree {inst} {
  set clock [clock_input $inst]
  if {$clock eq "" || [$clock getNet] eq "NULL"} {
    return unknown
  }
  set net [$clock getNet]
  if {[dict exists $::tree_of_net $net]} {
    return [dict get $::tree_of_net $net]
  }
  set names {}
  set port ""
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$current getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend names [$cell getName]
    set input [clock_input $cell]
    if {$input eq ""} {
      set input [signal_input $cell]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set current [$input getNet]
  }
  set tree unknown
  if {$port ne ""} {
    set tree "$port port"
    foreach name $names {
      if {[regexp "^[string map {\[ \\\[ \] \\\]} $port]_(\[a-z0-9\]+(?:_\[a-z\]+)?)_(?:feed|tap|level|driver|pad)" $name -> found]} {
        set tree $found
        break
      }
    }
  }
  dict set ::tree_of_net $net $tree
  return $tree
}

# START OF A CHAIN
# The kinds of start points in the fan-in cone of the net that feeds a chain:
# input ports, partition and SRAM outputs, and registers with their trees.
set starts_of_net {}

proc net_starts {net} {
  if {[dict exists $::starts_of_net $net]} {
    return [dict get $::starts_of_net $net]
  }
  dict set ::starts_of_net $net {}
  set starts {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      dict set starts [list port [expr {[string match scan_in* [$bterm getName]] ? "scan" : "input"}]] 1
    }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set starts [list [dict get $::macro_kind [$master getName]]] 1
    } elseif {[$master isSequential]} {
      dict set starts [list register [clock_tree $inst]] 1
    } else {
      set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
      }]
      if {![llength $inputs]} {
        dict set starts [list constant] 1
      }
      foreach input $inputs {
        foreach start [net_starts $input] {
          dict set starts $start 1
        }
      }
    }
  }
  set starts [lsort [dict keys $starts]]
  dict set ::starts_of_net $net $starts
  return $starts
}

# HOLD BUFFERS AND CHAINS
# A chain starts at a hold buffer that no hold buffer drives and takes every
# hold buffer that its outputs drive directly.
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend holds $inst
  }
}
if {![llength $holds]} {
  verdict 0 "$level [file tail $path]: no hold buffer found"
}

set chains {}
foreach inst $holds {
  set input [signal_input $inst]
  if {$input eq ""} {
    verdict 0 "hold buffer [$inst getName] has no input net"
  }
  set driver [driver_of [$input getNet]]
  if {$driver ne "" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  set members {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $current
    set output [signal_output $current]
    if {$output eq ""} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  lappend chains [list $inst $members]
}

# ENDS OF A BUFFER
# Pins reached from a buffer's output through any further buffers, as
# {kind name class instance}.
set ends_of_inst {}

proc buffer_ends {inst} {
  if {[dict exists $::ends_of_inst $inst]} {
    return [dict get $::ends_of_inst $inst]
  }
  set ends {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set output [signal_output $current]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      dict set ends [list port $name [expr {[string match scan_out* $name] ? "shift" : "functional"}] ""] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending $load
        continue
      }
      dict set ends [list [load_kind $load] [pin_name $iterm] [endpoint_class $iterm] $load] 1
    }
  }
  set ends [dict keys $ends]
  dict set ::ends_of_inst $inst $ends
  return $ends
}

proc load_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [dict get $::macro_kind [$master getName]]
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# A chain that ends on logic is followed through it to the registers, macro
# pins and ports of its fan-out cone.
set cone_of_net {}

proc cone_ends {net} {
  if {[dict exists $::cone_of_net $net]} {
    return [dict get $::cone_of_net $net]
  }
  dict set ::cone_of_net $net {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      set name [$bterm getName]
      dict set ends [list port $name [expr {[string match scan_out* $name] ? "shift" : "functional"}] ""] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set kind [load_kind $load]
    if {$kind ne "logic" && ![is_buffer $load]} {
      dict set ends [list $kind [pin_name $iterm] [endpoint_class $iterm] $load] 1
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach end [cone_ends [$output getNet]] {
          dict set ends $end 1
        }
      }
    }
  }
  set ends [dict keys $ends]
  dict set ::cone_of_net $net $ends
  return $ends
}

# MODULE OF AN END
# The hierarchy down to the last module instance (u_...), so that generate
# levels and the register's own name drop off.
proc module_of {kind name} {
  if {$kind eq "port"} {
    return ports
  }
  set cell [string range $name 0 [string last / $name]-1]
  if {$kind eq "partition"} {
    return $cell
  }
  set end -1
  foreach match [regexp -all -inline -indices {(?:^|[./])u_[^./]*(?=[./])} $cell] {
    set end [lindex $match 1]
  }
  expr {$end < 0 ? "top" : [string range $cell 0 $end]}
}

# Chains whose cone ends in several modules are put under the modules' common
# parent, or under their units when they have none.
proc chain_module {modules} {
  if {[llength $modules] == 1} {
    return [lindex $modules 0]
  }
  set common [regexp -all -inline {[./]?[^./]+} [lindex $modules 0]]
  foreach module [lrange $modules 1 end] {
    set parts [regexp -all -inline {[./]?[^./]+} $module]
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $parts $length]} {
      incr length
    }
    set common [lrange $common 0 $length-1]
  }
  if {[llength $common]} {
    return "[join $common {}] ([llength $modules] modules)"
  }
  set units [lsort -unique [lmap module $modules {lindex [split $module ./] 0}]]
  return "[join $units +] ([llength $modules] modules)"
}

# GROUPS
# Ends and starts are told apart by kind, and registers by their local tree.
proc kind_labels {items} {
  set labels {}
  foreach kind {partition sram port register constant} {
    set details [lsort -unique [lmap item $items {expr {[lindex $item 0] eq $kind ? [lindex $item 1] : [continue]}}]]
    if {![llength [lsearch -all -index 0 $items $kind]]} {
      continue
    }
    switch $kind {
      sram {lappend labels SRAM}
      port {lappend labels "[join $details +] port"}
      register {lappend labels "register [join $details +]"}
      default {lappend labels $kind}
    }
  }
  join $labels " + "
}

proc end_items {ends} {
  lmap end $ends {
    lassign $end kind name class inst
    switch $kind {
      port {list port [expr {$class eq "shift" ? "scan" : "output"}]}
      register {list register [clock_tree $inst]}
      default {list $kind}
    }
  }
}

# The coarse group looks at the ends first, since a buffer is placed for the
# path into its end, and at the start only for chains into top registers.
proc coarse_group {class starts ends} {
  set end_kinds [lsort -unique [lmap item $ends {lindex $item 0}]]
  set start_kinds [lsort -unique [lmap item $starts {lindex $item 0}]]
  if {$class eq "shift"} {
    return scan
  }
  foreach {kind group} {partition "into partition" sram "into SRAM" port "into output port"} {
    if {$kind in $end_kinds} {
      return $group
    }
  }
  if {$end_kinds ne "register"} {
    return ""
  }
  foreach {kind group} {partition "out of partition" port "from input port" sram "out of SRAM"
      register "register to register" constant "from constant"} {
    if {$kind in $start_kinds} {
      return $group
    }
  }
  return ""
}

# CLASSIFY
# A buffer is on a shift path when every pin it reaches is a scan input, as in
# the count. A chain has the class of its first buffer, and its group comes from
# the start points of the net that feeds it and the ends of its fan-out cone,
# the functional ones only when it has any.
set shift 0
set functional 0
set both 0
set failures {}
set rows {}
foreach chain $chains {
  lassign $chain head members
  set shift_members 0
  foreach inst $members {
    set classes [lsort -unique [lmap end [buffer_ends $inst] {lindex $end 2}]]
    if {![llength $classes]} {
      lappend failures "[$inst getName] reaches no pin"
    } elseif {$classes eq "shift"} {
      incr shift
      incr shift_members
    } else {
      incr functional
      if {"shift" in $classes} {
        incr both
      }
    }
  }

  set pins [lsort [lmap end [buffer_ends $head] {lindex $end 1}]]
  set ends [cone_ends [[signal_output $head] getNet]]
  set class [expr {"functional" in [lmap end [buffer_ends $head] {lindex $end 2}] ? "functional" : "shift"}]
  set kept [lmap end $ends {expr {[lindex $end 2] eq $class ? $end : [continue]}}]
  if {[llength $kept]} {
    set ends $kept
  }
  set starts [net_starts [[signal_input $head] getNet]]
  set group [coarse_group $class $starts [end_items $ends]]
  set detail "[kind_labels $starts] -> [kind_labels [end_items $ends]]"
  set trees [lsort -unique [lmap item [end_items $ends] {expr {[lindex $item 0] eq "register" ? [lindex $item 1] : [continue]}}]]
  if {$group eq "" || ![llength $starts] || ![llength $ends] || [string match *unknown* $detail]} {
    lappend failures "chain at [$head getName] ([llength $members] buffers) not classified: $detail,\
      pins [lrange $pins 0 3]"
  }
  lappend rows [dict create head [string map {\\ {}} [$head getName]] buffers [llength $members] \
    shift_buffers $shift_members class $class \
    group $group detail $detail trees [expr {[llength $trees] ? [join $trees +] : "-"}] \
    module [chain_module [lsort -unique [lmap end $ends {module_of [lindex $end 0] [lindex $end 1]}]]] \
    pins $pins ends [lsort [lmap end $ends {lindex $end 1}]]]
}

# CROSS-CHECK
# The hold buffer check is run on the same database, and its count must be the
# sum over the chains and its split the one found here.
set buffered 0
foreach row $rows {
  incr buffered [dict get $row buffers]
}
set count_script [file join [file dirname [info script]] hold_buffers.tcl]
catch {exec [info nameofexecutable] -exit $count_script 2>@1} count_log
set count_line [lsearch -inline -regexp [split $count_log "\n"] {^hold_buffers: .* hold buffers}]
if {![regexp {: (\d+) hold buffers, (\d+) on scan shift paths, (\d+) on functional paths} $count_line -> \
    expected expected_shift expected_functional]} {
  lappend failures "no count from $count_script: [lrange [split $count_log "\n"] end-3 end]"
} elseif {$expected != $buffered || $expected != [llength $holds] || $expected_shift != $shift \
    || $expected_functional != $functional} {
  lappend failures "totals differ from the hold buffer check: $buffered in chains, [llength $holds] found,\
    $shift / $functional here against $expected ($expected_shift / $expected_functional)"
}

# TABLES
# tally KEYS sums chains and buffers of the rows by the joined values of the keys.
proc tally {keys} {
  set sums {}
  foreach row $::rows {
    set key [lmap name $keys {dict get $row $name}]
    lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0}}] chains buffers
    dict set sums $key [list [incr chains] [incr buffers [dict get $row buffers]]]
  }
  lsort -stride 2 -index {1 1} -integer -decreasing $sums
}

proc table {title header keys {limit 0}} {
  global lines buffered
  lappend lines "" $title [format "%-64s %7s %8s %6s" $header chains buffers share]
  set shown 0
  foreach {key sums} [tally $keys] {
    if {$limit && [incr shown] > $limit} {
      break
    }
    lassign $sums chains buffers
    lappend lines [format "%-64s %7d %8d %5.1f%%" [join $key " | "] $chains $buffers [expr {100.0 * $buffers / $buffered}]]
  }
}

set lines [list "Hold buffers of $level in $path" \
  "partition views: [expr {$views eq "" ? "none" : $views}]" \
  "[llength $holds] hold buffers in [llength $rows] chains, $shift on scan shift paths and $functional on functional paths ($both of them on both)"]
if {[info exists count_line]} {
  lappend lines "hold buffer check on the same database: [string range $count_line 14 end]"
}

# The class of a buffer is counted as the hold buffer check counts it, the class
# of a chain by its first buffer, so a functional chain can end in buffers that
# reach scan inputs alone.
set chains_of_class {}
foreach row $rows {
  dict incr chains_of_class [dict get $row class]
}
lappend lines "" "By class (buffers by their own ends, chains by their first buffer)" \
  [format "%-64s %7s %8s %6s" class chains buffers share]
foreach class {functional shift} buffers [list $functional $shift] {
  lappend lines [format "%-64s %7d %8d %5.1f%%" $class [expr {[dict exists $chains_of_class $class] ? \
    [dict get $chains_of_class $class] : 0}] $buffers [expr {100.0 * $buffers / $buffered}]]
}
set tails 0
foreach row $rows {
  if {[dict get $row class] eq "functional"} {
    incr tails [dict get $row shift_buffers]
  }
}
lappend lines "($tails buffers of functional chains reach scan inputs alone; the tables below count them with their chain)"
table "By path group" group group
table "By path group and local tree of the end registers" "group | end trees" {group trees}
table "By class, start and end" "class | start -> end" {class detail}

set lengths {}
foreach row $rows {
  dict incr lengths [expr {min([dict get $row buffers], 5)}]
}
lappend lines "" "Chain lengths" [format "%-12s %7s" buffers chains]
foreach length [lsort -integer [dict keys $lengths]] {
  lappend lines [format "%-12s %7d" [expr {$length == 5 ? "5 or more" : $length}] [dict get $lengths $length]]
}

table "By module of the end registers" module module

# A chain's buffers are shared out evenly over its end pins, so that the
# shares add up to the total. A direct end is reached through buffers alone.
set by_end {}
foreach row $rows {
  set ends [dict get $row ends]
  foreach end $ends {
    lassign [expr {[dict exists $by_end $end] ? [dict get $by_end $end] : {0 0 0}}] share chains direct
    dict set by_end $end [list [expr {$share + double([dict get $row buffers]) / [llength $ends]}] [incr chains] \
      [expr {$direct + ($end in [dict get $row pins])}]]
  }
}
lappend lines "" "Top 20 end pins by their share of buffers" [format "%-88s %8s %7s %7s" pin buffers chains direct]
foreach {end sums} [lrange [lsort -stride 2 -index {1 0} -real -decreasing $by_end] 0 39] {
  lappend lines [format "%-88s %8.1f %7d %7d" $end {*}$sums]
}

set text [join $lines "\n"]
puts $text
if {$report ne ""} {
  file mkdir [file dirname $report]
  set sink [open $report w]
  puts $sink $text
  close $sink
  set sink [open [file rootname $report]_chains.txt w]
  puts $sink [join {head buffers class group detail module pins} "\t"]
  foreach row $rows {
    puts $sink [join [lmap name {head buffers class group detail module pins} {dict get $row $name}] "\t"]
  }
  close $sink
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "hold_report: $failure"
  }
  verdict 0 "$level [file tail $path]: [llength $failures] failures"
}
verdict 1 "$level [file tail $path]: $buffered hold buffers in [llength $rows] chains, all classified"
