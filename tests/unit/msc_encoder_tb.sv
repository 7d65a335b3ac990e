// Unit testbench of the search and the trace against vectors checked by an exhaustive search of the slot format.
`timescale 1ns/1ps
module msc_encoder_tb;
  import msc_pkg::*;

  localparam int KEY_LATENCY = 2;        // as the engine's key pipe

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // DUT
  logic        start;
  logic        in_valid;
  logic        in_last;
  logic [5:0]  in_offset;
  logic [31:0] in_key;
  logic        row_write;
  logic [6:0]  row_write_index;
  logic [ROW_W-1:0] row_write_data;
  logic        search_done;
  logic        search_fits;
  logic [1:0]  search_run_last;
  logic [2:0]  search_exc_total;
  logic [6:0]  search_end;
  logic        trace_start;
  logic        row_read;
  logic [6:0]  row_read_index;
  logic [31:0] row_rdata;
  logic        key_read;
  logic [5:0]  key_offset;
  logic        key_valid;
  logic [31:0] key_data;
  logic        trace_done;
  logic [1:0]  run_last;
  logic [2:0]  exc_total;
  run_t [3:0]  runs;
  exc_t [6:0]  excs;

  msc_encoder u_search (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_offset (in_offset),
    .in_key    (in_key),
    .row_write (row_write),
    .row_index (row_write_index),
    .row_data  (row_write_data),
    .done      (search_done),
    .fits      (search_fits),
    .run_last  (search_run_last),
    .exc_total (search_exc_total),
    .end_index (search_end)
  );

  msc_sram_256x32 u_records (
    .clk    (clk),
    .enable (row_write | row_read),
    .write  (row_write),
    .addr   ({1'b0, row_write ? row_write_index : row_read_index}),
    .wdata  ({{(32 - ROW_W){1'b0}}, row_write_data}),
    .rdata  (row_rdata)
  );

  msc_trace u_trace (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (trace_start),
    .start_run_last  (search_run_last),
    .start_exc_total (search_exc_total),
    .start_end       (search_end),
    .install         (1'b0),
    .install_key     (32'd0),
    .row_read        (row_read),
    .row_index       (row_read_index),
    .row_data        (row_rdata[ROW_W-1:0]),
    .key_read        (key_read),
    .key_offset      (key_offset),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .done            (trace_done),
    .run_last        (run_last),
    .exc_total       (exc_total),
    .runs            (runs),
    .excs            (excs)
  );

  // KEY SOURCE
  logic [31:0] keys [64];
  logic        key_pipe_valid [KEY_LATENCY];
  logic [31:0] key_pipe_data [KEY_LATENCY];

  always @(posedge clk) begin
    key_pipe_valid[0] <= key_read;
    key_pipe_data[0] <= key_read ? keys[key_offset] : 32'hx;
    for (int i = 1; i < KEY_LATENCY; i++) begin
      key_pipe_valid[i] <= key_pipe_valid[i - 1];
      key_pipe_data[i] <= key_pipe_data[i - 1];
    end
  end

  assign key_valid = key_pipe_valid[KEY_LATENCY - 1];
  assign key_data = key_pipe_data[KEY_LATENCY - 1];

  // WATCHDOG
  int unsigned cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > 2_000_000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycles);
      $finish;
    end
  end

  // CHECKS
  int errors = 0;
  int checked = 0;
  int fitting = 0;
  int longest = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL vector %0d: %s", checked, text);
  endtask

  task automatic run_vector(int want_fits, int want_run_last, int want_exc_total, run_t [3:0] want_runs,
                            exc_t [6:0] want_excs);
    int unsigned begun;
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    begun = cycles;
    for (int o = 0; o < 64; o++) begin
      in_valid <= 1'b1;
      in_last <= (o == 63);
      in_offset <= 6'(o);
      in_key <= keys[o];
      @(negedge clk);
    end
    in_valid <= 1'b0;
    in_last <= 1'b0;
    while (!search_done) @(negedge clk);
    if (int'(search_fits) != want_fits) begin
      fail($sformatf("search says fits %0d, expected %0d", search_fits, want_fits));
      return;
    end
    if (!search_fits) return;
    if (search_run_last != 2'(want_run_last) || search_exc_total != 3'(want_exc_total)) begin
      fail($sformatf("search gives %0d runs and %0d exceptions, expected %0d and %0d", search_run_last + 1,
                     search_exc_total, want_run_last + 1, want_exc_total));
    end
    trace_start <= 1'b1;
    @(negedge clk);
    trace_start <= 1'b0;
    @(negedge clk);
    while (!trace_done) @(negedge clk);
    if (cycles - begun > longest) longest = cycles - begun;
    if (run_last != 2'(want_run_last) || exc_total != 3'(want_exc_total)) fail("trace counts");
    for (int r = 0; r < MAX_RUNS; r++) begin
      if (runs[r] != want_runs[r]) begin
        fail($sformatf("run %0d start %0d base %08h, expected start %0d base %08h", r, runs[r].start, runs[r].base,
                       want_runs[r].start, want_runs[r].base));
      end
    end
    for (int e = 0; e < MAX_EXC; e++) begin
      if (excs[e] != want_excs[e]) begin
        fail($sformatf("exception %0d offset %0d delta %04h, expected offset %0d delta %04h", e, excs[e].offset,
                       excs[e].delta, want_excs[e].offset, want_excs[e].delta));
      end
    end
    fitting++;
  endtask

  // MAIN
  initial begin
    string path;
    int    file;
    int    line;
    start = 1'b0;
    trace_start = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_offset = '0;
    in_key = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    void'($fgets(path, file));
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      int want_fits;
      int want_run_last;
      int want_exc_total;
      int base;
      int first;
      int offset;
      int delta;
      run_t [3:0] want_runs;
      exc_t [6:0] want_excs;
      int got;
      got = $fscanf(file, "%h", keys[0]);
      if (got != 1) break;
      for (int o = 1; o < 64; o++) begin
        if ($fscanf(file, "%h", keys[o]) != 1) fail("short vector line");
      end
      if ($fscanf(file, "%h %h %h", want_fits, want_run_last, want_exc_total) != 3) fail("short vector line");
      for (int r = 0; r < MAX_RUNS; r++) begin
        if ($fscanf(file, "%h %h", base, first) != 2) fail("short vector line");
        want_runs[r].base = 32'(base);
        want_runs[r].start = 6'(first);
      end
      for (int e = 0; e < MAX_EXC; e++) begin
        if ($fscanf(file, "%h %h", offset, delta) != 2) fail("short vector line");
        want_excs[e].offset = 6'(offset);
        want_excs[e].delta = 16'(delta);
      end
      run_vector(want_fits, want_run_last, want_exc_total, want_runs, want_excs);
      checked++;
      if (errors > 10) break;
    end
    $fclose(file);

    $display("vectors %0d, fitting %0d, longest search and trace %0d cycles", checked, fitting, longest);
    if (errors == 0 && checked > 100 && fitting > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
