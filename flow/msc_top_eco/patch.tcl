source [file join [file dirname [info script]] setup.tcl]

read_db [file join $::env(START_DIR) final.odb]
source $::env(TECH)
source [file join $::env(LAYOUT_DIR) cones.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# FILL
# Fill comes out of the whole top and goes back in at the end, so that new
# cells find free sites. Sign-off's frozen check does not count it.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "patch: $fillers filler cells taken out"

# PLACES
lassign $eco_window window_x0 window_y0 window_x1 window_y1
proc in_window {inst} {
  lassign [$inst getLocation] x y
  set x [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set y [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$x >= $::window_x0 && $x <= $::window_x1 && $y >= $::window_y0 && $y <= $::window_y1}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The read-data flops of bits 0 to 9 mark where the new cells go.
set read_flops {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set inst [$block findInst "u_regs.read_data_q\\\[$bit\\\]\$_SDFF_PP0_"]
  if {$inst eq "NULL"} {
    error "patch: no read-data flop for bit $bit"
  }
  lappend read_flops $inst
}
set sum_x 0
set sum_y 0
foreach inst $read_flops {
  lassign [inst_point $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set seed [list [expr {$sum_x / 10}] [expr {$sum_y / 10}]]
puts [format "patch: new cells seeded at %.2f %.2f um" [expr {[lindex $seed 0] / double($dbu)}] \
  [expr {[lindex $seed 1] / double($dbu)}]]

# JOINED NETS
# A net of an existing flop is taken where it lies nearest the new cells:
# from the flop's output through buffers and inverters, at the flop's own
# polarity.
proc nearest_copy {net} {
  set best $net
  set best_distance 1e18
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    if {[$current getName] in $seen} {
      continue
    }
    lappend seen [$current getName]
    set driver [eco_driver $current]
    if {$driver ne "NULL" && !$inverted} {
      lassign [inst_point [$driver getInst]] x y
      set distance [expr {hypot($x - [lindex $::seed 0], $y - [lindex $::seed 1])}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return [list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc joined_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no cell $inst_name in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: $inst_name/$pin has no net"
  }
  lassign [nearest_copy $net] copy distance
  puts [format "patch: joins %s/%s at net %s, driven %.1f um from the new cells" $inst_name $pin [$copy getName] \
    $distance]
  return $copy
}

# NEW FLOPS
set anchor [$block findInst $eco_leaf_of]
if {$anchor eq "NULL"} {
  error "patch: no cell $eco_leaf_of"
}
set leaf [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
puts "patch: new flops on [$leaf getName], scan enable [$scan_enable getName]"

# The scan-enable and clock nets are dont_touch, which is lifted for the
# connection alone.
proc join_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set added {}
set nets [dict create]
proc new_net {name} {
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] eco_rev2_$name]
    if {$net eq "NULL"} {
      error "patch: net eco_rev2_$name exists already"
    }
    dict set ::nets $name $net
  }
  return [dict get $::nets $name]
}

proc new_cell {master name} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "patch: no cell $master in the kit"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  if {$inst eq "NULL"} {
    error "patch: cell $name exists already"
  }
  $inst setLocation {*}$::seed
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc bit_of {entry} {
  if {![regexp {\[(\d+)\\?\]} [lindex $entry 0] -> bit]} {
    error "patch: no bit in [lindex $entry 0]"
  }
  return $bit
}

set flops {}
foreach entry [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $cone_flops] {
  lassign $entry name master pins
  set flop [new_cell $eco_flop_cell $name]
  join_pin [$flop findITerm CLK] $leaf
  join_pin [$flop findITerm SE] $scan_enable
  [$flop findITerm D] connect [new_net [dict get $pins D]]
  [$flop findITerm QN] connect [new_net [dict get $pins QN]]
  lappend flops $flop
}

# CONES OF THE NEW FLOPS
# Cone nets that end at an existing flop join that flop's net; the new
# flops' own outputs are already made.
foreach entry $cone_joins {
  lassign $entry net_name kind driver pin
  if {[string match $eco_new_registers $driver]} {
    continue
  }
  if {$kind ne "pin"} {
    error "patch: cone net $net_name starts at a $kind, which is not joined here"
  }
  dict set nets $net_name [joined_net $driver $pin]
}
set count 0
foreach entry $cone_cells {
  lassign $entry name master pins
  set inst [new_cell $master eco_rev2_cone_[incr count]]
  foreach {pin net_name} $pins {
    join_pin [$inst findITerm $pin] [new_net $net_name]
  }
}
puts "patch: [llength $cone_cells] cone cells and [llength $flops] flops added"

# READ PATH
# Address 0x0C reads zero in revision 1, so the peak is ORed into the D input
# of read-data bits 0 to 9 under the decode of 0x0C with a read and the core
# reset released. ID bit 0 is masked and bit 1 set at address 0x00. Every
# flop's output is QN, the inverse of its value.
foreach bit {0 1 2 3 4 5 6 7} {
  set address_n($bit) [joined_net "u_regs.access_addr_q\\\[$bit\\\]\$_DFF_P_" QN]
}
set write_n [joined_net {u_regs.access_write_q$_DFF_P_} QN]
set reset_active [joined_net {u_reset.u_core_sync.sample2_n$_DFF_P_} QN]

proc gate {master name pins} {
  set inst [new_cell $master eco_rev2_${name}_gate]
  foreach {pin net} $pins {
    if {$net eq "out"} {
      set net [new_net $name]
    }
    join_pin [$inst findITerm $pin] $net
  }
  return [new_net $name]
}

set low_bits [gate AND4x1_ASAP7_75t_R address_0145_low [list A $address_n(0) B $address_n(1) C $address_n(4) \
  D $address_n(5) Y out]]
set upper_low [gate AND3x1_ASAP7_75t_R address_014567_low [list A $low_bits B $address_n(6) C $address_n(7) Y out]]
set bits_23_high [gate NOR2x1_ASAP7_75t_R address_23_high [list A $address_n(2) B $address_n(3) Y out]]
set bits_23_low [gate AND2x2_ASAP7_75t_R address_23_low [list A $address_n(2) B $address_n(3) Y out]]
set write [gate INVx1_ASAP7_75t_R access_write [list A $write_n Y out]]
set read_ok [gate NOR2x1_ASAP7_75t_R read_ok [list A $reset_active B $write Y out]]
set peak_select_n [gate NAND3x1_ASAP7_75t_R peak_select_n [list A $upper_low B $bits_23_high C $read_ok Y out]]
set id_read [gate AND3x1_ASAP7_75t_R id_read [list A $upper_low B $bits_23_low C $read_ok Y out]]
set id_address_n [gate NAND2x1_ASAP7_75t_R id_address_n [list A $upper_low B $bits_23_low Y out]]

set bit 0
foreach flop $read_flops peak $flops {
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set term [gate NOR2x1_ASAP7_75t_R peak_term_$bit [list A $peak_select_n B [[$peak findITerm QN] getNet] Y out]]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $d_pin disconnect
  $old setDoNotTouch $held
  switch $bit {
    0 {
      set value [gate AO21x1_ASAP7_75t_R read_value_0 [list A1 $old A2 $id_address_n B $term Y out]]
    }
    1 {
      set value [gate OR3x1_ASAP7_75t_R read_value_1 [list A $old B $id_read C $term Y out]]
    }
    default {
      set value [gate OR2x2_ASAP7_75t_R read_value_$bit [list A $old B $term Y out]]
    }
  }
  join_pin $d_pin $value
  incr bit
}

# SCAN
# The new flops follow u_regs.ack_core_q in its chain, in bit order, on its
# clock leaf.
set head [[$anchor findITerm QN] getNet]
lassign [next_scan_stop $head] kind stop load
if {$kind eq "" || [$load getTypeName] ne "dbITerm"} {
  error "patch: no scan stop after $eco_leaf_of"
}
puts "patch: the chain went from $eco_leaf_of to [expr {$kind eq "flop" ? [$stop getName] : $kind}] through\
  [[$load getInst] getName]/[[$load getMTerm] getName]"
set held [$head isDoNotTouch]
$head setDoNotTouch 0
$load disconnect
$head setDoNotTouch $held
set previous $head
foreach flop $flops {
  join_pin [$flop findITerm SI] $previous
  set previous [[$flop findITerm QN] getNet]
}
join_pin $load $previous

# PLACEMENT
# Start cells are LOCKED while the new cells are legalised, so only new cells
# move.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set outside 0
foreach inst $added {
  if {![in_window $inst]} {
    incr outside
    puts "patch: [$inst getName] placed outside the window"
  }
}
puts "patch: [llength $added] cells added, $outside outside the window, [dict size $nets] nets made or joined"

# TOUCHED NETS
# Every net that gained or lost a pin is routed again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
}
set out [open [file join $::env(LAYOUT_DIR) touched.txt] w]
puts $out [join [lsort $touched] \n]
close $out
puts "patch: [llength $touched] nets touched"

save_stage patch
write_verilog -remove_cells [concat $tap_cell $fill_cells] [file join $::env(LAYOUT_DIR) patch.v]
