--- tb/msc_model.sv
+++ tb/msc_model.sv
@@ -8,13 +8,14 @@
   localparam bit [7:0] REG_ID = 8'h00;
   localparam bit [7:0] REG_CONTROL = 8'h04;
   localparam bit [7:0] REG_STATUS = 8'h08;
+  localparam bit [7:0] REG_CHUNKS_PEAK = 8'h0C;
   localparam bit [7:0] REG_LOOKUP_HITS = 8'h10;
   localparam bit [7:0] REG_LOOKUP_MISSES = 8'h14;
   localparam bit [7:0] REG_UPDATES_APPLIED = 8'h18;
   localparam bit [7:0] REG_UPDATES_NOFIT = 8'h1C;
   localparam bit [7:0] REG_SPILL_FULL = 8'h20;
   localparam bit [7:0] REG_ERRORS = 8'h24;
-  localparam bit [31:0] ID_VALUE = 32'h4D534301;
+  localparam bit [31:0] ID_VALUE = 32'h4D534302;
 
   typedef enum int {
     EV_HIT = 0,
@@ -345,6 +346,12 @@
     int        window_used_max;
     int        window_changes_min;
     int        window_outstanding_max;
+    int        window_peak_low;
+    int        peak_low;                         // CHUNKS_PEAK bounds
+    int        peak_high;
+    bit        clear_open;                       // a CLEAR may act at any edge
+    int        clear_high;                       // highest usage since the open CLEAR could first act
+    longint    clear_done;                       // cycle by which the last CLEAR has acted
     longint    latency_last;                     // last lookup hit latency (edges)
     longint    latency_worst;
     int        latency_count;
@@ -358,6 +365,8 @@
     function new();
       for (int s = 0; s < NUM_SEGMENTS; s++)
         slots[s] = new();
+      clear_open = 0;
+      clear_done = 0;
       reset_core();
       errors = 0;
       cycle = 0;
@@ -406,6 +415,9 @@
         cleared_max[i] = 0;
       end
       chunks_used = 0;
+      peak_low = 0;
+      peak_high = 0;
+      clear_high = 0;
       outstanding_lookups = 0;
       outstanding_updates = 0;
       outstanding_errors = 0;
@@ -743,6 +755,9 @@
               if (int'(detail[14:6]) == old_chunk)
                 fail($sformatf("update %s of a slot owning chunk %0d got the same chunk back", r.describe(),
                                old_chunk));
+              // both chunks were in use at the slot write, besides every chunk of a settled slot
+              if (r.accepted > clear_done)
+                raise_peak_low(r.used_min + 2);
               commit(r.slot, result, int'(detail[14:6]));
             end
           end else begin
@@ -855,6 +870,12 @@
           if (high - 1 > outstanding[id].used_max)
             outstanding[id].used_max = high - 1;
         end
+      if (high > peak_high)
+        peak_high = high;
+      if (high > clear_high)
+        clear_high = high;
+      if (!clear_open && low > peak_low)
+        peak_low = low;
       if (low < window_used_min)
         window_used_min = low;
       if (high > window_used_max)
@@ -880,6 +901,31 @@
       window_used_max = used_high();
       window_changes_min = outstanding.num() - outstanding_lookups - outstanding_errors;
       window_outstanding_max = outstanding.num();
+      window_peak_low = peak_low;
+    endfunction
+
+    // CHUNKS_PEAK
+    function void raise_peak_low(int value);
+      if (!clear_open && value > peak_low)
+        peak_low = value;
+    endfunction
+
+    function int peak_limit();
+      return (peak_high < NUM_CHUNKS) ? peak_high : NUM_CHUNKS;
+    endfunction
+
+    // From the start of the CLEAR write up to its acknowledge the peak may be cleared at any edge
+    function void clear_begin();
+      clear_open = 1;
+      peak_low = 0;
+      clear_high = used_high();
+    endfunction
+
+    function void clear_end();
+      clear_open = 0;
+      peak_low = 0;
+      peak_high = clear_high;
+      clear_done = cycle;
     endfunction
 
     function int in_flight(count_snapshot_t s, event_e e);
@@ -932,6 +978,16 @@
             fail("STATUS.BUSY read 0 with a change in flight throughout the access");
           if (busy_rule == 2 && data[0])
             fail("STATUS.BUSY read 1 with nothing in flight");
+          raise_peak_low(used);
+        end
+        REG_CHUNKS_PEAK: begin
+          int peak;
+          peak = int'(data[9:0]);
+          if (data[31:10] != '0)
+            fail($sformatf("CHUNKS_PEAK read %08h, bits 31:10 must read 0", data));
+          if (peak < window_peak_low || peak > peak_limit())
+            fail($sformatf("CHUNKS_PEAK %0d, expected %0d to %0d", peak, window_peak_low, peak_limit()));
+          raise_peak_low(peak);
         end
         REG_LOOKUP_HITS, REG_LOOKUP_MISSES, REG_UPDATES_APPLIED, REG_UPDATES_NOFIT, REG_SPILL_FULL, REG_ERRORS: begin
           event_e e;
--- tb/msc_tb.sv
+++ tb/msc_tb.sv
@@ -14,6 +14,8 @@
   localparam int HANG_CYCLES = 20000;
   localparam int SOUTH_BACKLOG = 18;             // lookups in flight that put one at the south merge, with margin
   localparam int SOUTH_TURN = 3;                 // translations of other partitions ahead of a waiting one
+  localparam real PHASE_LOW_NS = 0.6;            // clk_reg edges this far after a core edge, see aligned_reg_edge
+  localparam real PHASE_HIGH_NS = 1.15;
 
   // PINS
   logic        clk_core = 0;
@@ -70,11 +72,13 @@
   real    period_ns = 1.176;
   real    sweep_step_ns = 2.5;
   real    timeout_us = 400.0;
+  string  peak_case = "tests/cases/chunks_peak.hex";
 
   msc_scoreboard sb;
 
   // CORE SIDE STATE
   longint core_cycle = 0;
+  real    core_rise_ns = 0.0;                    // time of the last rising edge
   bit     core_checks = 0;                       // rst_core_n has been low
   bit     reg_checks = 0;                        // both pins have been low
   int     core_edges = 1000;                     // rising edges since rst_core_n rose
@@ -163,6 +167,7 @@
     int              serial;
     bit              repeated;
     bit              check;
+    real             not_before;                 // raised at no clk_reg edge before this time
     count_snapshot_t start;
   } reg_cmd_t;
 
@@ -177,6 +182,9 @@
   bit [31:0]   control_value = 32'h1;
   bit          control_known = 0;
   longint      reg_cycle = 0;
+  real         reg_rise_ns = 0.0;
+  real         host_raise_ns = 0.0;              // clk_reg edge after which the access went up
+  real         host_edge [int];
   int          reg_edges = 1000;                 // clk_reg rising edges since the later reset pin rose
   bit          reg_prev_req = 0;
   bit          reg_prev_ack = 0;
@@ -221,6 +229,7 @@
       core_sample();
       core_sampled = 1;
       #(LEAD);
+      core_rise_ns = $realtime;
       clk_core = 1;
       core_sampled = 0;
       #(LEAD);
@@ -237,6 +246,7 @@
       reg_sample();
       reg_sampled = 1;
       #(LEAD);
+      reg_rise_ns = $realtime;
       clk_reg = 1;
       reg_sampled = 0;
       #(LEAD);
@@ -480,7 +490,8 @@
       host_total_cycles = reg_cycle - host_raised;
       host_state = HOST_IDLE;
     end
-    if (host_state == HOST_IDLE && host_queue.size() > 0 && rst_reg_n && reg_ack === 1'b0) begin
+    if (host_state == HOST_IDLE && host_queue.size() > 0 && rst_reg_n && reg_ack === 1'b0 &&
+        $realtime >= host_queue[0].not_before) begin
       host_cmd = host_queue.pop_front();
       if (!host_cmd.repeated)
         host_cmd.start = sb.snapshot();
@@ -489,7 +500,10 @@
       sb.window_open();
       if (host_cmd.write && host_cmd.addr == REG_CONTROL)
         control_known = 0;
+      if (host_cmd.write && host_cmd.addr == REG_CONTROL && host_cmd.wdata[1] && !host_cmd.repeated)
+        sb.clear_begin();
       host_raised = reg_cycle;
+      host_raise_ns = $realtime + LEAD;
       host_state = HOST_REQ;
     end
   endfunction
@@ -501,8 +515,10 @@
       if (host_cmd.addr == REG_CONTROL) begin
         control_value = {31'b0, host_cmd.wdata[0]};
         control_known = 1;
-        if (host_cmd.wdata[1])
+        if (host_cmd.wdata[1]) begin
           sb.clear_counters(host_cmd.start, now);
+          sb.clear_end();
+        end
       end
     end else if (host_cmd.check) begin
       int busy_rule;
@@ -514,6 +530,7 @@
       sb.check_read(host_cmd.addr, data, host_cmd.start, now, control_value, control_known, busy_rule);
     end
     host_result[host_cmd.serial] = data;
+    host_edge[host_cmd.serial] = host_raise_ns;
     host_completed = host_cmd.serial;
   endfunction
 
@@ -729,8 +746,8 @@
     reg_access(0, addr, '0, data);
   endtask
 
-  // Queued without waiting, for accesses that wait out a reset
-  function automatic void reg_post(bit write, bit [7:0] addr, bit [31:0] wdata);
+  // Queued without waiting, for accesses that wait out a reset or go up at a chosen clk_reg edge
+  function automatic int reg_post(bit write, bit [7:0] addr, bit [31:0] wdata, real edge_ns = 0.0);
     reg_cmd_t cmd;
     host_serial++;
     cmd = '{default: '0};
@@ -739,14 +756,32 @@
     cmd.wdata = wdata;
     cmd.serial = host_serial;
     cmd.check = 1;
+    cmd.not_before = (edge_ns > 0.0) ? edge_ns - 1.0 : 0.0;
     host_queue.push_back(cmd);
+    return host_serial;
   endfunction
 
+  task automatic reg_wait(int serial, output bit [31:0] data);
+    int waited;
+    waited = 0;
+    while (host_completed < serial) begin
+      @(posedge clk_reg);
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("posted register access %0d not acknowledged after 2000 clk_reg cycles", serial));
+        verdict();
+      end
+    end
+    data = host_result[serial];
+    host_result.delete(serial);
+  endtask
+
   // Every register against the model, exact when settled
   task automatic check_all_registers();
     reg_check(REG_ID);
     reg_check(REG_CONTROL);
     reg_check(REG_STATUS);
+    reg_check(REG_CHUNKS_PEAK);
     reg_check(REG_LOOKUP_HITS);
     reg_check(REG_LOOKUP_MISSES);
     reg_check(REG_UPDATES_APPLIED);
@@ -775,8 +810,9 @@
         #(5.0);
         if (source.size() < source_limit)
           send(3'd0, 9, 9, seg_tag[9], 0, '0);
-        reg_post(0, REG_ID, '0);
-        reg_post(0, REG_STATUS, '0);
+        void'(reg_post(0, REG_CHUNKS_PEAK, '0));
+        void'(reg_post(0, REG_ID, '0));
+        void'(reg_post(0, REG_STATUS, '0));
       end
     join
   endtask
