// South translation merge of the four partitions into the pin skid.
module msc_xlat_merge
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PARTITION BUSES
  input  logic [NUM_PARTS-1:0]  part_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  xlat_t [NUM_PARTS-1:0] part_data,         // part is zero from the partition and filled here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_PARTS-1:0]  part_credit,

  // SOUTH PINS
  output logic                  out_valid_q,       // gated by the reset at the pin
  input  logic                  out_ready,
  output xlat_t                 out_data,

  output logic                  busy
);

  // Buffered translation without the partition field
  typedef struct packed {
    logic [11:0] id;
    logic        spill;
    logic        exception;
    logic [31:0] ppa;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);
  localparam int COUNT_W = $clog2(XLAT_CREDITS + 1);

  logic [NUM_PARTS-1:0]   waiting;
  logic [NUM_PARTS-1:0]   offered;
  logic [NUM_PARTS-1:0]   grant;
  entry_t [NUM_PARTS-1:0] offer;
  logic                   skid_valid;

  // PARTITION BUFFERS
  // A translation that finds its buffer empty may go straight to the pins in the cycle it arrives, which keeps the
  // lookup at eight cycles.
  for (genvar k = 0; k < NUM_PARTS; k++) begin : g_part
    logic [COUNT_W-1:0] count;
    logic [ENTRY_W-1:0] head;
    entry_t             arriving;
    logic               push;

    assign arriving.id = part_data[k].id;
    assign arriving.spill = part_data[k].spill;
    assign arriving.exception = part_data[k].exception;
    assign arriving.ppa = part_data[k].ppa;

    assign waiting[k] = count != '0;
    assign offered[k] = waiting[k] || part_valid[k];
    assign offer[k] = waiting[k] ? entry_t'(head) : arriving;
    assign push = part_valid[k] && (waiting[k] || !grant[k]);

    msc_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (XLAT_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (arriving),
      .pop       (grant[k] && waiting[k]),
      .head      (head),
      .count     (count)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_credit[k] <= 1'b0;
      end else begin
        part_credit[k] <= grant[k];
      end
    end
  end

  // ROUND ROBIN
  // above_q marks the partitions after the last one served, which go first.
  logic [NUM_PARTS-1:0] above_q;
  logic [NUM_PARTS-1:0] first;
  logic [NUM_PARTS-1:0] pick;

  function automatic logic [NUM_PARTS-1:0] lowest_one(input logic [NUM_PARTS-1:0] bits);
    return bits & (~bits + NUM_PARTS'(1));
  endfunction

  assign first = offered & above_q;
  assign pick = (first != '0) ? lowest_one(first) : lowest_one(offered);
  assign grant = skid_valid ? '0 : pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (grant != '0) begin
      above_q <= ~((grant << 1) - NUM_PARTS'(1));
    end
  end

  xlat_t chosen;

  always_comb begin
    chosen = '0;
    for (int k = 0; k < NUM_PARTS; k++) begin
      if (grant[k]) begin
        chosen.id = chosen.id | offer[k].id;
        chosen.part = chosen.part | 2'(k);
        chosen.spill = chosen.spill | offer[k].spill;
        chosen.exception = chosen.exception | offer[k].exception;
        chosen.ppa = chosen.ppa | offer[k].ppa;
      end
    end
  end

  // PIN SKID
  // The pin register is refilled in the cycle it is taken. The skid entry catches the one word chosen while the pin
  // register stalls, and no word is chosen while it is full, so ready only reaches these two registers.
  logic  push_out;
  logic  take;
  logic  out_free;
  logic  out_load;
  logic  skid_load;
  logic  out_clk;
  logic  skid_clk;
  xlat_t skid_data;

  assign push_out = grant != '0;
  assign take = out_valid_q && out_ready;
  assign out_free = !out_valid_q || take;
  assign out_load = out_free && (skid_valid || push_out);
  assign skid_load = push_out && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid_q <= skid_valid || push_out || !out_free;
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
