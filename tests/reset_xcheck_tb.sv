// Four-state reset test of msc_top, which fails when a control output or a state register is unknown after reset.
`timescale 1ns/1ps

// NETLIST_PART runs the partitions from their netlist inside the RTL top, NETLIST_TOP runs the top's netlist as well.
// A netlist keeps none of the registers that the state checks name, so there only ports are checked.
`ifdef NETLIST_TOP
`define NETLIST_PART
`endif

module reset_xcheck_tb;
  import msc_pkg::*;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 3.37;      // keeps clk_reg edges off clk_core edges
  localparam real RESET_NS = 40.0;       // minimum pin low time
  localparam real DRIVE_DELAY = 0.1;     // inputs change this long after the rising edge
  localparam int RUN_CYCLES = 600;       // clk_core cycles after the pins rise
  localparam int MESSAGE_LIMIT = 20;
`ifdef NETLIST_PART
  localparam bit NETLIST = 1'b1;
`else
  localparam bit NETLIST = 1'b0;
`endif

  // PINS
  // Every register and memory starts unknown. The inputs are known from time zero.
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        ftl_req_valid = 1'b0;
  logic        ftl_req_ready;
  logic [95:0] ftl_req_data = '0;
  logic        ftl_rsp_valid;
  logic        ftl_rsp_ready = 1'b1;
  logic [47:0] ftl_rsp_data;
  logic        fbe_valid;
  logic        fbe_ready = 1'b1;
  logic [47:0] fbe_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  msc_top dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // FAILURES
  int errors = 0;
  longint core_cycle = 0;

  // Each distinct message is reported once, at its first cycle.
  bit reported [string];

  function automatic void fail(string text);
    errors++;
    if (!reported.exists(text) && reported.size() < MESSAGE_LIMIT) begin
      reported[text] = 1'b1;
      $error("core cycle %0d: %s", core_cycle, text);
    end
  endfunction

  // PHASES
  bit pins_fell = 1'b0;                  // both reset pins have gone low
  bit pins_rose = 1'b0;                  // and have been released

  // OUTPUT CHECKS
  // Outputs are sampled on the falling edge, half a cycle before the rising edge that takes them, because every input
  // changes just after a rising edge.
  always @(negedge clk_core) begin
    if (pins_fell) begin
      if ($isunknown({ftl_req_ready, ftl_rsp_valid, fbe_valid})) begin
        fail($sformatf("core control output unknown: ftl_req_ready %b ftl_rsp_valid %b fbe_valid %b",
                       ftl_req_ready, ftl_rsp_valid, fbe_valid));
      end
      if (ftl_rsp_valid === 1'b1 && $isunknown(ftl_rsp_data)) begin
        fail($sformatf("ftl_rsp_data unknown while valid: %h", ftl_rsp_data));
      end
      if (fbe_valid === 1'b1 && $isunknown(fbe_data)) begin
        fail($sformatf("fbe_data unknown while valid: %h", fbe_data));
      end
      // In a netlist the chains end on ordinary flops, which the synchronous reset clears only after the pins rise.
      if ($isunknown(scan_out) && (pins_rose || !NETLIST)) begin
        fail("scan_out unknown");
      end
      if (!rst_core_n && {ftl_req_ready, ftl_rsp_valid, fbe_valid} !== 3'b000) begin
        fail("a core handshake output is high while rst_core_n is low");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (pins_fell) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata unknown while reg_ack is high: %h", reg_rdata));
      end
      if ((!rst_core_n || !rst_reg_n) && reg_ack !== 1'b0) begin
        fail("reg_ack is high while a reset pin is low");
      end
    end
  end

  // STATE CHECKS
  // A short list of valid, credit and state registers, and the slot-valid and spill bitmaps. Every one of them is
  // cleared by the synchronous reset while the pins are low, so none may be unknown once the pins have risen.
  function automatic void check_part_ports(string name, logic [9:0] ports);
    if ($isunknown(ports)) fail($sformatf("%s: valid, credit, event or busy port unknown: %b", name, ports));
  endfunction

`ifndef NETLIST_PART
  function automatic void check_part(string name, logic rst_q, logic [255:0] slot_valid, logic [2:0] north_credits,
                                     logic [1:0] engine_idle, logic [1:0] engine_hold, logic [7:0] engine_states,
                                     logic [10:0] ports);
    if ($isunknown(rst_q)) fail({name, ": registered reset unknown"});
    if ($isunknown(slot_valid)) fail({name, ": slot-valid flops unknown"});
    if ($isunknown(north_credits)) fail({name, ": north response credits unknown"});
    if ($isunknown({engine_idle, engine_hold})) fail({name, ": engine dispatch or hold flags unknown"});
    if ($isunknown(engine_states)) fail({name, ": engine state unknown"});
    if ($isunknown(ports)) fail($sformatf("%s: valid, credit, event or busy port unknown: %b", name, ports));
  endfunction
