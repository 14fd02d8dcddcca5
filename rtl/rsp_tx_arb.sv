// Egress packet arbiter
module rsp_tx_arb
  import rsp_pkg::*;
#(
  parameter int NUM_READ_ENGINES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic ack_valid,
  input  packet_request_t ack_request,
  output logic ack_grant,
  input  logic [NUM_READ_ENGINES-1:0] engine_valid,
  input  packet_request_t [NUM_READ_ENGINES-1:0] engine_request,
  output logic [NUM_READ_ENGINES-1:0] engine_grant,
  output logic packet_valid,        // next packet, chosen ahead of the builder
  output packet_request_t packet,
  input  logic packet_ready);

  logic free;
  logic [NUM_READ_ENGINES-1:0] above_last;
  logic [NUM_READ_ENGINES-1:0] candidates;
  logic [NUM_READ_ENGINES-1:0] pick;
  logic [NUM_READ_ENGINES-1:0] last_grant;
  logic engine_any;
  packet_request_t chosen;

  assign free = !packet_valid || packet_ready;
  assign engine_any = |engine_valid;

  // round robin: the lowest requesting engine above the last one granted, else the lowest
  always_comb begin
    above_last = '0;
    for (int e = 1; e < NUM_READ_ENGINES; e++)
      above_last[e] = above_last[e-1] || last_grant[e-1];
    candidates = (|(engine_valid & above_last)) ? (engine_valid & above_last) : engine_valid;
    pick = candidates & (~candidates + 1'b1);
  end

  // the ACK generator goes first
  assign ack_grant = free && ack_valid;
  assign engine_grant = (free && !ack_valid) ? pick : '0;

  always_comb begin
    chosen = ack_valid ? ack_request : '0;
    for (int e = 0; e < NUM_READ_ENGINES; e++)
      if (!ack_valid && pick[e])
        chosen = chosen | engine_request[e];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
      last_grant <= '0;
    end
    else if (free) begin
      packet_valid <= ack_valid || engine_any;
      if (!ack_valid && engine_any)
        last_grant <= pick;
    end
    if (free)
      packet <= chosen;
  end

endmodule
