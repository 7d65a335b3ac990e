// Codec partition: slot store, lookup pipeline, update engines and spill channel.
module msc_part
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // synchronous, registered once inside

  // REQUESTS FROM THE TOP QUEUE
  input  logic        req_valid,
  input  logic [$bits(part_req_t)-1:0] req_data,
  output logic        req_credit,        // one input buffer entry freed

  // NORTH RESPONSES
  output logic        rsp_valid,
  output logic [$bits(rsp_t)-1:0] rsp_data,
  input  logic        rsp_credit,

  // SOUTH TRANSLATIONS
  output logic        xlat_valid,
  output logic [$bits(xlat_t)-1:0] xlat_data,
  input  logic        xlat_credit,

  // SPILL CHANNEL
  output logic        spill_req_valid,
  output logic [$bits(spill_req_t)-1:0] spill_req_data,
  input  logic        spill_req_credit,
  input  logic        spill_rsp_valid,
  input  logic [$bits(spill_rsp_t)-1:0] spill_rsp_data,

  // STATUS
  output logic [$bits(part_events_t)-1:0] events,
  output logic        busy,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