`endif

  always @(negedge clk_core) begin
    if (pins_rose) begin
`ifndef NETLIST_TOP
      if ($isunknown({dut.core_rst_n, dut.reg_rst_n, dut.core_reset_reg_n})) fail("internal reset unknown");

      // top, core side
      if ($isunknown({dut.u_ingress.g_credit[0].credit_q, dut.u_ingress.g_credit[1].credit_q,
                      dut.u_ingress.g_credit[2].credit_q, dut.u_ingress.g_credit[3].credit_q})) begin
        fail("ingress queue credits unknown");
      end
      if ($isunknown({dut.u_ingress.ready_q, dut.u_ingress.queue_valid, dut.u_ingress.err_valid,
                      dut.u_ingress.busy})) begin
        fail("ingress valid or ready unknown");
      end
      if ($isunknown({dut.u_reqq[0].credit_q, dut.u_reqq[1].credit_q, dut.u_reqq[2].credit_q,
                      dut.u_reqq[3].credit_q})) begin
        fail("partition queue credits unknown");
      end
      if ($isunknown({dut.part_req_valid, dut.queue_credit, dut.queue_busy})) begin
        fail("partition queue valid, credit or busy unknown");
      end
      if ($isunknown({dut.u_rspm.out_valid_q, dut.u_rspm.skid_valid, dut.u_rspm.part_credit, dut.u_rspm.busy})) begin
        fail("response merge valid, credit or busy unknown");
      end
      if ($isunknown({dut.u_xlatm.out_valid_q, dut.u_xlatm.skid_valid, dut.u_xlatm.part_credit,
                      dut.u_xlatm.busy})) begin
        fail("translation merge valid, credit or busy unknown");
      end
      if ($isunknown(dut.u_spill.taken_q)) fail("spill free bitmap unknown");
      if ($isunknown({dut.u_spill.req_credit, dut.u_spill.rsp_valid, dut.u_spill.chunks_used})) begin
        fail("spill area credit, answer or chunk count unknown");
      end
      if ($isunknown({dut.u_regs.enable_q, dut.u_regs.ack_core_q, dut.u_regs.busy_q})) begin
        fail("register block core-side control unknown");
      end
`endif

      // partitions
`ifdef NETLIST_PART
      check_part_ports("partition 0", {dut.u_part0.req_credit, dut.u_part0.rsp_valid, dut.u_part0.xlat_valid,
                                       dut.u_part0.spill_req_valid, dut.u_part0.events, dut.u_part0.busy});
      check_part_ports("partition 1", {dut.u_part1.req_credit, dut.u_part1.rsp_valid, dut.u_part1.xlat_valid,
                                       dut.u_part1.spill_req_valid, dut.u_part1.events, dut.u_part1.busy});
      check_part_ports("partition 2", {dut.u_part2.req_credit, dut.u_part2.rsp_valid, dut.u_part2.xlat_valid,
                                       dut.u_part2.spill_req_valid, dut.u_part2.events, dut.u_part2.busy});
      check_part_ports("partition 3", {dut.u_part3.req_credit, dut.u_part3.rsp_valid, dut.u_part3.xlat_valid,
                                       dut.u_part3.spill_req_valid, dut.u_part3.events, dut.u_part3.busy});
