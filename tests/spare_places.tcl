read_db $::env(SPARE_DB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts [list spare [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    incr count
  }
}
puts "spare_places: $count spares"
