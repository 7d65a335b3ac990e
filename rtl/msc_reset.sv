// Reset synchronisers of both clock domains and the gating of the handshake outputs.
module msc_reset (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  output logic core_rst_n,               // clk_core registers and partitions
  output logic reg_rst_n,                // clk_reg registers
  output logic core_reset_reg_n,         // core reset as seen on clk_reg

  // HANDSHAKE OUTPUTS
  input  logic req_ready_q,
  input  logic rsp_valid_q,
  input  logic fbe_valid_q,
  input  logic reg_ack_q,
  output logic ftl_req_ready,
  output logic ftl_rsp_valid,
  output logic fbe_valid,
  output logic reg_ack
);

  logic core_gate_n;
  logic reg_gate_n;
  logic core_reg_gate_n;

  // SYNCHRONISERS
  msc_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .gate_n    (core_gate_n),
    .rst_n     (core_rst_n)
  );

  msc_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .gate_n    (reg_gate_n),
    .rst_n     (reg_rst_n)
  );

  // The register port must not acknowledge while the core is in reset, so the core pin is also synchronised to clk_reg.
  msc_reset_sync u_core_reg_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_core_n),
    .gate_n    (core_reg_gate_n),
    .rst_n     (core_reset_reg_n)
  );

  // OUTPUT GATING
  assign ftl_req_ready = req_ready_q && core_gate_n;
  assign ftl_rsp_valid = rsp_valid_q && core_gate_n;
  assign fbe_valid = fbe_valid_q && core_gate_n;
  assign reg_ack = reg_ack_q && reg_gate_n && core_reg_gate_n;

endmodule
