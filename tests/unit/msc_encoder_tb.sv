// Unit testbench of the segment encoder against a reference of the encoding rule.
`timescale 1ns/1ps
module msc_encoder_tb;
  import msc_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // DUT
  logic        start;
  logic        lookahead_two;
  logic        in_valid;
  logic        in_last;
  logic [5:0]  in_offset;
  logic [31:0] in_value;
  logic        done;
  logic        overflow;
  logic [5:0]  overflow_offset;
  logic [1:0]  run_last;
  logic [2:0]  exc_total;
  run_t [3:0]  runs;
  exc_t [6:0]  excs;

  msc_encoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .lookahead_two   (lookahead_two),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_offset       (in_offset),
    .in_value        (in_value),
    .done            (done),
    .overflow        (overflow),
    .overflow_offset (overflow_offset),
    .run_last        (run_last),
    .exc_total       (exc_total),
    .runs            (runs),
    .excs            (excs)
  );

  // WATCHDOG
  int unsigned cycles = 0;
  int unsigned idle_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    idle_cycles <= (start | in_valid | done) ? 0 : idle_cycles + 1;
    if (idle_cycles > 500) begin
      $display("BENCH FAIL watchdog: no progress at cycle %0d", cycles);
      $finish;
    end
  end

  // REFERENCE
  // The rule as the specification states it, written out plainly.
  logic [31:0] seg [64];
  int          ref_runs;
  int          ref_excs;
  logic [31:0] ref_base [4];
  int          ref_start [4];
  int          ref_exc_offset [7];
  logic [15:0] ref_exc_delta [7];
  bit          ref_overflow;
  int          ref_overflow_offset;

  function automatic bit continues(int o, int look);
    if (o + look > 63) begin
      return 1'b0;
    end
    for (int j = 1; j <= look; j++) begin
      if (seg[o + j] != seg[o] + 32'(j)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic reference(int look);
    logic [31:0] key;
    logic [31:0] k;
    logic [31:0] d;
    ref_runs = 1;
    ref_excs = 0;
    ref_overflow = 1'b0;
    ref_overflow_offset = 0;
    for (int i = 0; i < 4; i++) begin
      ref_base[i] = '0;
      ref_start[i] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      ref_exc_offset[i] = 0;
      ref_exc_delta[i] = '0;
    end
    ref_base[0] = seg[0];
    key = seg[0];
    for (int o = 1; o < 64; o++) begin
      k = seg[o] - 32'(o);
      d = k - key;
      if (k == key) begin
        continue;
      end
      if (ref_runs < 4 && continues(o, look)) begin
        ref_base[ref_runs] = seg[o];
        ref_start[ref_runs] = o;
        ref_runs++;
        key = k;
      end else if (ref_excs < 7 && ($signed(d) >= -32768) && ($signed(d) <= 32767)) begin
        ref_exc_offset[ref_excs] = o;
        ref_exc_delta[ref_excs] = d[15:0];
        ref_excs++;
      end else if (ref_runs < 4) begin
        ref_base[ref_runs] = seg[o];
        ref_start[ref_runs] = o;
        ref_runs++;
        key = k;
      end else begin
        ref_overflow = 1'b1;
        ref_overflow_offset = o;
        break;
      end
    end
  endtask

  // Lookup rule, to see that a fitting encoding gives the segment back.
  function automatic bit decodes_back();
    for (int o = 0; o < 64; o++) begin
      int r = 0;
      logic [31:0] value;
      for (int i = 0; i <= int'(run_last); i++) begin
        if (int'(runs[i].start) <= o) begin
          r = i;
        end
      end
      value = runs[r].base + 32'(o - int'(runs[r].start));
      for (int i = 0; i < int'(exc_total); i++) begin
        if (int'(excs[i].offset) == o) begin
          value = value + {{16{excs[i].delta[15]}}, excs[i].delta};
        end
      end
      if (value != seg[o]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // DRIVER
  int errors = 0;
  int passes = 0;
  int second_passes = 0;
  int overflows = 0;
  int exception_passes = 0;
  int full_passes = 0;
  int restarts = 0;
  string label;

  task automatic idle_inputs();
    start <= 1'b0;
    in_valid <= 1'b0;
    in_last <= 1'b0;
    in_offset <= 6'($urandom);
    // An idle bus that would continue offset 63 catches a look-ahead past the end.
    in_value <= ($urandom_range(0, 1) == 1) ? seg[63] + 32'd1 : $urandom;
  endtask

  task automatic begin_pass(bit two);
    @(negedge clk);
    idle_inputs();
    start <= 1'b1;
    lookahead_two <= two;
    @(negedge clk);
    idle_inputs();
    lookahead_two <= 1'($urandom);
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  // Feeds the entries. With stop_on_overflow it returns at the cycle that shows
  // the flag, as the engine does when it restarts.
  task automatic feed(bit stop_on_overflow, output bit stopped);
    stopped = 1'b0;
    for (int o = 0; o < 64; o++) begin
      in_valid <= 1'b1;
      in_last <= (o == 63);
      in_offset <= 6'(o);
      in_value <= seg[o];
      @(negedge clk);
      if (stop_on_overflow && overflow) begin
        stopped = 1'b1;
        return;
      end
    end
    idle_inputs();
  endtask

  task automatic wait_done(bit stop_on_overflow, output bit stopped);
    stopped = 1'b0;
    while (!done) begin
      if (stop_on_overflow && overflow) begin
        stopped = 1'b1;
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic check_pass(int look);
    bit bad = 1'b0;
    reference(look);
    passes++;
    if (overflow != ref_overflow) begin
      bad = 1'b1;
    end else if (ref_overflow) begin
      overflows++;
      if (int'(overflow_offset) != ref_overflow_offset) begin
        bad = 1'b1;
      end
    end else begin
      if (int'(run_last) != ref_runs - 1 || int'(exc_total) != ref_excs) begin
        bad = 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        if (runs[i].base != ref_base[i] || int'(runs[i].start) != ref_start[i]) begin
          bad = 1'b1;
        end
      end
      for (int i = 0; i < 7; i++) begin
        if (int'(excs[i].offset) != ref_exc_offset[i] || excs[i].delta != ref_exc_delta[i]) begin
          bad = 1'b1;
        end
      end
      if (!bad && !decodes_back()) begin
        $display("BENCH FAIL %s L=%0d: the encoding does not give the segment back", label, look);
        bad = 1'b1;
      end
      if (ref_excs > 0) begin
        exception_passes++;
      end
      if (ref_runs == 4) begin
        full_passes++;
      end
    end
    if (bad) begin
      errors++;
      $display("BENCH FAIL %s L=%0d: overflow %0d at %0d, runs %0d, exceptions %0d; expected overflow %0d at %0d, runs %0d, exceptions %0d",
               label, look, overflow, overflow_offset, run_last + 1, exc_total,
               ref_overflow, ref_overflow_offset, ref_runs, ref_excs);
      for (int i = 0; i < 4; i++) begin
        $display("  run %0d: %08h at %0d, expected %08h at %0d", i, runs[i].base, runs[i].start,
                 ref_base[i], ref_start[i]);
      end
      for (int i = 0; i < 7; i++) begin
        $display("  exception %0d: %04h at %0d, expected %04h at %0d", i, excs[i].delta,
                 excs[i].offset, ref_exc_delta[i], ref_exc_offset[i]);
      end
    end
  endtask

  // One pass at the given look-ahead, fed and drained in full.
  task automatic single_pass(int look);
    bit stopped;
    begin_pass(look == 2);
    feed(1'b0, stopped);
    wait_done(1'b0, stopped);
    check_pass(look);
  endtask

  // Pass 1, and pass 2 started at once when pass 1 overflows.
  task automatic update_flow();
    bit stopped;
    begin_pass(1'b0);
    feed(1'b1, stopped);
    if (!stopped) begin
      wait_done(1'b1, stopped);
    end
    if (!stopped) begin
      check_pass(1);
      return;
    end
    restarts++;
    begin_pass(1'b1);
    feed(1'b0, stopped);
    wait_done(1'b0, stopped);
    second_passes++;
    check_pass(2);
  endtask

  task automatic both_ways();
    single_pass(1);
    single_pass(2);
    update_flow();
  endtask

  // SEGMENT BUILDERS
  task automatic linear(logic [31:0] base);
    for (int o = 0; o < 64; o++) begin
      seg[o] = base + 32'(o);
    end
  endtask

  task automatic patch(int first, int count, logic [31:0] ppa);
    for (int o = first; o < first + count && o < 64; o++) begin
      seg[o] = ppa + 32'(o - first);
    end
  endtask

  function automatic logic [31:0] random_delta();
    case ($urandom_range(0, 9))
      0: return 32'd32767;
      1: return -32'sd32768;
      2: return 32'd32768;
      3: return -32'sd32769;
      4: return 32'($urandom_range(0, 65535)) - 32'd32768;
      5: return $urandom;
      default: return 32'($urandom_range(0, 200)) - 32'd100;
    endcase
  endfunction

  // A segment as the engine sees it: a few runs and exceptions, then a patch.
  task automatic random_update();
    int runs_now = $urandom_range(1, 4);
    int cut = 0;
    logic [31:0] base = $urandom;
    linear(base);
    for (int r = 1; r < runs_now; r++) begin
      cut = $urandom_range(cut + 1, 63 - (runs_now - r) + 1);
      if (cut > 63) begin
        break;
      end
      base = ($urandom_range(0, 2) == 0) ? $urandom : base + random_delta();
      patch(cut, 64 - cut, base + 32'(cut));
    end
    repeat ($urandom_range(0, 8)) begin
      int o = $urandom_range(0, 63);
      seg[o] = seg[o] + random_delta();
    end
    patch($urandom_range(0, 63), $urandom_range(1, 6), ($urandom_range(0, 1) == 1) ? $urandom : seg[0] + 32'd5000);
  endtask

  // Piecewise segments with jumps anywhere.
  task automatic random_pieces();
    int jump_chance = $urandom_range(0, 12);
    seg[0] = $urandom;
    for (int o = 1; o < 64; o++) begin
      if ($urandom_range(0, 99) < jump_chance) begin
        seg[o] = ($urandom_range(0, 3) == 0) ? $urandom : seg[o - 1] + 32'd1 + random_delta();
      end else begin
        seg[o] = seg[o - 1] + 32'd1;
      end
    end
  endtask

  // DIRECTED CASES
  task automatic directed();
    // Install at 1000, update pages 10-11 to 5000-5001, then 20-21 to 5002-5003.
    label = "two writes";
    linear(32'd1000);
    patch(10, 2, 32'd5000);
    update_flow();
    if (overflow || run_last != 2'd2 || exc_total != 3'd0) begin
      errors++;
      $display("BENCH FAIL two writes, first update: %0d runs, %0d exceptions", run_last + 1, exc_total);
    end
    patch(20, 2, 32'd5002);
    update_flow();
    if (restarts == 0 || run_last != 2'd0 || exc_total != 3'd4 || excs[0].offset != 6'd10 ||
        excs[1].offset != 6'd11 || excs[2].offset != 6'd20 || excs[3].offset != 6'd21) begin
      errors++;
      $display("BENCH FAIL two writes: pass 2 must give one run with exceptions at 10, 11, 20, 21");
    end

    // One run with two exceptions, then offset 63 updated.
    label = "offset 63";
    linear(32'h0001_0000);
    seg[5] = seg[5] + 32'd7;
    seg[30] = seg[30] - 32'd3;
    seg[63] = 32'h0001_1234;
    both_ways();
    if (run_last != 2'd0 || exc_total != 3'd3) begin
      errors++;
      $display("BENCH FAIL offset 63: expected one run and three exceptions");
    end
    seg[63] = 32'h0900_0000;
    both_ways();
    if (run_last != 2'd1 || runs[1].start != 6'd63) begin
      errors++;
      $display("BENCH FAIL offset 63: a far address must open a run at 63");
    end
    label = "offsets 62-63";
    patch(62, 2, 32'h0500_0000);
    both_ways();

    // Deltas at the edges of the 16-bit range.
    label = "delta edges";
    for (int i = 0; i < 6; i++) begin
      logic [31:0] edges [6] = '{32'd32767, -32'sd32768, 32'd32768, -32'sd32769, 32'd32766, -32'sd32767};
      linear(32'h0100_0000);
      seg[17] = seg[17] + edges[i];
      both_ways();
      linear(32'h0100_0000);
      patch(4, 60, 32'h0300_0000);
      patch(8, 56, 32'h0500_0000);
      patch(12, 52, 32'h0700_0000);
      seg[40] = seg[40] + edges[i];
      both_ways();
    end

    // Overflow in both passes: alternate addresses never continue.
    label = "overflow";
    for (int o = 0; o < 64; o++) begin
      seg[o] = (o % 2 == 0) ? 32'(o) * 32'h0010_0000 : 32'h1234_0000 ^ 32'(o);
    end
    update_flow();
    if (!overflow || restarts == 0) begin
      errors++;
      $display("BENCH FAIL overflow: both passes must overflow");
    end

    // Eight exceptions against one run: the eighth opens a run.
    label = "exception limit";
    linear(32'd77);
    for (int i = 0; i < 8; i++) begin
      seg[3 + 7 * i] = seg[3 + 7 * i] + 32'd2;
    end
    both_ways();
  endtask

  // MAIN
  int unsigned seed = 1;
  int unsigned count = 1500;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("count=%d", count));
    for (int o = 0; o < 64; o++) begin
      seg[o] = '0;
    end
    lookahead_two = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    directed();

    for (int n = 0; n < count; n++) begin
      label = $sformatf("random %0d", n);
      if (n % 2 == 0) begin
        random_update();
      end else begin
        random_pieces();
      end
      both_ways();
      if (errors > 5) begin
        break;
      end
    end

    $display("passes %0d (second passes %0d after %0d restarts), overflowed %0d, with exceptions %0d, four runs %0d",
             passes, second_passes, restarts, overflows, exception_passes, full_passes);
    if (errors == 0 && overflows > 0 && exception_passes > 0 && full_passes > 0 && second_passes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
