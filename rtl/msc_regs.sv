// Register port on clk_reg with control, status and event counters on clk_core.
module msc_regs
  import msc_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic                         clk_reg,
  input  logic                         reg_rst_n,
  input  logic                         core_reset_reg_n,  // core reset seen on clk_reg
  input  logic                         scan_en,

  // REGISTER PORT
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [7:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  reg_wdata,         // only CONTROL bits are writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         reg_ack_q,
  output logic [31:0]                  reg_rdata,

  // CORE
  output logic                         enable,
  input  part_events_t [NUM_PARTS-1:0] part_events,
  input  logic [NUM_PARTS-1:0]         part_busy,
  input  logic                         top_busy,
  input  logic                         err_event,
  input  logic [9:0]                   chunks_used
);

  localparam logic [31:0] BLOCK_ID = 32'h4D53_4302;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_CHUNKS_PEAK = 8'h0C;
  localparam logic [7:0] ADDR_LOOKUP_HITS = 8'h10;
  localparam logic [7:0] ADDR_LOOKUP_MISSES = 8'h14;
  localparam logic [7:0] ADDR_UPDATES_APPLIED = 8'h18;
  localparam logic [7:0] ADDR_UPDATES_NOFIT = 8'h1C;
  localparam logic [7:0] ADDR_SPILL_FULL = 8'h20;
  localparam logic [7:0] ADDR_ERRORS = 8'h24;
  localparam int COUNTERS = 6;

  logic        req_hold_q;
  logic        ack_core_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [1:0]  access_wdata_q;
  logic [31:0] read_data_q;

  // REGISTER PORT SIDE ON CLK_REG

  logic ack_rst_n;
  logic ack_seen;
  logic begin_access;
  logic end_access;
  logic drop_ack;

  // A core reset discards an acknowledge on its way, and the held request is then served again.
  assign ack_rst_n = reg_rst_n && core_reset_reg_n;

  msc_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (ack_rst_n),
    .async_in (ack_core_q),
    .sync_out (ack_seen)
  );

  assign begin_access = reg_req && !req_hold_q && !reg_ack_q && !ack_seen;
  assign end_access = req_hold_q && ack_seen;
  assign drop_ack = reg_ack_q && !reg_req && !ack_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      req_hold_q <= 1'b0;
    end else if (begin_access) begin
      req_hold_q <= 1'b1;
    end else if (end_access) begin
      req_hold_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!ack_rst_n) begin
      reg_ack_q <= 1'b0;
    end else if (end_access) begin
      reg_ack_q <= 1'b1;
    end else if (drop_ack) begin
      reg_ack_q <= 1'b0;
    end
  end

  // ACCESS REGISTERS
  // The core samples these while the request it sees is high, so the register-port reset clears them one edge after
  // it has dropped the request. Clearing them on the same edge could change them under a core that has just seen
  // the request.
  logic access_clk;
  logic access_clear;

  assign access_clear = !reg_rst_n && !req_hold_q;

  msc_clock_gate u_access_gate (
    .clk         (clk_reg),
    .enable      (begin_access || access_clear),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_clear) begin
      access_write_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
    end else begin
      access_write_q <= reg_write;
      access_addr_q <= reg_addr;
      access_wdata_q <= reg_wdata[1:0];
    end
  end

  // READ DATA
  logic rdata_clk;

  msc_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (end_access || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data_q;
    end
  end

  // CORE SIDE ON CLK_CORE

  logic req_seen;
  logic access;
  logic write_control;

  msc_sync u_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (req_hold_q),
    .sync_out (req_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ack_core_q <= 1'b0;
    end else begin
      ack_core_q <= req_seen;
    end
  end

  assign access = req_seen && !ack_core_q;
  assign write_control = access && access_write_q && access_addr_q == ADDR_CONTROL;

  // CONTROL
  logic enable_q;
  logic clear_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      enable_q <= 1'b1;
      clear_q <= 1'b0;
    end else begin
      if (write_control) begin
        enable_q <= access_wdata_q[0];
      end
      clear_q <= write_control && access_wdata_q[1];
    end
  end

  assign enable = enable_q;

  // STATUS AND EVENTS
  // Partition events and busy flags cross the long axis, so they are registered here first.
  part_events_t [NUM_PARTS-1:0] events_q;
  logic                         err_q;
  logic                         busy_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      events_q <= '0;
      err_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      events_q <= part_events;
      err_q <= err_event;
      busy_q <= (part_busy != '0) || top_busy;
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;

  always_comb begin
    increment = '0;
    for (int k = 0; k < NUM_PARTS; k++) begin
      increment[0] = increment[0] + 3'(events_q[k].lookup_hit);
      increment[1] = increment[1] + 3'(events_q[k].lookup_miss);
      increment[2] = increment[2] + 3'(events_q[k].update_applied);
      increment[3] = increment[3] + 3'(events_q[k].update_nofit);
      increment[4] = increment[4] + 3'(events_q[k].spill_full);
    end
    increment[5] = 3'(err_q);
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    msc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (increment[c] != '0 || clear_q || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || clear_q) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(increment[c]);
      end
    end

    assign counter_q[c] = count_q;
  end

  // HIGH-WATER MARK
  // The mark loads at every edge, with no enable, so that it needs no clock gate of its own.
  logic [9:0] chunks_peak_q;
  logic [9:0] chunks_peak_next;

  assign chunks_peak_next = chunks_used > chunks_peak_q ? chunks_used : chunks_peak_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear_q) begin
      chunks_peak_q <= '0;
    end else begin
      chunks_peak_q <= chunks_peak_next;
    end
  end

  // READ MUX
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (access_addr_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONTROL: read_value = {31'd0, enable_q};
      ADDR_STATUS: read_value = {6'd0, chunks_used, 15'd0, busy_q};
      ADDR_CHUNKS_PEAK: read_value = {22'd0, chunks_peak_q};
      ADDR_LOOKUP_HITS: read_value = counter_q[0];
      ADDR_LOOKUP_MISSES: read_value = counter_q[1];
      ADDR_UPDATES_APPLIED: read_value = counter_q[2];
      ADDR_UPDATES_NOFIT: read_value = counter_q[3];
      ADDR_SPILL_FULL: read_value = counter_q[4];
      ADDR_ERRORS: read_value = counter_q[5];
      default: read_value = '0;
    endcase
  end

  // The read data stays put while the acknowledge is high, because clk_reg samples it late.
  msc_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (access || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!core_rst_n) begin
      read_data_q <= '0;
    end else if (access_write_q) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_value;
    end
  end

endmodule
