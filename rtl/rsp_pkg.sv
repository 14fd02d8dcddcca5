// Responder shared types
package rsp_pkg;

  // sizes
  localparam int QPN_BITS = 11;
  localparam int PSN_BITS = 24;
  localparam int SHADOW_BITS = 8;
  localparam int REQUEST_FIFO_DEPTH = 8;
  localparam int DESCRIPTOR_FIFO_DEPTH = 16;
  localparam int DATA_BYTES = 64;
  localparam int TEMPLATE_BYTES = 42;

  // IB opcodes, RC transport
  localparam logic [7:0] OP_SEND_FIRST = 8'h00;
  localparam logic [7:0] OP_SEND_MIDDLE = 8'h01;
  localparam logic [7:0] OP_SEND_LAST = 8'h02;
  localparam logic [7:0] OP_SEND_ONLY = 8'h04;
  localparam logic [7:0] OP_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST = 8'h08;
  localparam logic [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam logic [7:0] OP_READ_REQUEST = 8'h0C;
  localparam logic [7:0] OP_READ_RESPONSE_FIRST = 8'h0D;
  localparam logic [7:0] OP_READ_RESPONSE_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_RESPONSE_LAST = 8'h0F;
  localparam logic [7:0] OP_READ_RESPONSE_ONLY = 8'h10;
  localparam logic [7:0] OP_ACKNOWLEDGE = 8'h11;
  localparam logic [7:0] OP_ATOMIC_ACKNOWLEDGE = 8'h12;
  localparam logic [7:0] OP_COMPARE_SWAP = 8'h13;
  localparam logic [7:0] OP_FETCH_ADD = 8'h14;

  // AETH syndromes
  localparam logic [7:0] SYNDROME_ACK = 8'h1F;
  localparam logic [7:0] SYNDROME_NAK_SEQUENCE = 8'h60;
  localparam logic [7:0] SYNDROME_NAK_INVALID = 8'h61;
  localparam logic [7:0] SYNDROME_NAK_ACCESS = 8'h62;

  // request classes, pkt to core, and register-port operations
  typedef enum logic [3:0] {
    REQ_SEND_FIRST = 4'd0,
    REQ_SEND_MIDDLE = 4'd1,
    REQ_SEND_LAST = 4'd2,
    REQ_SEND_ONLY = 4'd3,
    REQ_WRITE_FIRST = 4'd4,
    REQ_WRITE_MIDDLE = 4'd5,
    REQ_WRITE_LAST = 4'd6,
    REQ_WRITE_ONLY = 4'd7,
    REQ_READ = 4'd8,
    REQ_COMPARE_SWAP = 4'd9,
    REQ_FETCH_ADD = 4'd10,
    REQ_CTX_LOAD = 4'd11,
    REQ_CTX_READ = 4'd12,
    REQ_SHADOW_LOAD = 4'd13,
    REQ_SHADOW_READ = 4'd14
  } request_op_t;

  // request FIFO entry: data is {va, 32'b0, dma_length} for reads, {swap_add, compare} for atomics
  typedef struct packed {
    request_op_t op;
    logic [QPN_BITS-1:0] qpn;
    logic [PSN_BITS-1:0] psn;
    logic ack_request;
    logic [127:0] data;
  } request_t;

  // context word
  typedef struct packed {
    logic [SHADOW_BITS-1:0] shadow_index;
    logic atomic_enable;
    logic nak_state;
    logic [5:0] coalesce_count;
    logic [PSN_BITS-1:0] msn;
    logic [PSN_BITS-1:0] expected_psn;
  } context_t;

  // descriptor kinds, core to pkt
  typedef enum logic [1:0] {
    DESC_ACK = 2'd0,
    DESC_NAK = 2'd1,
    DESC_READ = 2'd2,
    DESC_ATOMIC = 2'd3
  } descriptor_kind_t;

  // descriptor: data is {va, dma_length} for reads, {original, 32'b0} for atomic acknowledges and the
  // syndrome in bits 7:0 for a NAK, which keeps a separate syndrome field out of the FIFO. A read carries the
  // MTU code (0 to 4) with which the context pipeline counted its packets, so that the engine segments it alike.
  typedef struct packed {
    descriptor_kind_t kind;
    logic [QPN_BITS-1:0] qpn;
    logic [PSN_BITS-1:0] psn;
    logic [PSN_BITS-1:0] msn;
    logic [2:0] mtu_code;
    logic [95:0] data;
  } descriptor_t;

  // per-port settings held in the packet domain
  typedef struct packed {
    logic [8*TEMPLATE_BYTES-1:0] header_template;
    logic [63:0] seed;
    logic [23:0] peer_qp_base;
    logic [15:0] partition_key;
  } pkt_settings_t;

  // packet-domain registers, reached through the handshake between the domains
  localparam logic [4:0] PKT_COUNT_RX_PACKETS = 5'd0;
  localparam logic [4:0] PKT_COUNT_RX_ICRC_DROPS = 5'd1;
  localparam logic [4:0] PKT_COUNT_RX_UNSUPPORTED_DROPS = 5'd2;
  localparam logic [4:0] PKT_COUNT_RX_PAYLOAD_BYTES = 5'd3;
  localparam logic [4:0] PKT_COUNT_TX_PACKETS = 5'd4;
  localparam logic [4:0] PKT_COUNT_TX_BEATS = 5'd5;
  localparam logic [4:0] PKT_COUNT_CLEAR = 5'd7;
  localparam logic [4:0] PKT_PARTITION_KEY = 5'd8;
  localparam logic [4:0] PKT_PEER_QP_BASE = 5'd9;
  localparam logic [4:0] PKT_SEED_LO = 5'd10;
  localparam logic [4:0] PKT_SEED_HI = 5'd11;
  localparam logic [4:0] PKT_TEMPLATE = 5'd16;

  // access to a packet-domain register: code 7 with the write flag is a counter clear, codes 16 to 26 are
  // TEMPLATE0 to TEMPLATE10
  typedef struct packed {
    logic write;
    logic [4:0] code;
  } pkt_access_t;

  // egress packet requests

  typedef enum logic [2:0] {
    PACKET_ACKNOWLEDGE = 3'd0,
    PACKET_ATOMIC_ACKNOWLEDGE = 3'd1,
    PACKET_READ_ONLY = 3'd2,
    PACKET_READ_FIRST = 3'd3,
    PACKET_READ_MIDDLE = 3'd4,
    PACKET_READ_LAST = 3'd5
  } packet_kind_t;

  // data is the payload virtual address for read responses, the original value for atomic acknowledges
  typedef struct packed {
    packet_kind_t kind;
    logic [QPN_BITS-1:0] qpn;
    logic [PSN_BITS-1:0] psn;
    logic [PSN_BITS-1:0] msn;
    logic [7:0] syndrome;
    logic [63:0] data;
    logic [12:0] length;
  } packet_request_t;

  // Add 2^k to a value, with bits k-1:0 set in below. The carries come from a Kogge-Stone
  // AND prefix, six gates deep, because synthesis leaves a plain adder as a long chain.
  function automatic logic [63:0] add_power(input logic [63:0] value, input logic [63:0] below);
    logic [63:0] prefix;
    prefix = value | below;
    for (int span = 1; span < 64; span = span * 2)
      for (int i = 63; i >= span; i--)
        prefix[i] = prefix[i] & prefix[i - span];
    return value ^ ({prefix[62:0], 1'b1} & ~below);
  endfunction

  // subtract 2^k, with bits k-1:0 set in below
  function automatic logic [63:0] subtract_power(input logic [63:0] value, input logic [63:0] below);
    return ~add_power(~value, below);
  endfunction

  // Add with a Kogge-Stone carry tree, so that the depth does not rest on how synthesis maps an
  // adder. Narrower sums use the low bits, and synthesis removes the unused upper tree.
  function automatic logic [63:0] prefix_add(logic [63:0] left, logic [63:0] right, logic carry_in);
    logic [63:0] half_sum;
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    half_sum = left ^ right;
    generate_bits = left & right;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[62:0], carry_in};
  endfunction

  // core pipeline: shadow word operation in cycle 5
  typedef enum logic [2:0] {
    ATOMIC_PASS = 3'd0,
    ATOMIC_KEEP = 3'd1,
    ATOMIC_FETCH_ADD = 3'd2,
    ATOMIC_COMPARE_SWAP = 3'd3,
    ATOMIC_LOAD_TARGET = 3'd4,
    ATOMIC_LOAD_SAVED = 3'd5
  } atomic_op_t;

endpackage
