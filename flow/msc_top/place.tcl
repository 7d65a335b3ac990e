source [file join [file dirname [info script]] setup.tcl]

# SCAN ENABLE QUERIES
proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [format %.3f [expr {$x / $count / $dbu}]] [format %.3f [expr {$y / $count / $dbu}]]]
}

# Buffers and inverters of a net's fan-out tree, down to its first other cells.
proc scan_enable_buffers {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || ![[$inst getMaster] isCore]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_enable_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Halves a set of pins across the longer side of its box until no part holds
# more than the fanout.
proc split_by_place {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[iterm_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set parts [expr {int(ceil(double([llength $iterms]) / $fanout))}]
  set cut [expr {int(ceil($parts / 2.0)) * [llength $iterms] / $parts}]
  set low [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $cut end] {lindex $point 0}]
  return [concat [split_by_place $low $fanout] [split_by_place $high $fanout]]
}

set stage $::env(STAGE)
set previous [dict get {scan floorplan global scan detail global} $stage]

read_libraries slow [list [file join $::env(PART_VIEWS) ${partition}_slow.lib]]
read_db [file join $::env(LAYOUT_DIR) $previous.odb]
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

switch $stage {
  scan {
    puts "scan: [swap_scan_flops $scan_enable] flops swapped"
    global_connect
    save_stage scan
  }

  global {
    # The top fills under a fifth of its rows. A target of one half keeps each
    # unit together near its pins rather than spread thin along the strips.
    global_placement -timing_driven -density 0.5

    # SCAN CHAINS
    # The top's core flops sit between two partitions in each core chain, and
    # the register port's flops make a chain of their own.
    set block [ord::get_db_block]
    set core_flops {}
    set register_flops {}
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [clock_port_of $inst]
        if {$clock eq $core_clock} {
          lappend core_flops $inst
        } elseif {$clock eq $register_clock} {
          lappend register_flops $inst
        } else {
          error "scan flop [$inst getName] is clocked from '$clock'"
        }
      }
    }
    lassign [lmap index $chain_gap {lindex [instances_of $partition] $index}] before after
    lassign $scan_ports scan_in scan_out
    set chains [order_chains $core_flops $core_chains]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      stitch_chain [[$before findITerm "$scan_out\[$chain\]"] getNet] [lindex $chains $chain] \
        [$after findITerm "$scan_in\[$chain\]"] $sync_first_stage
    }
    stitch_chain [[$block findBTerm "$scan_in\[$core_chains\]"] getNet] [lindex [order_chains $register_flops 1] 0] \
      [$block findBTerm "$scan_out\[$core_chains\]"] $sync_first_stage
    puts "global: [llength $core_flops] core flops in $core_chains chains, [llength $register_flops] register port flops in one"

    # SPARE CELLS
    lassign [add_spare_groups $spare_cells $spare_tie $spare_tile $spare_reach $spare_margin $core_clock] groups count area
    puts [format "global: %d spare groups, %d cells, %.1f um2" $groups $count $area]
    puts [format "global: utilisation %.1f%%, rows filled to %.1f%%" [expr {100 * [utilisation]}] [expr {100 * [row_fill]}]]
    save_stage global
  }

  detail {
    # SCAN ENABLE TREE
    # Timed placement leaves scan_en as a chain of repair buffers 18 deep, which
    # reaches P3 late. It is taken out here and rebuilt below as a tree of
    # compact clusters, whose top level repair_design then buffers along the
    # die.
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    set old_buffers [scan_enable_buffers $enable_net]
    if {[llength $old_buffers]} {
      remove_buffers {*}$old_buffers
    }

    # PORT BUFFERS
    # Sign-off wants a buffer between every switching port and the logic.
    buffer_ports
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in [list $core_clock $register_clock]} {
        continue
      }
      set bare [lmap iterm [$net getITerms] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
      if {[llength $bare]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [$bterm getName]_port \
          -net_name [$bterm getName]_port
        puts "detail: [$bterm getName] buffered by hand"
      }
    }

    # Setup repair takes out a port buffer that costs time, such as the one
    # on the core reset, so all are held.
    set port_buffers {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in [list $core_clock $register_clock]} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend port_buffers [[$iterm getInst] getName]
        }
      }
    }
    set_dont_touch [get_cells $port_buffers]

    # The tree grows from the scan_en port buffer, a level of clusters at a
    # time.
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set port_loads [net_loads $enable_net]
    if {[llength $port_loads] == 1} {
      set enable_net [[output_of [[lindex $port_loads 0] getInst]] getNet]
    }

    set level 0
    while {[llength [net_loads $enable_net]] > $scan_enable_fanout} {
      incr level
      set groups [split_by_place [net_loads $enable_net] $scan_enable_fanout]
      foreach group $groups {
        insert_buffer -buffer_cell [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells]) - 1}]] \
          -load_pins [lmap iterm $group {iterm_name $iterm}] -location [centre_of $group] \
          -buffer_name scan_enable_${level}_ -net_name scan_enable_${level}_
      }
      puts "detail: scan_en level $level, [llength $groups] buffers"
    }

    # Once repaired for slew, the tree is held, or setup repair chains its
    # buffers into one another.
    estimate_parasitics -placement
    repair_design
    set tree_nets [list [[$block findBTerm $scan_enable] getNet] $enable_net]
    foreach name [scan_enable_buffers $enable_net] {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend tree_nets [$iterm getNet]
        }
      }
    }
    set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
    puts "detail: scan_en tree of [expr {[llength $tree_nets] - 2}] buffers held"

    repair_timing -setup -setup_margin $tech_setup_margin(place)
    detailed_placement
    optimize_mirroring
    lock_spares
    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS
    estimate_parasitics -placement
    report_design_area
    puts [format "detail: utilisation %.1f%%" [expr {100 * [utilisation]}]]
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    save_stage detail
    write_verilog -remove_cells $tap_cell [file join $::env(LAYOUT_DIR) detail.v]
  }
}
