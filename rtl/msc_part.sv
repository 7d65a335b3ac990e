// Codec partition: slot store, lookup pipeline, update engines and spill channel.
module msc_part
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // synchronous, registered once inside

  // REQUESTS FROM THE TOP QUEUE
  input  logic        req_valid,
  input  logic [$bits(part_req_t)-1:0] req_data,
  output logic        req_credit,        // one input buffer entry freed

  // NORTH RESPONSES
  output logic        rsp_valid,
  output logic [$bits(rsp_t)-1:0] rsp_data,
  input  logic        rsp_credit,

  // SOUTH TRANSLATIONS
  output logic        xlat_valid,
  output logic [$bits(xlat_t)-1:0] xlat_data,
  input  logic        xlat_credit,

  // SPILL CHANNEL
  output logic        spill_req_valid,
  output logic [$bits(spill_req_t)-1:0] spill_req_data,
  input  logic        spill_req_credit,
  input  logic        spill_rsp_valid,
  input  logic [$bits(spill_rsp_t)-1:0] spill_rsp_data,

  // STATUS
  output logic [$bits(part_events_t)-1:0] events,
  output logic        busy,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int unsigned PENDING_DEPTH = REQ_CREDITS - 1;
  localparam int unsigned PENDING_W = $clog2(PENDING_DEPTH + 1);
  localparam int unsigned SOURCES = NUM_ENGINES + 1;    // north source 0 is the lookup misses

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INPUT REGISTER (PI)
  logic      in_valid_q;
  logic      in_clk;
  part_req_t in_q;
  logic      in_hold;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= req_valid || in_hold;
    end
  end

  msc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (req_valid || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!rst_q) begin
      in_q <= '0;
    end else begin
      in_q <= part_req_t'(req_data);
    end
  end

  // INPUT STAGE
  // Requests that could not leave from the input register wait here in order. With the credits the top holds, the
  // register and this buffer never hold more than four, so the register has to hold a request only while the buffer
  // is full, and no new request arrives then.
  logic [PENDING_W-1:0]               pending_count;
  part_req_t                          pending_head;
  logic                               pending_held;
  logic                               head_valid;
  part_req_t                          head;
  logic                               head_lookup;
  logic                               head_go;
  logic                               look_ready;
  logic                               look_gnt;
  logic                               look_req;
  logic                               updq_ready;
  logic                               in_taken;
  logic                               in_moves;

  assign pending_held = pending_count != '0;
  assign head = pending_held ? pending_head : in_q;
  assign head_valid = pending_held || in_valid_q;
  assign head_lookup = head.op == POP_LOOKUP;

  assign look_req = head_valid && head_lookup && look_ready;
  assign head_go = look_gnt || (head_valid && !head_lookup && updq_ready);

  assign in_taken = head_go && !pending_held;
  assign in_moves = in_valid_q && !in_taken && (pending_count != PENDING_W'(PENDING_DEPTH) || head_go);
  assign in_hold = in_valid_q && !in_taken && !in_moves;

  msc_fifo #(
    .WIDTH ($bits(part_req_t)),
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .push      (in_moves),
    .push_data (in_q),
    .pop       (head_go && pending_held),
    .head      (pending_head),
    .count     (pending_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= head_go;
    end
  end

  // SLOT PORT
  logic [NUM_ENGINES-1:0]       slot_req;
  logic [NUM_ENGINES-1:0]       slot_write;
  logic [NUM_ENGINES-1:0][7:0]  slot_addr;
  slot_t [NUM_ENGINES-1:0]      slot_wdata;
  logic [NUM_ENGINES-1:0]       slot_wvalid;
  logic [NUM_ENGINES-1:0]       slot_gnt;
  logic [NUM_ENGINES-1:0]       slot_rvalid;
  slot_t                        slot_rdata;
  logic                         slot_rdata_valid;

  msc_slot_port u_slot (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .look_req    (look_req),
    .look_addr   (head.slot),
    .look_gnt    (look_gnt),
    .eng_req     (slot_req),
    .eng_write   (slot_write),
    .eng_addr    (slot_addr),
    .eng_wdata   (slot_wdata),
    .eng_wvalid  (slot_wvalid),
    .eng_gnt     (slot_gnt),
    .eng_rvalid  (slot_rvalid),
    .rdata       (slot_rdata),
    .rdata_valid (slot_rdata_valid)
  );

  // LOOKUP PIPELINE
  logic                   miss_valid;
  rsp_t                   miss_data;
  logic                   miss_ready;
  logic                   lread_valid;
  logic [2:0]             lread_tag;
  logic [8:0]             lread_chunk;
  logic [5:0]             lread_offset;
  logic                   lread_gnt;
  logic                   lrsp_valid;
  logic [2:0]             lrsp_tag;
  logic                   lrsp_hit;
  logic [15:0]            lrsp_delta;
  logic [NUM_ENGINES-1:0] free_ok;
  logic                   evt_hit;
  logic                   evt_miss;
  logic                   lookup_busy;
  xlat_t                  xlat;

  msc_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .look_ready       (look_ready),
    .look_go          (look_gnt),
    .look_id          (head.id),
    .look_tag         (head.tag),
    .look_offset      (head.offset),
    .slot_rdata       (slot_rdata),
    .slot_rdata_valid (slot_rdata_valid),
    .xlat_valid       (xlat_valid),
    .xlat_data        (xlat),
    .xlat_credit      (xlat_credit),
    .miss_valid       (miss_valid),
    .miss_data        (miss_data),
    .miss_ready       (miss_ready),
    .lread_valid      (lread_valid),
    .lread_tag        (lread_tag),
    .lread_chunk      (lread_chunk),
    .lread_offset     (lread_offset),
    .lread_gnt        (lread_gnt),
    .lrsp_valid       (lrsp_valid),
    .lrsp_tag         (lrsp_tag),
    .lrsp_hit         (lrsp_hit),
    .lrsp_delta       (lrsp_delta),
    .eng_wrote        (slot_gnt & slot_write),
    .free_ok          (free_ok),
    .evt_hit          (evt_hit),
    .evt_miss         (evt_miss),
    .busy             (lookup_busy)
  );

  assign xlat_data = xlat;

  // UPDATE QUEUE
  logic [NUM_ENGINES-1:0]      disp_valid;
  logic [NUM_ENGINES-1:0]      disp_ready;
  part_req_t                   disp_data;
  logic [NUM_ENGINES-1:0]      hold_valid;
  logic [NUM_ENGINES-1:0][7:0] hold_slot;
  logic                        updq_busy;

  msc_update_queue u_updq (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (head_valid && !head_lookup),
    .in_data    (head),
    .in_ready   (updq_ready),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .hold_valid (hold_valid),
    .hold_slot  (hold_slot),
    .busy       (updq_busy)
  );

  // ENGINES
  logic [NUM_ENGINES-1:0]  eng_spill_req;
  spill_req_t [NUM_ENGINES-1:0] eng_spill_data;
  logic [NUM_ENGINES-1:0]  eng_spill_gnt;
  logic [NUM_ENGINES-1:0]  eng_spill_rsp_valid;
  spill_rsp_t              eng_spill_rsp_data;
  logic [NUM_ENGINES-1:0]  eng_rsp_valid;
  logic [NUM_ENGINES-1:0]  eng_rsp_ready;
  rsp_t [NUM_ENGINES-1:0]  eng_rsp_data;
  logic [NUM_ENGINES-1:0]  eng_applied;
  logic [NUM_ENGINES-1:0]  eng_nofit;
  logic [NUM_ENGINES-1:0]  eng_spill_full;

  // Engines keep PART at zero: the top writes the partition field of each chunk from the channel it came on.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    msc_engine #(
      .PART  (2'd0),
      .INDEX (e)
    ) u_engine (
      .clk              (clk),
      .rst_n            (rst_q),
      .scan_en          (scan_en),
      .disp_valid       (disp_valid[e]),
      .disp_ready       (disp_ready[e]),
      .disp_data        (disp_data),
      .hold_valid       (hold_valid[e]),
      .hold_slot        (hold_slot[e]),
      .slot_req         (slot_req[e]),
      .slot_write       (slot_write[e]),
      .slot_addr        (slot_addr[e]),
      .slot_wdata       (slot_wdata[e]),
      .slot_wvalid      (slot_wvalid[e]),
      .slot_gnt         (slot_gnt[e]),
      .slot_rvalid      (slot_rvalid[e]),
      .slot_rdata       (slot_rdata),
      .slot_rdata_valid (slot_rdata_valid),
      .spill_req        (eng_spill_req[e]),
      .spill_req_data   (eng_spill_data[e]),
      .spill_gnt        (eng_spill_gnt[e]),
      .spill_rsp_valid  (eng_spill_rsp_valid[e]),
      .spill_rsp_data   (eng_spill_rsp_data),
      .rsp_valid        (eng_rsp_valid[e]),
      .rsp_ready        (eng_rsp_ready[e]),
      .rsp_data         (eng_rsp_data[e]),
      .evt_applied      (eng_applied[e]),
      .evt_nofit        (eng_nofit[e]),
      .evt_spill_full   (eng_spill_full[e])
    );
  end

  // SPILL CHANNEL
  logic spill_busy;
  spill_req_t spill_req;

  msc_spill_client u_spillc (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .lread_valid      (lread_valid),
    .lread_tag        (lread_tag),
    .lread_chunk      (lread_chunk),
    .lread_offset     (lread_offset),
    .lread_gnt        (lread_gnt),
    .lrsp_valid       (lrsp_valid),
    .lrsp_tag         (lrsp_tag),
    .lrsp_hit         (lrsp_hit),
    .lrsp_delta       (lrsp_delta),
    .eng_req          (eng_spill_req),
    .eng_data         (eng_spill_data),
    .eng_gnt          (eng_spill_gnt),
    .free_ok          (free_ok),
    .eng_rsp_valid    (eng_spill_rsp_valid),
    .eng_rsp_data     (eng_spill_rsp_data),
    .spill_req_valid  (spill_req_valid),
    .spill_req_data   (spill_req),
    .spill_req_credit (spill_req_credit),
    .spill_rsp_valid  (spill_rsp_valid),
    .spill_rsp_data   (spill_rsp_t'(spill_rsp_data)),
    .busy             (spill_busy)
  );

  assign spill_req_data = spill_req;

  // NORTH MERGE
  logic [SOURCES-1:0] north_want;
  rsp_t [SOURCES-1:0] north_offer;
  logic [SOURCES-1:0] north_turn_q;                      // one-hot, first claim
  logic [SOURCES-1:0] north_upper;
  logic [SOURCES-1:0] north_grant;
  logic [2:0]         north_credits_q;
  logic               north_send;
  rsp_t               north_chosen;

  assign north_want = {eng_rsp_valid, miss_valid};
  assign north_offer = {eng_rsp_data, miss_data};

  assign north_upper = north_want & ~(north_turn_q - 1'b1);
  assign north_grant = (north_upper != '0) ? (north_upper & (~north_upper + 1'b1))
                                           : (north_want & (~north_want + 1'b1));
  assign north_send = (north_credits_q != '0) && (north_want != '0);
  assign miss_ready = north_send && north_grant[0];
  assign eng_rsp_ready = north_send ? north_grant[SOURCES-1:1] : '0;

  always_comb begin
    north_chosen = '0;
    for (int k = 0; k < SOURCES; k++) begin
      north_chosen = north_chosen | (north_offer[k] & {$bits(rsp_t){north_grant[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      north_turn_q <= SOURCES'(1);
      north_credits_q <= 3'(RSP_CREDITS);
      rsp_valid <= 1'b0;
    end else begin
      if (north_send) begin
        north_turn_q <= {north_grant[SOURCES-2:0], north_grant[SOURCES-1]};
      end
      north_credits_q <= north_credits_q - 3'(north_send) + 3'(rsp_credit);
      rsp_valid <= north_send;
    end
  end

  logic north_clk;
  rsp_t north_q;

  msc_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_send || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge north_clk) begin
    if (!rst_q) begin
      north_q <= '0;
    end else begin
      north_q <= north_chosen;
    end
  end

  assign rsp_data = north_q;

  // EVENTS
  // Engine events wait in a flag until their turn, so two engines finishing on one edge are both counted.
  logic [NUM_ENGINES-1:0] applied_wait_q;
  logic [NUM_ENGINES-1:0] nofit_wait_q;
  logic [NUM_ENGINES-1:0] full_wait_q;
  logic [NUM_ENGINES-1:0] applied_all;
  logic [NUM_ENGINES-1:0] nofit_all;
  logic [NUM_ENGINES-1:0] full_all;
  logic [NUM_ENGINES-1:0] applied_emit;
  logic [NUM_ENGINES-1:0] nofit_emit;
  logic [NUM_ENGINES-1:0] full_emit;
  part_events_t           events_q;

  assign applied_all = applied_wait_q | eng_applied;
  assign nofit_all = nofit_wait_q | eng_nofit;
  assign full_all = full_wait_q | eng_spill_full;

  assign applied_emit = applied_all & ~(applied_all - 1'b1);
  assign nofit_emit = nofit_all & ~(nofit_all - 1'b1);
  assign full_emit = full_all & ~(full_all - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      applied_wait_q <= '0;
      nofit_wait_q <= '0;
      full_wait_q <= '0;
      events_q <= '0;
    end else begin
      applied_wait_q <= applied_all & ~applied_emit;
      nofit_wait_q <= nofit_all & ~nofit_emit;
      full_wait_q <= full_all & ~full_emit;
      events_q <= '{lookup_hit:     evt_hit,
                    lookup_miss:    evt_miss,
                    update_applied: |applied_all,
                    update_nofit:   |nofit_all,
                    spill_full:     |full_all};
    end
  end

  assign events = events_q;

  // BUSY
  // A request counts from the edge that brings it in, since the flag itself
  // takes one more edge and the top's queue stops counting it at that edge.
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= req_valid || in_valid_q || pending_held || lookup_busy || updq_busy || (hold_valid != '0)
             || spill_busy || rsp_valid || (applied_wait_q != '0) || (nofit_wait_q != '0) || (full_wait_q != '0);
    end
  end

  assign busy = busy_q;

  // SCAN
  // The chains are stitched in the layout, which drives these.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
