read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the first slot or spill SRAM so that its pins face the other way, and
# put a cell against it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] -exact
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] + $dbu / 10}] [$box yMin]
    break
  }
}

# Move one port to the far edge of the die.
set bterm [lindex [$block getBTerms] 0]
set pin_box [$bterm getBBox]
set die [$block getDieArea]
set y [expr {[$pin_box yMin] < [$die dy] / 2 ? [$die yMax] : [$die yMin]}]
set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
place_pin -pin_name [$bterm getName] -layer $layer -force_to_die_boundary \
  -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double($y) / $dbu}]]

# Break a scan chain.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}

# At the top, push P1 east so the channel between P0 and P1 widens, and turn P2.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "msc_part" ? [$inst getName] : [continue]}
}]]
if {[llength $partitions] == 4} {
  set p1 [$block findInst [lindex $partitions 1]]
  $p1 setPlacementStatus PLACED
  $p1 setLocation [expr {[[$p1 getBBox] xMin] + 4 * $dbu}] [[$p1 getBBox] yMin]
  set p2 [$block findInst [lindex $partitions 2]]
  set box [$p2 getBBox]
  $p2 setPlacementStatus PLACED
  place_macro -macro_name [$p2 getName] -orientation R0 -exact \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $::env(BAD_DB)
