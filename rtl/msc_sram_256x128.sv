// Single-port 256x128 SRAM with one cycle read latency.
module msc_sram_256x128 (
  input  logic         clk,
  input  logic         enable,           // read or write this cycle
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata             // valid the cycle after a read, undefined otherwise
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
