source [file join [file dirname [info script]] .. .. flow $::env(CHECK_LEVEL) setup.tcl]
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Move every cell that has an SLVT twin to it. Cells held dont_touch (the
# spares) refuse a new master or net and are left as they are, here and below.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name] && [set twin [$db findMaster $twin_name]] ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "targets_bad: $swapped cells moved to SLVT"

# Hang every flop straight on the clock port's net, past its clock gate.
set clock_port [dict get {msc_part clk msc_top clk_core} $::env(CHECK_LEVEL)]
set root [[$block findBTerm $clock_port] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root
    incr moved
  }
}
puts "targets_bad: $moved flops taken off their clock gates"

# Put a buffer from outside the set-up's tree list into the clock tree.
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    $inst swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
    puts "targets_bad: [$inst getName] is now BUFx4_ASAP7_75t_R"
    break
  }
}

# Rebuild one hold buffer as an AND gate with both inputs on the buffer's input net.
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] $name]
    foreach pin {A B} {
      [$gate findITerm $pin] connect $input
    }
    [$gate findITerm Y] connect $output
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    puts "targets_bad: $name is now AND2x2_ASAP7_75t_R"
    break
  }
}

# Turn one hold buffer inside a module into an inverter.
source [file join [file dirname [info script]] .. hold_cells.tcl]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst] && [string first / [$inst getName]] >= 0} {
    $inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
    puts "targets_bad: [$inst getName] is now INVx2_ASAP7_75t_R"
    break
  }
}

write_db $::env(BAD_DB)
