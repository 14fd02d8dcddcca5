// Egress packet builder
module rsp_tx_build
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  pkt_settings_t settings,
  input  logic settings_hold,
  output logic settings_free,
  input  logic packet_valid,
  input  packet_request_t packet,
  output logic packet_ready,
  output logic [511:0] tx_tdata,
  output logic [63:0] tx_tkeep,
  output logic [31:0] tx_tuser,
  output logic tx_tvalid,
  output logic tx_tlast,
  input  logic tx_tready,
  output logic count_tx_packet,
  output logic count_tx_beat);

  localparam int BTH_OFFSET = 42;

  // one beat as the formation logic sees it
  typedef struct packed {
    logic first;
    logic second;
    logic last;
    logic crc_last;
    logic tail;
    packet_kind_t kind;
    logic [1:0] pad;
    logic [23:0] destination_qp;
    logic [PSN_BITS-1:0] psn;
    logic [7:0] syndrome;
    logic [PSN_BITS-1:0] msn;
    logic [12:2] ip_length;
    logic [12:2] udp_length;
    logic [63:0] low_word;
    logic [63:0] high_word;
    logic [5:0] base_low;
    logic [6:0] payload_limit;
    logic [5:2] icrc_offset;
  } beat_control_t;

  function automatic logic has_payload(input packet_kind_t kind);
    return kind != PACKET_ACKNOWLEDGE && kind != PACKET_ATOMIC_ACKNOWLEDGE;
  endfunction

  // frame offset of the payload, and of the end of the headers
  function automatic logic [6:0] payload_start(input packet_kind_t kind);
    case (kind)
      PACKET_READ_MIDDLE: return 7'd54;
      PACKET_ATOMIC_ACKNOWLEDGE: return 7'd66;
      default: return 7'd58;
    endcase
  endfunction

  function automatic logic [7:0] opcode(input packet_kind_t kind);
    case (kind)
      PACKET_ATOMIC_ACKNOWLEDGE: return OP_ATOMIC_ACKNOWLEDGE;
      PACKET_READ_ONLY: return OP_READ_RESPONSE_ONLY;
      PACKET_READ_FIRST: return OP_READ_RESPONSE_FIRST;
      PACKET_READ_MIDDLE: return OP_READ_RESPONSE_MIDDLE;
      PACKET_READ_LAST: return OP_READ_RESPONSE_LAST;
      default: return OP_ACKNOWLEDGE;
    endcase
  endfunction

  // Payload of eight aligned addresses with one upper part, byte-rotated so that
  // byte lane q of a beat reads byte q of the result. Byte 0 of each word still
  // lacks address bits 5:3, which depend on the lane's place in the beat.
  function automatic logic [63:0] pattern_word(input logic [57:0] high, input logic [2:0] rotation,
                                               input logic [63:0] seed);
    logic [127:0] doubled;
    doubled = {2{{high, 6'b0} ^ seed}};
    return doubled[8*rotation +: 64];
  endfunction

  // headers, payload and zero pad of one beat, without the ICRC
  /* verilator lint_off UNUSEDSIGNAL */  // the ICRC fields and most of the settings shape no data here
  function automatic logic [511:0] form_beat(input beat_control_t beat, input pkt_settings_t config_value);
    logic [8*66-1:0] header;
    logic [63:0] low_word;
    logic [63:0] high_word;
    logic [511:0] data;
    logic [7:0] pattern;
    logic carry;
    logic [2:0] lane_sum;
    logic [2:0] address_bits;
    logic payload_here;
    logic header_here;

    // assemble the template, BTH, AETH and AtomicAckETH
    low_word = beat.low_word;
    high_word = beat.high_word;
    header[8*TEMPLATE_BYTES-1:0] = config_value.header_template;
    header[8*16 +: 16] = {beat.ip_length[7:2], 2'b00, 3'b000, beat.ip_length[12:8]};
    header[8*38 +: 16] = {beat.udp_length[7:2], 2'b00, 3'b000, beat.udp_length[12:8]};
    header[8*42 +: 8] = opcode(beat.kind);
    header[8*43 +: 8] = {2'b00, beat.pad, 4'b0000};
    header[8*44 +: 16] = {config_value.partition_key[7:0], config_value.partition_key[15:8]};
    header[8*46 +: 8] = 8'h00;
    header[8*47 +: 24] = {beat.destination_qp[7:0], beat.destination_qp[15:8], beat.destination_qp[23:16]};
    header[8*50 +: 8] = 8'h00;
    header[8*51 +: 24] = {beat.psn[7:0], beat.psn[15:8], beat.psn[23:16]};
    header[8*54 +: 8] = beat.syndrome;
    header[8*55 +: 24] = {beat.msn[7:0], beat.msn[15:8], beat.msn[23:16]};
    for (int j = 0; j < 8; j++)
      header[8*(58 + j) +: 8] = low_word[8*(7 - j) +: 8];

    // place headers, payload and pad
    for (int p = 0; p < 64; p++) begin
      carry = ({1'b0, beat.base_low} + 7'(p)) > 7'd63;
      pattern = carry ? high_word[8*(p % 8) +: 8] : low_word[8*(p % 8) +: 8];
      lane_sum = beat.base_low[2:0] + 3'(p % 8);
      address_bits = beat.base_low[5:3] + 3'(p / 8) + {2'b00, beat.base_low[2:0] != 3'd0};
      if (lane_sum == 3'd0)
        pattern[5:3] = pattern[5:3] ^ address_bits;
      payload_here = has_payload(beat.kind) && (!beat.first || 7'(p) >= payload_start(beat.kind))
                     && 7'(p) < beat.payload_limit;
      if (beat.first)
        header_here = 7'(p) < payload_start(beat.kind);
      else
        header_here = beat.second && beat.kind == PACKET_ATOMIC_ACKNOWLEDGE && p < 2;
      if (payload_here)
        data[8*p +: 8] = pattern;
      else if (header_here)
        data[8*p +: 8] = beat.first ? header[8*p +: 8] : header[8*(64 + p % 2) +: 8];
      else
        data[8*p +: 8] = 8'h00;
    end
    return data;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic advance;
  logic packet_take;

  logic q_valid;
  packet_kind_t q_kind;
  logic [1:0] q_pad;
  logic [23:0] q_destination_qp;
  logic [PSN_BITS-1:0] q_psn;
  logic [7:0] q_syndrome;
  logic [PSN_BITS-1:0] q_msn;
  logic [12:2] q_ip_length;
  logic [12:2] q_udp_length;
  logic [63:0] q_word;
  logic [5:0] q_base_low;
  logic q_borrow;
  logic [57:0] q_high_plus_one;
  logic [57:0] q_high_plus_two;
  logic [6:0] q_last_beat;
  logic [5:2] q_icrc_offset;
  logic [13:0] q_payload_end;

  logic [6:0] header_bytes;
  logic [6:0] start_bytes;
  logic [6:0] last_beat;
  logic [3:0] icrc_words;
  logic [10:0] ip_words;
  logic [10:0] udp_words;
  logic [6:0] low_difference;
  logic [11:0] qp_low_sum;
  logic [12:0] peer_high_next;

  logic p_valid;
  logic p_take;
  packet_kind_t p_kind;
  logic [1:0] p_pad;
  logic [23:0] p_destination_qp;
  logic [PSN_BITS-1:0] p_psn;
  logic [7:0] p_syndrome;
  logic [PSN_BITS-1:0] p_msn;
  logic [12:2] p_ip_length;
  logic [12:2] p_udp_length;
  logic [63:0] p_low_word;
  logic [63:0] p_high_word;
  logic [57:0] p_next_high;
  logic [5:0] p_base_low;
  logic [6:0] p_beats_left;
  logic p_first;
  logic p_second;
  logic p_last;
  logic p_crc_last;
  logic p_split;
  logic [13:0] p_payload_left;
  logic [6:0] p_payload_limit;
  logic [5:2] p_icrc_offset;
  logic [13:0] next_payload_left;

  beat_control_t beat_control;
  logic [511:0] crc_data;
  logic icrc_valid;
  logic [31:0] icrc;

  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  beat_control_t c1_control;
  beat_control_t c2_control;
  beat_control_t c3_control;

  logic skid_valid;
  beat_control_t skid_control;
  logic [31:0] skid_icrc;
  logic output_free;
  logic offer;
  beat_control_t out_control;
  logic [31:0] out_icrc;
  logic [511:0] out_data;
  logic [63:0] out_keep;
  logic [5:0] keep_last;
  logic user_first;
  logic user_last;

  // The pipeline moves as one. It stops only while the skid register holds a beat, so
  // tx_tready reaches the output register and the skid flag, never the pipeline.
  assign advance = !skid_valid;

  // stage Q: lengths, destination QP and payload base address
  always_comb begin
    case (packet.kind)
      PACKET_READ_MIDDLE: header_bytes = 7'd54;
      PACKET_ATOMIC_ACKNOWLEDGE: header_bytes = 7'd66;
      default: header_bytes = 7'd58;
    endcase
    start_bytes = payload_start(packet.kind);
    // Frame length = header + payload + pad + 4, always 2 modulo 4, so both length fields
    // are multiples of 4 and the ICRC starts at byte 2 of a word. One adder for each field.
    last_beat = 7'(({1'b0, packet.length} + {7'd0, header_bytes + 7'd5}) >> 6);
    icrc_words = 4'(({1'b0, packet.length} + {7'd0, header_bytes + 7'd1}) >> 2);
    ip_words = 11'(({1'b0, packet.length} + {7'd0, header_bytes - 7'd7}) >> 2);
    udp_words = 11'(({1'b0, packet.length} + {7'd0, header_bytes - 7'd27}) >> 2);
    low_difference = {1'b0, packet.data[5:0]} - start_bytes;
    qp_low_sum = {1'b0, settings.peer_qp_base[10:0]} + {1'b0, packet.qpn};
    peer_high_next = 13'(add_power({51'd0, settings.peer_qp_base[23:11]}, 64'd0));
  end

  // Take no packet while a setting write waits, and let it apply once no frame is in stages Q and P and no first
  // beat is in stages C1 to C3 or the skid register, whose headers are formed again at the output.
  assign p_take = advance && (!p_valid || p_last);
  assign packet_ready = (!q_valid || p_take) && !settings_hold;
  assign packet_take = packet_valid && packet_ready;
  assign settings_free = !q_valid && !p_valid && !(c1_valid && c1_control.first) && !(c2_valid && c2_control.first)
                         && !(c3_valid && c3_control.first) && !(skid_valid && skid_control.first);

  always_ff @(posedge clk) begin
    if (reset)
      q_valid <= 1'b0;
    else if (packet_ready)
      q_valid <= packet_valid;
    else if (p_take)
      q_valid <= 1'b0;
    if (packet_take) begin
      q_kind <= packet.kind;
      q_pad <= 2'(-packet.length);
      q_destination_qp <= {qp_low_sum[11] ? peer_high_next : settings.peer_qp_base[23:11], qp_low_sum[10:0]};
      q_psn <= packet.psn;
      q_syndrome <= packet.syndrome;
      q_msn <= packet.msn;
      q_ip_length <= ip_words;
      q_udp_length <= udp_words;
      q_last_beat <= last_beat;
      q_icrc_offset <= icrc_words;
      q_payload_end <= {1'b0, packet.length} + {7'd0, start_bytes};
      q_word <= packet.data;
      q_base_low <= low_difference[5:0];
      q_borrow <= low_difference[6];
      q_high_plus_one <= 58'(add_power({6'd0, packet.data[63:6]}, 64'd0));
      q_high_plus_two <= 58'(add_power({6'd0, packet.data[63:6]}, 64'd1));
    end
  end

  // stage P: one beat per advance
  assign next_payload_left = p_payload_left - 14'd64;

  always_ff @(posedge clk) begin
    if (reset)
      p_valid <= 1'b0;
    else if (p_take)
      p_valid <= q_valid;
    if (p_take && q_valid) begin
      p_kind <= q_kind;
      p_pad <= q_pad;
      p_destination_qp <= q_destination_qp;
      p_psn <= q_psn;
      p_syndrome <= q_syndrome;
      p_msn <= q_msn;
      p_ip_length <= q_ip_length;
      p_udp_length <= q_udp_length;
      // The payload base (address - start) lies one 64-byte block lower when the
      // subtraction borrows, but then the first beat reads only its upper block.
      if (q_kind == PACKET_ATOMIC_ACKNOWLEDGE)
        p_low_word <= q_word;
      else
        p_low_word <= pattern_word(q_word[63:6], q_base_low[2:0], settings.seed);
      if (q_borrow) begin
        p_high_word <= pattern_word(q_word[63:6], q_base_low[2:0], settings.seed);
        p_next_high <= q_high_plus_one;
      end
      else begin
        p_high_word <= pattern_word(q_high_plus_one, q_base_low[2:0], settings.seed);
        p_next_high <= q_high_plus_two;
      end
      p_base_low <= q_base_low;
      p_beats_left <= q_last_beat;
      p_first <= 1'b1;
      p_second <= 1'b0;
      p_last <= q_last_beat == 7'd0;
      p_split <= q_icrc_offset == 4'd15;
      p_crc_last <= (q_icrc_offset == 4'd15) ? (q_last_beat == 7'd1) : (q_last_beat == 7'd0);
      p_payload_left <= q_payload_end;
      p_payload_limit <= (q_payload_end >= 14'd64) ? 7'd64 : q_payload_end[6:0];
      p_icrc_offset <= q_icrc_offset;
    end
    else if (advance && p_valid) begin
      if (p_kind != PACKET_ATOMIC_ACKNOWLEDGE)
        p_low_word <= p_high_word;
      p_high_word <= pattern_word(p_next_high, p_base_low[2:0], settings.seed);
      p_next_high <= 58'(add_power({6'd0, p_next_high}, 64'd0));
      p_beats_left <= p_beats_left - 7'd1;
      p_first <= 1'b0;
      p_second <= p_first;
      p_last <= p_beats_left == 7'd1;
      p_crc_last <= p_split ? (p_beats_left == 7'd2) : (p_beats_left == 7'd1);
      p_payload_left <= next_payload_left;
      if (next_payload_left[13])
        p_payload_limit <= 7'd0;
      else if (next_payload_left >= 14'd64)
        p_payload_limit <= 7'd64;
      else
        p_payload_limit <= next_payload_left[6:0];
    end
  end

  always_comb begin
    beat_control.first = p_first;
    beat_control.second = p_second;
    beat_control.last = p_last;
    beat_control.crc_last = p_crc_last;
    beat_control.tail = p_split && p_last;
    beat_control.kind = p_kind;
    beat_control.pad = p_pad;
    beat_control.destination_qp = p_destination_qp;
    beat_control.psn = p_psn;
    beat_control.syndrome = p_syndrome;
    beat_control.msn = p_msn;
    beat_control.ip_length = p_ip_length;
    beat_control.udp_length = p_udp_length;
    beat_control.low_word = p_low_word;
    beat_control.high_word = p_high_word;
    beat_control.base_low = p_base_low;
    beat_control.payload_limit = p_payload_limit;
    beat_control.icrc_offset = p_icrc_offset;
  end

  // ICRC over the beat as formed here; the same beat is formed again three stages later
  assign crc_data = form_beat(beat_control, settings);

  rsp_icrc #(
    .COUNT_LOW(2'b01)
  ) u_icrc (
    .clk(clk),
    .reset(reset),
    .enable(advance),
    .beat_valid(p_valid && !beat_control.tail),
    .beat_first(p_first),
    .beat_last(p_crc_last),
    .beat_count(p_icrc_offset),
    .beat_data(crc_data),
    .icrc_valid(icrc_valid),
    .icrc(icrc));

  // stages C1 to C3: beat control beside the ICRC pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end
    else if (advance) begin
      c1_valid <= p_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
    if (advance) begin
      c1_control <= beat_control;
      c2_control <= c1_control;
      c3_control <= c2_control;
    end
  end

  // output register and skid register
  assign output_free = !tx_tvalid || tx_tready;
  assign offer = c3_valid && advance;

  always_comb begin
    out_control = skid_valid ? skid_control : c3_control;
    out_icrc = skid_valid ? skid_icrc : icrc;
    out_data = form_beat(out_control, settings);
    for (int p = 0; p < 64; p++)
      for (int i = 0; i < 4; i++) begin
        if (out_control.crc_last && p >= i && 32'({out_control.icrc_offset, 2'b10}) == p - i)
          out_data[8*p +: 8] = out_icrc[8*i +: 8];
        if (out_control.tail && p < i && 32'({out_control.icrc_offset, 2'b10}) == 64 + p - i)
          out_data[8*p +: 8] = out_icrc[8*i +: 8];
      end
    keep_last = {out_control.icrc_offset, 2'b10} + 6'd3;
    for (int p = 0; p < 64; p++)
      out_keep[p] = !out_control.last || 6'(p) <= keep_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      tx_tvalid <= 1'b0;
      tx_tlast <= 1'b0;
      tx_tkeep <= '0;
      user_first <= 1'b0;
      user_last <= 1'b0;
    end
    else if (output_free) begin
      skid_valid <= 1'b0;
      tx_tvalid <= skid_valid || offer;
      if (skid_valid || offer) begin
        tx_tlast <= out_control.last;
        tx_tkeep <= out_keep;
        user_first <= out_control.first;
        user_last <= out_control.last;
      end
    end
    else if (offer)
      skid_valid <= 1'b1;
    if (output_free && (skid_valid || offer))
      tx_tdata <= out_data;
    if (!output_free && offer) begin
      skid_control <= c3_control;
      skid_icrc <= icrc;
    end
  end

  // BTH offset 42 on the first beat, ICRC flag on the last
  assign tx_tuser = {23'd0, user_first, user_last, 7'(BTH_OFFSET) & {7{user_first}}};

  // check that the ICRC pipeline and the beat control stay in step
  always_ff @(posedge clk)
    if (!reset && c3_valid && c3_control.crc_last)
      assert (icrc_valid)
      else $error("rsp_tx_build: no ICRC for the last beat");

  // count from flops, away from the tx_tready input
  always_ff @(posedge clk) begin
    if (reset) begin
      count_tx_beat <= 1'b0;
      count_tx_packet <= 1'b0;
    end
    else begin
      count_tx_beat <= tx_tvalid && tx_tready;
      count_tx_packet <= tx_tvalid && tx_tready && tx_tlast;
    end
  end

endmodule
