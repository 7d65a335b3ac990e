// Reset synchroniser: output gate asserted at once, internal reset asserted and released on the clock.
module msc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic gate_n,                   // low from the pin's fall, released after two edges
  output logic rst_n                     // synchronous reset for the domain's registers
);

  logic hold1_n;
  logic hold2_n;
  logic sample1_n;
  logic sample2_n;

  // Asynchronous assertion chain. The set pin drives QN low, so D is taken from the inverted stage.
  DFFASRHQNx1_ASAP7_75t_R u_hold1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_pin_n),
    .RESETN (1'b1),
    .QN     (hold1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_hold2 (
    .CLK    (clk),
    .D      (~hold1_n),
    .SETN   (rst_pin_n),
    .RESETN (1'b1),
    .QN     (hold2_n)
  );

  assign gate_n = hold2_n;

  // The internal reset is sampled again so that every register sees its assertion on the same edge.
  always_ff @(posedge clk) begin
    sample1_n <= hold2_n;
    sample2_n <= sample1_n;
  end

  assign rst_n = sample2_n;

endmodule
