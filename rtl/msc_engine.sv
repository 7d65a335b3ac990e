// Update engine: decodes a slot into its scratch SRAM and re-encodes it with the change applied.
module msc_engine
  import msc_pkg::*;
#(
  parameter logic [1:0] PART = 2'd0,     // written into spill chunks
  parameter int unsigned INDEX = 0       // engine number inside the partition
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DISPATCH FROM THE UPDATE QUEUE
  input  logic        disp_valid,
  output logic        disp_ready,        // idle, takes the change this cycle
  input  part_req_t   disp_data,         // op is UPDATE, INSTALL or EVICT
  output logic        hold_valid,        // a change is in progress
  output logic [7:0]  hold_slot,         // its slot, for the queue's conflict check

  // SLOT PORT
  output logic        slot_req,
  output logic        slot_write,
  output logic [7:0]  slot_addr,
  output slot_t       slot_wdata,
  output logic        slot_wvalid,       // slot-valid flop value written with the slot
  input  logic        slot_gnt,          // request taken this cycle
  input  logic        slot_rvalid,       // read data, the cycle after the granted read
  input  slot_t       slot_rdata,
  input  logic        slot_rdata_valid,  // slot-valid flop, same cycle as slot_rdata

  // SPILL CLIENT
  output logic        spill_req,
  output spill_req_t  spill_req_data,    // tag is 8 + INDEX
  input  logic        spill_gnt,         // request taken this cycle
  input  logic        spill_rsp_valid,   // response for this engine
  input  spill_rsp_t  spill_rsp_data,

  // NORTH RESPONSE
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output rsp_t        rsp_data,

  // EVENTS
  output logic        evt_applied,
  output logic        evt_nofit,
  output logic        evt_spill_full
);

  typedef enum logic [3:0] {
    S_IDLE    = 4'd0,
    S_READ    = 4'd1,                    // slot read request
    S_LOAD    = 4'd2,                    // slot data returns
    S_CHECK   = 4'd3,
    S_STREAM  = 4'd5,                    // keys of offsets 0 to 63 into the search
    S_SEARCH  = 4'd6,
    S_TRACE   = 4'd7,                    // fields from the decision records
    S_ALLOC   = 4'd8,
    S_CHUNK   = 4'd9,                    // new chunk, two beats
    S_WRITE   = 4'd10,                   // slot write request
    S_FREE    = 4'd11,
    S_RESPOND = 4'd12
  } state_e;

  state_e state;
  state_e state_next;

  // Reserved bits, counts and the requester tag are not needed here.
  logic unused_inputs;

  assign unused_inputs = ^{slot_rdata.reserved, slot_rdata.exc_count, spill_rsp_data.tag,
                           spill_rsp_data.data[12:10], spill_rsp_data.data[63:59]};

  // REQUEST
  logic        dispatch;
  logic        req_clk;
  logic [1:0]  req_op;
  logic [11:0] req_id;
  logic [26:0] req_tag;
  logic [7:0]  req_slot;
  logic [5:0]  req_offset;
  logic [5:0]  req_len;
  logic [31:0] req_ppa;
  logic        is_update;
  logic        is_install;
  logic        is_evict;

  assign disp_ready = (state == S_IDLE);
  assign dispatch = disp_valid & disp_ready;

  msc_clock_gate u_gate_req (
    .clk         (clk),
    .enable      (dispatch | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (!rst_n) begin
      req_op <= '0;
      req_id <= '0;
      req_tag <= '0;
      req_slot <= '0;
      req_offset <= '0;
      req_len <= '0;
      req_ppa <= '0;
    end else begin
      req_op <= disp_data.op;
      req_id <= disp_data.id;
      req_tag <= disp_data.tag;
      req_slot <= disp_data.slot;
      req_offset <= disp_data.offset;
      req_len <= disp_data.len;
      req_ppa <= disp_data.ppa;
    end
  end

  assign is_update = (req_op == POP_UPDATE);
  assign is_install = (req_op == POP_INSTALL);
  assign is_evict = (req_op == POP_EVICT);

  assign hold_valid = (state != S_IDLE);
  assign hold_slot = req_slot;

  // OLD SLOT
  logic        load_slot;
  logic        old_clk;
  logic        old_valid;
  logic [26:0] old_tag;
  logic [1:0]  old_run_last;
  logic        old_spill_valid;
  logic [8:0]  old_spill_ptr;
  run_t [3:0]  old_runs;
  exc_t [1:0]  old_excs;
  logic        old_hit;
  logic        old_owned;                // the slot owns a spill chunk

  assign load_slot = (state == S_LOAD) & slot_rvalid;

  msc_clock_gate u_gate_old (
    .clk         (clk),
    .enable      (load_slot | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
      old_tag <= '0;
      old_run_last <= '0;
      old_spill_valid <= 1'b0;
      old_spill_ptr <= '0;
      old_runs <= '0;
      old_excs <= '0;
    end else begin
      old_valid <= slot_rdata_valid;
      old_tag <= slot_rdata.tag;
      old_run_last <= slot_rdata.run_last;
      old_spill_valid <= slot_rdata.spill_valid;
      old_spill_ptr <= slot_rdata.spill_ptr;
      old_runs <= slot_rdata.run;
      old_excs <= slot_rdata.exc;
    end
  end

  assign old_hit = old_valid & (old_tag == req_tag);
  assign old_owned = old_valid & old_spill_valid;

  // OLD CHUNK
  logic        chunk_wait;               // old chunk beats still to come
  logic        chunk_beat;
  logic [50:0] chunk_low_bits;           // spilled exceptions, beat 0
  logic [58:0] chunk_high_bits;          // spilled exceptions, beat 1
  exc_t [4:0]  chunk_excs;
  logic        chunk_low_clk;
  logic        chunk_high_clk;

  assign chunk_beat = spill_rsp_valid & chunk_wait & (spill_rsp_data.kind == SR_EREAD);

  msc_clock_gate u_gate_chunk_low (
    .clk         (clk),
    .enable      ((chunk_beat & !spill_rsp_data.beat) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_low_clk)
  );

  msc_clock_gate u_gate_chunk_high (
    .clk         (clk),
    .enable      ((chunk_beat & spill_rsp_data.beat) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_high_clk)
  );

  // Beat 0 holds chunk bits 63:0, exceptions from bit 13 on.
  always_ff @(posedge chunk_low_clk) begin
    if (!rst_n) begin
      chunk_low_bits <= '0;
    end else begin
      chunk_low_bits <= spill_rsp_data.data[63:13];
    end
  end

  always_ff @(posedge chunk_high_clk) begin
    if (!rst_n) begin
      chunk_high_bits <= '0;
    end else begin
      chunk_high_bits <= spill_rsp_data.data[58:0];
    end
  end

  assign chunk_excs = {chunk_high_bits, chunk_low_bits};

  // KEY PIPE
  // The stream and the trace both read keys of the new mapping by offset:
  // the old run and its inline or spilled delta are selected in the first
  // stage, the key is added in the second, or the request's key replaces it
  // inside the patched range.
  logic        stream;
  logic [5:0]  stream_offset;
  logic        trace_key_read;
  logic [5:0]  trace_key_offset;
  logic        key_read;
  logic [5:0]  key_offset;
  logic [3:1]  covers;                   // run 0 is the default
  logic [1:0]  run_select;
  logic [15:0] inline_delta;
  logic [4:0]  chunk_match;
  logic [15:0] chunk_delta;
  logic [6:0]  patch_step;
  logic [31:0] patch_key;

  // The old chunk's exceptions lie above the second inline one, so the
  // stream goes that far before the chunk is back.
  assign stream = (state == S_STREAM) & (!chunk_wait | (stream_offset <= old_excs[1].offset));
  assign key_read = stream | trace_key_read;
  assign key_offset = stream ? stream_offset : trace_key_offset;

  for (genvar r = 1; r < MAX_RUNS; r++) begin : g_cover
    assign covers[r] = (2'(r) <= old_run_last) & (old_runs[r].start <= key_offset);
  end

  // last covering run
  always_comb begin
    if (covers[3]) begin
      run_select = 2'd3;
    end else if (covers[2]) begin
      run_select = 2'd2;
    end else if (covers[1]) begin
      run_select = 2'd1;
    end else begin
      run_select = 2'd0;
    end
  end

  // Unused exception fields are zero and offset 0 never carries an
  // exception, so a match on an unused field adds nothing and the counts
  // need no check.
  always_comb begin
    inline_delta = '0;
    for (int i = 0; i < INLINE_EXC; i++) begin
      inline_delta = inline_delta | ({16{old_excs[i].offset == key_offset}} & old_excs[i].delta);
    end
  end

  for (genvar i = 0; i < SPILL_EXC; i++) begin : g_chunk_match
    assign chunk_match[i] = old_owned & !chunk_wait & (chunk_excs[i].offset == key_offset);
  end

  always_comb begin
    chunk_delta = '0;
    for (int i = 0; i < SPILL_EXC; i++) begin
      chunk_delta = chunk_delta | ({16{chunk_match[i]}} & chunk_excs[i].delta);
    end
  end

  assign patch_step = {1'b0, key_offset} - {1'b0, req_offset};
  assign patch_key = req_ppa - {26'd0, req_offset};

  logic        select_valid;
  logic        select_last;
  logic        select_trace;
  logic [5:0]  select_offset;
  logic        select_patch;
  logic [31:0] select_base;
  logic [5:0]  select_start;
  logic [15:0] select_delta;
  logic        select_clk;

  msc_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (key_read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      select_offset <= '0;
      select_patch <= 1'b0;
      select_base <= '0;
      select_start <= '0;
      select_delta <= '0;
    end else begin
      select_offset <= key_offset;
      select_patch <= is_update & !patch_step[6] & (patch_step[5:0] <= req_len);
      select_base <= old_runs[run_select].base;
      select_start <= old_runs[run_select].start;
      select_delta <= inline_delta | chunk_delta;
    end
  end

  logic        key_valid;
  logic        key_last;
  logic        key_trace;
  logic [5:0]  entry_offset;
  logic [31:0] entry_key;
  logic        entry_clk;

  msc_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (select_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_offset <= '0;
      entry_key <= '0;
    end else begin
      entry_offset <= select_offset;
      entry_key <= select_patch ? patch_key
                                : select_base - {26'd0, select_start} + {{16{select_delta[15]}}, select_delta};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_trace <= 1'b0;
      key_valid <= 1'b0;
      key_last <= 1'b0;
      key_trace <= 1'b0;
    end else begin
      select_valid <= key_read;
      select_last <= stream & (stream_offset == 6'd63);
      select_trace <= trace_key_read;
      key_valid <= select_valid;
      key_last <= select_last;
      key_trace <= select_trace;
    end
  end

  // SEARCH
  logic        search_start;
  logic        row_write;
  logic [6:0]  row_write_index;
  logic [ROW_W-1:0] row_write_data;
  logic        search_done;
  logic        search_fits;
  logic [1:0]  search_run_last;
  logic [2:0]  search_exc_total;
  logic [6:0]  search_end;

  msc_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (search_start),
    .in_valid  (key_valid & !key_trace),
    .in_last   (key_last),
    .in_offset (entry_offset),
    .in_key    (entry_key),
    .row_write (row_write),
    .row_index (row_write_index),
    .row_data  (row_write_data),
    .done      (search_done),
    .fits      (search_fits),
    .run_last  (search_run_last),
    .exc_total (search_exc_total),
    .end_index (search_end)
  );

  // DECISION RECORDS
  // The scratch SRAM holds one record a piece, written by the search and
  // read back by the trace.
  logic        row_read;
  logic [6:0]  row_read_index;
  logic [31:0] scratch_rdata;
  logic [31:0] scratch_wdata;

  assign scratch_wdata = {{(32 - ROW_W){1'b0}}, row_write_data};

  // Record bits above ROW_W are written as zero and never read.
  logic unused_record;

  assign unused_record = ^scratch_rdata[31:ROW_W];

  msc_sram_256x32 u_scratch (
    .clk    (clk),
    .enable (row_write | row_read),
    .write  (row_write),
    .addr   ({1'b0, row_write ? row_write_index : row_read_index}),
    .wdata  (scratch_wdata),
    .rdata  (scratch_rdata)
  );

  // TRACE
  logic        trace_start;
  logic        trace_install;
  logic        trace_done;
  logic [1:0]  new_run_last;
  logic [2:0]  new_exc_total;
  run_t [3:0]  new_runs;
  exc_t [6:0]  new_excs;

  msc_trace u_trace (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (trace_start),
    .start_run_last  (search_run_last),
    .start_exc_total (search_exc_total),
    .start_end       (search_end),
    .install         (trace_install),
    .install_key     (req_ppa),
    .row_read        (row_read),
    .row_index       (row_read_index),
    .row_data        (scratch_rdata[ROW_W-1:0]),
    .key_read        (trace_key_read),
    .key_offset      (trace_key_offset),
    .key_valid       (key_valid & key_trace),
    .key_data        (entry_key),
    .done            (trace_done),
    .run_last        (new_run_last),
    .exc_total       (new_exc_total),
    .runs            (new_runs),
    .excs            (new_excs)
  );

  // NEW CHUNK
  logic        chunk_used;
  logic [8:0]  new_chunk;
  chunk_t      new_chunk_data;

  assign chunk_used = (new_exc_total > 3'd2);

  always_comb begin
    new_chunk_data = '0;
    new_chunk_data.exc = new_excs[6:2];
    new_chunk_data.slot = req_slot;
    new_chunk_data.part = PART;
    new_chunk_data.count = new_exc_total - 3'd2;
  end

  // NEW SLOT
  always_comb begin
    slot_wdata = '0;
    slot_wdata.exc = new_excs[1:0];
    slot_wdata.run = new_runs;
    slot_wdata.spill_ptr = new_chunk;
    slot_wdata.spill_valid = chunk_used;
    slot_wdata.exc_count = chunk_used ? 2'd2 : new_exc_total[1:0];
    slot_wdata.run_last = new_run_last;
    slot_wdata.tag = req_tag;
  end

  assign slot_addr = req_slot;
  assign slot_wvalid = !is_evict;

  // SPILL REQUEST
  logic [2:0]  spill_op;
  logic        spill_beat;
  // A new chunk is asked for as soon as the search knows that the result
  // needs one, and its answer is kept while the trace runs.
  logic        alloc_wait;
  logic        alloc_answer;
  logic        alloc_granted;
  logic        alloc_granted_q;
  logic        alloc_refused_q;
  logic        alloc_ok;
  logic        alloc_refused;

  assign alloc_answer = alloc_wait & spill_rsp_valid & (spill_rsp_data.kind == SR_ALLOC);
  assign alloc_granted = spill_rsp_data.data[9];
  assign alloc_ok = alloc_granted_q | (alloc_answer & alloc_granted);
  assign alloc_refused = alloc_refused_q | (alloc_answer & !alloc_granted);

  always_comb begin
    spill_req_data = '0;
    spill_req_data.op = spill_op;
    spill_req_data.tag = 4'(8 + INDEX);
    spill_req_data.chunk = (spill_op == SP_WRITE) ? new_chunk : old_spill_ptr;
    spill_req_data.beat = spill_beat;
    spill_req_data.reserve = old_owned;
    spill_req_data.wdata = spill_beat ? new_chunk_data[127:64] : new_chunk_data[63:0];
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (dispatch) begin
          state_next = S_READ;
        end
      end
      S_READ: begin
        if (slot_gnt) begin
          state_next = S_LOAD;
        end
      end
      S_LOAD: begin
        if (slot_rvalid) begin
          state_next = S_CHECK;
        end
      end
      S_CHECK: begin
        if (is_install) begin
          state_next = S_TRACE;
        end else if (!old_hit) begin
          state_next = S_RESPOND;
        end else if (is_update) begin
          state_next = S_STREAM;
        end else begin
          state_next = S_WRITE;
        end
      end
      S_STREAM: begin
        if (stream & (stream_offset == 6'd63)) begin
          state_next = S_SEARCH;
        end
      end
      S_SEARCH: begin
        if (search_done) begin
          state_next = search_fits ? S_TRACE : S_RESPOND;
        end
      end
      S_TRACE: begin
        if (trace_done) begin
          if (!chunk_used) begin
            state_next = S_WRITE;
          end else if (alloc_ok) begin
            state_next = S_CHUNK;
          end else if (alloc_refused) begin
            state_next = S_RESPOND;
          end else begin
            state_next = S_ALLOC;
          end
        end
      end
      S_ALLOC: begin
        if (alloc_ok) begin
          state_next = S_CHUNK;
        end else if (alloc_refused) begin
          state_next = S_RESPOND;
        end
      end
      S_CHUNK: begin
        if (spill_gnt & spill_beat) begin
          state_next = S_WRITE;
        end
      end
      S_WRITE: begin
        if (slot_gnt) begin
          state_next = old_owned ? S_FREE : S_RESPOND;
        end
      end
      S_FREE: begin
        if (spill_gnt) begin
          state_next = S_RESPOND;
        end
      end
      S_RESPOND: begin
        if (rsp_ready) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // COUNTERS AND CONTROL
  logic read_chunk;
  logic alloc_request;

  assign read_chunk = (state == S_CHECK) & is_update & old_hit & old_owned;
  assign search_start = dispatch;
  assign trace_start = (state == S_SEARCH) & search_done & search_fits;
  assign alloc_request = trace_start & (search_exc_total > 3'd2);
  assign trace_install = (state == S_CHECK) & is_install;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_offset <= '0;
      chunk_wait <= 1'b0;
      alloc_wait <= 1'b0;
      alloc_granted_q <= 1'b0;
      alloc_refused_q <= 1'b0;
      new_chunk <= '0;
      slot_req <= 1'b0;
      slot_write <= 1'b0;
      spill_req <= 1'b0;
      spill_op <= '0;
      spill_beat <= 1'b0;
    end else begin
      // wraps to 0 after offset 63
      if (stream) begin
        stream_offset <= stream_offset + 6'd1;
      end

      if (dispatch) begin
        new_chunk <= '0;
        alloc_granted_q <= 1'b0;
        alloc_refused_q <= 1'b0;
      end else if (alloc_answer) begin
        alloc_granted_q <= alloc_granted;
        alloc_refused_q <= !alloc_granted;
        if (alloc_granted) begin
          new_chunk <= spill_rsp_data.data[8:0];
        end
      end

      if (alloc_request) begin
        alloc_wait <= 1'b1;
      end else if (alloc_answer) begin
        alloc_wait <= 1'b0;
      end

      // slot port
      if (dispatch) begin
        slot_req <= 1'b1;
        slot_write <= 1'b0;
      end else if ((state != S_WRITE) & (state_next == S_WRITE)) begin
        slot_req <= 1'b1;
        slot_write <= 1'b1;
      end else if (slot_gnt) begin
        slot_req <= 1'b0;
      end

      // old chunk read
      if (read_chunk) begin
        chunk_wait <= 1'b1;
      end else if (chunk_beat & spill_rsp_data.beat) begin
        chunk_wait <= 1'b0;
      end

      // spill port
      if (read_chunk) begin
        spill_req <= 1'b1;
        spill_op <= SP_EREAD;
      end else if (alloc_request) begin
        spill_req <= 1'b1;
        spill_op <= SP_ALLOC;
      end else if (state_next == S_CHUNK) begin
        spill_req <= 1'b1;
        spill_op <= SP_WRITE;
        spill_beat <= (state == S_CHUNK) & (spill_beat | spill_gnt);
      end else if ((state != S_FREE) & (state_next == S_FREE)) begin
        spill_req <= 1'b1;
        spill_op <= SP_FREE;
      end else if (spill_gnt) begin
        spill_req <= 1'b0;
      end
    end
  end

  // RESPONSE
  logic        enter_respond;
  logic        respond_nofit;
  logic        respond_full;
  logic [3:0]  respond_status;
  logic [31:0] respond_detail;
  logic [31:0] slot_detail;
  logic [31:0] update_detail;
  logic        rsp_clk;

  assign enter_respond = (state != S_RESPOND) & (state_next == S_RESPOND);
  assign respond_full = ((state == S_TRACE) | (state == S_ALLOC)) & alloc_refused;
  assign respond_nofit = (state == S_SEARCH) | respond_full;

  assign slot_detail = {old_valid, 4'd0, old_valid ? old_tag : 27'd0};
  assign update_detail = {17'd0, new_chunk, chunk_used, new_exc_total, new_run_last};

  always_comb begin
    if (respond_nofit) begin
      respond_status = ST_NOFIT;
      respond_detail = {respond_full, 31'd0};
    end else if (state == S_CHECK & !is_install) begin
      respond_status = ST_MISS;
      respond_detail = slot_detail;
    end else begin
      respond_status = ST_OK;
      respond_detail = is_update ? update_detail : slot_detail;
    end
  end

  msc_clock_gate u_gate_rsp (
    .clk         (clk),
    .enable      (enter_respond | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data.id <= req_id;
      rsp_data.status <= respond_status;
      rsp_data.detail <= respond_detail;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      evt_applied <= 1'b0;
      evt_nofit <= 1'b0;
      evt_spill_full <= 1'b0;
    end else begin
      rsp_valid <= (state_next == S_RESPOND);
      evt_applied <= enter_respond & !respond_nofit & is_update & (state != S_CHECK);
      evt_nofit <= enter_respond & respond_nofit;
      evt_spill_full <= enter_respond & respond_full;
    end
  end

endmodule
