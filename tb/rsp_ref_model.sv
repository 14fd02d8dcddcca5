// Responder reference model

`timescale 1ns / 1ps

package rsp_ref_model;

  typedef enum int {
    OP_SEND_FIRST,
    OP_SEND_MIDDLE,
    OP_SEND_LAST,
    OP_SEND_ONLY,
    OP_WRITE_FIRST,
    OP_WRITE_MIDDLE,
    OP_WRITE_LAST,
    OP_WRITE_ONLY,
    OP_READ,
    OP_CMP_SWAP,
    OP_FETCH_ADD
  } op_e;

  typedef enum int {
    RESP_ACK,
    RESP_NAK,
    RESP_ATOMIC_ACK,
    RESP_READ
  } resp_kind_e;

  typedef struct {
    op_e op;
    int qpn;
    bit [23:0] psn;
    bit ackreq;
    bit [63:0] address;
    bit [31:0] dma_length;
    bit [63:0] swap_add;
    bit [63:0] compare;
    int payload_length;
    int index;
  } request_t;

  typedef struct {
    resp_kind_e kind;
    int qpn;
    bit [23:0] psn;
    bit [23:0] msn;
    bit [7:0] syndrome;
    bit [63:0] original;
    bit [7:0] opcode;
    bit [63:0] address;
    int length;
    int request_index;
  } response_t;

  typedef struct {
    int unsigned requests;
    int unsigned acks;
    int unsigned naks;
    int unsigned reads;
    int unsigned atomics;
    int unsigned duplicates;
  } core_counters_t;

  typedef struct {
    int unsigned rx_packets;
    int unsigned rx_icrc_drops;
    int unsigned rx_unsupported;
    int unsigned rx_payload_bytes;
    int unsigned tx_packets;
    int unsigned tx_beats;
  } packet_counters_t;

  // Packet-domain settings that one frame is built with
  typedef struct {
    bit [15:0] partition_key;
    bit [23:0] peer_qp_base;
    bit [63:0] seed;
    bit [7:0] header_template[42];
  } port_settings_t;

  localparam int NUM_COUNTERS = 12;

  localparam bit [7:0] OPCODE_READ_FIRST = 8'h0D;
  localparam bit [7:0] OPCODE_READ_MIDDLE = 8'h0E;
  localparam bit [7:0] OPCODE_READ_LAST = 8'h0F;
  localparam bit [7:0] OPCODE_READ_ONLY = 8'h10;
  localparam bit [7:0] OPCODE_ACK = 8'h11;
  localparam bit [7:0] OPCODE_ATOMIC_ACK = 8'h12;
  localparam bit [7:0] SYNDROME_ACK = 8'h1F;
  localparam bit [7:0] SYNDROME_PSN_ERROR = 8'h60;
  localparam bit [7:0] SYNDROME_ACCESS_ERROR = 8'h62;

  // Map request classes to BTH opcodes
  function automatic bit [7:0] opcode_of(op_e op);
    case (op)
      OP_SEND_FIRST: return 8'h00;
      OP_SEND_MIDDLE: return 8'h01;
      OP_SEND_LAST: return 8'h02;
      OP_SEND_ONLY: return 8'h04;
      OP_WRITE_FIRST: return 8'h06;
      OP_WRITE_MIDDLE: return 8'h07;
      OP_WRITE_LAST: return 8'h08;
      OP_WRITE_ONLY: return 8'h0A;
      OP_READ: return 8'h0C;
      OP_CMP_SWAP: return 8'h13;
      default: return 8'h14;
    endcase
  endfunction

  function automatic string op_name(op_e op);
    case (op)
      OP_SEND_FIRST: return "SEND_FIRST";
      OP_SEND_MIDDLE: return "SEND_MIDDLE";
      OP_SEND_LAST: return "SEND_LAST";
      OP_SEND_ONLY: return "SEND_ONLY";
      OP_WRITE_FIRST: return "WRITE_FIRST";
      OP_WRITE_MIDDLE: return "WRITE_MIDDLE";
      OP_WRITE_LAST: return "WRITE_LAST";
      OP_WRITE_ONLY: return "WRITE_ONLY";
      OP_READ: return "READ";
      OP_CMP_SWAP: return "CMP_SWAP";
      default: return "FETCH_ADD";
    endcase
  endfunction

  function automatic bit is_first_or_middle(op_e op);
    return op inside {OP_SEND_FIRST, OP_SEND_MIDDLE, OP_WRITE_FIRST, OP_WRITE_MIDDLE};
  endfunction

  function automatic bit is_last_or_only(op_e op);
    return op inside {OP_SEND_LAST, OP_SEND_ONLY, OP_WRITE_LAST, OP_WRITE_ONLY};
  endfunction

  function automatic bit is_atomic(op_e op);
    return op inside {OP_CMP_SWAP, OP_FETCH_ADD};
  endfunction

  function automatic bit has_reth(op_e op);
    return op inside {OP_WRITE_FIRST, OP_WRITE_ONLY, OP_READ};
  endfunction

  // Return the extended header length after the BTH
  function automatic int extended_header_length(op_e op);
    if (is_atomic(op)) return 28;
    if (has_reth(op)) return 16;
    return 0;
  endfunction

  // Pick counter k in register order, the six core counters first
  function automatic int unsigned counter_of(core_counters_t core, packet_counters_t packet, int k);
    case (k)
      0: return core.requests;
      1: return core.acks;
      2: return core.naks;
      3: return core.reads;
      4: return core.atomics;
      5: return core.duplicates;
      6: return packet.rx_packets;
      7: return packet.rx_icrc_drops;
      8: return packet.rx_unsupported;
      9: return packet.rx_payload_bytes;
      10: return packet.tx_packets;
      default: return packet.tx_beats;
    endcase
  endfunction

  function automatic string counter_name(int k);
    case (k)
      0: return "REQUESTS";
      1: return "ACKS";
      2: return "NAKS";
      3: return "READS";
      4: return "ATOMICS";
      5: return "DUPLICATES";
      6: return "RX_PACKETS";
      7: return "RX_ICRC_DROPS";
      8: return "RX_UNSUPPORTED";
      9: return "RX_PAYLOAD_BYTES";
      10: return "TX_PACKETS";
      default: return "TX_BEATS";
    endcase
  endfunction

  function automatic bit [63:0] make_context(bit [23:0] psn, bit [23:0] msn, bit [5:0] count, bit nak,
                                             bit atomic_enable, bit [7:0] shadow_index);
    return {shadow_index, atomic_enable, nak, count, msn, psn};
  endfunction

  function automatic string describe_context(bit [63:0] word);
    return $sformatf("epsn=0x%06h msn=0x%06h count=%0d nak=%0d atomic=%0d shadow=%0d", word[23:0], word[47:24],
                     word[53:48], word[54], word[55], word[63:56]);
  endfunction

  function automatic string describe_response(response_t r);
    case (r.kind)
      RESP_ACK: return $sformatf("ACK qp=%0d psn=0x%06h msn=0x%06h", r.qpn, r.psn, r.msn);
      RESP_NAK: return $sformatf("NAK 0x%02h qp=%0d psn=0x%06h msn=0x%06h", r.syndrome, r.qpn, r.psn, r.msn);
      RESP_ATOMIC_ACK:
        return $sformatf("ATOMIC_ACK qp=%0d psn=0x%06h msn=0x%06h original=0x%016h", r.qpn, r.psn, r.msn,
                         r.original);
      default:
        return $sformatf("READ opcode=0x%02h qp=%0d psn=0x%06h msn=0x%06h address=0x%016h length=%0d", r.opcode,
                         r.qpn, r.psn, r.msn, r.address, r.length);
    endcase
  endfunction

  bit [31:0] crc_table[256];
  bit crc_table_ready = 0;

  // Compute the CRC-32 of IEEE 802.3 over a byte queue
  function automatic bit [31:0] crc32(ref bit [7:0] data[$]);
    bit [31:0] crc;
    if (!crc_table_ready) begin
      for (int i = 0; i < 256; i++) begin
        bit [31:0] value;
        value = i;
        for (int b = 0; b < 8; b++) value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        crc_table[i] = value;
      end
      crc_table_ready = 1;
    end
    crc = 32'hFFFFFFFF;
    foreach (data[i]) crc = crc_table[(crc ^ {24'd0, data[i]}) & 32'hFF] ^ (crc >> 8);
    return ~crc;
  endfunction

  // Compute the ICRC over a frame's own bytes, all but its last four
  function automatic bit [31:0] frame_icrc(ref bit [7:0] frame[$]);
    bit [7:0] icrc_input[$];
    for (int i = 0; i < 8; i++) icrc_input.push_back(8'hFF);
    for (int i = 14; i < frame.size() - 4; i++)
      icrc_input.push_back((i inside {15, 22, 24, 25, 40, 41, 46}) ? 8'hFF : frame[i]);
    return crc32(icrc_input);
  endfunction

  class rsp_model;

    // Per-port settings
    int unsigned mtu_log2;
    int unsigned ack_coalesce;
    bit [15:0] partition_key;
    bit [23:0] peer_qp_base;
    bit [63:0] seed;
    bit [7:0] header_template[42];

    // Contexts and atomic words
    bit [63:0] context_word[int];
    bit [63:0] target_word[int];
    bit [63:0] saved_word[int];

    // Expected responses of each QP, in order
    response_t expected[2048][$];
    int unsigned outstanding;
    bit emit;

    core_counters_t counters;
    packet_counters_t packet_counters;
    int errors;
    string last_error;

    function new();
      reset_settings();
      outstanding = 0;
      emit = 1;
      errors = 0;
      last_error = "";
      reset_core_counters();
      reset_packet_counters();
    endfunction

    function void reset_settings();
      reset_core_settings();
      reset_packet_settings();
    endfunction

    // A core reset alone resets only these
    function void reset_core_settings();
      mtu_log2 = 2;
      ack_coalesce = 8;
    endfunction

    // Only both resets together reset these
    function void reset_packet_settings();
      partition_key = 16'hFFFF;
      peer_qp_base = 0;
      seed = 0;
      foreach (header_template[i]) header_template[i] = 8'h00;
    endfunction

    function port_settings_t packet_settings();
      port_settings_t settings;
      settings.partition_key = partition_key;
      settings.peer_qp_base = peer_qp_base;
      settings.seed = seed;
      settings.header_template = header_template;
      return settings;
    endfunction

    function void use_packet_settings(port_settings_t settings);
      partition_key = settings.partition_key;
      peer_qp_base = settings.peer_qp_base;
      seed = settings.seed;
      header_template = settings.header_template;
    endfunction

    function void reset_core_counters();
      counters = '{default: 0};
    endfunction

    function void reset_packet_counters();
      packet_counters = '{default: 0};
    endfunction

    // Apply a write of COUNTER_CLEAR, which acts on bit 0 alone
    function void write_counter_clear(bit [31:0] data);
      if (!data[0]) return;
      reset_core_counters();
      reset_packet_counters();
    endfunction

    // COUNTER_CLEAR is write-only
    function bit [31:0] read_counter_clear();
      return 0;
    endfunction

    function int unsigned counter_value(int k);
      return counter_of(counters, packet_counters, k);
    endfunction

    // Take over a counter value, where the design was free to choose it
    function void set_counter_value(int k, int unsigned value);
      case (k)
        0: counters.requests = value;
        1: counters.acks = value;
        2: counters.naks = value;
        3: counters.reads = value;
        4: counters.atomics = value;
        5: counters.duplicates = value;
        6: packet_counters.rx_packets = value;
        7: packet_counters.rx_icrc_drops = value;
        8: packet_counters.rx_unsupported = value;
        9: packet_counters.rx_payload_bytes = value;
        10: packet_counters.tx_packets = value;
        default: packet_counters.tx_beats = value;
      endcase
    endfunction

    // Copy settings, state and counters, leaving the response queues empty
    function rsp_model clone();
      rsp_model copy;
      copy = new();
      copy.mtu_log2 = mtu_log2;
      copy.ack_coalesce = ack_coalesce;
      copy.partition_key = partition_key;
      copy.peer_qp_base = peer_qp_base;
      copy.seed = seed;
      copy.header_template = header_template;
      copy.context_word = context_word;
      copy.target_word = target_word;
      copy.saved_word = saved_word;
      copy.counters = counters;
      copy.packet_counters = packet_counters;
      copy.emit = 0;
      return copy;
    endfunction

    function void flag(string message);
      errors++;
      last_error = message;
    endfunction

    function int unsigned mtu_bytes();
      return 256 << ((mtu_log2 > 4) ? 4 : mtu_log2);
    endfunction

    function int unsigned read_packet_count(bit [31:0] length);
      longint unsigned mtu;
      longint unsigned count;
      mtu = mtu_bytes();
      count = (longint'(length) + mtu - 1) / mtu;
      return (count == 0) ? 1 : int'(count);
    endfunction

    function void push(response_t r);
      if (!emit) return;
      expected[r.qpn].push_back(r);
      outstanding++;
    endfunction

    function response_t pop(int qpn);
      outstanding--;
      return expected[qpn].pop_front();
    endfunction

    function void recount();
      outstanding = 0;
      foreach (expected[q]) outstanding += expected[q].size();
    endfunction

    function void respond_plain(resp_kind_e kind, int qpn, bit [23:0] psn, bit [23:0] msn, bit [7:0] syndrome,
                                int index);
      response_t r;
      r = '{kind: RESP_ACK, default: 0};
      r.kind = kind;
      r.qpn = qpn;
      r.psn = psn;
      r.msn = msn;
      r.syndrome = syndrome;
      r.request_index = index;
      if (kind == RESP_ACK) counters.acks++;
      else counters.naks++;
      push(r);
    endfunction

    function void respond_atomic(int qpn, bit [23:0] psn, bit [23:0] msn, bit [63:0] original, int index);
      response_t r;
      r = '{kind: RESP_ACK, default: 0};
      r.kind = RESP_ATOMIC_ACK;
      r.qpn = qpn;
      r.psn = psn;
      r.msn = msn;
      r.syndrome = SYNDROME_ACK;
      r.original = original;
      r.request_index = index;
      counters.atomics++;
      push(r);
    endfunction

    // Segment a read into its response packets
    function void respond_read(request_t q, bit [23:0] msn);
      int unsigned count;
      longint unsigned mtu;
      count = read_packet_count(q.dma_length);
      mtu = mtu_bytes();
      counters.reads++;
      for (int unsigned i = 0; i < count; i++) begin
        response_t r;
        longint unsigned remaining;
        r = '{kind: RESP_ACK, default: 0};
        r.kind = RESP_READ;
        r.qpn = q.qpn;
        r.psn = q.psn + i;
        r.msn = msn;
        r.syndrome = SYNDROME_ACK;
        r.address = q.address + i * mtu;
        remaining = longint'(q.dma_length) - i * mtu;
        r.length = int'((remaining < mtu) ? remaining : mtu);
        if (count == 1) r.opcode = OPCODE_READ_ONLY;
        else if (i == 0) r.opcode = OPCODE_READ_FIRST;
        else if (i == count - 1) r.opcode = OPCODE_READ_LAST;
        else r.opcode = OPCODE_READ_MIDDLE;
        r.request_index = q.index;
        push(r);
      end
    endfunction

    // Process one request in pipeline order
    function void process(request_t q);
      bit [63:0] word;
      bit [23:0] epsn;
      bit [23:0] msn;
      bit [5:0] count;
      bit nak;
      bit atomic_enable;
      bit [7:0] shadow;
      bit [23:0] distance;
      int unsigned threshold;
      if (!context_word.exists(q.qpn)) begin
        flag($sformatf("request to QP %0d whose context was never loaded", q.qpn));
        return;
      end
      word = context_word[q.qpn];
      epsn = word[23:0];
      msn = word[47:24];
      count = word[53:48];
      nak = word[54];
      atomic_enable = word[55];
      shadow = word[63:56];
      threshold = (ack_coalesce == 0) ? 1 : ack_coalesce;
      counters.requests++;
      distance = q.psn - epsn;

      // Expected request
      if (distance == 0) begin
        nak = 0;
        if (is_first_or_middle(q.op)) begin
          epsn = epsn + 1;
          count = count + 1;
          if (count >= threshold || q.ackreq) begin
            respond_plain(RESP_ACK, q.qpn, q.psn, msn, SYNDROME_ACK, q.index);
            count = 0;
          end
        end else if (is_last_or_only(q.op)) begin
          epsn = epsn + 1;
          msn = msn + 1;
          count = 0;
          respond_plain(RESP_ACK, q.qpn, q.psn, msn, SYNDROME_ACK, q.index);
        end else if (q.op == OP_READ) begin
          epsn = epsn + read_packet_count(q.dma_length);
          msn = msn + 1;
          count = 0;
          respond_read(q, msn);
        end else if (atomic_enable) begin
          bit [63:0] original;
          if (!target_word.exists(shadow) || !saved_word.exists(shadow))
            flag($sformatf("atomic on shadow index %0d whose words were never loaded", shadow));
          original = target_word[shadow];
          if (q.op == OP_FETCH_ADD) target_word[shadow] = original + q.swap_add;
          else if (original == q.compare) target_word[shadow] = q.swap_add;
          saved_word[shadow] = original;
          epsn = epsn + 1;
          msn = msn + 1;
          count = 0;
          respond_atomic(q.qpn, q.psn, msn, original, q.index);
        end else begin
          count = 0;
          respond_plain(RESP_NAK, q.qpn, q.psn, msn, SYNDROME_ACCESS_ERROR, q.index);
        end
        context_word[q.qpn] = make_context(epsn, msn, count, nak, atomic_enable, shadow);

      // Sequence error
      end else if (distance < 24'h800000) begin
        if (!nak) begin
          respond_plain(RESP_NAK, q.qpn, epsn, msn, SYNDROME_PSN_ERROR, q.index);
          context_word[q.qpn] = make_context(epsn, msn, 6'd0, 1'b1, atomic_enable, shadow);
        end

      // Duplicate
      end else begin
        counters.duplicates++;
        if (is_first_or_middle(q.op) || is_last_or_only(q.op)) begin
          respond_plain(RESP_ACK, q.qpn, epsn - 1, msn, SYNDROME_ACK, q.index);
        end else if (q.op == OP_READ) begin
          respond_read(q, msn);
        end else if (atomic_enable) begin
          if (!saved_word.exists(shadow))
            flag($sformatf("duplicate atomic on shadow index %0d whose words were never loaded", shadow));
          respond_atomic(q.qpn, q.psn, msn, saved_word[shadow], q.index);
        end else begin
          respond_plain(RESP_NAK, q.qpn, q.psn, msn, SYNDROME_ACCESS_ERROR, q.index);
        end
      end
    endfunction

    // Return the payload byte at a virtual address
    function bit [7:0] payload_byte(bit [63:0] address);
      bit [63:0] word;
      word = {address[63:3], 3'b000} ^ seed;
      return word[8*address[2:0]+:8];
    endfunction

    function int frame_length(response_t r);
      int payload;
      int pad;
      if (r.kind == RESP_ACK || r.kind == RESP_NAK) return 62;
      if (r.kind == RESP_ATOMIC_ACK) return 70;
      payload = r.length;
      pad = (4 - payload % 4) % 4;
      return (r.opcode == OPCODE_READ_MIDDLE ? 58 : 62) + payload + pad;
    endfunction

    // Build the egress frame of a response
    function void build_frame(response_t r, ref bit [7:0] frame[$]);
      bit [7:0] opcode;
      int length;
      int payload;
      int pad;
      bit [23:0] destination;
      bit [31:0] icrc;
      frame.delete();
      length = frame_length(r);
      payload = (r.kind == RESP_READ) ? r.length : 0;
      pad = (4 - payload % 4) % 4;
      case (r.kind)
        RESP_ACK, RESP_NAK: opcode = OPCODE_ACK;
        RESP_ATOMIC_ACK: opcode = OPCODE_ATOMIC_ACK;
        default: opcode = r.opcode;
      endcase

      // Fill the header template and its lengths
      for (int i = 0; i < 42; i++) frame.push_back(header_template[i]);
      frame[16] = 8'((length - 14) >> 8);
      frame[17] = 8'(length - 14);
      frame[38] = 8'((length - 34) >> 8);
      frame[39] = 8'(length - 34);

      // Append the BTH
      destination = peer_qp_base + 24'(r.qpn);
      frame.push_back(opcode);
      frame.push_back({2'b00, 2'(pad), 4'b0000});
      frame.push_back(partition_key[15:8]);
      frame.push_back(partition_key[7:0]);
      frame.push_back(8'h00);
      frame.push_back(destination[23:16]);
      frame.push_back(destination[15:8]);
      frame.push_back(destination[7:0]);
      frame.push_back(8'h00);
      frame.push_back(r.psn[23:16]);
      frame.push_back(r.psn[15:8]);
      frame.push_back(r.psn[7:0]);

      // Append the AETH and AtomicAckETH
      if (opcode != OPCODE_READ_MIDDLE) begin
        frame.push_back(r.kind == RESP_NAK ? r.syndrome : SYNDROME_ACK);
        frame.push_back(r.msn[23:16]);
        frame.push_back(r.msn[15:8]);
        frame.push_back(r.msn[7:0]);
      end
      if (r.kind == RESP_ATOMIC_ACK)
        for (int i = 7; i >= 0; i--) frame.push_back(r.original[8*i+:8]);

      // Append payload and pad
      for (int i = 0; i < payload; i++) frame.push_back(payload_byte(r.address + 64'(i)));
      for (int i = 0; i < pad; i++) frame.push_back(8'h00);

      // Append the ICRC over the masked string
      for (int i = 0; i < 4; i++) frame.push_back(8'h00);
      icrc = frame_icrc(frame);
      for (int i = 0; i < 4; i++) frame[frame.size()-4+i] = icrc[8*i+:8];
      if (frame.size() != length) flag($sformatf("model frame length %0d, expected %0d", frame.size(), length));
    endfunction

    // Name the field that holds a frame byte
    function string field_name(response_t r, int position);
      if (position < 14) return "Ethernet header";
      if (position < 34) return (position == 16 || position == 17) ? "IPv4 total length" : "IPv4 header";
      if (position < 42) return (position == 38 || position == 39) ? "UDP length" : "UDP header";
      if (position == 42) return "BTH opcode";
      if (position == 43) return "BTH pad";
      if (position < 46) return "BTH P_Key";
      if (position == 46) return "BTH byte 4";
      if (position < 50) return "BTH destination QP";
      if (position == 50) return "BTH AckReq";
      if (position < 54) return "BTH PSN";
      if (position >= frame_length(r) - 4) return "ICRC";
      if (r.kind == RESP_READ && r.opcode == OPCODE_READ_MIDDLE) return "payload";
      if (position == 54) return "AETH syndrome";
      if (position < 58) return "AETH MSN";
      if (r.kind == RESP_ATOMIC_ACK) return "AtomicAckETH";
      return "payload or pad";
    endfunction

  endclass

endpackage
