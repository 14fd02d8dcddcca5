// Reset controller
module rsp_reset_control (
  input  logic core_clk,
  input  logic pkt_clk,
  input  logic core_rst_n,
  input  logic pkt_rst_n,
  input  logic core_drained,
  output logic core_halt,
  output logic core_reset,
  output logic core_crossing_reset,
  output logic pkt_reset,
  output logic pkt_crossing_reset
);

  // synchronize each reset in both domains
  logic pkt_reset_in_core;
  logic core_reset_in_pkt;

  rsp_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .reset(core_halt)
  );

  rsp_reset_sync u_pkt_reset_core_sync (
    .clk(core_clk),
    .reset_n(pkt_rst_n),
    .reset(pkt_reset_in_core)
  );

  rsp_reset_sync u_pkt_reset_sync (
    .clk(pkt_clk),
    .reset_n(pkt_rst_n),
    .reset(pkt_reset)
  );

  rsp_reset_sync u_core_reset_pkt_sync (
    .clk(pkt_clk),
    .reset_n(core_rst_n),
    .reset(core_reset_in_pkt)
  );

  // Reset the core logic only once the pipeline has drained its write-backs after the halt.
  always_ff @(posedge core_clk) begin
    core_reset <= core_halt & (core_reset | core_drained);
  end

  // hold both sides of the crossings while either reset is asserted
  always_ff @(posedge core_clk) begin
    core_crossing_reset <= core_halt | pkt_reset_in_core;
  end

  always_ff @(posedge pkt_clk) begin
    pkt_crossing_reset <= pkt_reset | core_reset_in_pkt;
  end

endmodule
