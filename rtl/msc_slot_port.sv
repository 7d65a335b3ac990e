// Slot store: two slot SRAMs, the slot-valid flops and the access arbiter.
module msc_slot_port
  import msc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // LOOKUP
  input  logic                               look_req,
  input  logic [7:0]                         look_addr,
  output logic                               look_gnt,

  // ENGINES
  input  logic [NUM_ENGINES-1:0]             eng_req,
  input  logic [NUM_ENGINES-1:0]             eng_write,
  input  logic [NUM_ENGINES-1:0][7:0]        eng_addr,
  input  slot_t [NUM_ENGINES-1:0]            eng_wdata,
  input  logic [NUM_ENGINES-1:0]             eng_wvalid,
  output logic [NUM_ENGINES-1:0]             eng_gnt,
  output logic [NUM_ENGINES-1:0]             eng_rvalid,

  // READ DATA FOR LOOKUP AND ENGINES
  output slot_t                              rdata,
  output logic                               rdata_valid   // slot-valid flop at the last access
);

  // ENGINE ROUND ROBIN
  // The engine after the last winner has first claim.
  logic [NUM_ENGINES-1:0] turn_q;                        // one-hot
  logic [NUM_ENGINES-1:0] upper;
  logic                   eng_any;

  assign upper = eng_req & ~(turn_q - 1'b1);
  assign eng_gnt = (upper != '0) ? (upper & (~upper + 1'b1)) : (eng_req & (~eng_req + 1'b1));
  assign eng_any = eng_req != '0;
  assign look_gnt = look_req && !eng_any;

  logic [NUM_ENGINES-1:0] turn_next;

  if (NUM_ENGINES > 1) begin : g_rotate
    assign turn_next = {eng_gnt[NUM_ENGINES-2:0], eng_gnt[NUM_ENGINES-1]};
  end else begin : g_single
    assign turn_next = eng_gnt;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= NUM_ENGINES'(1);
    end else if (eng_any) begin
      turn_q <= turn_next;
    end
  end

  // ACCESS
  logic       access;
  logic       write;
  logic       write_valid;
  logic [7:0] addr;
  logic [7:0] eng_addr_chosen;
  slot_t      wdata;

  always_comb begin
    write = 1'b0;
    write_valid = 1'b0;
    eng_addr_chosen = '0;
    wdata = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      write = write | (eng_gnt[e] & eng_write[e]);
      write_valid = write_valid | (eng_gnt[e] & eng_wvalid[e]);
      eng_addr_chosen = eng_addr_chosen | (eng_addr[e] & {8{eng_gnt[e]}});
      wdata = wdata | (eng_wdata[e] & {$bits(slot_t){eng_gnt[e]}});
    end
  end

  assign access = eng_any || look_req;
  assign addr = eng_any ? eng_addr_chosen : look_addr;

  // An evicting write only clears the valid flop, so the SRAMs stay idle for it.
  logic ram_enable;
  logic ram_write;

  assign ram_enable = access && !(write && !write_valid);
  assign ram_write = write;

  msc_sram_256x128 u_sram_lo (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (addr),
    .wdata  (wdata[127:0]),
    .rdata  (rdata[127:0])
  );

  msc_sram_256x128 u_sram_hi (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (addr),
    .wdata  (wdata[255:128]),
    .rdata  (rdata[255:128])
  );

  // SLOT VALID FLOPS
  // Sixteen groups of sixteen, each behind its own gate, cleared during reset.
  logic [15:0][15:0] valid_q;

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic group_clk;
    logic group_write;

    assign group_write = write && (eng_addr_chosen[7:4] == 4'(g));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [15:0] bits_q;

    for (genvar i = 0; i < 16; i++) begin : g_bit
      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          bits_q[i] <= 1'b0;
        end else if (eng_addr_chosen[3:0] == 4'(i)) begin
          bits_q[i] <= write_valid;
        end
      end
    end

    assign valid_q[g] = bits_q;
  end

  // READ SIDE
  // The address is registered and the valid flop is selected in the read data cycle, beside the SRAM outputs. A
  // write can land no earlier than the end of that cycle, so the value is the one at the access.
  logic       read_addr_clk;
  logic [7:0] read_addr_q;

  msc_clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    if (!rst_n) begin
      read_addr_q <= '0;
    end else begin
      read_addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_rvalid <= '0;
    end else begin
      eng_rvalid <= eng_gnt & ~eng_write;
    end
  end

  assign rdata_valid = valid_q[read_addr_q[7:4]][read_addr_q[3:0]];

endmodule
