# Hold repair names each buffer holdN in the module of the pin that it mends,
# so many carry a hierarchy prefix (u_slot.u_sram_lo/hold123).
proc is_hold_buffer {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}
