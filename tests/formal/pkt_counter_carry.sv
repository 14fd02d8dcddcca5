// Packet counter increment properties
module pkt_counter_carry (
  input  logic clk,
  input  logic reset,
  input  logic count_rx_packet,
  input  logic count_rx_icrc_drop,
  input  logic count_rx_unsupported_drop,
  input  logic count_rx_payload,
  input  logic [12:0] rx_payload_bytes,
  input  logic count_tx_packet,
  input  logic count_tx_beat,
  input  logic [2:0] counter_select,
  input  logic [31:0] rx_packets,
  input  logic [31:0] rx_icrc_drops,
  input  logic [31:0] rx_unsupported_drops,
  input  logic [31:0] rx_payload_total,
  input  logic [31:0] tx_packets,
  input  logic [31:0] tx_beats
);

  logic past_valid = 1'b0;
  logic past_rx_packet;
  logic past_rx_icrc_drop;
  logic past_rx_unsupported_drop;
  logic past_rx_payload;
  logic past_tx_packet;
  logic past_tx_beat;
  logic [31:0] past_rx_packets;
  logic [31:0] past_rx_icrc_drops;
  logic [31:0] past_rx_unsupported_drops;
  logic [31:0] past_rx_payload_sum;
  logic [31:0] past_tx_packets;
  logic [31:0] past_tx_beats;

  // Keep the select off code 7, which clears every counter in a later revision.
  always_comb begin
    assume (counter_select != 3'd7);
  end

  // sample each counter and its enable
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rx_packet <= ~reset & count_rx_packet;
    past_rx_icrc_drop <= ~reset & count_rx_icrc_drop;
    past_rx_unsupported_drop <= ~reset & count_rx_unsupported_drop;
    past_rx_payload <= ~reset & count_rx_payload;
    past_tx_packet <= ~reset & count_tx_packet;
    past_tx_beat <= ~reset & count_tx_beat;
    past_rx_packets <= rx_packets;
    past_rx_icrc_drops <= rx_icrc_drops;
    past_rx_unsupported_drops <= rx_unsupported_drops;
    past_rx_payload_sum <= rx_payload_total + {19'd0, rx_payload_bytes};
    past_tx_packets <= tx_packets;
    past_tx_beats <= tx_beats;
  end

  // check one step of each counter
  always_comb begin
    if (past_valid & past_rx_packet) begin
      rx_packets_step: assert (rx_packets == past_rx_packets + 32'd1);
    end
    if (past_valid & past_rx_icrc_drop) begin
      rx_icrc_drops_step: assert (rx_icrc_drops == past_rx_icrc_drops + 32'd1);
    end
    if (past_valid & past_rx_unsupported_drop) begin
      rx_unsupported_drops_step: assert (rx_unsupported_drops == past_rx_unsupported_drops + 32'd1);
    end
    if (past_valid & past_rx_payload) begin
      rx_payload_total_step: assert (rx_payload_total == past_rx_payload_sum);
    end
    if (past_valid & past_tx_packet) begin
      tx_packets_step: assert (tx_packets == past_tx_packets + 32'd1);
    end
    if (past_valid & past_tx_beat) begin
      tx_beats_step: assert (tx_beats == past_tx_beats + 32'd1);
    end
  end

endmodule

bind rsp_pkt_counters pkt_counter_carry u_carry (
  .counter_select(counter_select),
  .*
);
