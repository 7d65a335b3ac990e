// Ordered spill channel that carries the side queue reads and the engine requests.
module msc_spill_client
  import msc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LOOKUP READS
  input  logic                   lread_valid,
  input  logic [2:0]             lread_tag,
  input  logic [8:0]             lread_chunk,
  input  logic [5:0]             lread_offset,
  output logic                   lread_gnt,
  output logic                   lrsp_valid,
  output logic [2:0]             lrsp_tag,
  output logic                   lrsp_hit,
  output logic [15:0]            lrsp_delta,

  // ENGINES
  input  logic [NUM_ENGINES-1:0] eng_req,
  input  spill_req_t [NUM_ENGINES-1:0] eng_data,
  output logic [NUM_ENGINES-1:0] eng_gnt,
  input  logic [NUM_ENGINES-1:0] free_ok,
  output logic [NUM_ENGINES-1:0] eng_rsp_valid,
  output spill_rsp_t             eng_rsp_data,

  // CHANNEL
  output logic                   spill_req_valid,
  output spill_req_t             spill_req_data,
  input  logic                   spill_req_credit,
  input  logic                   spill_rsp_valid,
  input  spill_rsp_t             spill_rsp_data,

  output logic                   busy
);

  localparam int unsigned SOURCES = NUM_ENGINES + 1;    // source 0 is the side queue

  // REQUESTS
  // An engine's free waits for the lookups that read the slot before the engine wrote it.
  logic [SOURCES-1:0]              want;
  spill_req_t [SOURCES-1:0]        offer;

  assign want[0] = lread_valid;
  assign offer[0] = '{op: SP_LREAD, tag: {1'b0, lread_tag}, chunk: lread_chunk, offset: lread_offset, beat: 1'b0,
                      reserve: 1'b0, wdata: '0};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_offer
    assign want[e+1] = eng_req[e] && (eng_data[e].op != SP_FREE || free_ok[e]);
    assign offer[e+1] = eng_data[e];
  end

  // ROUND ROBIN
  // The source after the last winner has first claim.
  logic [SOURCES-1:0] turn_q;                            // one-hot
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] grant;
  logic [2:0]         credits_q;
  logic               send;
  spill_req_t         chosen;

  assign upper = want & ~(turn_q - 1'b1);
  assign grant = (upper != '0) ? (upper & (~upper + 1'b1)) : (want & (~want + 1'b1));
  assign send = (credits_q != '0) && (want != '0);

  always_comb begin
    chosen = '0;
    for (int k = 0; k < SOURCES; k++) begin
      chosen = chosen | (offer[k] & {$bits(spill_req_t){grant[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= SOURCES'(1);
      credits_q <= 3'(SPILL_CREDITS);
    end else begin
      if (send) begin
        turn_q <= {grant[SOURCES-2:0], grant[SOURCES-1]};
      end
      credits_q <= credits_q - 3'(send) + 3'(spill_req_credit);
    end
  end

  assign lread_gnt = send && grant[0];
  assign eng_gnt = send ? grant[SOURCES-1:1] : '0;

  // CHANNEL REGISTER
  logic       out_valid_q;
  logic       out_clk;
  spill_req_t out_q;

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

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else begin
      out_q <= chosen;
    end
  end

  assign spill_req_valid = out_valid_q;
  assign spill_req_data = out_q;

  // RESPONSES
  // Lookup answers go straight to their side queue entry, which is the register on this side. Engine answers are
  // registered here first.
  logic engine_answer;

  assign lrsp_valid = spill_rsp_valid && !spill_rsp_data.tag[3];
  assign lrsp_tag = spill_rsp_data.tag[2:0];
  assign lrsp_hit = spill_rsp_data.data[16];
  assign lrsp_delta = spill_rsp_data.data[15:0];
  assign engine_answer = spill_rsp_valid && spill_rsp_data.tag[3];

  logic       answer_clk;
  spill_rsp_t answer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_rsp_valid <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        eng_rsp_valid[e] <= engine_answer && (spill_rsp_data.tag[2:0] == 3'(e));
      end
    end
  end

  msc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (engine_answer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      answer_q <= '0;
    end else begin
      answer_q <= spill_rsp_data;
    end
  end

  assign eng_rsp_data = answer_q;

  assign busy = out_valid_q || (eng_rsp_valid != '0);

endmodule