`else
      check_part("partition 0", dut.u_part0.rst_q, dut.u_part0.u_slot.valid_q, dut.u_part0.north_credits_q,
                 dut.u_part0.disp_ready, dut.u_part0.hold_valid,
                 {dut.u_part0.g_engine[1].u_engine.state, dut.u_part0.g_engine[0].u_engine.state},
                 {dut.u_part0.req_credit, dut.u_part0.rsp_valid, dut.u_part0.xlat_valid,
                  dut.u_part0.spill_req_valid, dut.u_part0.events, dut.u_part0.busy, dut.u_part0.u_lookup.busy});
      check_part("partition 1", dut.u_part1.rst_q, dut.u_part1.u_slot.valid_q, dut.u_part1.north_credits_q,
                 dut.u_part1.disp_ready, dut.u_part1.hold_valid,
                 {dut.u_part1.g_engine[1].u_engine.state, dut.u_part1.g_engine[0].u_engine.state},
                 {dut.u_part1.req_credit, dut.u_part1.rsp_valid, dut.u_part1.xlat_valid,
                  dut.u_part1.spill_req_valid, dut.u_part1.events, dut.u_part1.busy, dut.u_part1.u_lookup.busy});
      check_part("partition 2", dut.u_part2.rst_q, dut.u_part2.u_slot.valid_q, dut.u_part2.north_credits_q,
                 dut.u_part2.disp_ready, dut.u_part2.hold_valid,
                 {dut.u_part2.g_engine[1].u_engine.state, dut.u_part2.g_engine[0].u_engine.state},
                 {dut.u_part2.req_credit, dut.u_part2.rsp_valid, dut.u_part2.xlat_valid,
                  dut.u_part2.spill_req_valid, dut.u_part2.events, dut.u_part2.busy, dut.u_part2.u_lookup.busy});
      check_part("partition 3", dut.u_part3.rst_q, dut.u_part3.u_slot.valid_q, dut.u_part3.north_credits_q,
                 dut.u_part3.disp_ready, dut.u_part3.hold_valid,
                 {dut.u_part3.g_engine[1].u_engine.state, dut.u_part3.g_engine[0].u_engine.state},
                 {dut.u_part3.req_credit, dut.u_part3.rsp_valid, dut.u_part3.xlat_valid,
                  dut.u_part3.spill_req_valid, dut.u_part3.events, dut.u_part3.busy, dut.u_part3.u_lookup.busy});
`endif
    end
  end

