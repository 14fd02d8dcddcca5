// Ingress alignment variant equivalence
module rx_align_shift
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic [31:0] rx_tuser,
  input  logic rx_tvalid,
  input  logic rx_tlast,
  input  logic [15:0] partition_key,
  input  logic request_ready
);

  logic reference_ready;
  logic reference_advance;
  logic reference_beat_valid;
  logic reference_beat_first;
  logic reference_beat_last;
  logic reference_beat_cut;
  logic reference_beat_icrc_good;
  logic [6:0] reference_beat_bytes;
  logic reference_header_valid;
  logic [319:0] reference_header;
  logic [6:0] reference_header_offset;
  logic reference_request_valid;
  request_t reference_request;
  logic reference_rx_packet;
  logic reference_rx_icrc_drop;
  logic reference_rx_unsupported_drop;
  logic reference_rx_payload;
  logic [12:0] reference_payload_bytes;

  logic variant_ready;
  logic variant_advance;
  logic variant_beat_valid;
  logic variant_beat_first;
  logic variant_beat_last;
  logic variant_beat_cut;
  logic variant_beat_icrc_good;
  logic [6:0] variant_beat_bytes;
  logic variant_header_valid;
  logic [319:0] variant_header;
  logic [6:0] variant_header_offset;
  logic variant_request_valid;
  request_t variant_request;
  logic variant_rx_packet;
  logic variant_rx_icrc_drop;
  logic variant_rx_unsupported_drop;
  logic variant_rx_payload;
  logic [12:0] variant_payload_bytes;

  // reference alignment and decoder
  rsp_rx_align u_reference_align (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tready(reference_ready),
    .advance(reference_advance),
    .beat_valid(reference_beat_valid),
    .beat_first(reference_beat_first),
    .beat_last(reference_beat_last),
    .beat_cut(reference_beat_cut),
    .beat_icrc_good(reference_beat_icrc_good),
    .beat_bytes(reference_beat_bytes),
    .header_valid(reference_header_valid),
    .header(reference_header),
    .header_offset(reference_header_offset)
  );

  rsp_rx_decode u_reference_decode (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .partition_key(partition_key),
    .beat_valid(reference_beat_valid),
    .beat_first(reference_beat_first),
    .beat_last(reference_beat_last),
    .beat_cut(reference_beat_cut),
    .beat_icrc_good(reference_beat_icrc_good),
    .beat_bytes(reference_beat_bytes),
    .header_valid(reference_header_valid),
    .header(reference_header),
    .header_offset(reference_header_offset),
    .advance(reference_advance),
    .request_valid(reference_request_valid),
    .request(reference_request),
    .request_ready(request_ready),
    .count_rx_packet(reference_rx_packet),
    .count_rx_icrc_drop(reference_rx_icrc_drop),
    .count_rx_unsupported_drop(reference_rx_unsupported_drop),
    .count_rx_payload(reference_rx_payload),
    .rx_payload_bytes(reference_payload_bytes)
  );

  // variant alignment and the same decoder
  rsp_rx_align_variant u_variant_align (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tready(variant_ready),
    .advance(variant_advance),
    .beat_valid(variant_beat_valid),
    .beat_first(variant_beat_first),
    .beat_last(variant_beat_last),
    .beat_cut(variant_beat_cut),
    .beat_icrc_good(variant_beat_icrc_good),
    .beat_bytes(variant_beat_bytes),
    .header_valid(variant_header_valid),
    .header(variant_header),
    .header_offset(variant_header_offset)
  );

  rsp_rx_decode u_variant_decode (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .partition_key(partition_key),
    .beat_valid(variant_beat_valid),
    .beat_first(variant_beat_first),
    .beat_last(variant_beat_last),
    .beat_cut(variant_beat_cut),
    .beat_icrc_good(variant_beat_icrc_good),
    .beat_bytes(variant_beat_bytes),
    .header_valid(variant_header_valid),
    .header(variant_header),
    .header_offset(variant_header_offset),
    .advance(variant_advance),
    .request_valid(variant_request_valid),
    .request(variant_request),
    .request_ready(request_ready),
    .count_rx_packet(variant_rx_packet),
    .count_rx_icrc_drop(variant_rx_icrc_drop),
    .count_rx_unsupported_drop(variant_rx_unsupported_drop),
    .count_rx_payload(variant_rx_payload),
    .rx_payload_bytes(variant_payload_bytes)
  );

  // Both copies start from one arbitrary state and are reset in the first cycle. The variant can differ
  // from the reference in states that reset never reaches, so the proof does not hold without the reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // registers that the variant never changes
  logic state_equal;

  assign state_equal = u_reference_align.edge_valid == u_variant_align.edge_valid
                     & u_reference_align.edge_data == u_variant_align.edge_data
                     & u_reference_align.edge_keep == u_variant_align.edge_keep
                     & u_reference_align.edge_user == u_variant_align.edge_user
                     & u_reference_align.edge_last == u_variant_align.edge_last
                     & u_reference_align.skid_valid == u_variant_align.skid_valid
                     & u_reference_align.skid_data == u_variant_align.skid_data
                     & u_reference_align.skid_user == u_variant_align.skid_user
                     & u_reference_align.skid_last == u_variant_align.skid_last
                     & u_reference_align.skid_bytes == u_variant_align.skid_bytes
                     & u_reference_align.rx_ready == u_variant_align.rx_ready
                     & u_reference_align.in_packet == u_variant_align.in_packet
                     & u_reference_align.second_beat == u_variant_align.second_beat
                     & u_reference_align.single_pending == u_variant_align.single_pending
                     & u_reference_align.beat_valid == u_variant_align.beat_valid
                     & u_reference_align.beat_first == u_variant_align.beat_first
                     & u_reference_align.beat_last == u_variant_align.beat_last
                     & u_reference_align.beat_cut == u_variant_align.beat_cut
                     & u_reference_align.beat_icrc_good == u_variant_align.beat_icrc_good
                     & u_reference_align.beat_bytes == u_variant_align.beat_bytes
                     & u_reference_align.held_data == u_variant_align.held_data
                     & u_reference_align.held_offset == u_variant_align.held_offset
                     & u_reference_align.held_coarse == u_variant_align.held_coarse
                     & u_reference_decode.total_valid == u_variant_decode.total_valid
                     & u_reference_decode.total_last == u_variant_decode.total_last
                     & u_reference_decode.total_cut == u_variant_decode.total_cut
                     & u_reference_decode.total_icrc_good == u_variant_decode.total_icrc_good
                     & u_reference_decode.packet_bytes == u_variant_decode.packet_bytes
                     & u_reference_decode.delay_end == u_variant_decode.delay_end
                     & u_reference_decode.delay_cut == u_variant_decode.delay_cut
                     & u_reference_decode.delay_icrc_good == u_variant_decode.delay_icrc_good
                     & u_reference_decode.delay_bytes == u_variant_decode.delay_bytes
                     & u_reference_decode.end_valid == u_variant_decode.end_valid
                     & u_reference_decode.end_icrc_good == u_variant_decode.end_icrc_good
                     & u_reference_decode.end_bytes == u_variant_decode.end_bytes
                     & u_reference_decode.request_held == u_variant_decode.request_held
                     & u_reference_decode.request == u_variant_decode.request
                     & u_reference_decode.count_rx_packet == u_variant_decode.count_rx_packet
                     & u_reference_decode.count_rx_icrc_drop == u_variant_decode.count_rx_icrc_drop
                     & u_reference_decode.count_rx_unsupported_drop == u_variant_decode.count_rx_unsupported_drop
                     & u_reference_decode.count_rx_payload == u_variant_decode.count_rx_payload;

  // header stages, which a shift at a cut beat can load differently
  logic coarse_equal;
  logic window_equal;
  logic decoded_equal;
  logic rest_equal;

  assign coarse_equal = u_reference_align.coarse_valid == u_variant_align.coarse_valid
                      & u_reference_align.coarse_data == u_variant_align.coarse_data
                      & u_reference_align.coarse_offset == u_variant_align.coarse_offset
                      & u_reference_align.coarse_fine == u_variant_align.coarse_fine;
  assign window_equal = u_reference_align.header_valid == u_variant_align.header_valid
                      & u_reference_align.header == u_variant_align.header
                      & u_reference_align.header_offset == u_variant_align.header_offset;
  assign decoded_equal = u_reference_decode.header_request == u_variant_decode.header_request
                       & u_reference_decode.header_error == u_variant_decode.header_error
                       & u_reference_decode.header_payload == u_variant_decode.header_payload
                       & u_reference_decode.header_required == u_variant_decode.header_required;
  assign rest_equal = u_reference_decode.rx_payload_bytes == u_variant_decode.rx_payload_bytes;

  // The header that reaches the decoder's held request within one, two or three advancing cycles is the
  // same in both copies. A stage that is not valid passes the held request on unchanged.
  logic decoded_clean;
  logic window_clean;
  logic coarse_clean;

  assign decoded_clean = decoded_equal;
  assign window_clean = u_reference_align.header_valid == u_variant_align.header_valid
                      & (u_reference_align.header_valid
                         ? u_reference_align.header == u_variant_align.header
                           & u_reference_align.header_offset == u_variant_align.header_offset
                         : decoded_clean);
  assign coarse_clean = u_reference_align.coarse_valid == u_variant_align.coarse_valid
                      & (u_reference_align.coarse_valid
                         ? u_reference_align.coarse_data == u_variant_align.coarse_data
                           & u_reference_align.coarse_offset == u_variant_align.coarse_offset
                           & u_reference_align.coarse_fine == u_variant_align.coarse_fine
                         : window_clean);

  // start both copies alike and in reset
  always_comb begin
    if (~started) begin
      assume (reset);
      assume (state_equal & coarse_equal & window_equal & decoded_equal & rest_equal);
    end
  end

  // Leave the equality checks unguarded, since the first cycle starts both copies alike. The solver can
  // then merge the shared registers, which keeps the induction step to about a minute.

  // compare what the rest of rsp_top sees
  always_comb begin
    rx_tready_equal: assert (reference_ready == variant_ready);
    advance_equal: assert (reference_advance == variant_advance);
    request_valid_equal: assert (reference_request_valid == variant_request_valid);
    request_equal: assert (reference_request == variant_request);
    rx_packet_equal: assert (reference_rx_packet == variant_rx_packet);
    rx_icrc_drop_equal: assert (reference_rx_icrc_drop == variant_rx_icrc_drop);
    rx_unsupported_drop_equal: assert (reference_rx_unsupported_drop == variant_rx_unsupported_drop);
    rx_payload_equal: assert (reference_rx_payload == variant_rx_payload);
    if (reference_rx_payload) begin
      payload_bytes_equal: assert (reference_payload_bytes == variant_payload_bytes);
    end
  end

  // hold the shared registers equal
  always_comb begin
    state: assert (state_equal);
  end

  // hold the beat flags to what reset reaches
  always_comb begin
    if (started) begin
      single_pending: assert (u_reference_align.single_pending
                              == (u_reference_align.beat_valid & u_reference_align.beat_first
                                  & u_reference_align.beat_last));
      last_ends_packet: assert (~(u_reference_align.beat_valid & u_reference_align.beat_last)
                                | ~u_reference_align.in_packet);
    end
  end

  // Once a packet has had its shift, and until its end is judged, no shift can come in either copy, so
  // the header on its way to the held request is the same in both.
  always_comb begin
    if (u_reference_align.in_packet & ~u_reference_align.second_beat) begin
      past_second_beat: assert (coarse_clean);
    end
    if (u_reference_align.beat_valid & u_reference_align.beat_last & ~u_reference_align.beat_first) begin
      last_beat_out: assert (coarse_clean);
    end
    if (u_reference_decode.total_valid & u_reference_decode.total_last) begin
      last_beat_total: assert (coarse_clean);
    end
    if (u_reference_decode.delay_end) begin
      end_delayed: assert (window_clean);
    end
    if (u_reference_decode.end_valid) begin
      end_judged: assert (decoded_clean);
    end
  end

endmodule
