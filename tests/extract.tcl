source [file join [file dirname [info script]] timing_common.tcl]

set def [need_file [need_env EXTRACT_DEF]]
set rules [need_file [need_env EXTRACT_RULES]]
set spef [need_env EXTRACT_SPEF]
read_tech_file [need_env EXTRACT_TECH]
set_thread_count 4

# LAYOUT
foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(EXTRACT_BLOCK_LEFS)]} {
  foreach lef $::env(EXTRACT_BLOCK_LEFS) {
    read_lef [need_file $lef]
  }
}
read_def $def

# VIA RESISTANCE
# Neither the rules nor the kit's LEF give the cuts a resistance, so the set-up's values (the platform's) are put
# into the technology, as sign-off does.
set tech [ord::get_db_tech]
dict for {via ohms} [tech_via_ohms [need_env EXTRACT_RC]] {
  [$tech findLayer $via] setResistance $ohms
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
  check_fail "extraction of $def found no routed net"
}
puts "extract: $nets nets of $def written to $spef"
