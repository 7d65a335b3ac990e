include = ["signoff/msc_top.limits.toml", "signoff/msc_top.power.toml"]
design = "eco/msc_top.json"
patience = 3

# The ECO's patched database is proved before routing with layout = "patch".
[vars]
layout = "final"

[files]
synth = "build/eco/synth/msc_top.v"
def = "build/msc_top_eco/$layout.def"
gds = "build/msc_top_eco/final.gds"

# The ECO starts from release 1.3's routed top as make rebuilds it. Sign-off does not count fill.
[frozen]
start = "build/msc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.chunks_peak_q*"]
reason = "revision 2 adds CHUNKS_PEAK by a functional ECO on release 1.3's top; the ten new flops are new sinks of the leaf that clocks u_regs.ack_core_q, and no start cell is moved, resized or removed"

[[mode]]
name = "func"
sdc = ["constraints/msc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "msc_part"
lef = "build/msc_part/views/msc_part.lef"
gds = "build/msc_part/final.gds"
lib = { slow = "build/msc_part/views/msc_part_slow.lib", typical = "build/msc_part/views/msc_part_typical.lib", fast = "build/msc_part/views/msc_part_fast.lib" }

# Scan and reset ports; the functional ports' budgets are the locked entries above this one.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, "u_part1/scan_in*" = 0, "u_part2/scan_in*" = 0, "u_part3/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan, and stitched again by clock leaf after the clock tree. The top's own core flops sit between partitions 1 and 2, and a lockup latch sits in front of the scan inputs of partitions 1, 2 and 3; with scan_en at 0 those inputs reach only unselected scan-flop inputs, and the partition's own run proves its inside"

[[allow]]
what = "latch"
names = ["u_part0_lockup_*", "u_part1_lockup_*", "u_part2_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, where a chain leaves a partition for a flop or another partition and where the top's segment enters partition 2"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL is the only writable register and holds two bits; the register map ignores the other write-data bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_reg_sync.u_hold1", "u_reset.u_core_reg_sync.u_hold2", "u_reset.u_core_sync.u_hold1", "u_reset.u_core_sync.u_hold2"]
modes = ["func"]
reason = "the core reset pin sets the core synchroniser and the clk_reg copy that holds reg_ack low during a core reset"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset.u_reg_sync.u_hold1", "u_reset.u_reg_sync.u_hold2"]
modes = ["func"]
reason = "the register-port reset pin sets its own synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core_q", "u_regs.req_hold_q"]
reason = "four-phase request and acknowledge levels of the register port, each through msc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q"]
to = ["u_regs.reg_rdata"]
reason = "read data is held by the core while its acknowledge is high and sampled after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_addr_q", "u_regs.access_write_q", "u_regs.access_wdata_q"]
to = ["u_regs.clear_q", "u_regs.enable_q", "u_regs.read_data_q"]
reason = "address, direction and write data are held while the request is high and used after the synchronised request"

# ECO TARGETS
# Set before the ECO ran, from the patched netlist: 45 cells in the new flops' cones (10 flops, 35 gates) and 29
# read-path gates, with room for 40 repair buffers; 108 nets made or joined by the patch, and two for each buffer.
[[goal]]
figure = "cells_added"
max = 114

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 188