`ifndef NETLIST_TOP
  always @(negedge clk_reg) begin
    if (pins_rose && $isunknown({dut.u_regs.req_hold_q, dut.u_regs.reg_ack_q})) begin
      fail("register port request or acknowledge flop unknown");
    end
  end
`endif

  // RESULT MONITORS
  typedef struct {
    bit        south;
    bit [3:0]  status;
    bit [31:0] value;                    // detail, or the PPA of a translation
    bit        check_value;
  } expect_t;

  expect_t expected [int];
  int      answers = 0;

  always @(negedge clk_core) begin
    if (pins_rose && ftl_rsp_valid === 1'b1 && ftl_rsp_ready) begin
      rsp_t rsp;
      rsp = rsp_t'(ftl_rsp_data);
      answers++;
      if (!expected.exists(int'(rsp.id))) begin
        fail($sformatf("north response with unknown id %0d", rsp.id));
      end else begin
        expect_t want;
        want = expected[int'(rsp.id)];
        if (want.south || rsp.status != want.status || (want.check_value && rsp.detail != want.value)) begin
          fail($sformatf("id %0d: north status %0d detail %h", rsp.id, rsp.status, rsp.detail));
        end
        expected.delete(int'(rsp.id));
      end
    end
    if (pins_rose && fbe_valid === 1'b1 && fbe_ready) begin
      xlat_t xlat;
      xlat = xlat_t'(fbe_data);
      answers++;
      if (!expected.exists(int'(xlat.id))) begin
        fail($sformatf("translation with unknown id %0d", xlat.id));
      end else begin
        expect_t want;
        want = expected[int'(xlat.id)];
        if (!want.south || xlat.ppa != want.value) begin
          fail($sformatf("id %0d: translation %h", xlat.id, xlat.ppa));
        end
        expected.delete(int'(xlat.id));
      end
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // DRIVERS
  task automatic core_step();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_answers(int cycles);
    for (int i = 0; i < cycles && expected.size() > 0; i++) core_step();
    if (expected.size() > 0) fail($sformatf("%0d requests unanswered", expected.size()));
  endtask

  // The request is taken on the first rising edge that sees ready high.
  task automatic request(logic [2:0] op, logic [11:0] id, logic [26:0] tag, logic [7:0] slot, logic [1:0] part,
                         logic [5:0] offset, logic [5:0] len, logic [31:0] ppa, expect_t want);
    ftl_req_t req;
    int waited = 0;
    req.op = op;
    req.id = id;
    req.lpn = {tag, slot, part, offset};
    req.len = len;
    req.ppa = ppa;
    expected[int'(id)] = want;
    ftl_req_valid = 1'b1;
    ftl_req_data = req;
    @(negedge clk_core);
    while (ftl_req_ready !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited == 200) fail($sformatf("request %0d not taken", id));
    core_step();
    ftl_req_valid = 1'b0;
    ftl_req_data = '0;
  endtask

  function automatic expect_t north(status_e status, logic [31:0] detail, bit check_value = 1'b1);
    expect_t e;
    e.south = 1'b0;
    e.status = status;
    e.value = detail;
    e.check_value = check_value;
    return e;
  endfunction

  function automatic expect_t south(logic [31:0] ppa);
    expect_t e;
    e.south = 1'b1;
    e.status = '0;
    e.value = ppa;
    e.check_value = 1'b1;
    return e;
  endfunction

  // Four-phase read; the data is taken while reg_ack is high.
  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int waited = 0;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_addr = addr;
    reg_write = 1'b0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      waited++;
    end
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      waited++;
    end
    if (waited == 100) fail($sformatf("register read of %h not acknowledged", addr));
  endtask

  // MAIN
  logic [31:0] id_value;
  logic [31:0] hits_value;
  bit          id_read = 1'b0;

  initial begin
    // Run from the unknown state for a while, as after power-up, then pull both pins low together.
    repeat (10) core_step();

    // A run that does not start from unknown values proves nothing.
`ifdef NETLIST_PART
    if (!$isunknown({ftl_req_ready, ftl_rsp_valid, fbe_valid, dut.u_part0.xlat_valid, dut.u_part3.rsp_valid})) begin
      fail("outputs are known before reset: the simulator is not starting the flops unknown");
    end
`else
    if (!$isunknown({dut.u_ingress.ready_q, dut.u_part0.u_slot.valid_q, dut.u_spill.taken_q})) begin
      fail("registers are known before reset: the simulator is not starting them unknown");
    end
`endif

    #0.3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    pins_fell = 1'b1;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    pins_rose = 1'b1;
    $display("pins low from %0.3f ns to %0.3f ns", $realtime - RESET_NS, $realtime);

    fork
      begin
        repeat (5) core_step();
        request(3'd2, 12'd1, 27'h123, 8'd3, 2'd0, 6'd0, 6'd0, 32'h1000, north(ST_OK, 32'h0));
        request(3'd2, 12'd2, 27'h55, 8'd7, 2'd2, 6'd0, 6'd0, 32'h8000, north(ST_OK, 32'h0));
        wait_answers(100);
        request(3'd0, 12'd3, 27'h123, 8'd3, 2'd0, 6'd5, 6'd0, 32'h0, south(32'h1005));
        request(3'd0, 12'd4, 27'h55, 8'd7, 2'd2, 6'd63, 6'd0, 32'h0, south(32'h803F));
        request(3'd0, 12'd5, 27'h1, 8'd9, 2'd1, 6'd0, 6'd0, 32'h0, north(ST_MISS, 32'h0));
        request(3'd1, 12'd6, 27'h123, 8'd3, 2'd0, 6'd10, 6'd1, 32'h5000, north(ST_OK, 32'h0, 1'b0));
        request(3'd5, 12'd7, 27'h0, 8'd0, 2'd3, 6'd0, 6'd0, 32'h0, north(ST_ERR_OP, 32'h5));
        wait_answers(400);
        request(3'd0, 12'd8, 27'h123, 8'd3, 2'd0, 6'd11, 6'd0, 32'h0, south(32'h5001));
        request(3'd3, 12'd9, 27'h55, 8'd7, 2'd2, 6'd0, 6'd0, 32'h0, north(ST_OK, {1'b1, 4'd0, 27'h55}));
        wait_answers(100);
        request(3'd0, 12'd10, 27'h55, 8'd7, 2'd2, 6'd1, 6'd0, 32'h0, north(ST_MISS, 32'h0));
        wait_answers(100);
      end
      begin
        reg_read(8'h00, id_value);
        id_read = 1'b1;
        if (id_value !== 32'h4D53_4302) fail($sformatf("ID register reads %h", id_value));
      end
    join

    while (core_cycle < longint'(RESET_NS / CORE_PERIOD) + 10 + RUN_CYCLES) core_step();
    reg_read(8'h10, hits_value);
    if (hits_value !== 32'd3) fail($sformatf("LOOKUP_HITS reads %h, expected 3", hits_value));

    if (answers != 10) fail($sformatf("%0d answers, expected 10", answers));
    $display("%0d answers, ID %h, LOOKUP_HITS %0d, %0d core cycles", answers, id_value, hits_value, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20_000.0);
    fail("watchdog: run not finished after 20 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
