source [file join [file dirname [info script]] .. $::env(MODE_LEVEL) setup.tcl]

set corners {slow fast}
read_corner_libraries $corners [expr {[info exists partition] ? [partition_views $corners] : {}}]
read_db [file join $::env(LAYOUT_DIR) final.odb]
source $::env(TECH)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# The port budgets count from the registers' mean clock arrival, so the mode's
# file is read on the final layout and written back with the reference pins
# named. The copy then stands without the helper that the committed file
# sources.
read_built_constraints $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_OUT)