@@ -1862,6 +1898,10 @@
       if (control[1])
         settle();
       wait_cycles(int'(w[183:176]));
+      if (control[2]) begin
+        case_register(i + 1, w);
+        continue;
+      end
       item = '{default: '0};
       item.data = {w[174:172], w[171:160], w[158:116], w[113:108], w[107:76]};
       item.has_expect = (w[75:72] != 4'hF);
@@ -1880,6 +1920,16 @@
     settle();
   endtask
 
+  // op 0 reads and 1 writes the register at the id field; the read data is checked under the mask
+  task automatic case_register(int line, case_word_t w);
+    bit [31:0] data;
+    reg_access(w[172], w[167:160], w[107:76], data);
+    if (!w[172] && (data & w[63:32]) != (w[31:0] & w[63:32]))
+      fail($sformatf("directed case line %0d: register %02h read %08h, expected %08h (mask %08h)", line, w[167:160],
+                     data, w[31:0], w[63:32]));
+    sb.checked++;
+  endtask
+
   task automatic run_cases();
     run_case_file("tests/cases/encoder.hex");
     run_case_file("tests/cases/operations.hex");
@@ -2076,12 +2126,288 @@
     check_all_registers();
   endtask
 
+  // CHUNKS_PEAK RUN
+  int replace_count = 0;
+  int replace_cycles = 0;                        // accept to answer of a lone replacing update
+  int peak_base = 0;                             // chunks in use around the timed updates
+
+  // Pages 20-21 or 10-11 of a two_writes segment move, so the result keeps four exceptions and takes a new chunk
+  task automatic replace_chunk(int segment);
+    int offset;
+    replace_count++;
+    offset = 20 - 10 * (replace_count % 2);
+    update(segment, offset, 1, sb.slots[segment].map[0] + 32'(offset + 600 + 7 * replace_count));
+  endtask
+
+  // Label of the first core edge after t, called just after a core edge
+  function automatic longint core_edge_after(real t);
+    return core_cycle + longint'($floor((t - core_rise_ns) / period_ns)) + 1;
+  endfunction
+
+  // An access raised at a clk_reg edge 0.6 to 1.15 ns after a core edge is sampled a fixed number of core edges
+  // after the first core edge that follows, whether it passes none or up to three clk_reg flops first. Across this
+  // band no core edge crosses the pin change 20 ps after the edge or any of the next three clk_reg edges.
+  function automatic real aligned_reg_edge(real t);
+    real edge_ns;
+    real phase;
+    edge_ns = reg_rise_ns + REG_PERIOD * $ceil((t - reg_rise_ns) / REG_PERIOD);
+    repeat (16) begin
+      phase = edge_ns - core_rise_ns - period_ns * $floor((edge_ns - core_rise_ns) / period_ns);
+      if (phase >= PHASE_LOW_NS && phase <= PHASE_HIGH_NS)
+        break;
+      edge_ns += REG_PERIOD;
+    end
+    return edge_ns;
+  endfunction
+
+  // A replacing update taken offset core edges after the reference edge of a register access, which is the first
+  // core edge after the aligned clk_reg edge that raises the access
+  task automatic timed_access(int segment, int offset, bit write, bit [7:0] addr, bit [31:0] wdata,
+                              output bit [31:0] data);
+    real edge_ns;
+    longint reference;
+    longint cycles;
+    int serial;
+    bit [11:0] id;
+    settle();
+    edge_ns = aligned_reg_edge($realtime + period_ns * real'(((offset < 0) ? -offset : 0) + 40));
+    reference = core_edge_after(edge_ns);
+    serial = reg_post(write, addr, wdata, edge_ns);
+    while (core_cycle < reference + offset - 1)
+      @(posedge clk_core);
+    replace_chunk(segment);
+    id = last_id;
+    reg_wait(serial, data);
+    drain();
+    if (host_edge[serial] < edge_ns - 0.001 || host_edge[serial] > edge_ns + 0.001)
+      fail($sformatf("timed register access went up at the clk_reg edge of %0.3f ns, not %0.3f ns", host_edge[serial],
+                     edge_ns));
+    if (accept_at[int'(id)] != reference + offset)
+      fail($sformatf("timed update taken %0d core edges after the reference edge, not %0d",
+                     accept_at[int'(id)] - reference, offset));
+    cycles = answer_at[int'(id)] - accept_at[int'(id)];
+    if (cycles != replace_cycles)
+      fail($sformatf("replacing update took %0d cycles, the first took %0d; the timed cases need a fixed length",
+                     cycles, replace_cycles));
+    host_edge.delete(serial);
+  endtask
+
+  function automatic bit both_chunks(bit [31:0] status);
+    return int'(status[25:16]) == peak_base + 1;
+  endfunction
+
+  // Offsets at which a STATUS read sees the old and the new chunk of a replacing update. The read is then sampled
+  // from one edge after the allocation (last) to the edge of the free (first).
+  task automatic find_hold(int segment, output int first, output int last);
+    bit [31:0] data;
+    bit found;
+    first = 0;
+    last = 0;
+    found = 0;
+    for (int offset = -replace_cycles - 8; offset <= -replace_cycles + 60; offset += 3) begin
+      timed_access(segment, offset, 0, REG_STATUS, '0, data);
+      if (found && !both_chunks(data))
+        break;
+      if (both_chunks(data)) begin
+        if (!found)
+          first = offset;
+        last = offset;
+        found = 1;
+      end
+    end
+    if (!found) begin
+      fail("no timed STATUS read saw both chunks of a replacing update");
+      return;
+    end
+    repeat (2) begin
+      timed_access(segment, last + 1, 0, REG_STATUS, '0, data);
+      if (!both_chunks(data))
+        break;
+      last++;
+    end
+    repeat (2) begin
+      timed_access(segment, first - 1, 0, REG_STATUS, '0, data);
+      if (!both_chunks(data))
+        break;
+      first--;
+    end
+    if (last - first < 2)
+      fail($sformatf("a replacing update held both chunks for only %0d edges", last - first + 1));
+  endtask
+
+  task automatic expect_peak(int expected, string what);
+    bit [31:0] data;
+    reg_read_word(REG_CHUNKS_PEAK, data);
+    if (data != 32'(expected))
+      fail($sformatf("CHUNKS_PEAK read %0d %s, expected %0d", data, what, expected));
+  endtask
+
+  // Two more chunks taken and given back, so the peak stands above what a replacing update reaches
+  task automatic lift_peak();
+    for (int k = 0; k < 2; k++)
+      two_writes(spread(2 + k), 32'h0D00_0000 + 32'(k) * 32'h10000);
+    settle();
+    for (int k = 0; k < 2; k++)
+      evict(spread(2 + k));
+    settle();
+    expect_peak(peak_base + 2, "after two chunks came and went");
+  endtask
+
+  // Reads and CLEARs landed on the allocation and free edges of a replacing update
+  task automatic peak_edges();
+    int segment;
+    int first;
+    int last;
+    bit [31:0] data;
+    segment = spread(1);
+    two_writes(segment, 32'h0C00_0000);
+    settle();
+    peak_base = sb.chunks_used;
+    replace_chunk(segment);
+    settle();
+    replace_cycles = int'(answer_at[int'(last_id)] - accept_at[int'(last_id)]);
+    find_hold(segment, first, last);
+    $display("replacing update of %0d cycles holds both chunks for STATUS reads at offsets %0d to %0d", replace_cycles,
+             first, last);
+
+    // reads sampled at the allocation edge, one edge and two edges after it
+    for (int k = 0; k < 3; k++) begin
+      reg_write_word(REG_CONTROL, 32'h3);
+      timed_access(segment, last + 1 - k, 0, REG_CHUNKS_PEAK, '0, data);
+      if (data != 32'(peak_base + ((k == 2) ? 1 : 0)))
+        fail($sformatf("CHUNKS_PEAK read %0d when sampled %0d edges after an allocation, expected %0d", data, k,
+                       peak_base + ((k == 2) ? 1 : 0)));
+    end
+
+    // CLEAR at the allocation edge: the new chunk counts
+    lift_peak();
+    timed_access(segment, last + 2, 1, REG_CONTROL, 32'h3, data);
+    settle();
+    expect_peak(peak_base + 1, "after a CLEAR at the edge of an allocation");
+
+    // CLEAR at the free edge: the freed chunk does not count, one edge earlier it does
+    lift_peak();
+    timed_access(segment, first + 1, 1, REG_CONTROL, 32'h3, data);
+    settle();
+    expect_peak(peak_base, "after a CLEAR at the edge of a free");
+    lift_peak();
+    timed_access(segment, first + 2, 1, REG_CONTROL, 32'h3, data);
+    settle();
+    expect_peak(peak_base + 1, "after a CLEAR at the edge before a free");
+  endtask
+
+  // The register-port reset leaves the peak, which keeps tracking while the port is in reset
+  task automatic peak_port_reset();
+    int serial;
+    longint released;
+    bit [31:0] data;
+    bit [11:0] id;
+    lift_peak();
+    fork
+      reset_pins(0, 1, RESET_MIN_NS);
+      begin
+        #(5.0);
+        serial = reg_post(0, REG_CHUNKS_PEAK, '0);
+      end
+    join
+    reg_wait(serial, data);
+    if (data != 32'(peak_base + 2))
+      fail($sformatf("CHUNKS_PEAK read %0d in the first access after a register-port reset, %0d before", data,
+                     peak_base + 2));
+
+    reg_write_word(REG_CONTROL, 32'h3);
+    fork
+      reset_pins(0, 1, 300.0);
+      begin
+        #(5.0);
+        replace_chunk(spread(1));
+        id = last_id;
+        serial = reg_post(0, REG_CHUNKS_PEAK, '0);
+      end
+    join
+    released = core_cycle;
+    reg_wait(serial, data);
+    if (!answer_at.exists(int'(id)) || answer_at[int'(id)] >= released)
+      fail("the replacing update was not answered while the register port was in reset");
+    if (data != 32'(peak_base + 1))
+      fail($sformatf("CHUNKS_PEAK read %0d after a replacing update during a register-port reset, expected %0d", data,
+                     peak_base + 1));
+    settle();
+  endtask
+
+  // 504 chunks outside the reserve, then both engines of every partition replacing a chunk at once
+  task automatic peak_full();
+    int fill;
+    fill = FIRST_SPILL_LIMIT - sb.chunks_used;
+    for (int i = 0; i < fill; i++)
+      two_writes(spread(8 + i), 32'h1000_0000 + 32'(i) * 32'h10000);
+    settle();
+    if (sb.chunks_used != FIRST_SPILL_LIMIT)
+      fail($sformatf("%0d chunks in use after the fill, expected %0d", sb.chunks_used, FIRST_SPILL_LIMIT));
+    expect_peak(FIRST_SPILL_LIMIT, "with the area filled outside the reserve");
+
+    source_limit = 2 * NUM_ENGINES * NUM_PARTS;
+    for (int i = 0; i < NUM_ENGINES * NUM_PARTS; i++)
+      replace_chunk(spread(8 + i));
+    source_limit = 4;
+    settle();
+    expect_peak(NUM_CHUNKS, "after every engine replaced a chunk at once with the reserve alone free");
+    reg_check(REG_STATUS);
+
+    // the peak holds through frees and new first spills until a CLEAR
+    for (int i = 0; i < 6; i++)
+      evict(spread(40 + i));
+    settle();
+    for (int i = 0; i < 3; i++)
+      two_writes(spread(40 + i), 32'h2000_0000 + 32'(i) * 32'h10000);
+    settle();
+    expect_peak(NUM_CHUNKS, "after frees and first spills below the peak");
+    reg_write_word(REG_CONTROL, 32'h3);
+    expect_peak(sb.chunks_used, "after a CLEAR with the area settled");
+  endtask
+
+  // Core reset with chunk traffic in flight; the read waiting through it is the first access after it
+  task automatic peak_core_reset();
+    int serial;
+    bit [31:0] data;
+    start_background(3000, 0, 1);
+    wait_cycles(500);
+    fork
+      reset_pins(1, 0, RESET_MIN_NS);
+      begin
+        #(5.0);
+        serial = reg_post(0, REG_CHUNKS_PEAK, '0);
+      end
+    join
+    stop_background_work();
+    reg_wait(serial, data);
+    if (data != 0)
+      fail($sformatf("CHUNKS_PEAK read %0d in the first access after a core reset, expected 0", data));
+    settle();
+    for (int i = 0; i < 3; i++)
+      two_writes(spread(60 + i), 32'h3000_0000 + 32'(i) * 32'h10000);
+    settle();
+    expect_peak(3, "with three chunks taken after a core reset");
+  endtask
+
+  task automatic run_chunks_peak();
+    capture = 1;
+    run_case_file(peak_case);
+    peak_edges();
+    peak_port_reset();
+    peak_full();
+    peak_core_reset();
+    capture = 0;
+    check_all_registers();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("sweep_step_ns=%f", sweep_step_ns));
     void'($value$plusargs("timeout_us=%f", timeout_us));
+    void'($value$plusargs("peak_case=%s", peak_case));
     void'($urandom(seed));
     sb = new();
     void'($value$plusargs("trace_from=%d", sb.trace_from));
@@ -2106,6 +2432,7 @@
       "registers": run_registers();
       "cases": run_cases();
       "reset": run_reset();
+      "chunks_peak": run_chunks_peak();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     settle();
--- /dev/null
+++ tests/cases/chunks_peak.hex
@@ -0,0 +1,82 @@
+// CHUNKS_PEAK against allocations and frees, read back once settled.
+// Request lines as in encoder.hex. Control bit 2 makes a line a register access: op 0 reads and 1 writes, id holds
+// the address, ppa the write data, and mask and the last field the read data expected.
+
+// nothing in use after the reset
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000000  // CHUNKS_PEAK 0
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00000000  // CHUNKS_USED 0
+
+// the peak rises with each first spill
+01_00_2_300_0003c00c800_00_40000000_0_0_0_ffffffff_00000000
+00_00_1_301_0003c00c80a_01_40000fa0_0_0_0_ffffffff_00000002
+00_00_1_302_0003c00c814_01_40000fa2_0_0_0_ffff803f_00008030  // first spill
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00010000  // CHUNKS_USED 1
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000001
+01_00_2_303_0003c01c840_00_40010000_0_0_0_ffffffff_00000000
+00_00_1_304_0003c01c84a_01_40010fa0_0_0_0_ffffffff_00000002
+00_00_1_305_0003c01c854_01_40010fa2_0_0_0_ffff803f_00008030  // first spill
+00_00_2_306_0003c02c880_00_40020000_0_0_0_ffffffff_00000000
+00_00_1_307_0003c02c88a_01_40020fa0_0_0_0_ffffffff_00000002
+00_00_1_308_0003c02c894_01_40020fa2_0_0_0_ffff803f_00008030  // first spill
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00030000  // CHUNKS_USED 3
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+
+// and holds while chunks are freed
+01_00_3_309_0003c00c800_00_00000000_0_0_0_ffffffff_80003c00  // evict
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00020000  // CHUNKS_USED 2
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+01_00_3_30a_0003c01c840_00_00000000_0_0_0_ffffffff_80003c01  // evict
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00010000  // CHUNKS_USED 1
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+
+// an allocation below the peak leaves it
+01_00_2_30b_0003c03c8c0_00_40030000_0_0_0_ffffffff_00000000
+00_00_1_30c_0003c03c8ca_01_40030fa0_0_0_0_ffffffff_00000002
+00_00_1_30d_0003c03c8d4_01_40030fa2_0_0_0_ffff803f_00008030  // first spill
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00020000  // CHUNKS_USED 2
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+
+// a replacing update holds two chunks for a while, still within the peak
+01_00_1_30e_0003c02c894_01_4002026c_0_0_0_ffff803f_00008030  // replacing update
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00020000  // CHUNKS_USED 2
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+
+// two first spills, then a replacement above them: the peak counts the old and the new chunk
+01_00_2_30f_0003c04c900_00_40040000_0_0_0_ffffffff_00000000
+00_00_1_310_0003c04c90a_01_40040fa0_0_0_0_ffffffff_00000002
+00_00_1_311_0003c04c914_01_40040fa2_0_0_0_ffff803f_00008030  // first spill
+00_00_2_312_0003c05c940_00_40050000_0_0_0_ffffffff_00000000
+00_00_1_313_0003c05c94a_01_40050fa0_0_0_0_ffffffff_00000002
+00_00_1_314_0003c05c954_01_40050fa2_0_0_0_ffff803f_00008030  // first spill
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00040000  // CHUNKS_USED 4
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000004
+01_00_1_315_0003c03c8d4_01_40030273_0_0_0_ffff803f_00008030  // replacing update
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00040000  // CHUNKS_USED 4
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000005
+
+// INSTALL over a slot with a chunk frees it
+01_00_2_316_0003c04c900_00_40040000_0_0_0_ffffffff_80003c04  // INSTALL over a spilled slot
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00030000  // CHUNKS_USED 3
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000005
+
+// CLEAR restarts the peak from the chunks in use
+06_00_1_004_00000000000_00_00000003_f_0_0_00000000_00000000  // CLEAR, ENABLE kept
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00030000  // CHUNKS_USED 3
+01_00_3_317_0003c05c940_00_00000000_0_0_0_ffffffff_80003c05  // evict
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00020000  // CHUNKS_USED 2
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+01_00_2_318_0003c06c980_00_40060000_0_0_0_ffffffff_00000000
+00_00_1_319_0003c06c98a_01_40060fa0_0_0_0_ffffffff_00000002
+00_00_1_31a_0003c06c994_01_40060fa2_0_0_0_ffff803f_00008030  // first spill
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00030000  // CHUNKS_USED 3
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+
+// an update that drops its chunk
+01_00_1_31b_0003c02c894_01_40020014_0_0_0_ffffffff_00000002  // pages 20-21 back in the run: chunk dropped
+06_00_0_008_00000000000_00_00000000_f_0_0_ffffffff_00020000  // CHUNKS_USED 2
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000003
+06_00_1_004_00000000000_00_00000003_f_0_0_00000000_00000000  // CLEAR, ENABLE kept
+06_00_0_00c_00000000000_00_00000000_f_0_0_ffffffff_00000002
+
+fe_00_0_000_00000000000_00_00000000_f_0_0_00000000_00000000  // end
