source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCKS
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1176}]
set reg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# FTL CLUSTER, NORTH
set core [at_mean_arrival clk_core]
set north_in [get_ports {ftl_req_valid ftl_req_data[*] ftl_rsp_ready}]
set north_out [get_ports {ftl_req_ready ftl_rsp_valid ftl_rsp_data[*]}]
set_input_delay {*}$core -max 530 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 530 $north_out
set_output_delay {*}$core -min 0 $north_out

# FLASH BACK END, SOUTH
set south_in [get_ports fbe_ready]
set south_out [get_ports {fbe_valid fbe_data[*]}]
set_input_delay {*}$core -max 470 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 470 $south_out
set_output_delay {*}$core -min 0 $south_out

# REGISTER PORT, WEST
set reg [at_mean_arrival clk_reg]
set west_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set west_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 4000 $west_in
set_input_delay {*}$reg -min 0 $west_in
set_output_delay {*}$reg -max 4000 $west_out
set_output_delay {*}$reg -min 0 $west_out

# SCAN
# Scan data ports have no budget of their own, so the tester gets 30% of the cycle on either side. Chain 8 runs on
# clk_reg. The scan enable settles long before a shift starts and crosses the whole die to the far partition, so it
# gets no outside share.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$reg -max [expr {0.3 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max [expr {0.3 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core 0 [get_ports scan_en]

# RESETS
# The reset pins are asynchronous. A falling pin sets the synchronisers' first flops and, through their gate outputs,
# holds the handshake outputs low at once. The synchronisers re-time the release. Paths through the set pins are
# timed everywhere but in synthesis, whose estimate would take the pins for late inputs.
if {![info exists sdc_set_arcs] || $sdc_set_arcs} {
    set ::sta_preset_clear_arcs_enabled 1
}
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$reg 0 [get_ports rst_reg_n]
# The core reset reaches its synchronisers and every core handshake output within one core cycle, counting the
# outside budget of each output.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The register-port reset reaches its synchroniser and reg_ack within one register-port cycle.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# reg_ack is sampled on clk_reg, so the core reset too has one register-port cycle to it, counting its 4 ns budget.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports reg_ack]
# A pin that moves at any time can meet no hold or removal check. The second flop of each synchroniser resolves a
# release that comes too close to the clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# REGISTER PORT CROSSING
# The request and the acknowledge cross as levels through two-flop synchronisers, while address, write data and read
# data are held stable. Every path between the two clocks is bounded to 1176 ps, one functional core period, so
# that held data settles before the synchronised level can select it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The same bound holds for the acknowledge and the read data on their way back.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are unrelated, so no hold check between them can mean anything.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Likewise from the core clock back to the register-port clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

unset sdc_mode
