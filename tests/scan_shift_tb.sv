// Shifts a walking one, a walking zero and random bits through every scan chain of a netlist and checks each scan output.
`timescale 1ns/1ps
module scan_shift_tb;

  // The chain table (CHAINS, LONGEST, LENGTH, INVERTED, ON_REGISTER_CLOCK) is traced from the netlist.
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam real REGISTER_PHASE = 3.0;  // keeps clk_reg edges off clk_core edges
  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam int REPORT_LIMIT = 8;

  logic              core_clock = 1'b0;
  logic              register_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit stream [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit core_done = 1'b0;
  bit register_done = 1'b0;

  // DESIGN
  // Functional inputs are held at zero and the resets released. With scan_en high every flop takes SI.
`ifdef SCAN_TOP
  msc_top dut (
    .clk_core      (core_clock),
    .rst_core_n    (1'b1),
    .clk_reg       (register_clock),
    .rst_reg_n     (1'b1),
    .ftl_req_valid (1'b0),
    .ftl_req_ready (),
    .ftl_req_data  ('0),
    .ftl_rsp_valid (),
    .ftl_rsp_ready (1'b0),
    .ftl_rsp_data  (),
    .fbe_valid     (),
    .fbe_ready     (1'b0),
    .fbe_data      (),
    .reg_req       (1'b0),
    .reg_ack       (),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  msc_part dut (
    .clk              (core_clock),
    .rst_n            (1'b1),
    .req_valid        (1'b0),
    .req_data         ('0),
    .req_credit       (),
    .rsp_valid        (),
    .rsp_data         (),
    .rsp_credit       (1'b0),
    .xlat_valid       (),
    .xlat_data        (),
    .xlat_credit      (1'b0),
    .spill_req_valid  (),
    .spill_req_data   (),
    .spill_req_credit (1'b0),
    .spill_rsp_valid  (1'b0),
    .spill_rsp_data   ('0),
    .events           (),
    .busy             (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // CLOCKS
  always #(PERIOD / 2) core_clock = !core_clock;

  initial begin
    #(REGISTER_PHASE);
    forever #(PERIOD / 2) register_clock = !register_clock;
  end

  // PATTERNS
  // Each chain gets its own positions and its own random bits, so swapped or merged chains show.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < 16) begin
          stream[chain][cycle] = cycle == 3 + chain;
        end else if (cycle < 32) begin
          stream[chain][cycle] = cycle != 19 + chain;
        end else begin
          stream[chain][cycle] = state[7];
        end
      end
    end
  end

  // SHIFT AND CHECK
  // After rising edge number shift, chain c shows on its output the bit driven before edge number shift - LENGTH[c] + 1,
  // inverted when the chain holds an odd number of inversions. The output is read and the next bit driven at the
  // falling edge.
  task automatic shift_step(input bit register_side, input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_REGISTER_CLOCK[chain] != register_side) begin
        continue;
      end
      if (shift >= LENGTH[chain]) begin
        logic expected;
        expected = stream[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < REPORT_LIMIT) begin
            $display("MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b (pattern bit %0d)",
                     chain, shift, scan_out[chain], expected, shift - LENGTH[chain]);
          end
          mismatches[chain]++;
        end
      end
      if (shift < CYCLES) begin
        scan_in[chain] = stream[chain][shift];
      end
    end
  endtask

  initial begin
    #1;
    shift_step(1'b0, 0);
    for (int shift = 1; shift < CYCLES; shift++) begin
      @(negedge core_clock);
      shift_step(1'b0, shift);
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    shift_step(1'b1, 0);
    for (int shift = 1; shift < CYCLES; shift++) begin
      @(negedge register_clock);
      shift_step(1'b1, shift);
    end
    register_done = 1'b1;
  end

  // VERDICT
  initial begin
    int failed;
    int bits;
    wait (core_done && register_done);
    failed = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, LENGTH[chain], checked[chain],
               mismatches[chain]);
      bits += checked[chain];
      if (mismatches[chain] != 0 || checked[chain] != CYCLES - LENGTH[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift mismatch");
    end
    $display("scan_shift: PASS, %0d chains, %0d bits checked", CHAINS, bits);
    $finish;
  end

endmodule
