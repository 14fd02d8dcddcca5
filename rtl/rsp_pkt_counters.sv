// Packet domain counters
module rsp_pkt_counters
  import rsp_pkg::*;
(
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
  input  logic counter_request,
  input  pkt_access_t counter_select,
  output logic counter_acknowledge,
  output logic counter_request_seen,
  output logic [31:0] counter_value,
  input  logic [31:0] setting_value,
  input  logic settings_free,
  output logic settings_hold,
  output logic setting_write
);

  logic [31:0] rx_packets;
  logic [31:0] rx_icrc_drops;
  logic [31:0] rx_unsupported_drops;
  logic [31:0] rx_payload_total;
  logic [31:0] tx_packets;
  logic [31:0] tx_beats;
  logic [31:0] selected;
  logic request_synced;
  logic clear;
  logic keep;
  logic setting_access;
  logic setting_pending;
  logic ready;

  // Clear once, in the cycle that takes a clear request. The crossing reset keeps a request that is still
  // in the synchronizer from clearing again after a core reset has dropped the acknowledge.
  assign clear = request_synced & ~counter_acknowledge & ~crossing_reset & (counter_select.code == PKT_COUNT_CLEAR);

  // Stop the builder from starting a frame while a setting write waits, and apply the write once the frames that
  // it started have left its header stages, so that every frame is built from one set of settings.
  assign setting_access = counter_select.code[4] | (counter_select.code[4:2] == 3'b010);
  assign setting_pending = request_synced & ~counter_acknowledge & setting_access & counter_select.write;
  assign settings_hold = setting_pending;
  assign setting_write = setting_pending & ~crossing_reset & settings_free;
  assign ready = ~setting_pending | settings_free;

  // The clear joins the counters' synchronous reset term, so that synthesis gates the term once and adds no gate per
  // counter bit.
  assign keep = ~reset & ~clear;

  // count events
  always_ff @(posedge clk) begin
    if (~keep) begin
      rx_packets <= '0;
      rx_icrc_drops <= '0;
      rx_unsupported_drops <= '0;
      rx_payload_total <= '0;
      tx_packets <= '0;
      tx_beats <= '0;
    end else begin
      if (count_rx_packet) begin
        rx_packets <= rx_packets + 32'd1;
      end
      if (count_rx_icrc_drop) begin
        rx_icrc_drops <= rx_icrc_drops + 32'd1;
      end
      if (count_rx_unsupported_drop) begin
        rx_unsupported_drops <= rx_unsupported_drops + 32'd1;
      end
      if (count_rx_payload) begin
        rx_payload_total <= rx_payload_total + {19'd0, rx_payload_bytes};
      end
      if (count_tx_packet) begin
        tx_packets <= tx_packets + 32'd1;
      end
      if (count_tx_beat) begin
        tx_beats <= tx_beats + 32'd1;
      end
    end
  end

  // select the counter asked for
  always_comb begin
    case (counter_select.code)
      PKT_COUNT_RX_PACKETS: selected = rx_packets;
      PKT_COUNT_RX_ICRC_DROPS: selected = rx_icrc_drops;
      PKT_COUNT_RX_UNSUPPORTED_DROPS: selected = rx_unsupported_drops;
      PKT_COUNT_RX_PAYLOAD_BYTES: selected = rx_payload_total;
      PKT_COUNT_TX_PACKETS: selected = tx_packets;
      PKT_COUNT_TX_BEATS: selected = tx_beats;
      default: selected = setting_access ? setting_value : 32'd0;
    endcase
  end

  // synchronize the request from the core domain
  rsp_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .in(counter_request),
    .out(request_synced)
  );

  assign counter_request_seen = request_synced;

  // The select is steady while the request is high, so it is sampled only once the synchronized request
  // is seen. The value then stays steady until the acknowledge falls.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      counter_acknowledge <= 1'b0;
    end else if (request_synced & ~counter_acknowledge & ready) begin
      counter_acknowledge <= 1'b1;
    end else if (~request_synced & counter_acknowledge) begin
      counter_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_synced & ~counter_acknowledge) begin
      counter_value <= counter_select.write ? 32'd0 : selected;
    end
  end

endmodule
