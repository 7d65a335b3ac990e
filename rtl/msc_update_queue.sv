// Change queue that keeps order per slot and hands changes to idle engines.
module msc_update_queue
  import msc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // CHANGES FROM THE INPUT STAGE
  input  logic                        in_valid,
  input  part_req_t                   in_data,
  output logic                        in_ready,       // not full

  // DISPATCH
  output logic [NUM_ENGINES-1:0]      disp_valid,
  input  logic [NUM_ENGINES-1:0]      disp_ready,
  output part_req_t                   disp_data,
  input  logic [NUM_ENGINES-1:0]      hold_valid,
  input  logic [NUM_ENGINES-1:0][7:0] hold_slot,

  output logic                        busy
);

  localparam int unsigned DEPTH = UPDATE_QUEUE_DEPTH;
  localparam int unsigned COUNT_W = $clog2(DEPTH + 1);
  localparam int unsigned INDEX_W = $clog2(DEPTH);

  // Entries are kept in age order from entry 0, and close up when one leaves.
  part_req_t [DEPTH-1:0] entry_q;
  logic [COUNT_W-1:0]    count_q;

  // ELIGIBLE CHANGES
  logic [DEPTH-1:0] eligible;

  for (genvar i = 0; i < DEPTH; i++) begin : g_eligible
    logic held;
    logic named_older;

    always_comb begin
      held = 1'b0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (hold_valid[e] && hold_slot[e] == entry_q[i].slot) begin
          held = 1'b1;
        end
      end
    end

    always_comb begin
      named_older = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (entry_q[j].slot == entry_q[i].slot) begin
          named_older = 1'b1;
        end
      end
    end

    assign eligible[i] = (COUNT_W'(i) < count_q) && !held && !named_older;
  end

  // OLDEST ELIGIBLE TO FIRST IDLE ENGINE
  logic [INDEX_W-1:0] pick;
  logic               found;

  always_comb begin
    pick = '0;
    found = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = INDEX_W'(i);
        found = 1'b1;
      end
    end
  end

  logic [NUM_ENGINES-1:0] first_ready;
  logic                   dispatch;

  always_comb begin
    first_ready = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (disp_ready[e]) begin
        first_ready = '0;
        first_ready[e] = 1'b1;
      end
    end
  end

  assign disp_valid = found ? first_ready : '0;
  assign disp_data = entry_q[pick];
  assign dispatch = found && (disp_ready != '0);

  // ENTRIES
  logic               push;
  logic [COUNT_W-1:0] count_after;

  assign in_ready = count_q != COUNT_W'(DEPTH);
  assign push = in_valid && in_ready;
  assign count_after = count_q - COUNT_W'(dispatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_after + COUNT_W'(push);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      take_push;
    logic      take_above;
    logic      entry_clk;
    part_req_t above;

    if (i + 1 < DEPTH) begin : g_above
      assign above = entry_q[i+1];
      assign take_above = dispatch && (INDEX_W'(i) >= pick) && (COUNT_W'(i + 1) < count_q);
    end else begin : g_top
      assign above = '0;
      assign take_above = 1'b0;
    end

    assign take_push = push && (count_after == COUNT_W'(i));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_push || take_above || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    part_req_t data_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else if (take_push) begin
        data_q <= in_data;
      end else begin
        data_q <= above;
      end
    end

    assign entry_q[i] = data_q;
  end

  assign busy = count_q != '0;

endmodule
