{
 "top": "msc_top",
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
  "rtl/msc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_reg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "msc_tb",
  "files": [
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
   "+test=reset +seed=10 +verilator+rand+reset+2 +verilator+seed+20",
   "+test=chunks_peak +seed=11 +peak_case=tests/cases/chunks_peak.hex +verilator+rand+reset+2 +verilator+seed+21",
   "+test=encoder_search +seed=12 +verilator+rand+reset+2 +verilator+seed+22"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/msc_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "msc_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/msc_top/setup.tcl",
  "sdc": [
   "constraints/msc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_update_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
