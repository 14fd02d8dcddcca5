// Ingress alignment
module rsp_rx_align (
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  // bits 31:9 of the side band carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rx_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rx_tvalid,
  input  logic rx_tlast,
  output logic rx_tready,
  input  logic advance,
  output logic beat_valid,
  output logic beat_first,
  output logic beat_last,
  output logic beat_cut,
  output logic beat_icrc_good,
  output logic [6:0] beat_bytes,
  output logic header_valid,
  output logic [319:0] header,
  output logic [6:0] header_offset
);

  localparam int HEADER_BYTES = 40;
  localparam int COARSE_STEPS = 12;
  localparam int COARSE_BYTES = HEADER_BYTES + 7;

  logic rx_ready;
  logic edge_valid;
  logic [511:0] edge_data;
  logic [63:0] edge_keep;
  logic [8:0] edge_user;
  logic edge_last;
  logic [6:0] edge_bytes;
  logic skid_valid;
  logic [511:0] skid_data;
  logic [8:0] skid_user;
  logic skid_last;
  logic [6:0] skid_bytes;
  logic skid_capture;
  logic skid_valid_next;
  logic head_valid;
  logic [511:0] head_data;
  logic [8:0] head_user;
  logic head_last;
  logic [6:0] head_bytes;
  logic head_first;
  logic pop;
  logic in_packet;
  logic second_beat;
  logic single_pending;
  logic shift;
  logic [511:0] held_data;
  logic [6:0] held_offset;
  logic [COARSE_STEPS-1:0] held_coarse;
  logic coarse_valid;
  logic [8*COARSE_BYTES-1:0] coarse_data;
  logic [8*COARSE_BYTES-1:0] coarse_next;
  logic [6:0] coarse_offset;
  logic [7:0] coarse_fine;
  logic [8*HEADER_BYTES-1:0] window_next;

  // count enabled bytes, tkeep being contiguous from byte 0
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      edge_bytes[b] = 1'b0;
      for (int m = 0; m < 64 >> (b + 1); m++) begin
        edge_bytes[b] = edge_bytes[b] | (edge_keep[m * (2 << b) + (1 << b) - 1] & ~edge_keep[(m + 1) * (2 << b) - 1]);
      end
    end
    edge_bytes[6] = edge_keep[63];
  end

  // select the oldest beat
  assign head_valid = skid_valid | edge_valid;
  assign head_data = skid_valid ? skid_data : edge_data;
  assign head_user = skid_valid ? skid_user : edge_user;
  assign head_last = skid_valid ? skid_last : edge_last;
  assign head_bytes = skid_valid ? skid_bytes : edge_bytes;
  assign head_first = head_user[8];
  assign pop = head_valid & advance;

  // The edge register loads whenever rx_tready is high, so a beat it holds moves to the skid register
  // if it is not taken in that cycle.
  assign skid_capture = rx_ready & edge_valid & ~advance;
  assign skid_valid_next = skid_valid ? ~advance : skid_capture;

  // load the edge register
  always_ff @(posedge clk) begin
    if (rx_ready) begin
      edge_data <= rx_tdata;
      edge_keep <= rx_tkeep;
      edge_user <= rx_tuser[8:0];
      edge_last <= rx_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else if (rx_ready) begin
      edge_valid <= rx_tvalid;
    end else if (pop & ~skid_valid) begin
      edge_valid <= 1'b0;
    end
  end

  // catch a beat that was not taken
  always_ff @(posedge clk) begin
    if (skid_capture) begin
      skid_data <= edge_data;
      skid_user <= edge_user;
      skid_last <= edge_last;
      skid_bytes <= edge_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      rx_ready <= ~skid_valid_next & ~hold;
    end
  end

  assign rx_tready = rx_ready;

  // track packet boundaries, discarding beats outside a packet
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      second_beat <= 1'b0;
      single_pending <= 1'b0;
    end else if (advance) begin
      single_pending <= pop & head_first & head_last;
      if (pop & (head_first | in_packet)) begin
        in_packet <= ~head_last;
        second_beat <= head_first;
      end
    end
  end

  // pass one token per beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= pop & (head_first | in_packet);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_first <= head_first;
      beat_last <= head_last;
      beat_cut <= head_first & in_packet;
      beat_icrc_good <= head_user[7];
      beat_bytes <= head_bytes;
    end
  end

  // hold the first beat
  always_ff @(posedge clk) begin
    if (pop & head_first) begin
      held_data <= head_data;
      held_offset <= head_user[6:0];
      for (int k = 0; k < COARSE_STEPS; k++) begin
        held_coarse[k] <= head_user[6:3] == 4'(k);
      end
    end
  end

  // A one-beat packet is shifted in the cycle after it is taken, out of the held register. A longer packet is
  // shifted when its second beat is taken. The two never fall in one cycle.
  assign shift = advance & (single_pending | (pop & ~head_first & in_packet & second_beat));

  // shift by multiples of eight bytes
  always_comb begin
    coarse_next = '0;
    for (int j = 0; j < COARSE_BYTES; j++) begin
      for (int k = 0; k < COARSE_STEPS; k++) begin
        if (8 * k + j < 64) begin
          coarse_next[8*j+:8] = coarse_next[8*j+:8] | ({8{held_coarse[k]}} & held_data[8*(8*k+j)+:8]);
        end else if (8 * k + j < 128) begin
          coarse_next[8*j+:8] = coarse_next[8*j+:8] | ({8{held_coarse[k]}} & head_data[8*(8*k+j-64)+:8]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
    end else if (advance) begin
      coarse_valid <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      coarse_data <= coarse_next;
      coarse_offset <= held_offset;
      for (int f = 0; f < 8; f++) begin
        coarse_fine[f] <= held_offset[2:0] == 3'(f);
      end
    end
  end

  // shift by zero to seven bytes
  always_comb begin
    window_next = '0;
    for (int j = 0; j < HEADER_BYTES; j++) begin
      for (int f = 0; f < 8; f++) begin
        window_next[8*j+:8] = window_next[8*j+:8] | ({8{coarse_fine[f]}} & coarse_data[8*(j+f)+:8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else if (advance) begin
      header_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & coarse_valid) begin
      header <= window_next;
      header_offset <= coarse_offset;
    end
  end

endmodule
