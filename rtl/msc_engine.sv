// Update engine: decodes a slot into its scratch SRAM and re-encodes it with the change applied.
module msc_engine
  import msc_pkg::*;
#(
  parameter logic [1:0] PART = 2'd0,     // written into spill chunks
  parameter int unsigned INDEX = 0       // engine number inside the partition
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DISPATCH FROM THE UPDATE QUEUE
  input  logic        disp_valid,
  output logic        disp_ready,        // idle, takes the change this cycle
  input  part_req_t   disp_data,         // op is UPDATE, INSTALL or EVICT
  output logic        hold_valid,        // a change is in progress
  output logic [7:0]  hold_slot,         // its slot, for the queue's conflict check

  // SLOT PORT
  output logic        slot_req,
  output logic        slot_write,
  output logic [7:0]  slot_addr,
  output slot_t       slot_wdata,
  output logic        slot_wvalid,       // slot-valid flop value written with the slot
  input  logic        slot_gnt,          // request taken this cycle
  input  logic        slot_rvalid,       // read data, the cycle after the granted read
  input  slot_t       slot_rdata,
  input  logic        slot_rdata_valid,  // slot-valid flop, same cycle as slot_rdata

  // SPILL CLIENT
  output logic        spill_req,
  output spill_req_t  spill_req_data,    // tag is 8 + INDEX
  input  logic        spill_gnt,         // request taken this cycle
  input  logic        spill_rsp_valid,   // response for this engine
  input  spill_rsp_t  spill_rsp_data,

  // NORTH RESPONSE
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output rsp_t        rsp_data,

  // EVENTS
  output logic        evt_applied,
  output logic        evt_nofit,
  output logic        evt_spill_full
);

endmodule
