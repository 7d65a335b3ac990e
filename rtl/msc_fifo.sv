// Small shifting FIFO whose oldest entry is always at the output.
module msc_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,             // never while full, unless popping
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,              // never while empty
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int unsigned COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_W-1:0]          count_q;
  logic [COUNT_W-1:0]          count_after_pop;

  assign count_after_pop = count_q - COUNT_W'(pop);

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_after_pop + COUNT_W'(push);
    end
  end

  // ENTRIES
  // Each entry shifts down on a pop while the one above holds data, and takes the pushed word when it is the first
  // free place after the pop.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_push;
    logic             take_above;
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] above;

    if (i + 1 < DEPTH) begin : g_above
      assign above = entry_q[i+1];
      assign take_above = pop && (COUNT_W'(i + 1) < count_q);
    end else begin : g_top
      assign above = '0;
      assign take_above = 1'b0;
    end

    assign take_push = push && (count_after_pop == COUNT_W'(i));
    assign load = take_push || take_above;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else if (take_push) begin
        data_q <= push_data;
      end else begin
        data_q <= above;
      end
    end

    assign entry_q[i] = data_q;
  end

  assign head = entry_q[0];
  assign count = count_q;

endmodule
