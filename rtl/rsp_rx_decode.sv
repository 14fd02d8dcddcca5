// Ingress decoder
module rsp_rx_decode
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic [15:0] partition_key,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic beat_last,
  input  logic beat_cut,
  input  logic beat_icrc_good,
  input  logic [6:0] beat_bytes,
  input  logic header_valid,
  // reserved BTH bits and the RETH R_Key and AtomicETH address are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [319:0] header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0] header_offset,
  output logic advance,
  output logic request_valid,
  output request_t request,
  input  logic request_ready,
  output logic count_rx_packet,
  output logic count_rx_icrc_drop,
  output logic count_rx_unsupported_drop,
  output logic count_rx_payload,
  output logic [12:0] rx_payload_bytes
);

  localparam int HEADER_BYTES = 40;
  localparam logic [6:0] LAST_OFFSET = 7'd88;

  logic [7:0] header_byte [HEADER_BYTES];
  logic [7:0] opcode;
  logic [3:0] transport_version;
  logic [1:0] pad_count;
  logic [15:0] packet_key;
  logic [23:0] destination_qp;
  logic [63:0] virtual_address;
  logic [31:0] dma_length;
  logic [63:0] swap_add;
  logic [63:0] compare;
  logic supported;
  logic atomic;
  logic carries_payload;
  request_op_t operation;
  logic [4:0] extension_bytes;
  request_t decoded;
  logic decoded_error;
  logic [7:0] decoded_required;
  request_t header_request;
  logic header_error;
  logic header_payload;
  logic [7:0] header_required;
  logic total_valid;
  logic total_last;
  logic total_cut;
  logic total_icrc_good;
  logic [15:0] packet_bytes;
  logic delay_end;
  logic delay_cut;
  logic delay_icrc_good;
  logic [15:0] delay_bytes;
  logic end_valid;
  logic end_icrc_good;
  logic [15:0] end_bytes;
  // The payload count keeps 13 bits, twice the largest InfiniBand MTU, so longer payloads wrap.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic end_event;
  logic short_packet;
  logic accept;
  logic icrc_drop;
  logic unsupported_drop;
  logic cut_drop;
  logic fifo_open;
  logic request_held;

  // pick the header fields, network byte order
  always_comb begin
    for (int j = 0; j < HEADER_BYTES; j++) begin
      header_byte[j] = header[8*j+:8];
    end
  end

  assign opcode = header_byte[0];
  assign transport_version = header_byte[1][3:0];
  assign pad_count = header_byte[1][5:4];
  assign packet_key = {header_byte[2], header_byte[3]};
  assign destination_qp = {header_byte[5], header_byte[6], header_byte[7]};
  assign virtual_address = {header_byte[12], header_byte[13], header_byte[14], header_byte[15],
                            header_byte[16], header_byte[17], header_byte[18], header_byte[19]};
  assign dma_length = {header_byte[24], header_byte[25], header_byte[26], header_byte[27]};
  assign swap_add = {header_byte[24], header_byte[25], header_byte[26], header_byte[27],
                     header_byte[28], header_byte[29], header_byte[30], header_byte[31]};
  assign compare = {header_byte[32], header_byte[33], header_byte[34], header_byte[35],
                    header_byte[36], header_byte[37], header_byte[38], header_byte[39]};

  // classify the opcode
  always_comb begin
    supported = 1'b1;
    atomic = 1'b0;
    carries_payload = 1'b1;
    operation = REQ_SEND_FIRST;
    extension_bytes = 5'd0;
    case (opcode)
      OP_SEND_FIRST: operation = REQ_SEND_FIRST;
      OP_SEND_MIDDLE: operation = REQ_SEND_MIDDLE;
      OP_SEND_LAST: operation = REQ_SEND_LAST;
      OP_SEND_ONLY: operation = REQ_SEND_ONLY;
      OP_WRITE_FIRST: begin
        operation = REQ_WRITE_FIRST;
        extension_bytes = 5'd16;
      end
      OP_WRITE_MIDDLE: operation = REQ_WRITE_MIDDLE;
      OP_WRITE_LAST: operation = REQ_WRITE_LAST;
      OP_WRITE_ONLY: begin
        operation = REQ_WRITE_ONLY;
        extension_bytes = 5'd16;
      end
      OP_READ_REQUEST: begin
        operation = REQ_READ;
        extension_bytes = 5'd16;
        carries_payload = 1'b0;
      end
      OP_COMPARE_SWAP: begin
        operation = REQ_COMPARE_SWAP;
        extension_bytes = 5'd28;
        carries_payload = 1'b0;
        atomic = 1'b1;
      end
      OP_FETCH_ADD: begin
        operation = REQ_FETCH_ADD;
        extension_bytes = 5'd28;
        carries_payload = 1'b0;
        atomic = 1'b1;
      end
      default: begin
        supported = 1'b0;
        carries_payload = 1'b0;
      end
    endcase
  end

  // build the request and its checks
  always_comb begin
    decoded.op = operation;
    decoded.qpn = destination_qp[QPN_BITS-1:0];
    decoded.psn = {header_byte[9], header_byte[10], header_byte[11]};
    decoded.ack_request = header_byte[8][7];
    decoded.data = atomic ? {swap_add, compare} : {virtual_address, 32'd0, dma_length};
  end

  assign decoded_error = ~supported
                       | (transport_version != 4'd0)
                       | (packet_key != partition_key)
                       | (destination_qp[23:QPN_BITS] != '0)
                       | (header_offset > LAST_OFFSET);

  // count the bytes ahead of the payload, with pad and ICRC
  assign decoded_required = {1'b0, header_offset} + 8'd16 + {3'd0, extension_bytes} + {6'd0, pad_count};

  // keep the header until the packet's last beat
  always_ff @(posedge clk) begin
    if (advance & header_valid) begin
      header_request <= decoded;
      header_error <= decoded_error;
      header_payload <= carries_payload;
      header_required <= decoded_required;
    end
  end

  // add up the packet length
  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      total_last <= beat_last;
      total_cut <= beat_first & beat_cut;
      total_icrc_good <= beat_icrc_good;
      if (beat_valid) begin
        packet_bytes <= beat_first ? {9'd0, beat_bytes} : packet_bytes + {9'd0, beat_bytes};
      end
    end
  end

  // A packet's header is decoded at most four advancing cycles after its last beat was taken, so the end
  // is delayed by four stages. A cut is counted one stage earlier, so that it never meets the end of another
  // packet on the same counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_end <= 1'b0;
      delay_cut <= 1'b0;
      end_valid <= 1'b0;
    end else if (advance) begin
      delay_end <= total_valid & total_last;
      delay_cut <= total_valid & total_cut;
      end_valid <= delay_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      delay_icrc_good <= total_icrc_good;
      delay_bytes <= packet_bytes;
      end_icrc_good <= delay_icrc_good;
      end_bytes <= delay_bytes;
    end
  end

  // judge the packet
  assign difference = {1'b0, end_bytes} - {9'd0, header_required};
  assign end_event = advance & end_valid;
  assign short_packet = difference[16];
  assign icrc_drop = end_event & ~end_icrc_good;
  assign unsupported_drop = end_event & end_icrc_good & (header_error | short_packet);
  assign accept = end_event & end_icrc_good & ~header_error & ~short_packet;
  assign cut_drop = advance & delay_cut;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_rx_packet <= 1'b0;
      count_rx_icrc_drop <= 1'b0;
      count_rx_unsupported_drop <= 1'b0;
      count_rx_payload <= 1'b0;
    end else begin
      count_rx_packet <= accept;
      count_rx_icrc_drop <= icrc_drop;
      count_rx_unsupported_drop <= unsupported_drop | cut_drop;
      count_rx_payload <= accept & header_payload;
    end
  end

  always_ff @(posedge clk) begin
    rx_payload_bytes <= difference[12:0];
  end

  // Hold the request until the FIFO takes it. A request that is taken or held while the FIFO is in reset is
  // dropped, so that no request from before a reset of either domain reaches the core after it.
  assign fifo_open = request_ready & ~hold;
  assign advance = ~request_held | fifo_open;
  assign request_valid = request_held & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= 1'b0;
    end else begin
      request_held <= ~hold & ((request_held & ~fifo_open) | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (end_event) begin
      request <= header_request;
    end
  end

endmodule
