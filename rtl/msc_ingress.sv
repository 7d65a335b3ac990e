// North request ingress with the pin skid, request checks, queue credits and error responses.
module msc_ingress
  import msc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,            // CONTROL.ENABLE

  // NORTH PINS
  input  logic                 ftl_req_valid,
  input  logic [REQ_W-1:0]     ftl_req_data,
  output logic                 ready_q,           // gated by the reset at the pin

  // PARTITION QUEUES
  output logic [NUM_PARTS-1:0] queue_valid,
  output ftl_req_t             queue_data,
  input  logic [NUM_PARTS-1:0] queue_credit,

  // ERROR RESPONSES
  output logic                 err_valid,
  output rsp_t                 err_data,
  input  logic                 err_ready,

  output logic                 err_event,
  output logic                 busy
);

  localparam int CREDIT_W = $clog2(PART_QUEUE_DEPTH + 1);

  logic             accept;
  logic             move;
  logic [REQ_W-1:0] head_bits;
  logic [1:0]       held;
  logic [1:0]       held_next;
  ftl_req_t         head;
  logic             head_valid;

  // PIN SKID
  // The first entry is the pin register. The second takes a request that arrives while the first cannot move on.
  assign accept = ftl_req_valid && ready_q;

  msc_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (2)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accept),
    .push_data (ftl_req_data),
    .pop       (move),
    .head      (head_bits),
    .count     (held)
  );

  assign head = ftl_req_t'(head_bits);
  assign head_valid = held != 2'd0;

  // REQUEST CHECKS
  logic       op_bad;
  logic       range_bad;
  logic       is_error;
  logic [1:0] part;

  assign op_bad = head.op[2];
  assign range_bad = head.op == OP_UPDATE && {1'b0, head.lpn[5:0]} + {1'b0, head.len} > 7'd63;
  assign is_error = op_bad || range_bad;
  assign part = head.lpn[7:6];

  // QUEUE CREDITS
  logic [NUM_PARTS-1:0] has_credit;

  for (genvar k = 0; k < NUM_PARTS; k++) begin : g_credit
    logic [CREDIT_W-1:0] credit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= CREDIT_W'(PART_QUEUE_DEPTH);
      end else begin
        credit_q <= credit_q - CREDIT_W'(queue_valid[k]) + CREDIT_W'(queue_credit[k]);
      end
    end

    assign has_credit[k] = credit_q != '0;
    assign queue_valid[k] = head_valid && !is_error && part == 2'(k) && has_credit[k];
  end

  assign queue_data = head;

  // ERROR RESPONSES
  assign err_valid = head_valid && is_error && err_ready;
  assign err_event = err_valid;

  always_comb begin
    err_data = '0;
    err_data.id = head.id;
    if (op_bad) begin
      err_data.status = ST_ERR_OP;
      err_data.detail[2:0] = head.op;
    end else begin
      err_data.status = ST_ERR_RANGE;
      err_data.detail[5:0] = head.lpn[5:0];
      err_data.detail[11:6] = head.len;
    end
  end

  assign move = (|queue_valid) || err_valid;

  // READY
  // Ready stays high while the skid keeps a free entry for the next edge, so it falls one request after the head stops.
  assign held_next = held - 2'(move) + 2'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable && held_next != 2'd2;
    end
  end

  assign busy = head_valid;

endmodule
