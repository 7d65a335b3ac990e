// Behavioural models of the kit cells and memories that the RTL instantiates, for simulation only.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

// CLOCK GATE
// The latch is open while CLK is low, so the enable seen at a rising edge is the one set up before it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

// FLOP WITH ASYNCHRONOUS SET AND RESET
// SETN wins over RESETN, as in the kit. The pin levels also act on the output directly, so a set that is already low
// at time zero forces QN without waiting for an edge.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state_n;

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      state_n <= 1'b0;
    end else if (!RESETN) begin
      state_n <= 1'b1;
    end else begin
      state_n <= ~D;
    end
  end

  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : state_n);

endmodule

// SLOT AND SPILL SRAM
// A write replaces the word (the kit's model ORs it in), a read during a write returns the old word, and the output is
// unknown after a cycle without ce_in. A write with an unknown enable or address spoils the whole array.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always @(posedge clk) begin
    if ($isunknown(ce_in & we_in) || ((ce_in & we_in) && $isunknown(addr_in))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

// SCRATCH SRAM
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  always @(posedge clk) begin
    if ($isunknown(ce_in & we_in) || ((ce_in & we_in) && $isunknown(addr_in))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
