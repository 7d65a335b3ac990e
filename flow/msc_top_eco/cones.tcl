source [file join [file dirname [info script]] setup.tcl]

# PATCHED NETLIST
set views $::env(PART_VIEWS)
read_lefs [list $views/$partition.lef]
read_verilog $::env(ECO_NETLIST)
link_design $level
set block [ord::get_db_block]

# CONES OF THE NEW REGISTERS
# Each new flop's fan-in is followed back to the outputs of flops, memories
# and ports, which the database already holds under the same names.
set flops {}
foreach inst [$block getInsts] {
  if {[string match $eco_new_registers [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 10} {
  error "cones: [llength $flops] flops match $eco_new_registers in the patched netlist, 10 expected"
}

set cells [dict create]
set joins [dict create]
set pending {}
foreach flop $flops {
  lappend pending [[$flop findITerm D] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $joins [$net getName]]} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "cones: net [$net getName] has no driver"
    }
    dict set joins [$net getName] [list port [[lindex $ports 0] getName] {}]
    continue
  }
  set inst [$driver getInst]
  if {[eco_is_boundary $inst]} {
    dict set joins [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cells [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# DATA FOR THE PATCH
set flop_data {}
foreach flop $flops {
  set pins {}
  foreach pin {D QN} {
    lappend pins $pin [[[$flop findITerm $pin] getNet] getName]
  }
  lappend flop_data [list [$flop getName] [[$flop getMaster] getName] $pins]
}
set out [open [file join $::env(LAYOUT_DIR) cones.tcl] w]
puts $out "# Written by flow/msc_top_eco/cones.tcl from $::env(ECO_NETLIST)"
puts $out [list set cone_flops $flop_data]
puts $out [list set cone_cells [lmap {name data} $cells {list $name {*}$data}]]
puts $out [list set cone_joins [lmap {net data} $joins {list $net {*}$data}]]
close $out

set masters [dict create]
dict for {name data} $cells {
  dict incr masters [lindex $data 0]
}
puts "cones: [llength $flops] flops, [dict size $cells] cells, [dict size $joins] joined nets"
dict for {master count} $masters {
  puts "cones: $count $master"
}
dict for {net data} $joins {
  puts "cones: joins $net at $data"
}
