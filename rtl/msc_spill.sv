// Spill area of the block: chunk SRAMs, free bitmap and the ordered channels of the four partitions.
module msc_spill
  import msc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // CHANNEL REQUESTS
  input  logic [NUM_PARTS-1:0]       req_valid,
  input  spill_req_t [NUM_PARTS-1:0] req_data,
  output logic [NUM_PARTS-1:0]       req_credit,

  // ANSWERS, ONE DATA BUS FOR ALL PARTITIONS
  output logic [NUM_PARTS-1:0]       rsp_valid,
  output spill_rsp_t                 rsp_data,

  output logic [$clog2(NUM_CHUNKS+1)-1:0] chunks_used
);

  localparam int CHUNK_W = $clog2(NUM_CHUNKS);
  localparam int USED_W = $clog2(NUM_CHUNKS + 1);
  localparam int REQ_DATA_W = $bits(spill_req_t);
  localparam int COUNT_W = $clog2(SPILL_CREDITS + 1);
  localparam int GROUPS = NUM_CHUNKS / 64;

  logic [NUM_PARTS-1:0]       waiting;
  logic [NUM_PARTS-1:0]       grant;
  logic [NUM_PARTS-1:0]       pop;
  spill_req_t [NUM_PARTS-1:0] head;

  // CHANNEL BUFFERS
  for (genvar k = 0; k < NUM_PARTS; k++) begin : g_channel
    logic [COUNT_W-1:0]    count;
    logic [REQ_DATA_W-1:0] head_bits;

    msc_fifo #(
      .WIDTH (REQ_DATA_W),
      .DEPTH (SPILL_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_valid[k]),
      .push_data (req_data[k]),
      .pop       (pop[k]),
      .head      (head_bits),
      .count     (count)
    );

    assign head[k] = spill_req_t'(head_bits);
    assign waiting[k] = count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_credit[k] <= 1'b0;
      end else begin
        req_credit[k] <= pop[k];
      end
    end
  end

  // ARBITER
  // An engine read takes two issue cycles, one for each beat, and its channel keeps the grant for the second.
  logic [NUM_PARTS-1:0] above_q;
  logic [NUM_PARTS-1:0] first;
  logic [NUM_PARTS-1:0] pick;
  logic                 second_beat_q;
  logic                 issue;
  logic                 chosen_eread;
  logic [1:0]           chosen_part;
  spill_req_t           chosen;
  logic [1:0]           issue_part_q;

  function automatic logic [NUM_PARTS-1:0] lowest_one(input logic [NUM_PARTS-1:0] bits);
    return bits & (~bits + NUM_PARTS'(1));
  endfunction

  assign first = waiting & above_q;
  assign pick = (first != '0) ? lowest_one(first) : lowest_one(waiting);
  assign grant = second_beat_q ? (NUM_PARTS'(1) << issue_part_q) : pick;
  assign issue = grant != '0;

  always_comb begin
    chosen = '0;
    chosen_part = '0;
    for (int k = 0; k < NUM_PARTS; k++) begin
      chosen = chosen | (head[k] & {REQ_DATA_W{grant[k]}});
      chosen_part = chosen_part | (2'(k) & {2{grant[k]}});
    end
  end

  assign chosen_eread = chosen.op == SP_EREAD;

  // The read test uses each head, not the chosen request, to keep the pop off the end of the request mux.
  for (genvar k = 0; k < NUM_PARTS; k++) begin : g_pop
    assign pop[k] = grant[k] && (head[k].op != SP_EREAD || second_beat_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
      second_beat_q <= 1'b0;
    end else begin
      if (issue) begin
        above_q <= ~((grant << 1) - NUM_PARTS'(1));
      end
      second_beat_q <= issue && chosen_eread && !second_beat_q;
    end
  end

  // ISSUE REGISTER
  logic               issue_valid_q;
  logic [2:0]         issue_op_q;
  logic [3:0]         issue_tag_q;
  logic [CHUNK_W-1:0] issue_chunk_q;
  logic [5:0]         issue_offset_q;
  logic               issue_beat_q;
  logic               issue_reserve_q;
  logic [63:0]        issue_wdata_q;
  logic               issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
  end

  msc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_part_q <= '0;
      issue_op_q <= '0;
      issue_tag_q <= '0;
      issue_chunk_q <= '0;
      issue_offset_q <= '0;
      issue_beat_q <= 1'b0;
      issue_reserve_q <= 1'b0;
      issue_wdata_q <= '0;
    end else begin
      issue_part_q <= chosen_part;
      issue_op_q <= chosen.op;
      issue_tag_q <= chosen.tag;
      issue_chunk_q <= chosen.chunk;
      issue_offset_q <= chosen.offset;
      issue_beat_q <= chosen_eread ? second_beat_q : chosen.beat;
      issue_reserve_q <= chosen.reserve;
      issue_wdata_q <= chosen.wdata;
    end
  end

  logic is_lread;
  logic is_eread;
  logic is_alloc;
  logic is_write;
  logic is_free;

  assign is_lread = issue_valid_q && issue_op_q == SP_LREAD;
  assign is_eread = issue_valid_q && issue_op_q == SP_EREAD;
  assign is_alloc = issue_valid_q && issue_op_q == SP_ALLOC;
  assign is_write = issue_valid_q && issue_op_q == SP_WRITE;
  assign is_free = issue_valid_q && issue_op_q == SP_FREE;

  // FIRST WRITE BEATS
  // The SRAM has no bit mask, so beat 0 waits here and the whole row is written with beat 1. The engines of one
  // partition may interleave their writes in the channel, so each engine has its own register, chosen by the tag.
  localparam int ENGINE_W = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  logic [ENGINE_W-1:0]                          write_engine;
  logic [NUM_PARTS-1:0][NUM_ENGINES-1:0][63:0] first_beat_q;

  assign write_engine = issue_tag_q[ENGINE_W-1:0];

  for (genvar k = 0; k < NUM_PARTS; k++) begin : g_first_beat
    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
      logic        beat_clk;
      logic [63:0] beat_q;

      msc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((is_write && !issue_beat_q && issue_part_q == 2'(k) && write_engine == ENGINE_W'(e)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        if (!rst_n) begin
          beat_q <= '0;
        end else begin
          beat_q <= issue_wdata_q;
        end
      end

      assign first_beat_q[k][e] = beat_q;
    end
  end

  // CHUNK SRAMS
  logic         sram_access;
  logic         sram_write;
  chunk_t       write_row;
  logic [127:0] read_low;
  logic [127:0] read_high;

  assign sram_access = is_lread || is_eread || (is_write && issue_beat_q);
  assign sram_write = is_write;

  always_comb begin
    write_row = chunk_t'({issue_wdata_q, first_beat_q[issue_part_q][write_engine]});
    write_row.part = issue_part_q;
  end

  msc_sram_256x128 u_sram0 (
    .clk    (clk),
    .enable (sram_access && !issue_chunk_q[8]),
    .write  (sram_write),
    .addr   (issue_chunk_q[7:0]),
    .wdata  (write_row),
    .rdata  (read_low)
  );

  msc_sram_256x128 u_sram1 (
    .clk    (clk),
    .enable (sram_access && issue_chunk_q[8]),
    .write  (sram_write),
    .addr   (issue_chunk_q[7:0]),
    .wdata  (write_row),
    .rdata  (read_high)
  );

  // FREE BITMAP
  logic [USED_W-1:0]     used_q;
  logic [NUM_CHUNKS-1:0] taken_q;           // one bit for each chunk in use
  logic [CHUNK_W-1:0]    pointer_q;         // a free chunk whenever one exists
  logic                  open_room;
  logic                  any_room;
  logic                  granted;
  logic                  alloc_take;
  logic                  free_take;
  logic [NUM_CHUNKS-1:0] set_bits;
  logic [NUM_CHUNKS-1:0] clear_bits;

  assign open_room = used_q < USED_W'(NUM_CHUNKS - SPILL_RESERVE);
  assign any_room = used_q != USED_W'(NUM_CHUNKS);
  assign granted = open_room || (any_room && issue_reserve_q);
  assign alloc_take = is_alloc && granted;
  assign free_take = is_free && taken_q[issue_chunk_q];

  assign set_bits = alloc_take ? (NUM_CHUNKS'(1) << pointer_q) : '0;
  assign clear_bits = free_take ? (NUM_CHUNKS'(1) << issue_chunk_q) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + USED_W'(alloc_take) - USED_W'(free_take);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_bitmap
    logic        group_clk;
    logic        touched;
    logic [63:0] group_q;

    assign touched = (alloc_take && pointer_q[8:6] == 3'(g)) || (free_take && issue_chunk_q[8:6] == 3'(g));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (touched || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_q <= '0;
      end else begin
        group_q <= (group_q | set_bits[g*64 +: 64]) & ~clear_bits[g*64 +: 64];
      end
    end

    assign taken_q[g*64 +: 64] = group_q;
  end

  // NEXT FREE CHUNK
  // The search runs on the bitmap with this cycle's allocation applied, so back-to-back allocations get different
  // chunks. A free of this cycle is left out of the search, since any free chunk will do, except when it is the only
  // free chunk.
  function automatic logic [3:0] lowest_of_eight(input logic [7:0] bits);
    logic [3:0] result;
    result = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 3'(i)};
      end
    end
    return result;
  endfunction

  logic [NUM_CHUNKS-1:0] free_after;
  logic [63:0]           group_found;
  logic [63:0][2:0]      group_index;
  logic [7:0]            block_found;
  logic [7:0][5:0]       block_index;
  logic                  next_found;
  logic [CHUNK_W-1:0]    next_free;

  assign free_after = ~(taken_q | (NUM_CHUNKS'(1) << pointer_q));

  always_comb begin
    logic [3:0] low;
    for (int g = 0; g < 64; g++) begin
      low = lowest_of_eight(free_after[g*8 +: 8]);
      group_found[g] = low[3];
      group_index[g] = low[2:0];
    end
    for (int b = 0; b < 8; b++) begin
      low = lowest_of_eight(group_found[b*8 +: 8]);
      block_found[b] = low[3];
      block_index[b] = {low[2:0], group_index[b*8 + int'(low[2:0])]};
    end
    low = lowest_of_eight(block_found);
    next_found = low[3];
    next_free = {low[2:0], block_index[low[2:0]]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (alloc_take && next_found) begin
      pointer_q <= next_free;
    end else if (free_take && !any_room) begin
      pointer_q <= issue_chunk_q;
    end
  end

  // ANSWER STAGE
  logic               answer;
  logic               answer_valid_q;
  logic [1:0]         answer_part_q;
  logic [1:0]         answer_kind_q;
  logic [3:0]         answer_tag_q;
  logic               answer_beat_q;
  logic [5:0]         answer_offset_q;
  logic               answer_high_q;
  logic [CHUNK_W:0]   answer_alloc_q;   // granted, chunk
  logic               answer_clk;
  logic [1:0]         kind;

  assign answer = is_lread || is_eread || is_alloc;

  always_comb begin
    if (is_lread) begin
      kind = SR_LREAD;
    end else if (is_eread) begin
      kind = SR_EREAD;
    end else begin
      kind = SR_ALLOC;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= answer;
    end
  end

  msc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      answer_part_q <= '0;
      answer_kind_q <= '0;
      answer_tag_q <= '0;
      answer_beat_q <= 1'b0;
      answer_offset_q <= '0;
      answer_high_q <= 1'b0;
      answer_alloc_q <= '0;
    end else begin
      answer_part_q <= issue_part_q;
      answer_kind_q <= kind;
      answer_tag_q <= issue_tag_q;
      answer_beat_q <= is_eread && issue_beat_q;
      answer_offset_q <= issue_offset_q;
      answer_high_q <= issue_chunk_q[8];
      answer_alloc_q <= granted ? {1'b1, pointer_q} : '0;
    end
  end

  // EXCEPTION MATCH
  chunk_t      read_chunk;
  logic [4:0]  match;
  logic [15:0] delta;
  logic [63:0] answer_data;

  assign read_chunk = chunk_t'(answer_high_q ? read_high : read_low);

  always_comb begin
    delta = '0;
    for (int e = 0; e < SPILL_EXC; e++) begin
      match[e] = 3'(e) < read_chunk.count && read_chunk.exc[e].offset == answer_offset_q;
      delta = delta | (read_chunk.exc[e].delta & {16{match[e]}});
    end
  end

  always_comb begin
    answer_data = '0;
    case (answer_kind_q)
      SR_LREAD: begin
        answer_data[16] = match != '0;
        answer_data[15:0] = delta;
      end
      SR_EREAD: begin
        answer_data = answer_beat_q ? read_chunk[127:64] : read_chunk[63:0];
      end
      default: begin
        answer_data[CHUNK_W:0] = answer_alloc_q;
      end
    endcase
  end

  // ANSWER REGISTER
  logic rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int k = 0; k < NUM_PARTS; k++) begin
        rsp_valid[k] <= answer_valid_q && answer_part_q == 2'(k);
      end
    end
  end

  msc_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (answer_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data.kind <= answer_kind_q;
      rsp_data.tag <= answer_tag_q;
      rsp_data.beat <= answer_beat_q;
      rsp_data.data <= answer_data;
    end
  end

  assign chunks_used = used_q;

endmodule
