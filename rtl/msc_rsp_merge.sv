// North response merge of the partitions and the ingress errors into the pin skid.
module msc_rsp_merge
  import msc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PARTITION LINKS
  input  logic [NUM_PARTS-1:0] part_valid,
  input  rsp_t [NUM_PARTS-1:0] part_data,
  output logic [NUM_PARTS-1:0] part_credit,

  // INGRESS ERRORS
  input  logic                 err_valid,
  input  rsp_t                 err_data,
  output logic                 err_ready,

  // NORTH PINS
  output logic                 out_valid_q,       // gated by the reset at the pin
  input  logic                 out_ready,
  output rsp_t                 out_data,

  output logic                 busy
);

  localparam int SOURCES = NUM_PARTS + 1;       // the partitions, then the errors
  localparam int ERR = NUM_PARTS;
  localparam int ERR_DEPTH = 2;
  localparam int COUNT_W = $clog2(RSP_CREDITS + 1);
  localparam int ERR_COUNT_W = $clog2(ERR_DEPTH + 1);

  logic [SOURCES-1:0]       waiting;
  logic [SOURCES-1:0]       grant;
  rsp_t [SOURCES-1:0]       head;
  logic                     skid_valid;

  // PARTITION BUFFERS
  for (genvar k = 0; k < NUM_PARTS; k++) begin : g_part
    logic [COUNT_W-1:0] count;

    msc_fifo #(
      .WIDTH (RSP_W),
      .DEPTH (RSP_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (part_valid[k]),
      .push_data (part_data[k]),
      .pop       (grant[k]),
      .head      (head[k]),
      .count     (count)
    );

    assign waiting[k] = count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_credit[k] <= 1'b0;
      end else begin
        part_credit[k] <= grant[k];
      end
    end
  end

  // ERROR BUFFER
  logic [ERR_COUNT_W-1:0] err_count;

  msc_fifo #(
    .WIDTH (RSP_W),
    .DEPTH (ERR_DEPTH)
  ) u_err_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (err_valid),
    .push_data (err_data),
    .pop       (grant[ERR]),
    .head      (head[ERR]),
    .count     (err_count)
  );

  assign waiting[ERR] = err_count != '0;
  assign err_ready = err_count != ERR_COUNT_W'(ERR_DEPTH);

  // ROUND ROBIN
  // above_q marks the sources after the last one served, which go first.
  logic [SOURCES-1:0] above_q;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0] pick;

  function automatic logic [SOURCES-1:0] lowest_one(input logic [SOURCES-1:0] bits);
    return bits & (~bits + SOURCES'(1));
  endfunction

  assign first = waiting & above_q;
  assign pick = (first != '0) ? lowest_one(first) : lowest_one(waiting);
  assign grant = skid_valid ? '0 : pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (grant != '0) begin
      above_q <= ~((grant << 1) - SOURCES'(1));
    end
  end

  rsp_t chosen;

  always_comb begin
    chosen = '0;
    for (int i = 0; i < SOURCES; i++) begin
      chosen = chosen | (head[i] & {RSP_W{grant[i]}});
    end
  end

  // PIN SKID
  // The pin register is refilled in the cycle it is taken. The skid entry catches the one word chosen while the pin
  // register stalls, and no word is chosen while it is full, so ready only reaches these two registers.
  logic push;
  logic take;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;
  rsp_t skid_data;

  assign push = grant != '0;
  assign take = out_valid_q && out_ready;
  assign out_free = !out_valid_q || take;
  assign out_load = out_free && (skid_valid || push);
  assign skid_load = push && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid_q <= skid_valid || push || !out_free;
      skid_valid <= skid_valid ? !out_free : skid_load;
    end
  end

  msc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= chosen;
    end
  end

  msc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= chosen;
    end
  end

  assign busy = (waiting != '0) || (part_valid != '0) || out_valid_q;

endmodule
