source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
read_corner_libraries $corners
read_db [file join $::env(LAYOUT_DIR) detail.odb]
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# CLOCK GATES
# The wrappers instantiate the smallest clock gate. With the strongest
# low-threshold gate the builder drops the root buffer it put below each gate,
# so a gated branch runs root, two buffers, gate, leaf buffer, and the tree
# comes out about 13 ps shallower.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne $clock_gate_cell} {
    $inst swapMaster $gate_master
  }
}

# CLOCK TREE
# The SRAMs come off the clock while the tree is built and go back onto the
# register tree near their pins, two levels above its leaves, so that they are
# clocked about with the registers.
set macro_clocks [detach_macro_clocks [list $slot_macro $scratch_macro]]

# With the small buffers of the set-up the tree grew to seven levels and about
# 240 ps, so only the larger ones are used.
set clock_buffers {}
foreach cell $tech_clock_buffers {
  if {[regsub {_ASAP7.*} $cell {}] in $clock_buffer_sizes} {
    lappend clock_buffers $cell
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew
attach_macro_clocks $macro_clocks $clock_macro_buffer [expr {[lindex $macro_halo 0] + 1.0}] $clock_macro_levels

# PORT REGISTERS
# The registers next to the ports meet the top's registers across the
# boundary, where flat timing holds both sides within 30 ps. The builder left
# them 30 ps apart, so they are balanced as a group of their own. On each leaf
# net, the port registers that come earlier than the group's latest by more
# than the planned spread get a buffer of their own below the leaf, of the
# strength that lands their latest nearest the group's latest at SS and at FF,
# so that none of them comes later than the group did.
set port_spread 12.0                     ;# ps at SS, planned spread of the port registers; about the least buffer delay
set port_exempt {scan_* rst_core_n clk}  ;# no budget in function mode, asynchronous, or the clock
set port_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc late_rise {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no rising arrival at [get_full_name $pin] in: $text"
  }
  return $late
}

proc port_register_clocks {exempt} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $exempt {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set found [get_full_name $cell]/CLK 1
      }
    }
  }
  return [dict keys $found]
}

read_built_constraints $::env(SDC)
estimate_parasitics -placement
set port_clocks [port_register_clocks $port_exempt]
set goals {}
foreach corner $corners {
  lappend goals [tcl::mathfunc::max {*}[lmap pin $port_clocks {late_rise [get_pins $pin] $corner}]]
}
set by_leaf {}
foreach pin $port_clocks {
  if {[late_rise [get_pins $pin] slow] < [lindex $goals 0] - $port_spread} {
    dict lappend by_leaf [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
}
set index 0
dict for {leaf pins} $by_leaf {
  set name port_clock_[incr index]
  set places [lmap pin $pins {iterm_centre [sta::sta_to_db_pin [get_pins $pin]]}]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  insert_buffer -buffer_cell [lindex $port_buffers end] -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name $name
  set inst [[net_driver [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]] getInst]
  set best ""
  foreach cell $port_buffers {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    if {[tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]] > $clock_max_slew
        && $cell ne [lindex $port_buffers end]} {
      continue
    }
    set miss 0.0
    set over 0.0
    foreach corner $corners goal $goals {
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {late_rise [get_pins $pin] $corner}]]
      set miss [expr {max($miss, abs($latest - $goal))}]
      set over [expr {max($over, $latest - $goal)}]
    }
    # A strength that takes a register past the group's latest is taken only
    # where every strength does, and then the one that overshoots least.
    set rank [list [expr {$over > 0.5}] [expr {$over > 0.5 ? $over : $miss}]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $cell
      set best_rank $rank
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
}
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
  set arrivals [lmap pin $port_clocks {late_rise [get_pins $pin] $corner}]
  puts [format "cts: %s %d port registers at %.1f to %.1f ps, mean %.1f, %d leaves given a port buffer" $corner \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $index]
}

# SCAN CHAINS BY CLOCK LEAF
puts "cts: [stitch_by_leaf [list [port_segments [lindex $scan_ports 0]]] $sync_first_stage]"

# TIMING AFTER THE TREE
read_built_constraints $::env(SDC)
estimate_parasitics -placement
report_stage_clocks cts $corners
report_stage_timing cts $corners

repair_design
tech_free_slvt
repair_timing -setup -setup_margin $tech_setup_margin(cts)
tech_free_hold_cells
repair_timing -hold -setup_margin $tech_setup_margin(cts) -hold_margin $tech_hold_margin(cts)
detailed_placement
check_placement -verbose
tech_check_slvt

# REPORT
estimate_parasitics -placement
report_stage_clocks cts $corners
report_clock_skew
report_clock_skew -hold
report_stage_cells cts
puts [format "cts: utilisation %.1f%%" [expr {100 * [utilisation]}]]
report_stage_timing cts $corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
save_stage cts
