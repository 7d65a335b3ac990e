include = ["signoff/msc_top.limits.toml", "signoff/msc_top.power.toml"]
design = "designs/msc_top.json"
patience = 3

# make passes its own build folder. The start copy is timed with layout = "start".
[vars]
build = "build"
layout = "eco"

[files]
synth = "$build/msc_top/synth/msc_top.v"
def = "$build/metal_eco/msc_top/$layout.def"

# The start is the level's final DEF. The rehearsal routes its nets on M2 to M4, so the layers above are held too.
[frozen]
start = "$build/msc_top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO rehearsed on the signed-off top: two spare inverters of one group between u_part1 and u_part2 leave their tie net and are joined in series into one signal net, so the logic gains an inverter pair and no cell is added, removed, moved or resized"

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
lef = "$build/msc_part/views/msc_part.lef"
gds = "$build/msc_part/final.gds"
lib = { slow = "$build/msc_part/views/msc_part_slow.lib", typical = "$build/msc_part/views/msc_part_typical.lib", fast = "$build/msc_part/views/msc_part_fast.lib" }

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
