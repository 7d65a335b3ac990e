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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,           // chain 8 is stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int CHUNK_COUNT_W = $clog2(NUM_CHUNKS + 1);

  logic core_rst_n;
  logic reg_rst_n;
  logic core_reset_reg_n;
  logic req_ready_q;
  logic rsp_valid_q;
  logic fbe_valid_q;
  logic reg_ack_q;

  // RESETS AND OUTPUT GATES
  msc_reset u_reset (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_reset_reg_n (core_reset_reg_n),
    .req_ready_q      (req_ready_q),
    .rsp_valid_q      (rsp_valid_q),
    .fbe_valid_q      (fbe_valid_q),
    .reg_ack_q        (reg_ack_q),
    .ftl_req_ready    (ftl_req_ready),
    .ftl_rsp_valid    (ftl_rsp_valid),
    .fbe_valid        (fbe_valid),
    .reg_ack          (reg_ack)
  );

  // INGRESS
  logic                 enable;
  logic [NUM_PARTS-1:0] queue_valid;
  ftl_req_t             queue_data;
  logic [NUM_PARTS-1:0] queue_credit;
  logic                 err_valid;
  rsp_t                 err_data;
  logic                 err_ready;
  logic                 err_event;
  logic                 ingress_busy;

  msc_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .ftl_req_valid (ftl_req_valid),
    .ftl_req_data  (ftl_req_data),
    .ready_q       (req_ready_q),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_credit  (queue_credit),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .err_ready     (err_ready),
    .err_event     (err_event),
    .busy          (ingress_busy)
  );

  // PARTITION QUEUES
  logic [NUM_PARTS-1:0]            part_req_valid;
  part_req_t [NUM_PARTS-1:0]       part_req_data;
  logic [NUM_PARTS-1:0]            part_req_credit;
  logic [NUM_PARTS-1:0]            queue_busy;

  msc_req_queue u_reqq [NUM_PARTS-1:0] (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (queue_valid),
    .in_data       (queue_data),
    .credit_return (queue_credit),
    .req_valid     (part_req_valid),
    .req_data      (part_req_data),
    .req_credit    (part_req_credit),
    .busy          (queue_busy)
  );

  // PARTITIONS
  logic [NUM_PARTS-1:0]            part_rsp_valid;
  rsp_t [NUM_PARTS-1:0]            part_rsp_data;
  logic [NUM_PARTS-1:0]            part_rsp_credit;
  logic [NUM_PARTS-1:0]            part_xlat_valid;
  xlat_t [NUM_PARTS-1:0]           part_xlat_data;
  logic [NUM_PARTS-1:0]            part_xlat_credit;
  logic [NUM_PARTS-1:0]            spill_req_valid;
  spill_req_t [NUM_PARTS-1:0]      spill_req_data;
  logic [NUM_PARTS-1:0]            spill_req_credit;
  logic [NUM_PARTS-1:0]            spill_rsp_valid;
  spill_rsp_t                      spill_rsp_data;
  part_events_t [NUM_PARTS-1:0]    part_events;
  logic [NUM_PARTS-1:0]            part_busy;
  logic [7:0]                      scan_part0;
  logic [7:0]                      scan_part1;
  logic [7:0]                      scan_part2;

  // Scan runs P0, P1, then the top's own flops once they are stitched, then P2 and P3.
  msc_part u_part0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req_valid        (part_req_valid[0]),
    .req_data         (part_req_data[0]),
    .req_credit       (part_req_credit[0]),
    .rsp_valid        (part_rsp_valid[0]),
    .rsp_data         (part_rsp_data[0]),
    .rsp_credit       (part_rsp_credit[0]),
    .xlat_valid       (part_xlat_valid[0]),
    .xlat_data        (part_xlat_data[0]),
    .xlat_credit      (part_xlat_credit[0]),
    .spill_req_valid  (spill_req_valid[0]),
    .spill_req_data   (spill_req_data[0]),
    .spill_req_credit (spill_req_credit[0]),
    .spill_rsp_valid  (spill_rsp_valid[0]),
    .spill_rsp_data   (spill_rsp_data),
    .events           (part_events[0]),
    .busy             (part_busy[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_part0)
  );

  msc_part u_part1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req_valid        (part_req_valid[1]),
    .req_data         (part_req_data[1]),
    .req_credit       (part_req_credit[1]),
    .rsp_valid        (part_rsp_valid[1]),
    .rsp_data         (part_rsp_data[1]),
    .rsp_credit       (part_rsp_credit[1]),
    .xlat_valid       (part_xlat_valid[1]),
    .xlat_data        (part_xlat_data[1]),
    .xlat_credit      (part_xlat_credit[1]),
    .spill_req_valid  (spill_req_valid[1]),
    .spill_req_data   (spill_req_data[1]),
    .spill_req_credit (spill_req_credit[1]),
    .spill_rsp_valid  (spill_rsp_valid[1]),
    .spill_rsp_data   (spill_rsp_data),
    .events           (part_events[1]),
    .busy             (part_busy[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_part0),
    .scan_out         (scan_part1)
  );

  msc_part u_part2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req_valid        (part_req_valid[2]),
    .req_data         (part_req_data[2]),
    .req_credit       (part_req_credit[2]),
    .rsp_valid        (part_rsp_valid[2]),
    .rsp_data         (part_rsp_data[2]),
    .rsp_credit       (part_rsp_credit[2]),
    .xlat_valid       (part_xlat_valid[2]),
    .xlat_data        (part_xlat_data[2]),
    .xlat_credit      (part_xlat_credit[2]),
    .spill_req_valid  (spill_req_valid[2]),
    .spill_req_data   (spill_req_data[2]),
    .spill_req_credit (spill_req_credit[2]),
    .spill_rsp_valid  (spill_rsp_valid[2]),
    .spill_rsp_data   (spill_rsp_data),
    .events           (part_events[2]),
    .busy             (part_busy[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_part1),
    .scan_out         (scan_part2)
  );

  msc_part u_part3 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .req_valid        (part_req_valid[3]),
    .req_data         (part_req_data[3]),
    .req_credit       (part_req_credit[3]),
    .rsp_valid        (part_rsp_valid[3]),
    .rsp_data         (part_rsp_data[3]),
    .rsp_credit       (part_rsp_credit[3]),
    .xlat_valid       (part_xlat_valid[3]),
    .xlat_data        (part_xlat_data[3]),
    .xlat_credit      (part_xlat_credit[3]),
    .spill_req_valid  (spill_req_valid[3]),
    .spill_req_data   (spill_req_data[3]),
    .spill_req_credit (spill_req_credit[3]),
    .spill_rsp_valid  (spill_rsp_valid[3]),
    .spill_rsp_data   (spill_rsp_data),
    .events           (part_events[3]),
    .busy             (part_busy[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_part2),
    .scan_out         (scan_out[7:0])
  );

  assign scan_out[8] = 1'b0;

  // NORTH RESPONSES
  rsp_t rsp_out;
  logic rspm_busy;

  msc_rsp_merge u_rspm (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .part_valid  (part_rsp_valid),
    .part_data   (part_rsp_data),
    .part_credit (part_rsp_credit),
    .err_valid   (err_valid),
    .err_data    (err_data),
    .err_ready   (err_ready),
    .out_valid_q (rsp_valid_q),
    .out_ready   (ftl_rsp_ready),
    .out_data    (rsp_out),
    .busy        (rspm_busy)
  );

  assign ftl_rsp_data = rsp_out;

  // SOUTH TRANSLATIONS
  xlat_t xlat_out;
  logic  xlatm_busy;

  msc_xlat_merge u_xlatm (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .part_valid  (part_xlat_valid),
    .part_data   (part_xlat_data),
    .part_credit (part_xlat_credit),
    .out_valid_q (fbe_valid_q),
    .out_ready   (fbe_ready),
    .out_data    (xlat_out),
    .busy        (xlatm_busy)
  );

  assign fbe_data = xlat_out;

  // SPILL AREA
  logic [CHUNK_COUNT_W-1:0] chunks_used;

  msc_spill u_spill (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_valid   (spill_req_valid),
    .req_data    (spill_req_data),
    .req_credit  (spill_req_credit),
    .rsp_valid   (spill_rsp_valid),
    .rsp_data    (spill_rsp_data),
    .chunks_used (chunks_used)
  );

  // REGISTERS
  msc_regs u_regs (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .core_reset_reg_n (core_reset_reg_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack_q        (reg_ack_q),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .part_events      (part_events),
    .part_busy        (part_busy),
    .top_busy         (ingress_busy || (queue_busy != '0) || rspm_busy || xlatm_busy),
    .err_event        (err_event),
    .chunks_used      (chunks_used)
  );

endmodule
