source [file join [file dirname [info script]] .. msc_top setup.tcl]

# REVISION 2
set eco_new_registers {u_regs.chunks_peak_q*}     ;# flops that the patched netlist adds
set eco_leaf_of {u_regs.ack_core_q$_SDFF_PP0_}    ;# their clock leaf, and their place in the scan chain
set eco_window {0.0 0.0 30.0 40.0}               ;# um, x y of two corners: the west column at the register port
set eco_flop_cell SDFHx1_ASAP7_75t_R

# Flops, latches, clock gates, memories and blocks end a cone.
proc eco_is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram)} [$master getName]]}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
