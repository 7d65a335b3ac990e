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
# boundary, so they are balanced as a group around their median arrival. The
# builder hangs a few ungated ones on a long branch that comes about 10 ps
# after the rest. Each leaf's late port registers are moved onto a buffer, or
# a pair of buffers, of their own fed from an earlier net of the same branch,
# in the feed and strengths that land the leaf's latest port register nearest
# the median at SS and FF. A miss at FF weighs 0.7 of one at SS, as for the
# top's trees. The first of a pair stands halfway to the feed's driver, so
# that a cell drives the long run. On the wire alone they came 8 ps late at FF
# while on time at SS, since wire delay barely shrinks from SS to FF. Each
# leaf's early ones get a buffer below the leaf, where that lands them nearer.
# A move that does not narrow the miss is undone.
set port_window 8.0                      ;# ps at SS by the placement estimate, about 20 ps extracted
set port_exempt {scan_* rst_core_n rst_reg_n clk}   ;# no budget in function mode, asynchronous, or the clock
set port_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_feed_levels 3                   ;# earlier nets of a branch tried for its late registers
set port_fast_weight 0.7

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

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc port_miss {pins goals} {
  estimate_parasitics -placement
  set miss 0.0
  foreach corner {slow fast} weight [list 1.0 $::port_fast_weight] goal $goals {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {late_rise [get_pins $pin] $corner}]]
    set miss [expr {$miss + $weight * abs($latest - $goal)}]
  }
  # A clock slower than the tree's limit at a register rules the choice out.
  if {[tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]] > $::clock_max_slew} {
    set miss [expr {$miss + 1000.0}]
  }
  return $miss
}

proc set_master {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
}

# The strength of a port buffer that lands its registers nearest the goals,
# and that miss.
proc size_port_buffer {inst pins goals} {
  set best {}
  foreach cell $::port_buffers {
    set_master $inst $cell
    set miss [port_miss $pins $goals]
    if {![llength $best] || $miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  set_master $inst [lindex $best 0]
  return $best
}

proc insert_port_buffer {name pins} {
  insert_buffer -buffer_cell [lindex $::port_buffers end] -load_pins [get_pins $pins] \
    -location [registers_centre $pins] -buffer_name $name -net_name $name
  return [[net_driver [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]] getInst]
}

proc move_pins {pins net} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    $iterm disconnect
    $iterm connect $net
  }
}

proc registers_centre {pins} {
  set places [lmap pin $pins {iterm_centre [sta::sta_to_db_pin [get_pins $pin]]}]
  return [lmap axis {0 1} {expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place $axis}]] / [llength $places]}}]
}

