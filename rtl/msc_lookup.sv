// Lookup pipeline with its side queue for exceptions held in spill chunks.
module msc_lookup
  import msc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // REQUESTS FROM THE INPUT STAGE
  output logic                   look_ready,         // room for one more lookup
  input  logic                   look_go,            // lookup granted the slot port this cycle
  input  logic [11:0]            look_id,
  input  logic [26:0]            look_tag,
  input  logic [5:0]             look_offset,

  // SLOT READ
  input  slot_t                  slot_rdata,
  input  logic                   slot_rdata_valid,

  // SOUTH TRANSLATIONS
  output logic                   xlat_valid,
  output xlat_t                  xlat_data,
  input  logic                   xlat_credit,

  // MISSES TO THE NORTH MERGE
  output logic                   miss_valid,
  output rsp_t                   miss_data,
  input  logic                   miss_ready,

  // SPILL READS
  output logic                   lread_valid,
  output logic [2:0]             lread_tag,
  output logic [8:0]             lread_chunk,
  output logic [5:0]             lread_offset,
  input  logic                   lread_gnt,
  input  logic                   lrsp_valid,
  input  logic [2:0]             lrsp_tag,
  input  logic                   lrsp_hit,
  input  logic [15:0]            lrsp_delta,

  // FREE ORDERING
  input  logic [NUM_ENGINES-1:0] eng_wrote,          // engine slot write granted this cycle
  output logic [NUM_ENGINES-1:0] free_ok,            // older lookups have issued their spill reads

  // STATUS
  output logic                   evt_hit,
  output logic                   evt_miss,
  output logic                   busy
);

  // The south buffer covers the four lookups behind the input stage plus the lag of chunk answers behind plain
  // translations, so mixed streams keep one lookup per cycle.
  localparam int unsigned SOUTH_DEPTH = 8;
  localparam int unsigned MISS_DEPTH = 3;

  typedef struct packed {
    logic [11:0] id;
    logic        exception;
    logic [31:0] ppa;
  } south_t;

  typedef struct packed {
    logic [11:0] id;
    logic        slot_valid;
    logic [26:0] tag;
  } miss_t;

  // ADDRESS SAMPLED (SA)
  logic        sa_valid;
  logic        sa_clk;
  logic [11:0] sa_id;
  logic [26:0] sa_tag;
  logic [5:0]  sa_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_valid <= 1'b0;
    end else begin
      sa_valid <= look_go;
    end
  end

  msc_clock_gate u_sa_gate (
    .clk         (clk),
    .enable      (look_go || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sa_clk)
  );

  always_ff @(posedge sa_clk) begin
    if (!rst_n) begin
      sa_id <= '0;
      sa_tag <= '0;
      sa_offset <= '0;
    end else begin
      sa_id <= look_id;
      sa_tag <= look_tag;
      sa_offset <= look_offset;
    end
  end

  // SLOT DATA (SD)
  // The hit and the chunk decision are taken straight from the SRAM outputs so that the side queue entry can be
  // claimed and the spill read sent one stage earlier.
  logic tag_equal;
  logic read_hit;
  logic read_spill;

  assign tag_equal = slot_rdata.tag == sa_tag;
  assign read_hit = slot_rdata_valid && tag_equal;
  assign read_spill = read_hit && slot_rdata.spill_valid && (sa_offset > slot_rdata.exc[1].offset);

  logic              sd_valid;
  logic              sd_clk;
  logic [11:0]       sd_id;
  logic [5:0]        sd_offset;
  logic              sd_hit;
  logic              sd_spill;
  logic              sd_slot_valid;
  logic [26:0]       sd_tag;
  logic [1:0]        sd_run_last;
  logic [1:0]        sd_exc_count;
  logic [8:0]        sd_spill_ptr;
  run_t [3:0]        sd_run;
  exc_t [1:0]        sd_exc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= sa_valid;
    end
  end

  msc_clock_gate u_sd_gate (
    .clk         (clk),
    .enable      (sa_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sd_clk)
  );

  always_ff @(posedge sd_clk) begin
    if (!rst_n) begin
      sd_id <= '0;
      sd_offset <= '0;
      sd_hit <= 1'b0;
      sd_spill <= 1'b0;
      sd_slot_valid <= 1'b0;
      sd_tag <= '0;
      sd_run_last <= '0;
      sd_exc_count <= '0;
      sd_spill_ptr <= '0;
      sd_run <= '0;
      sd_exc <= '0;
    end else begin
      sd_id <= sa_id;
      sd_offset <= sa_offset;
      sd_hit <= read_hit;
      sd_spill <= read_spill;
      sd_slot_valid <= slot_rdata_valid;
      sd_tag <= slot_rdata_valid ? slot_rdata.tag : '0;
      sd_run_last <= slot_rdata.run_last;
      sd_exc_count <= slot_rdata.exc_count;
      sd_spill_ptr <= slot_rdata.spill_ptr;
      sd_run <= slot_rdata.run;
      sd_exc <= slot_rdata.exc;
    end
  end

  logic sd_go_d1;
  logic sd_miss;
  logic alloc_now;

  assign sd_go_d1 = sd_valid && sd_hit;
  assign sd_miss = sd_valid && !sd_hit;
  assign alloc_now = sd_valid && sd_spill;

  logic unused_reserved;

  assign unused_reserved = ^slot_rdata.reserved;

  assign evt_hit = sd_go_d1;
  assign evt_miss = sd_miss;

  // RUN SELECT AND INLINE MATCH (D1)
  // Each run's step and low address bits are formed beside the start compares, then selected. D2 is left with the
  // carry into the upper 26 bits.
  logic [MAX_RUNS-1:1]      run_covers;                 // run 0 is the default
  logic [MAX_RUNS-1:0][5:0] run_step;
  logic [MAX_RUNS-1:0][6:0] run_low;
  logic [1:0]               run_sel;
  logic [1:0]               exc_match;
  logic [15:0]              exc_delta;

  for (genvar r = 0; r < MAX_RUNS; r++) begin : g_run
    if (r > 0) begin : g_cover
      assign run_covers[r] = (sd_run_last >= 2'(r)) && (sd_run[r].start <= sd_offset);
    end
    assign run_step[r] = sd_offset - sd_run[r].start;
    assign run_low[r] = {1'b0, sd_run[r].base[5:0]} + {1'b0, run_step[r]};
  end

  always_comb begin
    run_sel = 2'd0;
    for (int r = 1; r < MAX_RUNS; r++) begin
      if (run_covers[r]) begin
        run_sel = 2'(r);
      end
    end
  end

  for (genvar e = 0; e < INLINE_EXC; e++) begin : g_match
    assign exc_match[e] = (sd_exc_count > 2'(e)) && (sd_exc[e].offset == sd_offset);
  end

  assign exc_delta = exc_match[0] ? sd_exc[0].delta : (exc_match[1] ? sd_exc[1].delta : '0);

  logic        d1_valid;
  logic        d1_clk;
  logic [11:0] d1_id;
  logic        d1_spill;
  logic [2:0]  d1_entry;
  logic [25:0] d1_base_high;
  logic [6:0]  d1_low;                                      // low prediction bits with carry
  logic        d1_exception;
  logic [15:0] d1_delta;
  logic [3:0]  alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= sd_go_d1;
    end
  end

  msc_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (sd_go_d1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    if (!rst_n) begin
      d1_id <= '0;
      d1_spill <= 1'b0;
      d1_entry <= '0;
      d1_base_high <= '0;
      d1_low <= '0;
      d1_exception <= 1'b0;
      d1_delta <= '0;
    end else begin
      d1_id <= sd_id;
      d1_spill <= sd_spill;
      d1_entry <= alloc_ptr[2:0];
      d1_base_high <= sd_run[run_sel].base[31:6];
      d1_low <= run_low[run_sel];
      d1_exception <= |exc_match;
      d1_delta <= exc_delta;
    end
  end

  // PREDICTION (D2)
  // Lookups that read a chunk pass D2 as well and leave their prediction in the side queue entry at the next edge,
  // well before the chunk answer can arrive.
  logic [31:0] prediction;
  logic        d1_plain;

  assign prediction = {d1_base_high + 26'(d1_low[6]), d1_low[5:0]};
  assign d1_plain = d1_valid && !d1_spill;

  logic        d2_valid;
  logic        d2_clk;
  logic [11:0] d2_id;
  logic        d2_spill;
  logic [2:0]  d2_entry;
  logic [31:0] d2_prediction;
  logic        d2_exception;
  logic [15:0] d2_delta;
  logic        d2_plain;
  logic        pred_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  msc_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    if (!rst_n) begin
      d2_id <= '0;
      d2_spill <= 1'b0;
      d2_entry <= '0;
      d2_prediction <= '0;
      d2_exception <= 1'b0;
      d2_delta <= '0;
    end else begin
      d2_id <= d1_id;
      d2_spill <= d1_spill;
      d2_entry <= d1_entry;
      d2_prediction <= prediction;
      d2_exception <= d1_exception;
      d2_delta <= d1_delta;
    end
  end

  assign d2_plain = d2_valid && !d2_spill;
  assign pred_write = d2_valid && d2_spill;

  // SIDE QUEUE
  logic [$clog2(SOUTH_DEPTH+1)-1:0] south_count;
  logic [3:0] issue_ptr;
  logic [3:0] head_ptr;
  logic [3:0] alloc_ptr_next;
  logic [3:0] side_count;
  logic [7:0] done_q;
  logic       backlog;
  logic       side_send;

  logic [7:0]       entry_clear;                            // no older plain translation left to send
  logic [3:0]       plain_ahead;
  logic             pipe_send;
  logic [7:0][11:0] entry_id;
  logic [7:0][8:0]  entry_chunk;
  logic [7:0][5:0]  entry_offset;
  logic [7:0][31:0] entry_prediction;
  logic [7:0]       entry_hit;
  logic [7:0][15:0] entry_delta;

  // Plain translations still to leave ahead of a lookup claiming an entry now: the buffer, D2 and D1, less the one
  // sent at this edge.
  assign plain_ahead = 4'(south_count) + 4'(d2_plain) + 4'(d1_plain) - 4'(pipe_send);
  assign alloc_ptr_next = alloc_ptr + 4'(alloc_now);
  assign side_count = alloc_ptr - head_ptr;
  assign backlog = issue_ptr != alloc_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      head_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_ptr_next;
      issue_ptr <= issue_ptr + 4'(lread_gnt);
      head_ptr <= head_ptr + 4'(side_send);
    end
  end

  for (genvar i = 0; i < SIDE_QUEUE_DEPTH; i++) begin : g_side
    logic take_request;
    logic take_prediction;
    logic take_answer;
    logic leave;
    logic request_clk;
    logic prediction_clk;
    logic answer_clk;

    assign take_request = alloc_now && (alloc_ptr[2:0] == 3'(i));
    assign take_prediction = pred_write && (d2_entry == 3'(i));
    assign take_answer = lrsp_valid && (lrsp_tag == 3'(i));
    assign leave = side_send && (head_ptr[2:0] == 3'(i));

    msc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (take_request || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    msc_clock_gate u_prediction_gate (
      .clk         (clk),
      .enable      (take_prediction || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (prediction_clk)
    );

    msc_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (take_answer || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    logic [11:0] id_q;
    logic [8:0]  chunk_q;
    logic [5:0]  offset_q;
    logic [31:0] prediction_q;
    logic        hit_q;
    logic [15:0] delta_q;

    always_ff @(posedge request_clk) begin
      if (!rst_n) begin
        id_q <= '0;
        chunk_q <= '0;
        offset_q <= '0;
      end else begin
        id_q <= sd_id;
        chunk_q <= sd_spill_ptr;
        offset_q <= sd_offset;
      end
    end

    always_ff @(posedge prediction_clk) begin
      if (!rst_n) begin
        prediction_q <= '0;
      end else begin
        prediction_q <= d2_prediction;
      end
    end

    // A chunk miss is kept as a zero delta, so the translation adds it without a further select.
    always_ff @(posedge answer_clk) begin
      if (!rst_n) begin
        hit_q <= 1'b0;
        delta_q <= '0;
      end else begin
        hit_q <= lrsp_hit;
        delta_q <= lrsp_hit ? lrsp_delta : '0;
      end
    end

    // South order: a side queue translation waits for the plain ones that were ahead of it at the claim.
    logic       ahead_clk;
    logic [3:0] ahead_q;

    msc_clock_gate u_ahead_gate (
      .clk         (clk),
      .enable      (take_request || pipe_send || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      if (!rst_n) begin
        ahead_q <= '0;
      end else if (take_request) begin
        ahead_q <= plain_ahead;
      end else if (ahead_q != '0) begin
        ahead_q <= ahead_q - 4'd1;
      end
    end

    assign entry_clear[i] = ahead_q == '0;
    assign entry_id[i] = id_q;
    assign entry_chunk[i] = chunk_q;
    assign entry_offset[i] = offset_q;
    assign entry_prediction[i] = prediction_q;
    assign entry_hit[i] = hit_q;
    assign entry_delta[i] = delta_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q[i] <= 1'b0;
      end else if (take_answer) begin
        done_q[i] <= 1'b1;
      end else if (leave) begin
        done_q[i] <= 1'b0;
      end
    end
  end

  // Spill reads leave in entry order. With no backlog the entry being claimed now is read at once.
  assign lread_valid = backlog || alloc_now;
  assign lread_tag = issue_ptr[2:0];
  assign lread_chunk = backlog ? entry_chunk[issue_ptr[2:0]] : sd_spill_ptr;
  assign lread_offset = backlog ? entry_offset[issue_ptr[2:0]] : sd_offset;

  // SOUTH OUTPUT (PO)
  logic [31:0] pipe_ppa;
  logic [31:0] side_ppa;
  logic [2:0]  side_head;

  assign pipe_ppa = d2_prediction + {{16{d2_delta[15]}}, d2_delta};
  assign side_head = head_ptr[2:0];
  assign side_ppa = entry_prediction[side_head] + {{16{entry_delta[side_head][15]}}, entry_delta[side_head]};

  south_t                           south_head;
  logic                             south_push;
  logic                             south_pop;
  logic                             south_held;

  assign south_held = south_count != '0;

  logic   pipe_avail;
  logic   side_avail;
  logic   have_credit;
  logic   pick_side;
  logic   send;
  logic   side_turn_q;                                    // side queue wins the next tie
  logic [2:0] credits_q;
  south_t pipe_item;
  south_t pipe_new;

  assign pipe_avail = south_held || d2_plain;
  assign side_avail = done_q[side_head] && entry_clear[side_head];
  assign have_credit = credits_q != '0;
  assign pick_side = side_avail && (!pipe_avail || side_turn_q);
  assign send = have_credit && (pipe_avail || side_avail);
  assign pipe_send = send && !pick_side;
  assign side_send = send && pick_side;

  assign pipe_new = '{id: d2_id, exception: d2_exception, ppa: pipe_ppa};
  assign pipe_item = south_held ? south_head : pipe_new;

  assign south_push = d2_plain && !(pipe_send && !south_held);
  assign south_pop = pipe_send && south_held;

  msc_fifo #(
    .WIDTH ($bits(south_t)),
    .DEPTH (SOUTH_DEPTH)
  ) u_south_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (south_push),
    .push_data (pipe_new),
    .pop       (south_pop),
    .head      (south_head),
    .count     (south_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(XLAT_CREDITS);
      side_turn_q <= 1'b0;
    end else begin
      credits_q <= credits_q - 3'(send) + 3'(xlat_credit);
      if (send && pipe_avail && side_avail) begin
        side_turn_q <= !pick_side;
      end
    end
  end

  logic  out_valid_q;
  logic  out_clk;
  xlat_t out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send;
    end
  end

  msc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The partition field stays zero: the top fills in the partition number.
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (pick_side) begin
      out_q <= '{id: entry_id[side_head], part: 2'd0, spill: entry_hit[side_head], exception: entry_hit[side_head],
                 ppa: side_ppa};
    end else begin
      out_q <= '{id: pipe_item.id, part: 2'd0, spill: 1'b0, exception: pipe_item.exception, ppa: pipe_item.ppa};
    end
  end

  assign xlat_valid = out_valid_q;
  assign xlat_data = out_q;

  // MISSES
  logic [$clog2(MISS_DEPTH+1)-1:0] miss_count;
  miss_t                           miss_head;
  logic                            miss_pop;
  miss_t                           miss_new;

  assign miss_new = '{id: sd_id, slot_valid: sd_slot_valid, tag: sd_tag};
  assign miss_valid = miss_count != '0;
  assign miss_pop = miss_valid && miss_ready;

  msc_fifo #(
    .WIDTH ($bits(miss_t)),
    .DEPTH (MISS_DEPTH)
  ) u_miss_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (sd_miss),
    .push_data (miss_new),
    .pop       (miss_pop),
    .head      (miss_head),
    .count     (miss_count)
  );

  assign miss_data = '{id: miss_head.id, status: ST_MISS, detail: {miss_head.slot_valid, 4'd0, miss_head.tag}};

  // ADMISSION
  // The stages behind SA never stall, so a lookup enters only when every lookup already past the input stage has a
  // place in each buffer it might still need. Places freed at this edge count.
  logic [4:0] side_need;
  logic [3:0] south_need;
  logic [2:0] miss_need;

  assign side_need = 5'(side_count) - 5'(side_send) + 5'(sa_valid) + 5'(alloc_now);
  assign south_need = 4'(south_count) - 4'(pipe_send) + 4'(sa_valid) + 4'(sd_go_d1 && !sd_spill)
                    + 4'(d1_plain) + 4'(d2_plain);
  assign miss_need = 3'(miss_count) - 3'(miss_pop) + 3'(sa_valid) + 3'(sd_miss);

  assign look_ready = (side_need < 5'(SIDE_QUEUE_DEPTH)) && (south_need < 4'(SOUTH_DEPTH))
                   && (miss_need < 3'(MISS_DEPTH));

  // FREE ORDERING
  // A write marks the lookups that read the old slot: the one moving into SD now, and every entry claimed up to the
  // edge after that lookup decides. The engine's free waits until the spill reads have passed that claim pointer.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_fence
    logic       wait_sd;
    logic       fence_done;
    logic [3:0] fence_ptr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_sd <= 1'b0;
        fence_done <= 1'b0;
        fence_ptr <= '0;
      end else if (eng_wrote[e]) begin
        wait_sd <= sa_valid;
        fence_done <= 1'b0;
        fence_ptr <= alloc_ptr_next;
      end else if (wait_sd) begin
        wait_sd <= 1'b0;
        fence_ptr <= alloc_ptr_next;
      end else if (issue_ptr == fence_ptr) begin
        fence_done <= 1'b1;
      end
    end

    assign free_ok[e] = fence_done;
  end

  // STATUS
  assign busy = sa_valid || sd_valid || d1_valid || d2_valid || south_held || miss_valid || (side_count != '0)
             || out_valid_q;

endmodule
