// Traces the chosen encoding back from the end of the segment and writes the slot fields.
module msc_trace
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // START
  input  logic        start,             // with the search result
  input  logic [1:0]  start_run_last,
  input  logic [2:0]  start_exc_total,
  input  logic [6:0]  start_end,
  input  logic        install,           // one run from install_key
  input  logic [31:0] install_key,

  // DECISION RECORDS
  output logic        row_read,
  output logic [6:0]  row_index,
  input  logic [ROW_W-1:0] row_data,     // the cycle after row_read

  // KEYS
  output logic        key_read,
  output logic [5:0]  key_offset,
  input  logic        key_valid,         // in order, a fixed number of cycles after key_read
  input  logic [31:0] key_data,

  // FIELDS
  output logic        done,
  output logic [1:0]  run_last,
  output logic [2:0]  exc_total,
  output run_t [3:0]  runs,
  output exc_t [6:0]  excs
);

  typedef enum logic [3:0] {
    T_IDLE       = 4'd0,
    T_ROW        = 4'd1,                 // record of the end
    T_ROW_DATA   = 4'd2,                 // record of the exact piece on the right
    T_FIRST_DATA = 4'd3,                 // record of the first piece of the gap
    T_PRED       = 4'd4,                 // key of the exact piece on the left
    T_STREAM     = 4'd5,                 // gap keys back to back
    T_DRAIN      = 4'd6,
    T_GAP        = 4'd7,                 // gap keys one at a time
    T_GAP_WAIT   = 4'd8,
    T_ALONE_KEY  = 4'd9,
    T_ALONE_RUN  = 4'd10,
    T_CLOSE      = 4'd11,
    T_INSTALL    = 4'd12,
    T_DONE       = 4'd13
  } trace_e;

  // Where a gap's exception goes: the run on the right, a run of exceptions
  // alone (its first key, the rest of its keys, then its deltas) or the run
  // on the left.
  typedef enum logic [2:0] {
    P_RIGHT       = 3'd0,
    P_ALONE_FIRST = 3'd1,
    P_ALONE_SCAN  = 3'd2,
    P_ALONE_WRITE = 3'd3,
    P_LEFT        = 3'd4
  } place_e;

  trace_e      state;
  place_e      place;
  logic [6:0]  end_index;
  logic [6:0]  cur;                      // exact piece on the right of the gap
  logic        cur_real;                 // not the end record
  logic [1:0]  changes_left;             // run changes up to cur
  logic [2:0]  gap;
  logic [1:0]  changes;                  // run changes across the gap
  logic [1:0]  alone_left;               // runs of exceptions alone still to place
  logic        lead;                     // cur is the first exact piece
  logic [6:0]  first;                    // lowest offset of the gap
  logic [6:0]  next_offset;              // one above the offset to place next
  logic [6:0]  issue_offset;             // one above the offset to read next
  logic [1:0]  in_flight;
  logic        pred_due;                 // the next key back is the left piece's
  logic        next_row_valid;
  logic [ROW_W-1:0] next_row;            // record of the left piece, read ahead
  logic        next_row_due;
  logic [31:0] key_cur;                  // right run's key, or the run of exceptions alone
  logic [31:0] key_pred;
  logic [16:0] alone_low;                // keys of the run of exceptions alone against its first
  logic [16:0] alone_high;
  logic [5:0]  alone_top;
  logic [6:0]  alone_bottom;
  logic [1:0]  slot_run;
  logic [2:0]  slot_exc;

  // RECORD FIELDS
  // After the first gap the record of cur was read ahead.
  logic [ROW_W-1:0] record;
  logic [2:0]  row_gap;
  logic [1:0]  row_changes;
  logic        row_lead;
  logic [6:0]  row_pred;

  assign record = next_row_valid ? next_row : row_data;
  assign row_gap = record[7 + 5 * changes_left +: 3];
  assign row_changes = record[10 + 5 * changes_left +: 2];
  assign row_lead = (cur[6:3] == 4'd0) & (cur[2:0] == row_gap);
  assign row_pred = cur - 7'd1 - {4'd0, gap};

  // KEY ARITHMETIC
  logic [31:0] diff_cur;
  logic [15:0] diff_pred;                // the left run's keys always fit a delta
  logic        fit_cur;
  logic [16:0] span_low;
  logic [16:0] span_high;
  logic [17:0] span;
  logic        span_ok;
  logic        gap_done;
  logic [5:0]  offset;
  logic        fast;                     // right or left run, keys back to back
  logic        take;                     // a gap key to place this cycle

  assign diff_cur = key_data - key_cur;
  assign diff_pred = key_data[15:0] - key_pred[15:0];
  assign fit_cur = (diff_cur[31:15] == '0) | (diff_cur[31:15] == '1);
  assign span_low = ($signed(diff_cur[16:0]) < $signed(alone_low)) ? diff_cur[16:0] : alone_low;
  assign span_high = ($signed(diff_cur[16:0]) > $signed(alone_high)) ? diff_cur[16:0] : alone_high;
  assign span = {span_high[16], span_high} - {span_low[16], span_low};
  assign span_ok = ((diff_cur[31:16] == '0) | (diff_cur[31:16] == '1)) & !span[17] & (span <= 18'd65535);
  assign gap_done = (next_offset == first);
  assign offset = 6'(next_offset - 7'd1);
  assign fast = (place == P_RIGHT) | (place == P_LEFT);
  assign take = key_valid & !pred_due & (((state == T_STREAM) & fast) | (state == T_GAP_WAIT));

  // FIELD WRITES
  logic        write_run;
  logic        write_exc;
  logic [15:0] write_delta;

  always_comb begin
    write_run = 1'b0;
    write_exc = 1'b0;
    write_delta = diff_cur[15:0];
    if (take) begin
      case (place)
        P_RIGHT: begin
          write_exc = 1'b1;
          if (!fit_cur) begin
            write_run = 1'b1;
            write_exc = (alone_left == 2'd0);
            write_delta = diff_pred;
          end
        end
        P_ALONE_WRITE: begin
          write_exc = 1'b1;
        end
        P_LEFT: begin
          write_exc = 1'b1;
          write_delta = diff_pred;
        end
        default: begin
        end
      endcase
    end
    case (state)
      T_ALONE_RUN, T_INSTALL: begin
        write_run = 1'b1;
      end
      T_CLOSE: begin
        write_run = (place == P_RIGHT) & cur_real & ((changes != 2'd0) | lead);
      end
      default: begin
      end
    endcase
  end

  // READS
  logic row_ahead;                       // read the left piece's record

  assign row_ahead = !lead & (((state == T_FIRST_DATA)) | ((state == T_PRED) & (gap == 3'd0) & !next_row_due));
  assign row_read = (state == T_ROW) | ((state == T_ROW_DATA) & !row_lead & (row_gap != 3'd0)) | row_ahead;
  assign row_index = (state == T_ROW) ? cur : (state == T_ROW_DATA) ? cur - {4'd0, row_gap} : row_pred;
  assign key_read = ((state == T_PRED) & !lead) |
                    ((state == T_STREAM) & fast & (issue_offset != first)) |
                    ((state == T_GAP) & !gap_done);
  assign key_offset = (state == T_PRED) ? 6'(first - 7'd1) :
                      (state == T_STREAM) ? 6'(issue_offset - 7'd1) : offset;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= T_IDLE;
      place <= P_RIGHT;
      end_index <= '0;
      cur <= '0;
      cur_real <= 1'b0;
      changes_left <= '0;
      gap <= '0;
      changes <= '0;
      alone_left <= '0;
      lead <= 1'b0;
      first <= '0;
      next_offset <= '0;
      issue_offset <= '0;
      in_flight <= '0;
      pred_due <= 1'b0;
      next_row_valid <= 1'b0;
      next_row <= '0;
      next_row_due <= 1'b0;
      key_cur <= '0;
      key_pred <= '0;
      alone_low <= '0;
      alone_high <= '0;
      alone_top <= '0;
      alone_bottom <= '0;
      slot_run <= '0;
      slot_exc <= '0;
      run_last <= '0;
      exc_total <= '0;
      done <= 1'b0;
    end else if (install) begin
      state <= T_INSTALL;
      key_cur <= install_key;
      next_offset <= '0;
      slot_run <= '0;
      run_last <= '0;
      exc_total <= '0;
      done <= 1'b0;
    end else if (start) begin
      state <= T_ROW;
      end_index <= start_end;
      cur <= start_end;
      changes_left <= start_run_last;
      slot_run <= start_run_last;
      slot_exc <= start_exc_total - 3'd1;
      run_last <= start_run_last;
      exc_total <= start_exc_total;
      next_row_valid <= 1'b0;
      next_row_due <= 1'b0;
      in_flight <= '0;
      pred_due <= 1'b0;
      done <= 1'b0;
    end else begin
      if (write_run) begin
        slot_run <= slot_run - 2'd1;
      end
      if (write_exc) begin
        slot_exc <= slot_exc - 3'd1;
      end
      in_flight <= in_flight + {1'b0, key_read} - {1'b0, key_valid};

      // record read ahead, back the cycle after its read
      next_row_due <= row_ahead;
      if (next_row_due) begin
        next_row <= row_data;
        next_row_valid <= 1'b1;
      end
      if (state == T_ROW_DATA) begin
        next_row_valid <= 1'b0;
      end

      if (key_valid & pred_due) begin
        key_pred <= key_data;
        pred_due <= 1'b0;
      end

      // placing a gap key
      if (take) begin
        case (place)
          P_RIGHT: begin
            if (fit_cur) begin
              next_offset <= next_offset - 7'd1;
            end else if (alone_left != 2'd0) begin
              place <= P_ALONE_FIRST;
            end else begin
              place <= P_LEFT;
              next_offset <= next_offset - 7'd1;
            end
          end
          P_ALONE_FIRST: begin
            key_cur <= key_data;
            alone_low <= '0;
            alone_high <= '0;
            alone_top <= offset;
            next_offset <= next_offset - 7'd1;
            place <= P_ALONE_SCAN;
          end
          P_ALONE_SCAN: begin
            if (span_ok) begin
              alone_low <= span_low;
              alone_high <= span_high;
              next_offset <= next_offset - 7'd1;
            end
          end
          P_ALONE_WRITE: begin
            if (next_offset == alone_bottom + 7'd1) begin
              alone_left <= alone_left - 2'd1;
              place <= (alone_left == 2'd1) ? P_LEFT : P_ALONE_FIRST;
              next_offset <= alone_bottom;
            end else begin
              next_offset <= next_offset - 7'd1;
            end
          end
          default: begin
            next_offset <= next_offset - 7'd1;
          end
        endcase
      end

      case (state)
        T_ROW: begin
          state <= T_ROW_DATA;
        end

        T_ROW_DATA: begin
          cur_real <= (cur != end_index);
          gap <= row_gap;
          changes <= row_changes;
          lead <= row_lead;
          if ((cur != end_index) & !row_lead) begin
            alone_left <= (row_changes == 2'd0) ? 2'd0 : row_changes - 2'd1;
          end else begin
            alone_left <= row_changes;
          end
          if (cur == end_index) begin
            place <= (row_changes != 2'd0) ? P_ALONE_FIRST : P_LEFT;
          end else begin
            place <= P_RIGHT;
          end
          next_offset <= record[6:0];
          issue_offset <= record[6:0];
          if (row_lead) begin
            first <= '0;
            state <= T_PRED;
          end else if (row_gap == 3'd0) begin
            first <= record[6:0];
            state <= T_PRED;
          end else begin
            state <= T_FIRST_DATA;
          end
        end

        T_FIRST_DATA: begin
          first <= row_data[6:0];
          state <= T_PRED;
        end

        T_PRED: begin
          pred_due <= !lead;
          state <= T_STREAM;
        end

        // Keys come back in the order they were read. A run of exceptions
        // alone needs its keys twice, so it drops what is in flight and goes
        // on one key at a time.
        T_STREAM: begin
          if (key_read) begin
            issue_offset <= issue_offset - 7'd1;
          end
          if (!fast) begin
            state <= T_DRAIN;
          end else if (gap_done & !pred_due & !(key_valid & pred_due)) begin
            state <= T_CLOSE;
          end
        end

        T_DRAIN: begin
          if ((in_flight == 2'd0) | ((in_flight == 2'd1) & key_valid)) begin
            state <= T_GAP;
          end
        end

        T_GAP: begin
          if (gap_done) begin
            state <= (place == P_ALONE_SCAN) ? T_ALONE_KEY : T_CLOSE;
          end else begin
            state <= T_GAP_WAIT;
          end
        end

        T_GAP_WAIT: begin
          if (key_valid) begin
            state <= ((place == P_ALONE_SCAN) & !span_ok) ? T_ALONE_KEY : T_GAP;
          end
        end

        T_ALONE_KEY: begin
          alone_bottom <= next_offset;
          key_cur <= key_cur + {{15{alone_low[16]}}, alone_low} + 32'd32768;
          state <= T_ALONE_RUN;
        end

        T_ALONE_RUN: begin
          next_offset <= {1'b0, alone_top} + 7'd1;
          place <= P_ALONE_WRITE;
          state <= T_GAP;
        end

        T_CLOSE: begin
          if (lead) begin
            state <= T_DONE;
          end else begin
            cur <= row_pred;
            changes_left <= changes_left - changes;
            key_cur <= key_pred;
            state <= T_ROW_DATA;
          end
        end

        T_INSTALL: begin
          state <= T_DONE;
        end

        T_DONE: begin
          done <= 1'b1;
        end

        default: begin
          state <= T_IDLE;
        end
      endcase
    end
  end

  // RUN FIELDS
  logic [31:0] run_base;

  assign run_base = key_cur + {25'd0, next_offset};

  for (genvar r = 0; r < MAX_RUNS; r++) begin : g_run
    logic run_clk;
    run_t run_field;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (start | install | (write_run & (slot_run == 2'(r))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!rst_n | start | install) begin
        run_field <= '0;
      end else begin
        run_field.base <= run_base;
        run_field.start <= next_offset[5:0];
      end
    end

    assign runs[r] = run_field;
  end

  // EXCEPTION FIELDS
  for (genvar i = 0; i < MAX_EXC; i++) begin : g_exc
    logic exc_clk;
    exc_t exc_field;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (start | install | (write_exc & (slot_exc == 3'(i))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (exc_clk)
    );

    always_ff @(posedge exc_clk) begin
      if (!rst_n | start | install) begin
        exc_field <= '0;
      end else begin
        exc_field.delta <= write_delta;
        exc_field.offset <= offset;
      end
    end

    assign excs[i] = exc_field;
  end

endmodule
