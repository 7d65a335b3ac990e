// Unit testbench of the update engine with slot-port and spill-area models and a reference of the mapping.
`timescale 1ns/1ps
module msc_engine_tb;
  import msc_pkg::*;

  localparam logic [1:0] PART = 2'd2;
  localparam int INDEX = 1;
  localparam int SLOTS = 6;
  localparam int UPDATE_CYCLES = 102;          // runs only
  localparam int UPDATE_EXC_CYCLES = 119;      // runs and exceptions, no new chunk
  localparam int UPDATE_CHUNK_CYCLES = 154;    // a new chunk beside an old one
  localparam int unsigned CYCLE_LIMIT = 2_000_000;
  localparam int SPILL_RSP_W = $bits(spill_rsp_t);
  localparam int PART_REQ_W = $bits(part_req_t);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.588 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        disp_valid;
  logic        disp_ready;
  part_req_t   disp_data;
  logic        hold_valid;
  logic [7:0]  hold_slot;
  logic        slot_req;
  logic        slot_write;
  logic [7:0]  slot_addr;
  slot_t       slot_wdata;
  logic        slot_wvalid;
  logic        slot_gnt;
  logic        slot_rvalid;
  slot_t       slot_rdata;
  logic        slot_rdata_valid;
  logic        spill_req;
  spill_req_t  spill_req_data;
  logic        spill_gnt;
  logic        spill_rsp_valid;
  spill_rsp_t  spill_rsp_data;
  logic        rsp_valid;
  logic        rsp_ready;
  rsp_t        rsp_data;
  logic        evt_applied;
  logic        evt_nofit;
  logic        evt_spill_full;

  msc_engine #(.PART(PART), .INDEX(INDEX)) dut (.*, .scan_en(1'b0));

  // KNOBS
  int gnt_percent = 100;
  int spill_latency_min = 5;
  int spill_latency_max = 5;
  int ready_percent = 100;
  bit spill_full = 1'b0;

  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // SLOT PORT MODEL
  slot_t     slot_mem [256];
  bit        slot_valid_mem [256];
  int        slot_writes = 0;

  always @(negedge clk) begin
    slot_gnt <= slot_req & ($urandom_range(1, 100) <= gnt_percent);
  end

  always @(posedge clk) begin
    slot_rvalid <= 1'b0;
    slot_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    slot_rdata_valid <= 1'($urandom);
    if (rst_n && slot_req && slot_gnt) begin
      if (slot_write) begin
        slot_mem[slot_addr] <= slot_wdata;
        slot_valid_mem[slot_addr] <= slot_wvalid;
        slot_writes <= slot_writes + 1;
      end else begin
        slot_rvalid <= 1'b1;
        slot_rdata <= slot_mem[slot_addr];
        slot_rdata_valid <= slot_valid_mem[slot_addr];
      end
    end
  end

  // SPILL MODEL
  logic [127:0] chunk_mem [512];
  bit           chunk_taken [512];
  int           allocs = 0;
  int           refusals = 0;
  int           frees = 0;
  int           ereads = 0;
  int           writes_seen = 0;
  int           last_alloc = -1;
  int           last_free = -1;
  bit           expect_reserve = 1'b0;
  logic [63:0]  written_beat [2];

  typedef struct {
    int unsigned due;
    logic [1:0]  kind;
    logic        beat;
    logic [63:0] data;
  } spill_answer_t;
  spill_answer_t answers [$];

  always @(negedge clk) begin
    spill_gnt <= spill_req & ($urandom_range(1, 100) <= gnt_percent);
  end

  always @(posedge clk) begin
    spill_rsp_valid <= 1'b0;
    spill_rsp_data <= SPILL_RSP_W'({$urandom, $urandom, $urandom});
    if (answers.size() > 0 && answers[0].due <= cycle) begin
      spill_rsp_valid <= 1'b1;
      spill_rsp_data.kind <= answers[0].kind;
      spill_rsp_data.tag <= 4'(8 + INDEX);
      spill_rsp_data.beat <= answers[0].beat;
      spill_rsp_data.data <= answers[0].data;
      void'(answers.pop_front());
    end
    if (rst_n && spill_req && spill_gnt) begin
      spill_answer_t a;
      int unsigned due;
      due = cycle + $urandom_range(spill_latency_min, spill_latency_max);
      if (answers.size() > 0 && answers[$].due >= due) begin
        due = answers[$].due + 1;
      end
      if (spill_req_data.tag != 4'(8 + INDEX)) begin
        fail("spill request tag");
      end
      case (spill_req_data.op)
        SP_EREAD: begin
          ereads <= ereads + 1;
          a.due = due;
          a.kind = SR_EREAD;
          a.beat = 1'b0;
          a.data = chunk_mem[spill_req_data.chunk][63:0];
          answers.push_back(a);
          a.due = due + 1;
          a.beat = 1'b1;
          a.data = chunk_mem[spill_req_data.chunk][127:64];
          answers.push_back(a);
        end
        SP_ALLOC: begin
          int pick;
          pick = -1;
          if (spill_req_data.reserve != expect_reserve) begin
            fail("allocation reserve flag");
          end
          a.due = due;
          a.kind = SR_ALLOC;
          a.beat = 1'b0;
          a.data = {$urandom, $urandom};
          if (!spill_full || spill_req_data.reserve) begin
            for (int t = 0; t < 512 && pick < 0; t++) begin
              int c;
              c = $urandom_range(0, 511);
              if (!chunk_taken[c]) begin
                pick = c;
              end
            end
          end
          if (pick >= 0) begin
            chunk_taken[pick] = 1'b1;
            a.data[9:0] = {1'b1, 9'(pick)};
            allocs <= allocs + 1;
          end else begin
            a.data[9] = 1'b0;
            refusals <= refusals + 1;
          end
          last_alloc = pick;
          if ($test$plusargs("verbose")) $display("cycle %0d alloc -> %0d (reserve %0d)", cycle, pick, spill_req_data.reserve);
          answers.push_back(a);
        end
        SP_WRITE: begin
          if (last_alloc < 0 || int'(spill_req_data.chunk) != last_alloc) begin
            fail($sformatf("write to chunk %0d, allocated %0d", spill_req_data.chunk, last_alloc));
          end
          if (spill_req_data.beat != 1'(writes_seen % 2)) begin
            fail("chunk beats out of order");
          end
          written_beat[spill_req_data.beat] = spill_req_data.wdata;
          if (spill_req_data.beat) begin
            chunk_mem[spill_req_data.chunk] = {spill_req_data.wdata, written_beat[0]};
          end
          writes_seen++;
        end
        SP_FREE: begin
          if (!chunk_taken[spill_req_data.chunk]) begin
            fail($sformatf("free of chunk %0d that is not taken", spill_req_data.chunk));
          end
          chunk_taken[spill_req_data.chunk] = 1'b0;
          if ($test$plusargs("verbose")) $display("cycle %0d free %0d", cycle, spill_req_data.chunk);
          last_free = int'(spill_req_data.chunk);
          frees <= frees + 1;
        end
        default: begin
          fail("spill op");
        end
      endcase
    end
  end

  // RESPONSE AND EVENT MONITORS
  always @(negedge clk) begin
    rsp_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  int applied_pulses = 0;
  int nofit_pulses = 0;
  int full_pulses = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      applied_pulses <= applied_pulses + int'(evt_applied);
      nofit_pulses <= nofit_pulses + int'(evt_nofit);
      full_pulses <= full_pulses + int'(evt_spill_full);
    end
  end

  // REFERENCE
  bit          ref_valid [SLOTS];
  logic [26:0] ref_tag [SLOTS];
  logic [31:0] ref_map [SLOTS][64];
  int          ref_chunk [SLOTS];

  logic [31:0] seg [64];
  int          ref_runs;
  int          ref_excs;
  logic [31:0] ref_base [4];
  int          ref_start [4];
  int          ref_exc_offset [7];
  logic [15:0] ref_exc_delta [7];
  bit          ref_overflow;

  // REFERENCE ENCODER
  // The search as the encoder computes it: a cost for each piece of equal keys
  // taken exact and each count of run changes, then a trace back from the end
  // that places the gaps from the right (specification, section Encoding rule).
  localparam int NONE = 99;

  function automatic logic [31:0] key_at(int o);
    return seg[o] - 32'(o);
  endfunction

  function automatic bit fits16(logic [31:0] d);
    return ($signed(d) >= -32768) && ($signed(d) <= 32767);
  endfunction

  function automatic bit spans17(logic [31:0] d);
    return ($signed(d) >= -65535) && ($signed(d) <= 65535);
  endfunction

  int          piece_start [65];
  logic [31:0] piece_key [64];
  int          pieces;

  function automatic bit alone_ok(int first, int last);
    for (int m = first; m <= last; m++) begin
      for (int n = first; n <= last; n++) begin
        if (!spans17(piece_key[m] - piece_key[n])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int alone_runs(int first, int last);
    int best [9];
    if (first > last) return 0;
    for (int i = 0; i < 9; i++) best[i] = NONE;
    best[0] = 0;
    for (int e = first; e <= last; e++) begin
      for (int b = e; b >= first; b--) begin
        if (!alone_ok(b, e)) break;
        if (best[b - first] + 1 < best[e - first + 1]) best[e - first + 1] = best[b - first] + 1;
      end
    end
    return (best[last - first + 1] <= 3) ? best[last - first + 1] : NONE;
  endfunction

  task automatic reference();
    int cost [65][4];
    int pick_pred [65][4];
    int pick_changes [65][4];
    int total;
    int cur;
    int slot_e;
    int slot_r;

    ref_overflow = 1'b0;
    for (int i = 0; i < 4; i++) begin
      ref_base[i] = '0;
      ref_start[i] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      ref_exc_offset[i] = 0;
      ref_exc_delta[i] = '0;
    end

    pieces = 0;
    for (int o = 0; o < 64; o++) begin
      if (o == 0 || key_at(o) != key_at(o - 1)) begin
        piece_start[pieces] = o;
        piece_key[pieces] = key_at(o);
        pieces++;
      end
    end
    piece_start[pieces] = 64;

    for (int j = 0; j <= pieces; j++) begin
      for (int c = 0; c < 4; c++) begin
        cost[j][c] = NONE;
        pick_pred[j][c] = 0;
        pick_changes[j][c] = 0;
      end
      for (int option = 0; option <= 8; option++) begin
        int pred;
        int left;
        int right;
        int alone;
        int entries;
        int changes;
        if (option == 8) begin
          if (j == pieces) continue;
          pred = -1;
        end else begin
          pred = j - 1 - option;
          if (pred < 0) continue;
        end
        left = 0;
        if (pred >= 0) begin
          while (pred + 1 + left <= j - 1 && fits16(piece_key[pred + 1 + left] - piece_key[pred])) left++;
        end
        right = 0;
        if (j < pieces) begin
          while (j - 1 - right >= pred + 1 + left && fits16(piece_key[j - 1 - right] - piece_key[j])) right++;
        end
        alone = alone_runs(pred + 1 + left, j - 1 - right);
        if (alone == NONE) continue;
        entries = piece_start[j] - ((pred >= 0) ? piece_start[pred + 1] : 0);
        if (pred >= 0 && j < pieces) begin
          changes = alone + ((alone > 0 || piece_key[pred] != piece_key[j]) ? 1 : 0);
        end else begin
          changes = alone;
        end
        for (int c = 0; c < 4; c++) begin
          int prior;
          if (c - changes < 0) continue;
          if (pred < 0) prior = (c == changes) ? 0 : NONE;
          else prior = cost[pred][c - changes];
          if (prior + entries < cost[j][c] && prior + entries <= 7) begin
            cost[j][c] = prior + entries;
            pick_pred[j][c] = pred;
            pick_changes[j][c] = changes;
          end
        end
      end
    end

    total = 0;
    for (int c = 1; c < 4; c++) begin
      if (cost[pieces][c] < cost[pieces][total]) total = c;
    end
    if (cost[pieces][total] > 7) begin
      ref_overflow = 1'b1;
      return;
    end
    ref_runs = total + 1;
    ref_excs = cost[pieces][total];

    // trace back, fields from the top
    slot_e = ref_excs - 1;
    slot_r = total;
    cur = pieces;
    forever begin
      int pred = pick_pred[cur][total];
      int changes = pick_changes[cur][total];
      int first = (pred >= 0) ? piece_start[pred + 1] : 0;
      int o = piece_start[cur] - 1;
      int alone = (pred >= 0 && cur < pieces) ? ((changes > 0) ? changes - 1 : 0) : changes;
      if (cur < pieces) begin
        while (o >= first && fits16(key_at(o) - piece_key[cur])) begin
          ref_exc_offset[slot_e] = o;
          ref_exc_delta[slot_e] = 16'(key_at(o) - piece_key[cur]);
          slot_e--;
          o--;
        end
        if (changes > 0 || pred < 0) begin
          ref_start[slot_r] = o + 1;
          ref_base[slot_r] = piece_key[cur] + 32'(o + 1);
          slot_r--;
        end
      end
      for (int a = 0; a < alone; a++) begin
        int low = o;
        int high = o;
        logic [31:0] lowest;
        logic [31:0] key;
        bit grow = 1'b1;
        while (grow && low - 1 >= first) begin
          for (int m = low; m <= high; m++) begin
            if (!spans17(key_at(low - 1) - key_at(m))) grow = 1'b0;
          end
          if (grow) low--;
        end
        lowest = key_at(high);
        for (int m = low; m <= high; m++) begin
          if ($signed(key_at(m) - key_at(high)) < $signed(lowest - key_at(high))) lowest = key_at(m);
        end
        key = lowest + 32'd32768;
        for (int m = high; m >= low; m--) begin
          ref_exc_offset[slot_e] = m;
          ref_exc_delta[slot_e] = 16'(key_at(m) - key);
          slot_e--;
        end
        ref_start[slot_r] = low;
        ref_base[slot_r] = key + 32'(low);
        slot_r--;
        o = low - 1;
      end
      while (o >= first) begin
        ref_exc_offset[slot_e] = o;
        ref_exc_delta[slot_e] = 16'(key_at(o) - piece_key[pred]);
        slot_e--;
        o--;
      end
      if (pred < 0) break;
      cur = pred;
      total -= changes;
    end
  endtask

  function automatic slot_t expected_slot(logic [26:0] tag, int chunk);
    slot_t s = '0;
    s.tag = tag;
    s.run_last = 2'(ref_runs - 1);
    s.exc_count = 2'((ref_excs > 2) ? 2 : ref_excs);
    s.spill_valid = (ref_excs > 2);
    s.spill_ptr = (ref_excs > 2) ? 9'(chunk) : 9'd0;
    for (int i = 0; i < 4; i++) begin
      s.run[i].base = ref_base[i];
      s.run[i].start = 6'(ref_start[i]);
    end
    for (int i = 0; i < 2; i++) begin
      s.exc[i].offset = 6'(ref_exc_offset[i]);
      s.exc[i].delta = ref_exc_delta[i];
    end
    return s;
  endfunction

  function automatic chunk_t expected_chunk(int slot);
    chunk_t c = '0;
    c.count = 3'(ref_excs - 2);
    c.part = PART;
    c.slot = 8'(slot);
    for (int i = 0; i < 5; i++) begin
      c.exc[i].offset = 6'(ref_exc_offset[i + 2]);
      c.exc[i].delta = ref_exc_delta[i + 2];
    end
    return c;
  endfunction

  // Lookup of the stored slot and chunk, as the lookup pipeline reads them.
  function automatic logic [31:0] lookup(int slot, int o);
    slot_t s = slot_mem[slot];
    chunk_t c = chunk_mem[s.spill_ptr];
    int r = 0;
    logic [31:0] value;
    for (int i = 0; i <= int'(s.run_last); i++) begin
      if (int'(s.run[i].start) <= o) r = i;
    end
    value = s.run[r].base + 32'(o - int'(s.run[r].start));
    for (int i = 0; i < int'(s.exc_count); i++) begin
      if (int'(s.exc[i].offset) == o) value = value + {{16{s.exc[i].delta[15]}}, s.exc[i].delta};
    end
    if (s.spill_valid) begin
      for (int i = 0; i < int'(c.count); i++) begin
        if (int'(c.exc[i].offset) == o) value = value + {{16{c.exc[i].delta[15]}}, c.exc[i].delta};
      end
    end
    return value;
  endfunction

  // STATISTICS
  int count_ok_update = 0;
  int count_chunk = 0;
  int count_mixed = 0;                   // three or four runs beside exceptions
  int count_nofit = 0;
  int count_full = 0;
  int count_miss = 0;
  int count_install = 0;
  int count_evict = 0;
  int count_replace = 0;
  int lat_min [string];
  int lat_max [string];

  bit timed = 1'b0;                      // idle port, spill answers after five cycles
  int timed_max [string];

  task automatic note_latency(string kind, int cycles);
    if (!lat_min.exists(kind) || cycles < lat_min[kind]) lat_min[kind] = cycles;
    if (!lat_max.exists(kind) || cycles > lat_max[kind]) lat_max[kind] = cycles;
    if (timed && (!timed_max.exists(kind) || cycles > timed_max[kind])) timed_max[kind] = cycles;
  endtask

  // Samples after the negedge drivers have settled.
  task automatic step();
    @(negedge clk);
    #0.01;
  endtask

  // ONE CHANGE
  task automatic change(part_op_e op, int slot, logic [26:0] tag, int offset, int len, logic [31:0] ppa);
    int unsigned t_dispatch;
    int unsigned t_response;
    int writes_before = slot_writes;
    int allocs_before = allocs;
    int refusals_before = refusals;
    int frees_before = frees;
    int applied_before;
    int nofit_before;
    int full_before;
    bit hit = ref_valid[slot] && ref_tag[slot] == tag;
    logic [3:0] want_status;
    logic [31:0] want_detail;
    slot_t old_slot = slot_mem[slot];
    string kind;
    logic [11:0] id = 12'($urandom);

    expect_reserve = ref_valid[slot] && ref_chunk[slot] >= 0;

    // reference result
    for (int o = 0; o < 64; o++) seg[o] = ref_map[slot][o];
    if (op == POP_UPDATE && hit) begin
      for (int o = offset; o <= offset + len; o++) seg[o] = ppa + 32'(o - offset);
      reference();
    end else if (op == POP_INSTALL) begin
      for (int o = 0; o < 64; o++) seg[o] = ppa + 32'(o);
      reference();
    end

    step();
    while (!disp_ready) step();
    disp_valid <= 1'b1;
    disp_data.op <= op;
    disp_data.id <= id;
    disp_data.tag <= tag;
    disp_data.slot <= 8'(slot);
    disp_data.offset <= 6'(offset);
    disp_data.len <= 6'(len);
    disp_data.ppa <= ppa;
    step();
    t_dispatch = cycle - 1;
    applied_before = applied_pulses;
    nofit_before = nofit_pulses;
    full_before = full_pulses;
    disp_valid <= 1'b0;
    disp_data <= PART_REQ_W'({$urandom, $urandom, $urandom});
    if (!hold_valid || hold_slot != 8'(slot)) fail("hold after dispatch");
    while (!(rsp_valid && rsp_ready)) begin
      if (!hold_valid || disp_ready) fail("hold dropped before the response");
      step();
    end
    t_response = cycle;
    step();
    if (rsp_data.id != id) fail("response id");

    // expected response
    if (op == POP_INSTALL) begin
      want_status = ST_OK;
      want_detail = {ref_valid[slot], 4'd0, ref_valid[slot] ? ref_tag[slot] : 27'd0};
      kind = "install";
    end else if (!hit) begin
      want_status = ST_MISS;
      want_detail = {ref_valid[slot], 4'd0, ref_valid[slot] ? ref_tag[slot] : 27'd0};
      kind = "miss";
    end else if (op == POP_EVICT) begin
      want_status = ST_OK;
      want_detail = {1'b1, 4'd0, tag};
      kind = "evict";
    end else if (ref_overflow) begin
      want_status = ST_NOFIT;
      want_detail = '0;
      kind = "nofit";
    end else if (ref_excs > 2 && refusals != refusals_before) begin
      want_status = ST_NOFIT;
      want_detail = {1'b1, 31'd0};
      kind = "spill full";
    end else begin
      want_status = ST_OK;
      want_detail = {17'd0, (ref_excs > 2) ? 9'(last_alloc) : 9'd0, ref_excs > 2,
                     3'(ref_excs), 2'(ref_runs - 1)};
      kind = (ref_excs > 2) ? "update, new chunk" : "update";
      if (ref_runs > 2 && ref_excs > 0) kind = {kind, ", runs and exceptions"};
    end
    if (op == POP_UPDATE && hit && ref_chunk[slot] >= 0) kind = {kind, ", old chunk"};

    if (rsp_data.status != want_status || rsp_data.detail != want_detail) begin
      fail($sformatf("%s slot %0d: response %0d %08h, expected %0d %08h", kind, slot, rsp_data.status,
                     rsp_data.detail, want_status, want_detail));
    end

    // events
    if (applied_pulses - applied_before != int'(want_status == ST_OK && op == POP_UPDATE)) fail("applied event");
    if (nofit_pulses - nofit_before != int'(want_status == ST_NOFIT)) fail("nofit event");
    if (full_pulses - full_before != int'(kind == "spill full")) fail("spill full event");

    // slot and chunk effects
    if (want_status == ST_MISS || want_status == ST_NOFIT) begin
      if (slot_writes != writes_before) fail("slot written on a miss or no fit");
      if (slot_mem[slot] != old_slot) fail("slot changed");
      if (frees != frees_before) fail("free on a miss or no fit");
      if (kind == "nofit" && allocs != allocs_before) fail("allocation on a format no fit");
    end else begin
      int old_chunk = ref_chunk[slot];
      if (slot_writes != writes_before + 1) fail("one slot write expected");
      if (old_chunk >= 0) begin
        if (frees != frees_before + 1 || last_free != old_chunk) fail("old chunk not freed");
      end else if (frees != frees_before) begin
        fail("free without an old chunk");
      end
      if (op == POP_EVICT) begin
        if (slot_valid_mem[slot]) fail("evict left the slot valid");
        ref_valid[slot] = 1'b0;
        ref_chunk[slot] = -1;
        count_evict++;
      end else begin
        slot_t want = expected_slot(tag, last_alloc);
        if (!slot_valid_mem[slot]) fail("slot not valid after the write");
        if (slot_mem[slot] != want) begin
          fail($sformatf("%s slot %0d: written %064h expected %064h", kind, slot, slot_mem[slot], want));
        end
        if (ref_excs > 2) begin
          if (allocs != allocs_before + 1) fail("allocation expected");
          if (chunk_mem[last_alloc] != expected_chunk(slot)) fail("chunk contents");
          ref_chunk[slot] = last_alloc;
          count_chunk++;
        end else begin
          ref_chunk[slot] = -1;
        end
        ref_valid[slot] = 1'b1;
        ref_tag[slot] = tag;
        for (int o = 0; o < 64; o++) ref_map[slot][o] = seg[o];
        for (int o = 0; o < 64; o++) begin
          if (lookup(slot, o) != ref_map[slot][o]) fail($sformatf("slot %0d offset %0d reads back wrong", slot, o));
        end
        if (op == POP_INSTALL) begin
          count_install++;
          if (old_chunk >= 0) count_replace++;
        end else begin
          count_ok_update++;
          if (ref_runs > 2 && ref_excs > 0) count_mixed++;
        end
      end
    end
    if (want_status == ST_MISS) count_miss++;
    if (kind == "nofit") count_nofit++;
    if (kind == "spill full") count_full++;
    note_latency(kind, t_response - t_dispatch + 1);
    if ($test$plusargs("verbose")) begin
      $display("cycle %0d %s slot %0d offset %0d len %0d: %0d %08h, chunk %0d", t_dispatch, kind, slot, offset, len,
               rsp_data.status, rsp_data.detail, ref_chunk[slot]);
    end
  endtask

  // MAIN
  int unsigned seed = 1;
  int unsigned count = 1500;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("count=%d", count));
    for (int s = 0; s < 256; s++) begin
      slot_mem[s] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      slot_valid_mem[s] = 1'b0;
    end
    for (int c = 0; c < 512; c++) begin
      chunk_mem[c] = {$urandom, $urandom, $urandom, $urandom};
      chunk_taken[c] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      ref_valid[s] = 1'b0;
      ref_tag[s] = '0;
      ref_chunk[s] = -1;
    end
    disp_valid = 1'b0;
    disp_data = '0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;

    // Timed cases with an idle port and a spill round trip of five cycles.
    timed = 1'b1;
    change(POP_UPDATE, 0, 27'h123, 0, 0, 32'd5);
    change(POP_EVICT, 0, 27'h123, 0, 0, 32'd5);
    change(POP_INSTALL, 0, 27'h123, 0, 0, 32'd1000);
    change(POP_UPDATE, 0, 27'h123, 10, 1, 32'd5000);
    change(POP_UPDATE, 0, 27'h123, 20, 1, 32'd5002);
    change(POP_UPDATE, 0, 27'h123, 30, 0, 32'd1031);
    change(POP_UPDATE, 0, 27'h123, 33, 0, 32'd1035);
    change(POP_UPDATE, 0, 27'h123, 36, 0, 32'd1039);
    change(POP_UPDATE, 0, 27'h123, 40, 0, 32'd1001);
    change(POP_UPDATE, 0, 27'h123, 50, 0, 32'd1070);
    change(POP_UPDATE, 0, 27'h123, 52, 0, 32'd1070);
    change(POP_UPDATE, 0, 27'h123, 54, 0, 32'd1070);
    change(POP_UPDATE, 0, 27'h123, 56, 0, 32'd1070);
    change(POP_EVICT, 0, 27'h123, 0, 0, 32'd0);
    change(POP_INSTALL, 1, 27'h7ff_ffff, 63, 0, 32'hffff_ffc0);
    change(POP_UPDATE, 1, 27'h7ff_ffff, 63, 0, 32'd7);

    change(POP_INSTALL, 2, 27'h55, 0, 0, 32'd9000);
    change(POP_UPDATE, 2, 27'h55, 5, 0, 32'd9009);
    change(POP_UPDATE, 2, 27'h55, 15, 0, 32'd9019);
    change(POP_UPDATE, 2, 27'h55, 25, 0, 32'd9029);
    change(POP_UPDATE, 2, 27'h55, 35, 0, 32'd9039);
    change(POP_UPDATE, 2, 27'h55, 35, 0, 32'd9035);
    change(POP_UPDATE, 2, 27'h55, 25, 0, 32'd9025);
    change(POP_INSTALL, 2, 27'h56, 0, 0, 32'd100);

    // The old chunk comes back long after the decode.
    timed = 1'b0;
    spill_latency_min = 90;
    spill_latency_max = 120;
    change(POP_UPDATE, 2, 27'h56, 5, 0, 32'd109);
    change(POP_UPDATE, 2, 27'h56, 15, 0, 32'd119);
    change(POP_UPDATE, 2, 27'h56, 25, 0, 32'd129);
    change(POP_UPDATE, 2, 27'h56, 35, 0, 32'd139);
    change(POP_UPDATE, 2, 27'h56, 45, 0, 32'd148);
    spill_latency_min = 5;
    spill_latency_max = 5;
    if ($test$plusargs("timed_only")) count = 0;

    // Random traffic with stalls.
    gnt_percent = 60;
    ready_percent = 70;
    spill_latency_min = 3;
    spill_latency_max = 12;
    for (int n = 0; n < count; n++) begin
      int slot;
      int pick;
      int offset;
      int len;
      logic [26:0] tag;
      logic [31:0] ppa;
      slot = $urandom_range(0, SLOTS - 1);
      pick = $urandom_range(0, 99);
      offset = $urandom_range(0, 63);
      len = (pick < 40) ? 0 : $urandom_range(0, 63 - offset);
      tag = ($urandom_range(0, 9) == 0) ? 27'($urandom) : ref_tag[slot];
      spill_full = (n / 300) % 2 == 1;
      case ($urandom_range(0, 3))
        0: ppa = $urandom;
        1: ppa = ref_map[slot][offset] + 32'($urandom_range(0, 40)) - 32'd20;
        default: ppa = ref_map[slot][offset] + 32'($urandom_range(0, 4)) - 32'd2;
      endcase
      if (len > 4 && $urandom_range(0, 1) == 1) len = $urandom_range(0, 4);
      if (offset + len > 63) len = 63 - offset;
      if (pick < 8) begin
        change(POP_INSTALL, slot, ($urandom_range(0, 1) == 1) ? tag : 27'($urandom), offset, len, $urandom);
      end else if (pick < 12) begin
        change(POP_EVICT, slot, tag, offset, len, ppa);
      end else begin
        change(POP_UPDATE, slot, tag, offset, len, ppa);
      end
      if (errors > 5) break;
    end

    // leaked chunks
    for (int c = 0; c < 512; c++) begin
      bit owned;
      owned = 1'b0;
      for (int s = 0; s < SLOTS; s++) owned |= (ref_valid[s] && ref_chunk[s] == c);
      if (chunk_taken[c] != owned) fail($sformatf("chunk %0d taken %0d owned %0d", c, chunk_taken[c], owned));
    end

    // The cycle budget of the specification, with an idle port
    if (!timed_max.exists("update") || timed_max["update"] > UPDATE_CYCLES) begin
      fail($sformatf("update with runs only must take at most %0d cycles", UPDATE_CYCLES));
    end
    foreach (timed_max[k]) begin
      if (k.substr(0, 5) == "update" && timed_max[k] > ((k.len() > 20 && k.substr(8, 16) == "new chunk")
                                                         ? UPDATE_CHUNK_CYCLES : UPDATE_EXC_CYCLES)) begin
        fail($sformatf("%s took %0d cycles, over its budget", k, timed_max[k]));
      end
    end
    if (!timed_max.exists("update, new chunk, runs and exceptions, old chunk")) begin
      fail("no timed update with a new chunk beside an old one");
    end
    foreach (timed_max[k]) $display("idle port, %s: %0d cycles", k, timed_max[k]);

    foreach (lat_min[k]) $display("%s: %0d to %0d cycles", k, lat_min[k], lat_max[k]);
    $display("updates %0d (new chunk %0d, runs beside exceptions %0d), no fit %0d, spill full %0d, miss %0d, install %0d (over a chunk %0d), evict %0d",
             count_ok_update, count_chunk, count_mixed, count_nofit, count_full, count_miss, count_install,
             count_replace, count_evict);
    if (errors == 0 && count_chunk > 0 && count_mixed > 0 && count_nofit > 0 && count_full > 0 && count_replace > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // No control output is unknown once reset has acted.
  int unsigned reset_seen = 0;
  always @(negedge clk) begin
    if (!rst_n) reset_seen <= reset_seen + 1;
    if (rst_n && reset_seen > 1 && $isunknown({disp_ready, hold_valid, slot_req, slot_write, spill_req, rsp_valid,
                                               evt_applied, evt_nofit, evt_spill_full})) begin
      fail("unknown control output");
    end
  end

  // WATCHDOG
  int unsigned quiet = 0;
  always @(posedge clk) begin
    quiet <= (rsp_valid & rsp_ready) ? 0 : quiet + 1;
    if (quiet > 2000 || cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
