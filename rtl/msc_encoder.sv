// Run and exception recurrence that re-encodes a segment one entry per cycle.
module msc_encoder
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PASS CONTROL
  input  logic        start,             // clears the pass and the fields
  input  logic        lookahead_two,     // taken with start

  // ENTRIES, OFFSETS 0 TO 63 ON CONSECUTIVE CYCLES
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [5:0]  in_offset,
  input  logic [31:0] in_value,          // new address of the offset

  // RESULT
  output logic        done,              // fields final from the next cycle
  output logic        overflow,
  output logic [5:0]  overflow_offset,
  output logic [1:0]  run_last,
  output logic [2:0]  exc_total,
  output run_t [3:0]  runs,
  output exc_t [6:0]  excs
);

  // LOOK-AHEAD STAGE 1
  logic        s1_valid;
  logic        s1_last;
  logic [5:0]  s1_offset;
  logic [31:0] s1_value;
  logic [31:0] s1_key;
  logic [31:0] s1_next;
  logic        s1_clk;

  msc_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_offset <= '0;
      s1_value <= '0;
      s1_key <= '0;
      s1_next <= '0;
    end else begin
      s1_offset <= in_offset;
      s1_value <= in_value;
      s1_key <= in_value - {26'd0, in_offset};
      s1_next <= in_value + 32'd1;
    end
  end

  // Adjacency of the stage 1 entry. The input is idle after the last entry,
  // so offset 63 never continues.
  logic adjacent;

  assign adjacent = in_valid & (in_value == s1_next);

  // LOOK-AHEAD STAGE 2
  logic        s2_valid;
  logic        s2_last;
  logic [5:0]  s2_offset;
  logic [31:0] s2_value;
  logic [31:0] s2_key;
  logic        s2_adjacent;
  logic        s2_step_zero;             // key equals the previous key
  logic        s2_step_fits;
  logic [15:0] s2_step_low;
  logic        s2_clk;

  // key step from the entry before, for a run opened there
  logic [31:0] step;

  assign step = s1_key - s2_key;

  msc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_offset <= '0;
      s2_value <= '0;
      s2_key <= '0;
      s2_adjacent <= 1'b0;
      s2_step_zero <= 1'b0;
      s2_step_fits <= 1'b0;
      s2_step_low <= '0;
    end else begin
      s2_offset <= s1_offset;
      s2_value <= s1_value;
      s2_key <= s1_key;
      s2_adjacent <= adjacent;
      s2_step_zero <= (s1_key == s2_key);
      s2_step_fits <= (step[31:15] == '0) | (step[31:15] == '1);
      s2_step_low <= step[15:0];
    end
  end

  // LOOP INPUT STAGE
  logic        s3_valid;
  logic        s3_last;
  logic [5:0]  s3_offset;
  logic [31:0] s3_value;
  logic [31:0] s3_key;
  logic        s3_continues;
  logic        s3_clk;
  logic        pass_two;

  msc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_offset <= '0;
      s3_value <= '0;
      s3_key <= '0;
      s3_continues <= 1'b0;
    end else begin
      s3_offset <= s2_offset;
      s3_value <= s2_value;
      s3_key <= s2_key;
      s3_continues <= s2_adjacent & (adjacent | !pass_two);
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
    end else if (start) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_last <= in_valid & in_last;
      s2_valid <= s1_valid;
      s2_last <= s1_last;
      s3_valid <= s2_valid;
      s3_last <= s2_last;
    end
  end

  // DECISION
  logic        key_same;                 // loop input key equals the run key
  logic        key_fits;                 // and their difference fits a delta
  logic [15:0] key_delta;
  logic        run_any;
  logic        run_full;
  logic        active;
  logic        take_exception;
  logic        open_run;
  logic        record;
  logic        fail;

  assign active = s3_valid & !overflow;
  assign take_exception = (exc_total != 3'd7) & key_fits;
  assign open_run = active & (!run_any | (!key_same & !run_full & (s3_continues | !take_exception)));
  assign record = active & run_any & !key_same & !(s3_continues & !run_full) & take_exception;
  assign fail = active & run_any & !key_same & run_full & !take_exception;

  // LOOP STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_two <= 1'b0;
      run_any <= 1'b0;
      run_full <= 1'b0;
      run_last <= '0;
      exc_total <= '0;
      overflow <= 1'b0;
      overflow_offset <= '0;
      done <= 1'b0;
    end else if (start) begin
      pass_two <= lookahead_two;
      run_any <= 1'b0;
      run_full <= 1'b0;
      run_last <= '0;
      exc_total <= '0;
      overflow <= 1'b0;
      overflow_offset <= '0;
      done <= 1'b0;
    end else begin
      done <= s3_last;
      if (open_run) begin
        run_any <= 1'b1;
        run_full <= run_any & (run_last == 2'd2);
        run_last <= run_last + {1'b0, run_any};
      end
      if (record) begin
        exc_total <= exc_total + 3'd1;
      end
      if (fail) begin
        overflow <= 1'b1;
        overflow_offset <= s3_offset;
      end
    end
  end

  // RUN KEY
  logic [31:0] run_key;
  logic        key_clk;

  msc_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (open_run | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      run_key <= '0;
    end else begin
      run_key <= s3_key;
    end
  end

  // Compare the stage 2 entry with the key that holds after this decision.
  // A run opened now makes the precomputed step the answer, which keeps the
  // subtraction off the decision path.
  logic [31:0] key_diff;
  logic        diff_clk;

  assign key_diff = s2_key - run_key;

  msc_clock_gate u_gate_diff (
    .clk         (clk),
    .enable      (s2_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    if (!rst_n) begin
      key_same <= 1'b0;
      key_fits <= 1'b0;
      key_delta <= '0;
    end else if (open_run) begin
      key_same <= s2_step_zero;
      key_fits <= s2_step_fits;
      key_delta <= s2_step_low;
    end else begin
      key_same <= (s2_key == run_key);
      key_fits <= (key_diff[31:15] == '0) | (key_diff[31:15] == '1);
      key_delta <= key_diff[15:0];
    end
  end

  // FIELD WRITE STAGE
  logic        write_run;
  logic        write_exception;
  logic [5:0]  write_offset;
  logic [31:0] write_value;
  logic [15:0] write_delta;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_run <= 1'b0;
      write_exception <= 1'b0;
    end else if (start) begin
      write_run <= 1'b0;
      write_exception <= 1'b0;
    end else begin
      write_run <= open_run;
      write_exception <= record;
    end
  end

  msc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (open_run | record | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_offset <= '0;
      write_value <= '0;
      write_delta <= '0;
    end else begin
      write_offset <= s3_offset;
      write_value <= s3_value;
      write_delta <= key_delta;
    end
  end

  // RUN FIELDS
  // The counters already hold the new field's index in this stage.
  for (genvar r = 0; r < MAX_RUNS; r++) begin : g_run
    logic run_write;
    logic run_clk;
    run_t run_field;

    assign run_write = write_run & (run_last == 2'(r));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (start | run_write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!rst_n) begin
        run_field <= '0;
      end else if (start) begin
        run_field <= '0;
      end else begin
        run_field.base <= write_value;
        run_field.start <= write_offset;
      end
    end

    assign runs[r] = run_field;
  end

  // EXCEPTION FIELDS
  for (genvar i = 0; i < MAX_EXC; i++) begin : g_exc
    logic exc_write;
    logic exc_clk;
    exc_t exc_field;

    assign exc_write = write_exception & (exc_total == 3'(i + 1));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (start | exc_write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (exc_clk)
    );

    always_ff @(posedge exc_clk) begin
      if (!rst_n) begin
        exc_field <= '0;
      end else if (start) begin
        exc_field <= '0;
      end else begin
        exc_field.delta <= write_delta;
        exc_field.offset <= write_offset;
      end
    end

    assign excs[i] = exc_field;
  end

endmodule
