// Exact search for the cheapest encoding of a segment, one piece of equal keys a cycle.
module msc_encoder
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // KEYS, OFFSETS 0 TO 63 IN ORDER
  input  logic        start,             // clears the search
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [5:0]  in_offset,
  input  logic [31:0] in_key,            // new address minus offset

  // DECISION RECORD OF EACH PIECE
  output logic        row_write,
  output logic [6:0]  row_index,
  output logic [ROW_W-1:0] row_data,

  // RESULT
  output logic        done,
  output logic        fits,
  output logic [1:0]  run_last,
  output logic [2:0]  exc_total,
  output logic [6:0]  end_index          // index of the end record
);

  localparam int WINDOW = 8;             // a gap holds at most seven pieces
  localparam int LEAD = WINDOW;          // option index of the first exact piece
  localparam logic [3:0] NONE = 4'd15;   // no encoding, any cost above 7

  // PIECE STAGE
  // A piece opens at offset 0 and wherever the key changes. The end of the
  // segment follows as a piece without a key that starts at 64.
  logic [31:0] prev_key;
  logic        prev_clk;
  logic        new_piece;
  logic        last_seen;
  logic [6:0]  piece_count;

  assign new_piece = in_valid & ((in_offset == 6'd0) | (in_key != prev_key));

  msc_clock_gate u_gate_prev (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (!rst_n) begin
      prev_key <= '0;
    end else begin
      prev_key <= in_key;
    end
  end

  logic        p_valid;
  logic        p_end;
  logic [31:0] p_key;
  logic [6:0]  p_start;
  logic [6:0]  p_index;
  logic        p_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_end <= 1'b0;
      last_seen <= 1'b0;
      piece_count <= '0;
    end else if (start) begin
      p_valid <= 1'b0;
      p_end <= 1'b0;
      last_seen <= 1'b0;
      piece_count <= '0;
    end else begin
      p_valid <= new_piece | last_seen;
      p_end <= last_seen;
      last_seen <= in_valid & in_last;
      if (new_piece) begin
        piece_count <= piece_count + 7'd1;
      end
    end
  end

  msc_clock_gate u_gate_p (
    .clk         (clk),
    .enable      (new_piece | last_seen | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    if (!rst_n) begin
      p_key <= '0;
      p_start <= '0;
      p_index <= '0;
    end else begin
      p_key <= in_key;
      p_start <= last_seen ? 7'd64 : {1'b0, in_offset};
      p_index <= piece_count;
    end
  end

  // KEY WINDOW
  // Entry a holds the key of the piece a places before the one in the piece
  // stage.
  logic [31:0] key_window [1:WINDOW];
  logic        key_clk;
  logic        key_shift;

  assign key_shift = p_valid & !p_end;

  msc_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (key_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      for (int a = 1; a <= WINDOW; a++) begin
        key_window[a] <= '0;
      end
    end else begin
      key_window[1] <= p_key;
      for (int a = 2; a <= WINDOW; a++) begin
        key_window[a] <= key_window[a - 1];
      end
    end
  end

  // KEY COMPARE
  // A delta is the exception's key less its run's key, and its range is
  // one wider below than above, so each direction has its own flag.
  logic [WINDOW:1]   same;
  logic [WINDOW-1:1] near;               // this piece's key within a delta of the older one's
  logic [WINDOW-1:1] near_back;          // the older piece's key within a delta of this one's
  logic [WINDOW-2:1] close;              // one run of exceptions alone can hold both

  always_comb begin
    for (int a = 1; a <= WINDOW; a++) begin
      logic [31:0] diff;
      logic        present;
      diff = p_key - key_window[a];
      present = !p_end & (p_index >= 7'(a));
      same[a] = present & (diff == '0);
      if (a < WINDOW) begin
        near[a] = present & ((diff[31:15] == '0) | (diff[31:15] == '1));
        near_back[a] = present & ((diff[31:15] == '0) | ((diff[31:15] == '1) & (diff[14:0] != '0)) |
                                  (diff == 32'h0000_8000));
      end
      if (a < WINDOW - 1) begin
        close[a] = present & ((diff[31:16] == '0) | ((diff[31:16] == '1) & (diff[15:0] != '0)));
      end
    end
  end

  logic            c_valid;
  logic            c_end;
  logic [6:0]      c_start;
  logic [6:0]      c_index;
  logic [WINDOW:1] c_same;
  logic [WINDOW-1:1] c_near;
  logic [WINDOW-1:1] c_near_back;
  logic [WINDOW-2:1] c_close;
  logic            c_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_end <= 1'b0;
    end else if (start) begin
      c_valid <= 1'b0;
      c_end <= 1'b0;
    end else begin
      c_valid <= p_valid;
      c_end <= p_end;
    end
  end

  msc_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (p_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (!rst_n) begin
      c_start <= '0;
      c_index <= '0;
      c_same <= '0;
      c_near <= '0;
      c_near_back <= '0;
      c_close <= '0;
    end else begin
      c_start <= p_start;
      c_index <= p_index;
      c_same <= same;
      c_near <= near;
      c_near_back <= near_back;
      c_close <= close;
    end
  end

  // PIECE WINDOW
  // For the piece a places back: its start, whether each older piece's key
  // lies within a delta of its own (near_window[a][w] for the piece a + w),
  // and whether the pieces a to a + n - 1 fit one run of exceptions alone
  // (alone_window[a][n]).
  logic [6:0]        start_window [1:WINDOW];
  logic [WINDOW-1:1] near_window [1:WINDOW];
  logic [WINDOW-1:1] alone_window [1:WINDOW];
  logic              window_clk;
  logic              window_shift;
  logic [WINDOW-1:1] alone_new;

  assign window_shift = c_valid & !c_end;

  always_comb begin
    alone_new = '0;
    alone_new[1] = 1'b1;
    for (int n = 2; n < WINDOW; n++) begin
      logic all_close;
      all_close = 1'b1;
      for (int a = 1; a < n; a++) begin
        all_close = all_close & c_close[a];
      end
      alone_new[n] = alone_window[1][n - 1] & all_close;
    end
  end

  msc_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      for (int a = 1; a <= WINDOW; a++) begin
        start_window[a] <= '0;
        near_window[a] <= '0;
        alone_window[a] <= '0;
      end
    end else begin
      start_window[1] <= c_start;
      near_window[1] <= c_near;
      alone_window[1] <= alone_new;
      for (int a = 2; a <= WINDOW; a++) begin
        start_window[a] <= start_window[a - 1];
        near_window[a] <= near_window[a - 1];
        alone_window[a] <= alone_window[a - 1];
      end
    end
  end

  // RUNS OF EXCEPTIONS ALONE
  // Fewest such runs that hold the pieces lo to hi places back, 4 for more
  // than three.
  function automatic logic [2:0] alone_runs(input int lo, input int hi,
                                            input logic [WINDOW-1:1] alone [1:WINDOW]);
    logic one;
    logic two;
    logic three;
    one = alone[lo][hi - lo + 1];
    two = 1'b0;
    three = 1'b0;
    for (int t = lo; t < hi; t++) begin
      two = two | (alone[lo][t - lo + 1] & alone[t + 1][hi - t]);
      for (int u = t + 1; u < hi; u++) begin
        three = three | (alone[lo][t - lo + 1] & alone[t + 1][u - t] & alone[u + 1][hi - u]);
      end
    end
    return one ? 3'd1 : two ? 3'd2 : three ? 3'd3 : 3'd4;
  endfunction

  logic [2:0] alone_cover [1:WINDOW-1][1:WINDOW-1];

  always_comb begin
    for (int lo = 1; lo < WINDOW; lo++) begin
      for (int hi = 1; hi < WINDOW; hi++) begin
        alone_cover[lo][hi] = (hi >= lo) ? alone_runs(lo, hi, alone_window) : 3'd0;
      end
    end
  end

  // TRANSITIONS
  // Option g takes the piece g + 1 places back as the exact piece before this
  // one, with g pieces of exceptions between. The gap's exceptions go to this
  // piece's run from the right while they fit its key, to the earlier piece's
  // run from the left while they fit that key, and the rest to runs of
  // exceptions alone. The last option takes this piece as the first exact one.
  logic [2:0] suffix;                    // pieces back from this one within a delta of its key
  logic [LEAD:0] option_ok;
  logic [1:0]    option_changes [0:LEAD];
  logic [2:0]    option_entries [0:LEAD];

  always_comb begin
    suffix = 3'd0;
    for (int a = 1; a < WINDOW; a++) begin
      if (c_near_back[a] & (suffix == 3'(a - 1))) begin
        suffix = 3'(a);
      end
    end

    for (int g = 0; g < WINDOW; g++) begin
      int          prefix;
      int          right;
      int          lo;
      int          hi;
      logic [2:0]  alone;
      logic [3:0]  changes;
      logic [7:0]  entries;
      logic        chain;

      prefix = 0;
      chain = 1'b1;
      for (int t = 1; t <= g; t++) begin
        chain = chain & near_window[g + 1 - t][t];
        if (chain) begin
          prefix = t;
        end
      end
      right = (int'(suffix) < g) ? int'(suffix) : g;
      lo = right + 1;
      hi = g - prefix;
      alone = 3'd0;
      if (lo <= hi) begin
        alone = alone_cover[lo][hi];
      end
      entries = (g == 0) ? 8'd0 : {1'b0, c_start} - {1'b0, start_window[g]};
      if (c_end) begin
        changes = {1'b0, alone};
      end else begin
        changes = {1'b0, alone} + {3'd0, (alone != 3'd0) | !c_same[g + 1]};
      end
      option_ok[g] = (c_index >= 7'(g + 1)) & (alone != 3'd4) & (entries <= 8'd7) & (changes <= 4'd3);
      option_changes[g] = changes[1:0];
      option_entries[g] = entries[2:0];
    end

    begin
      int         right;
      logic [2:0] alone;
      right = (int'(suffix) < int'(c_index)) ? int'(suffix) : int'(c_index);
      alone = 3'd0;
      for (int j = 1; j < WINDOW; j++) begin
        if ((c_index == 7'(j)) & (right < j)) begin
          alone = alone_cover[right + 1][j];
        end
      end
      option_ok[LEAD] = !c_end & (c_index < 7'(WINDOW)) & (c_start <= 7'd7) & (alone != 3'd4);
      option_changes[LEAD] = alone[1:0];
      option_entries[LEAD] = c_start[2:0];
    end
  end

  logic          t_valid;
  logic          t_end;
  logic [6:0]    t_start;
  logic [6:0]    t_index;
  logic [LEAD:0] t_ok;
  logic [1:0]    t_changes [0:LEAD];
  logic [2:0]    t_entries [0:LEAD];
  logic          t_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_end <= 1'b0;
    end else if (start) begin
      t_valid <= 1'b0;
      t_end <= 1'b0;
    end else begin
      t_valid <= c_valid;
      t_end <= c_end;
    end
  end

  msc_clock_gate u_gate_t (
    .clk         (clk),
    .enable      (c_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    if (!rst_n) begin
      t_start <= '0;
      t_index <= '0;
      t_ok <= '0;
      for (int k = 0; k <= LEAD; k++) begin
        t_changes[k] <= '0;
        t_entries[k] <= '0;
      end
    end else begin
      t_start <= c_start;
      t_index <= c_index;
      t_ok <= option_ok;
      for (int k = 0; k <= LEAD; k++) begin
        t_changes[k] <= option_changes[k];
        t_entries[k] <= option_entries[k];
      end
    end
  end

  // COST WINDOW
  // Fewest exceptions up to and including the piece a places back when it is
  // exact and the runs have changed c times, NONE when no encoding reaches it.
  logic [3:0] cost_window [1:WINDOW][0:MAX_RUNS-1];
  logic       cost_clk;
  logic       cost_shift;
  logic [3:0] cost_new [0:MAX_RUNS-1];

  assign cost_shift = t_valid & !t_end;

  msc_clock_gate u_gate_cost (
    .clk         (clk),
    .enable      (start | cost_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    if (!rst_n | start) begin
      for (int a = 1; a <= WINDOW; a++) begin
        for (int c = 0; c < MAX_RUNS; c++) begin
          cost_window[a][c] <= NONE;
        end
      end
    end else begin
      for (int c = 0; c < MAX_RUNS; c++) begin
        cost_window[1][c] <= cost_new[c];
      end
      for (int a = 2; a <= WINDOW; a++) begin
        cost_window[a] <= cost_window[a - 1];
      end
    end
  end

  // CHEAPEST OPTION
  // Ties go to the nearest earlier exact piece, which keeps the highest
  // offsets exact. Options are paired in a tree to keep the path short.
  function automatic logic [7:0] cheaper(input logic [7:0] left, input logic [7:0] right);
    return (left[7:4] <= right[7:4]) ? left : right;
  endfunction

  logic [2:0] pick_gap [0:MAX_RUNS-1];
  logic [1:0] pick_changes [0:MAX_RUNS-1];

  always_comb begin
    for (int c = 0; c < MAX_RUNS; c++) begin
      logic [7:0] candidate [0:LEAD];
      logic [7:0] level1 [0:3];
      logic [7:0] level2 [0:1];
      logic [7:0] best;
      for (int g = 0; g < WINDOW; g++) begin
        logic [3:0] prior;
        logic [3:0] sum;
        prior = NONE;
        for (int b = 0; b < MAX_RUNS; b++) begin
          if (b + int'(t_changes[g]) == c) begin
            prior = cost_window[g + 1][b];
          end
        end
        sum = prior[3] ? NONE : prior + {1'b0, t_entries[g]};
        candidate[g] = {(t_ok[g] & (t_changes[g] <= 2'(c))) ? sum : NONE, 4'(g)};
      end
      candidate[LEAD] = {(t_ok[LEAD] & (t_changes[LEAD] == 2'(c))) ? {1'b0, t_entries[LEAD]} : NONE, 4'(LEAD)};
      for (int k = 0; k < 4; k++) begin
        level1[k] = cheaper(candidate[2 * k], candidate[2 * k + 1]);
      end
      level2[0] = cheaper(level1[0], level1[1]);
      level2[1] = cheaper(level1[2], level1[3]);
      best = cheaper(cheaper(level2[0], level2[1]), candidate[LEAD]);
      cost_new[c] = best[7:4];
      pick_gap[c] = (best[3:0] == 4'(LEAD)) ? t_index[2:0] : best[2:0];
      pick_changes[c] = t_changes[best[3:0]];
    end
  end

  // DECISION RECORD
  always_comb begin
    row_data = '0;
    row_data[6:0] = t_start;
    for (int c = 0; c < MAX_RUNS; c++) begin
      row_data[7 + 5 * c +: 5] = {pick_changes[c], pick_gap[c]};
    end
  end

  assign row_write = t_valid;
  assign row_index = t_index;

  // RESULT
  // The fewest exceptions, then the fewest runs.
  function automatic logic [5:0] fewer(input logic [5:0] left, input logic [5:0] right);
    return (left[5:2] <= right[5:2]) ? left : right;
  endfunction

  logic [5:0] final_best;

  assign final_best = fewer(fewer({cost_new[0], 2'd0}, {cost_new[1], 2'd1}),
                            fewer({cost_new[2], 2'd2}, {cost_new[3], 2'd3}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fits <= 1'b0;
      run_last <= '0;
      exc_total <= '0;
      end_index <= '0;
    end else if (start) begin
      done <= 1'b0;
      fits <= 1'b0;
      run_last <= '0;
      exc_total <= '0;
      end_index <= '0;
    end else if (t_valid & t_end) begin
      done <= 1'b1;
      fits <= !final_best[5];
      run_last <= final_best[1:0];
      exc_total <= final_best[4:2];
      end_index <= t_index;
    end
  end

endmodule
