source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCK
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1176}]
create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
if {$sdc_mode eq "func"} {
    # Functional mode holds scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds scan enable high, so that every flop loads its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# BOUNDARY BUDGET
# Every port is registered on both sides of the partition edge. The top's side gets 700 ps, about 60% of the
# 1176 ps cycle, for its flop, up to 330 um of strip wire and the skew between the levels. The partition keeps
# 1176 - 700 - 35 = 441 ps between its port and its own flop.
set core [at_mean_arrival clk_core]
set outside 700

proc boundary_ports {clock delay inputs outputs} {
    set_input_delay {*}$clock -max $delay [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
    set_output_delay {*}$clock -max $delay [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
}

# REQUESTS AND RESPONSES, NORTH
boundary_ports $core $outside {req_valid req_data[*] rsp_credit} {req_credit rsp_valid rsp_data[*]}

# TRANSLATIONS AND SPILL CHANNEL, SOUTH
boundary_ports $core $outside {xlat_credit spill_req_credit spill_rsp_valid spill_rsp_data[*]} {xlat_valid xlat_data[*] spill_req_valid spill_req_data[*]}

# STATUS AND RESET
boundary_ports $core $outside {rst_n} {events[*] busy}

# SCAN
boundary_ports $core $outside {scan_en scan_in[*]} {scan_out[*]}

unset sdc_mode