# Places a port buffer the given share of the way from its registers to the
# driver of its feed.
proc place_port_buffer {inst feed pins share} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_centre [net_driver $feed]] from_x from_y
  lassign [registers_centre $pins] x y
  set x [expr {$x + $share * ($from_x - $x)}]
  set y [expr {$y + $share * ($from_y - $y)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

proc remove_port_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc report_port_registers {pins step} {
  foreach corner {slow fast} {
    set arrivals [lmap pin $pins {late_rise [get_pins $pin] $corner}]
    puts [format "cts: %s %s %d port registers at %.1f to %.1f ps, median %.1f, spread %.1f" $step $corner \
      [llength $arrivals] {*}[min_max $arrivals] [median $arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

read_built_constraints $::env(SDC)
estimate_parasitics -placement
set port_clocks [port_register_clocks $port_exempt]
report_port_registers $port_clocks before
set goals [lmap corner $corners {median [lmap pin $port_clocks {late_rise [get_pins $pin] $corner}]}]
set half_window [expr {$port_window / 2}]

# LATE PORT REGISTERS
set late {}
foreach pin $port_clocks {
  if {[late_rise [get_pins $pin] slow] > [lindex $goals 0] + $half_window} {
    dict lappend late [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
}
set index 0
set moved 0
dict for {leaf pins} $late {
  set leaf_net [[ord::get_db_block] findNet $leaf]
  set feeds [branch_feeds $leaf_net $port_feed_levels]
  if {![llength $feeds]} {
    continue
  }
  set before [port_miss $pins $goals]

  # one buffer from each feed, then a pair
  move_pins $pins [lindex $feeds 0]
  set first [insert_port_buffer port_clock_[incr index] $pins]
  set input [$first findITerm A]
  set best {}
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    lassign [size_port_buffer $first $pins $goals] cell miss
    if {![llength $best] || $miss < [lindex $best 3]} {
      set best [list $feed $cell {} $miss]
    }
  }
  set second [insert_port_buffer port_clock_[incr index] $pins]
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    place_port_buffer $first $feed $pins 0.5
    set_master $second [lindex $port_buffers end]
    lassign [size_port_buffer $first $pins $goals] first_cell
    set_master $first $first_cell
    lassign [size_port_buffer $second $pins $goals] cell miss
    if {$miss < [lindex $best 3]} {
      set best [list $feed $first_cell $cell $miss]
    }
  }

  lassign $best feed first_cell second_cell miss
  $input disconnect
  if {$miss < $before} {
    $input connect $feed
    set_master $first $first_cell
    if {$second_cell eq ""} {
      move_pins $pins [[$first findITerm Y] getNet]
      remove_port_buffer $second
      place_port_buffer $first $feed $pins 0.0
    } else {
      place_port_buffer $first $feed $pins 0.5
      set_master $second $second_cell
    }
    incr moved
    set cells [lmap cell [list $first_cell $second_cell] {
      expr {$cell eq "" ? [continue] : [regsub {_ASAP7.*} $cell {}]}
    }]
    puts [format "cts: %d late port registers of %s moved onto %s fed from %s, miss %.1f to %.1f ps" \
      [llength $pins] $leaf [join $cells] [$feed getName] $before $miss]
  } else {
    move_pins $pins $leaf_net
    remove_port_buffer $second
    remove_port_buffer $first
  }
}

# EARLY PORT REGISTERS
set early {}
foreach pin $port_clocks {
  if {[late_rise [get_pins $pin] slow] < [lindex $goals 0] - $half_window} {
    dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
}
set buffered 0
dict for {leaf pins} $early {
  set before [port_miss $pins $goals]
  set inst [insert_port_buffer port_clock_[incr index] $pins]
  lassign [size_port_buffer $inst $pins $goals] cell miss
  if {$miss < $before} {
    incr buffered
  } else {
    move_pins $pins [[ord::get_db_block] findNet $leaf]
    remove_port_buffer $inst
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: port registers aimed at %.1f ps at SS and %.1f ps at FF, %d late leaves moved, %d of %d early\
  leaves buffered" {*}$goals $moved $buffered [dict size $early]]
report_port_registers $port_clocks after

# SRAM CLOCKS
# Each SRAM's clock comes ahead of the registers that write it, so that its
# 50 ps hold time does not call for a buffer on every input. The lead at FF
# covers the hold time and uncertainty over the shortest clock-to-pin path,
# and the lead at SS stays inside the write paths' setup slack (specification,
# section Clock trees). The tree is too shallow to give that lead from a net
# below its root, and four SRAM buffers on the root's own net made every
# register about 6 ps later and uneven. A feed buffer beside the root, its one
# load on the root's net, therefore drives a net of its own to the SRAMs. Each
# SRAM's buffer takes that net or a net up its branch, and the strength, that
# land it nearest both leads, and the feed's strength is chosen for all four
# together. A miss at SS weighs half of one at FF, because hold binds at FF.
set sram_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_feed_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}   ;# a larger one on the pin's net made every register 7 ps later
set sram_feed_levels 2                   ;# nets up the branch tried besides the feed
set sram_slow_weight 0.5

proc sram_miss {pin goals} {
  if {[get_property [get_pins $pin] slew_max] > $::clock_max_slew} {
    return 1e6
  }
  set miss 0.0
  foreach corner {slow fast} weight [list $::sram_slow_weight 1.0] goal $goals {
    set miss [expr {$miss + $weight * abs([late_rise [get_pins $pin] $corner] - $goal)}]
  }
  return $miss
}

# The feed and its net, beside the root buffer.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set root [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set root_output [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_feed_buffers end]] sram_clock_feed]
set feed_net [odb::dbNet_create $block sram_clock]
$feed_net setSigType CLOCK
[$feed_buffer findITerm A] connect $root_net
[$feed_buffer findITerm Y] connect $feed_net
$feed_buffer setLocation {*}[$root getLocation]
$feed_buffer setPlacementStatus PLACED
global_connect

set srams {}
foreach entry $macro_clocks {
  lassign $entry inst_name pin_name
  set pin $inst_name/$pin_name
  set writers [sram_writers $inst_name]
  if {![llength $writers]} {
    error "no register writes $inst_name"
  }
  set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
  set goals [lmap corner {slow fast} lead [dict get $sram_clock_leads $master] {
    expr {[median [lmap writer $writers {late_rise [get_pins $writer] $corner}]] - $lead}
  }]
  set buffer [[net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]] getInst]
  set start_feed [[$buffer findITerm A] getNet]
  set before [lmap corner {slow fast} {late_rise [get_pins $pin] $corner}]
  set feeds [concat [list $feed_net $start_feed] [branch_feeds $start_feed $sram_feed_levels]]
  set feeds [lmap feed $feeds {expr {$feed in [list $root_output $root_net] ? [continue] : $feed}}]
  lappend srams [list $pin $buffer $goals $feeds $before [llength $writers]]
}

# Each SRAM's best net and strength for a given feed strength, and the sum of
# their misses.
proc aim_srams {srams} {
  set total 0.0
  set choices {}
  foreach sram $srams {
    lassign $sram pin buffer goals feeds
    set input [$buffer findITerm A]
    set best {}
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      foreach cell $::sram_buffers {
        set_master $buffer $cell
        estimate_parasitics -placement
        set miss [sram_miss $pin $goals]
        if {![llength $best] || $miss < [lindex $best 2]} {
          set best [list $feed $cell $miss]
        }
      }
    }

    # The SRAM straight on the feed's net, without a buffer of its own.
    set clock_pin [sta::sta_to_db_pin [get_pins $pin]]
    set own_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [lindex $feeds 0]
    estimate_parasitics -placement
    set miss [sram_miss $pin $goals]
    if {$miss < [lindex $best 2]} {
      set best [list [lindex $feeds 0] direct $miss]
    }
    $clock_pin disconnect
    $clock_pin connect $own_net

    lassign $best feed cell miss
    $input disconnect
    $input connect $feed
    if {$cell ne "direct"} {
      set_master $buffer $cell
    }
    lappend choices $best
    set total [expr {$total + $miss}]
  }
  return [list $total $choices]
}

set best {}
foreach cell $sram_feed_buffers {
  set_master $feed_buffer $cell
  lassign [aim_srams $srams] total choices
  if {![llength $best] || $total < [lindex $best 1]} {
    set best [list $cell $total $choices]
  }
}
lassign $best feed_cell total choices
set_master $feed_buffer $feed_cell
foreach sram $srams choice $choices {
  lassign $sram pin buffer
  lassign $choice feed cell
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  if {$cell eq "direct"} {
    set clock_pin [sta::sta_to_db_pin [get_pins $pin]]
    set own_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_net
  } else {
    set_master $buffer $cell
  }
}
if {![llength [lmap iterm [$feed_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
  odb::dbInst_destroy $feed_buffer
  odb::dbNet_destroy $feed_net
  set feed_cell none
}
detailed_placement
estimate_parasitics -placement
foreach sram $srams choice $choices {
  lassign $sram pin buffer goals feeds before count
  lassign $choice feed cell
  puts [format "cts: %s clock at %.1f/%.1f ps (SS/FF) for %.1f/%.1f, %d writers, from %s by %s, was %.1f/%.1f" \
    [file dirname $pin] {*}[lmap corner {slow fast} {late_rise [get_pins $pin] $corner}] {*}$goals $count \
    [expr {$feed eq $feed_net ? "the SRAM feed ([regsub {_ASAP7.*} $feed_cell {}])" : [$feed getName]}] \
    [expr {$cell eq "direct" ? "no buffer" : [regsub {_ASAP7.*} $cell {}]}] {*}$before]
}

# SCAN CHAINS BY CLOCK LEAF
puts "cts: [stitch_by_leaf [list [port_segments [lindex $scan_ports 0]]] $sync_first_stage]"

# TIMING AFTER THE TREE
read_built_constraints $::env(SDC)
estimate_parasitics -placement
report_stage_clocks cts $corners
report_stage_timing cts $corners

hold_spares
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
