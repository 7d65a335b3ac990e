lassign $argv level out_dir tech_dir sdc threads
set sources [lrange $argv 5 end]
source $tech_dir/synthesis.tcl
file mkdir $out_dir

# LIBRARIES
# Standard cells come first, because the first library sets the units; the SRAMs' own views are in ns and pF.
set channel [open $tech_dir/dont_use.synth]
set dont_use [split [string trim [read $channel]] \n]
close $channel
read_liberty -dont_use $dont_use {*}$tech_synth_libs
read_liberty {*}$tech_synth_macro_libs
read_lef $tech_lef {*}$tech_cell_lefs
source $tech_dir/$level.rc.tcl
set_thread_count $threads

# DESIGN
if {$level eq "msc_top"} {
    read_rtl -top $level -blackbox msc_part {*}$sources
    set_reset_inputs {rst_core_n rst_reg_n}
} else {
    read_rtl -top $level {*}$sources
    set_reset_inputs rst_n

    # The engines, their encoders, the lookup pipeline and the update queue stay modules, so that placement can
    # group their cells, while logic is still optimised across their borders. Kept as hard borders they cost 11%
    # more cells and 10 ps of slack.
    set_keep_hierarchy -all -across -min_size 4000
}

# Registers keep their names and their stored polarity, so that the sign-off check of the netlist against the RTL
# can pair them. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# Paths through asynchronous set pins stay untimed here. With them on, the estimate takes each reset pin for an
# input that arrives late and reports misses of some 80 ps on paths that sign-off times with 490 ps to spare.
set sdc_set_arcs 0
read_sdc -read_dir /opt/signoff $sdc

# Synthesis times with a late derate 5% above the layout's, as room for what placement and the clock tree lose.
set_timing_derate -late $tech_synth_late_derate -cell_delay

# Port budgets count from the registers' mean clock arrival once the tree is built, so synthesis takes the tree as
# balanced and of no depth; the clock uncertainty stands for its skew.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
# The clock gates and reset flops that the RTL instantiates must all reach the netlist.
proc count_cells {pattern} {
    set count 0
    foreach cell [get_cells -hierarchical *] {
        if {[string match $pattern [get_property $cell ref_name]]} {
            incr count
        }
    }
    return $count
}

set instantiated {}
foreach pattern {ICG* DFFASRHQN*} {
    dict set instantiated $pattern [count_cells $pattern]
}
synthesize -effort high -stages $out_dir/stages
dict for {pattern count} $instantiated {
    if {[count_cells $pattern] != $count} {
        error "the RTL instantiates $count cells $pattern and the netlist holds [count_cells $pattern]"
    }
}
write_netlist $out_dir/$level.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# CELL COUNTS
set counts [dict create cells 0 flops 0 clock_gates 0 reset_flops 0 macros 0 rvt 0 lvt 0 slvt 0 buffers 0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    if {[string match fakeram* $name] || $name eq "msc_part"} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    switch -glob -- $name {
        DFFASRHQN* { dict incr counts flops; dict incr counts reset_flops }
        DFF* - SDF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
    }
    switch -glob -- $name {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}
set channel [open $out_dir/cells.txt w]
dict for {key value} $counts {
    puts $channel "$key $value"
}
set area 0.0
foreach cell [get_cells -hierarchical *] {
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
}
puts $channel "area_um2 [format %.1f $area]"

# The estimate of the layout gives the slack that counts; report_results times ideal clocks and bare fan-out.
set estimate [open $out_dir/estimate.txt]
set slacks [regexp -all -inline {slack -?[0-9.]+} [read $estimate]]
close $estimate
set worst [lindex [lsort -real [lmap slack $slacks { lindex $slack 1 }]] 0]
puts $channel "estimated_worst_slack_ps [format %.1f $worst]"
puts $channel "fanout_worst_slack_ps [format %.1f [worst_slack]]"
close $channel
