// Packet counter step and clear properties
module pkt_counter_carry (
  input  logic clk,
  input  logic reset,
  input  logic crossing_reset,
  input  logic count_rx_packet,
  input  logic count_rx_icrc_drop,
  input  logic count_rx_unsupported_drop,
  input  logic count_rx_payload,
  input  logic [12:0] rx_payload_bytes,
  input  logic count_tx_packet,
  input  logic count_tx_beat,
  input  logic request_synced,
  input  logic counter_acknowledge,
  input  rsp_pkg::pkt_access_t counter_select,
  input  logic [31:0] rx_packets,
  input  logic [31:0] rx_icrc_drops,
  input  logic [31:0] rx_unsupported_drops,
  input  logic [31:0] rx_payload_total,
  input  logic [31:0] tx_packets,
  input  logic [31:0] tx_beats
);

  logic clear_taken;
  logic past_valid = 1'b0;
  logic past_keep;
  logic past_clear;
  logic [31:0] expected_rx_packets;
  logic [31:0] expected_rx_icrc_drops;
  logic [31:0] expected_rx_unsupported_drops;
  logic [31:0] expected_rx_payload_total;
  logic [31:0] expected_tx_packets;
  logic [31:0] expected_tx_beats;

  // Decode the clear from the handshake rather than take the counter's own term, so that a wrong
  // clear condition in the source is caught as well.
  assign clear_taken = request_synced & ~counter_acknowledge & ~crossing_reset
                       & (counter_select.code == rsp_pkg::PKT_COUNT_CLEAR);

  // sample the next value of each counter
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_keep <= ~reset & ~clear_taken;
    past_clear <= clear_taken;
    expected_rx_packets <= rx_packets + {31'd0, count_rx_packet};
    expected_rx_icrc_drops <= rx_icrc_drops + {31'd0, count_rx_icrc_drop};
    expected_rx_unsupported_drops <= rx_unsupported_drops + {31'd0, count_rx_unsupported_drop};
    expected_rx_payload_total <= rx_payload_total + (count_rx_payload ? {19'd0, rx_payload_bytes} : 32'd0);
    expected_tx_packets <= tx_packets + {31'd0, count_tx_packet};
    expected_tx_beats <= tx_beats + {31'd0, count_tx_beat};
  end

  // check one step of each counter
  always_comb begin
    if (past_valid & past_keep) begin
      rx_packets_step: assert (rx_packets == expected_rx_packets);
      rx_icrc_drops_step: assert (rx_icrc_drops == expected_rx_icrc_drops);
      rx_unsupported_drops_step: assert (rx_unsupported_drops == expected_rx_unsupported_drops);
      rx_payload_total_step: assert (rx_payload_total == expected_rx_payload_total);
      tx_packets_step: assert (tx_packets == expected_tx_packets);
      tx_beats_step: assert (tx_beats == expected_tx_beats);
    end
  end

  // check every counter after a clear
  always_comb begin
    if (past_valid & past_clear) begin
      rx_packets_clear: assert (rx_packets == 32'd0);
      rx_icrc_drops_clear: assert (rx_icrc_drops == 32'd0);
      rx_unsupported_drops_clear: assert (rx_unsupported_drops == 32'd0);
      rx_payload_total_clear: assert (rx_payload_total == 32'd0);
      tx_packets_clear: assert (tx_packets == 32'd0);
      tx_beats_clear: assert (tx_beats == 32'd0);
    end
  end

endmodule

bind rsp_pkt_counters pkt_counter_carry u_carry (
  .counter_select(counter_select),
  .*
);
