// Block top: request routing, spill area, response merges and register port around four partitions.
module msc_top
  import msc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // FTL CLUSTER, NORTH
  input  logic        ftl_req_valid,
  output logic        ftl_req_ready,
  input  logic [95:0] ftl_req_data,
  output logic        ftl_rsp_valid,
  input  logic        ftl_rsp_ready,
  output logic [47:0] ftl_rsp_data,

  // FLASH BACK END, SOUTH
  output logic        fbe_valid,
  input  logic        fbe_ready,
  output logic [47:0] fbe_data,

  // REGISTER PORT, WEST
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
