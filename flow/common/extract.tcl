set def $::env(EXTRACT_DEF)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
set_thread_count 4

# TECHNOLOGY SET-UP
set source [open $::env(EXTRACT_TECH)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set tech_\w+ } $line]} {
    eval $line
  }
}
close $source

# LAYOUT
foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(EXTRACT_BLOCK_LEFS)]} {
  foreach lef $::env(EXTRACT_BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $def

# VIA RESISTANCE
# Neither the rules nor the kit's LEF give the cuts a resistance, so the set-up's values (the platform's) are put
# into the technology, as sign-off does.
set source [open $::env(EXTRACT_RC)]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $source]]
close $source
if {![llength $vias]} {
  puts "FAIL: no via resistance in $::env(EXTRACT_RC)"
  exit 1
}
set tech [ord::get_db_tech]
foreach {- via kohm} $vias {
  [$tech findLayer $via] setResistance [expr {1000.0 * $kohm}]
}

# EXTRACTION
define_process_corner -ext_model_index 0 [file rootname [file tail $spef]]
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef

set source [open $spef]
set nets [regexp -all -line {^\*D_NET } [read $source]]
close $source
if {$nets == 0} {
  file delete $spef
  puts "FAIL: extraction of $def found no routed net"
  exit 1
}
puts "extract: $nets nets of $def written to $spef"
