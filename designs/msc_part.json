{
 "top": "msc_part",
 "files": [
  "rtl/msc_pkg.sv",
  "rtl/msc_sram_256x128.sv",
  "rtl/msc_sram_256x32.sv",
  "rtl/msc_clock_gate.sv",
  "rtl/msc_sync.sv",
  "rtl/msc_reset_sync.sv",
  "rtl/msc_fifo.sv",
  "rtl/msc_encoder.sv",
  "rtl/msc_trace.sv",
  "rtl/msc_engine.sv",
  "rtl/msc_lookup.sv",
  "rtl/msc_update_queue.sv",
  "rtl/msc_slot_port.sv",
  "rtl/msc_spill_client.sv",
  "rtl/msc_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "msc_tb",
  "files": [
   "rtl/msc_pkg.sv",
   "rtl/msc_sram_256x128.sv",
   "rtl/msc_sram_256x32.sv",
   "rtl/msc_clock_gate.sv",
   "rtl/msc_sync.sv",
   "rtl/msc_reset_sync.sv",
   "rtl/msc_fifo.sv",
   "rtl/msc_encoder.sv",
   "rtl/msc_trace.sv",
   "rtl/msc_engine.sv",
   "rtl/msc_lookup.sv",
   "rtl/msc_update_queue.sv",
   "rtl/msc_slot_port.sv",
   "rtl/msc_spill_client.sv",
   "rtl/msc_part.sv",
   "rtl/msc_ingress.sv",
   "rtl/msc_req_queue.sv",
   "rtl/msc_rsp_merge.sv",
   "rtl/msc_xlat_merge.sv",
   "rtl/msc_spill.sv",
   "rtl/msc_regs.sv",
   "rtl/msc_reset.sv",
   "rtl/msc_top.sv",
   "tb/msc_model.sv",
   "tb/msc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
   "+test=spill_full +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
   "+test=spill_stream +seed=3 +verilator+rand+reset+2 +verilator+seed+13",
   "+test=single_part +seed=4 +verilator+rand+reset+2 +verilator+seed+14",
   "+test=same_slot +seed=5 +verilator+rand+reset+2 +verilator+seed+15",
   "+test=overflow +seed=6 +verilator+rand+reset+2 +verilator+seed+16",
   "+test=backpressure +seed=7 +verilator+rand+reset+2 +verilator+seed+17",
   "+test=registers +seed=8 +verilator+rand+reset+2 +verilator+seed+18",
   "+test=cases +seed=9 +verilator+rand+reset+2 +verilator+seed+19",
   "+test=reset +seed=10 +verilator+rand+reset+2 +verilator+seed+20"
  ],
  "instance": "dut.u_part0"
 },
 "spec": "doc/spec.rst",
 "model": "tb/msc_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/msc_part/setup.tcl",
  "sdc": [
   "constraints/msc_part.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
