// Request queue of one partition, placed in the north strip above it.
module msc_req_queue
  import msc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  // FROM THE INGRESS
  input  logic      in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ftl_req_t  in_data,             // op bit 2 and the partition field are known here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic      credit_return,       // one entry has left the output register

  // TO THE PARTITION
  output logic      req_valid,
  output part_req_t req_data,
  input  logic      req_credit,

  output logic      busy
);

  localparam int REQ_DATA_W = $bits(part_req_t);
  localparam int COUNT_W = $clog2(PART_QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  part_req_t             in_req;
  logic                  push;
  logic                  pop;
  logic                  send;
  logic [REQ_DATA_W-1:0] head;
  logic [COUNT_W-1:0]    count;
  logic                  queued;
  logic [CREDIT_W-1:0]   credit_q;
  logic                  can_send;

  // CONVERSION
  always_comb begin
    in_req.op = in_data.op[1:0];
    in_req.id = in_data.id;
    in_req.tag = in_data.lpn[42:16];
    in_req.slot = in_data.lpn[15:8];
    in_req.offset = in_data.lpn[5:0];
    in_req.len = in_data.len;
    in_req.ppa = in_data.ppa;
  end

  // PARTITION CREDITS
  assign can_send = credit_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(REQ_CREDITS);
    end else begin
      credit_q <= credit_q - CREDIT_W'(send) + CREDIT_W'(req_credit);
    end
  end

  // QUEUE
  // An arriving request goes straight to the output register when the queue is empty and a credit is held.
  assign queued = count != '0;
  assign send = can_send && (queued || in_valid);
  assign pop = can_send && queued;
  assign push = in_valid && !(can_send && !queued);

  msc_fifo #(
    .WIDTH (REQ_DATA_W),
    .DEPTH (PART_QUEUE_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (in_req),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  // OUTPUT REGISTER
  logic out_clk;

  msc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      req_data <= '0;
    end else if (queued) begin
      req_data <= part_req_t'(head);
    end else begin
      req_data <= in_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      req_valid <= send;
      credit_return <= req_valid;
    end
  end

  assign busy = queued || req_valid;

endmodule
