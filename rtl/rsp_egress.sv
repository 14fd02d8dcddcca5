// Egress partition
module rsp_egress
  import rsp_pkg::*;
#(
  parameter int NUM_READ_ENGINES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  pkt_settings_t settings,
  input  logic settings_hold,
  output logic settings_free,
  input  logic descriptor_valid,
  input  descriptor_t descriptor,
  output logic descriptor_ready,
  output logic [511:0] tx_tdata,
  output logic [63:0] tx_tkeep,
  output logic [31:0] tx_tuser,
  output logic tx_tvalid,
  output logic tx_tlast,
  input  logic tx_tready,
  output logic count_tx_packet,
  output logic count_tx_beat);

  descriptor_t dispatched;
  logic [NUM_READ_ENGINES-1:0] engine_busy;
  logic [NUM_READ_ENGINES-1:0][QPN_BITS-1:0] engine_qpn;
  logic [NUM_READ_ENGINES-1:0] engine_room;
  logic [NUM_READ_ENGINES-1:0] engine_push;
  logic [NUM_READ_ENGINES-1:0] engine_valid;
  packet_request_t [NUM_READ_ENGINES-1:0] engine_request;
  logic [NUM_READ_ENGINES-1:0] engine_grant;
  logic ack_room;
  logic ack_push;
  logic ack_valid;
  packet_request_t ack_request;
  logic ack_grant;
  logic packet_valid;
  packet_request_t packet;
  logic packet_ready;

  // No clock gates: the engines' registers load only on a push or a grant, and a gate
  // would add its delay to the pkt_clk insertion budget.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_test_enable;
  assign unused_test_enable = test_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  rsp_dispatch #(.NUM_READ_ENGINES(NUM_READ_ENGINES)) u_dispatch (
    .clk(clk),
    .reset(reset),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_ready(descriptor_ready),
    .engine_busy(engine_busy),
    .engine_qpn(engine_qpn),
    .engine_room(engine_room),
    .ack_room(ack_room),
    .engine_push(engine_push),
    .ack_push(ack_push),
    .dispatched(dispatched));

  for (genvar e = 0; e < NUM_READ_ENGINES; e++) begin : g_engine
    rsp_read_engine u_read_engine (
      .clk(clk),
      .reset(reset),
      .push(engine_push[e]),
      .descriptor(dispatched),
      .busy(engine_busy[e]),
      .qpn(engine_qpn[e]),
      .room(engine_room[e]),
      .request_valid(engine_valid[e]),
      .request(engine_request[e]),
      .grant(engine_grant[e]));
  end

  rsp_ack_gen u_ack_gen (
    .clk(clk),
    .reset(reset),
    .push(ack_push),
    .descriptor(dispatched),
    .room(ack_room),
    .request_valid(ack_valid),
    .request(ack_request),
    .grant(ack_grant));

  rsp_tx_arb #(.NUM_READ_ENGINES(NUM_READ_ENGINES)) u_tx_arb (
    .clk(clk),
    .reset(reset),
    .ack_valid(ack_valid),
    .ack_request(ack_request),
    .ack_grant(ack_grant),
    .engine_valid(engine_valid),
    .engine_request(engine_request),
    .engine_grant(engine_grant),
    .packet_valid(packet_valid),
    .packet(packet),
    .packet_ready(packet_ready));

  rsp_tx_build u_tx_build (
    .clk(clk),
    .reset(reset),
    .settings(settings),
    .settings_hold(settings_hold),
    .settings_free(settings_free),
    .packet_valid(packet_valid),
    .packet(packet),
    .packet_ready(packet_ready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tready(tx_tready),
    .count_tx_packet(count_tx_packet),
    .count_tx_beat(count_tx_beat));

endmodule
