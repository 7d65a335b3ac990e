// Single-port 256x32 SRAM with one cycle read latency.
module msc_sram_256x32 (
  input  logic        clk,
  input  logic        enable,            // read or write this cycle
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata              // valid the cycle after a read, undefined otherwise
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
