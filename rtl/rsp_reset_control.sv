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
  output logic core_write_hold,
  output logic core_pointer_reset,
  output logic pkt_reset,
  output logic pkt_crossing_reset,
  output logic pkt_write_hold,
  output logic pkt_pointer_reset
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

  // Keep each write side stopped until it has seen the other side's hold end, so that no entry is written while the
  // read side still discards what the FIFO holds.
  logic pkt_holding_in_core;
  logic core_holding_in_pkt;

  rsp_sync u_pkt_hold_sync (
    .clk(core_clk),
    .in(pkt_crossing_reset),
    .out(pkt_holding_in_core)
  );

  rsp_sync u_core_hold_sync (
    .clk(pkt_clk),
    .in(core_crossing_reset),
    .out(core_holding_in_pkt)
  );

  assign core_write_hold = core_crossing_reset | pkt_holding_in_core;
  assign pkt_write_hold = pkt_crossing_reset | core_holding_in_pkt;

  // Zero the FIFO pointers and the packet-domain settings only while both resets are seen, as at power-up.
  assign core_pointer_reset = core_halt & pkt_reset_in_core;

  always_ff @(posedge pkt_clk) begin
    pkt_pointer_reset <= pkt_reset & core_reset_in_pkt;
  end

endmodule
