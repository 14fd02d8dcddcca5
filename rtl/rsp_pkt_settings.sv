// Packet domain settings
module rsp_pkt_settings
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic write,
  // The handshake has already told a write from a read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  pkt_access_t select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  output logic [31:0] read_value,
  output pkt_settings_t settings
);

  localparam int WORDS = 15;
  localparam int TEMPLATE_WORDS = (8 * TEMPLATE_BYTES + 31) / 32;

  // words 0 to 10 are the template, then P_Key, peer QP base and the two seed halves
  logic [31:0] word_data [WORDS];
  logic [WORDS-1:0] word_select;
  logic [31:0] load_data;

  // The builder fills the IPv4 total length (bytes 16 and 17) and the UDP length (bytes 38 and 39) of every
  // packet, so those template bytes are not stored and read as 0.
  function automatic logic [3:0] stored_bytes(input int word);
    logic [3:0] stored;
    for (int b = 0; b < 4; b++) begin
      stored[b] = (4 * word + b < TEMPLATE_BYTES) && !(4 * word + b inside {16, 17, 38, 39});
    end
    return stored;
  endfunction

  // decode the word
  always_comb begin
    word_select = '0;
    for (int w = 0; w < TEMPLATE_WORDS; w++) begin
      word_select[w] = select.code == (PKT_TEMPLATE | 5'(w));
    end
    word_select[TEMPLATE_WORDS] = select.code == PKT_PARTITION_KEY;
    word_select[TEMPLATE_WORDS + 1] = select.code == PKT_PEER_QP_BASE;
    word_select[TEMPLATE_WORDS + 2] = select.code == PKT_SEED_LO;
    word_select[TEMPLATE_WORDS + 3] = select.code == PKT_SEED_HI;
  end

  // A reset loads every word with its reset value through the word's own clock gate.
  assign load_data = reset ? 32'd0 : write_data;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clk;

    rsp_clock_gate u_word_gate (
      .clk(clk),
      .enable(reset | (write & word_select[w])),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    // Keep only the bits that the word holds, so that no flop is left without a load.
    for (genvar b = 0; b < 32; b++) begin : g_bit
      localparam bit HELD = (w < TEMPLATE_WORDS) ? stored_bytes(w)[b / 8]
                          : (w == TEMPLATE_WORDS) ? (b < 16)
                          : (w == TEMPLATE_WORDS + 1) ? (b < 24) : 1'b1;
      localparam bit RESET_VALUE = (w == TEMPLATE_WORDS) ? 1'b1 : 1'b0;

      if (HELD) begin : g_held
        logic value;

        always_ff @(posedge word_clk) begin
          value <= reset ? RESET_VALUE : load_data[b];
        end

        assign word_data[w][b] = value;
      end else begin : g_empty
        assign word_data[w][b] = 1'b0;
      end
    end
  end

  // read a setting
  always_comb begin
    read_value = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      read_value = read_value | (word_data[w] & {32{word_select[w]}});
    end
  end

  // settings to the ingress and the builder
  always_comb begin
    for (int w = 0; w < TEMPLATE_WORDS; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (4 * w + b < TEMPLATE_BYTES) begin
          settings.header_template[8 * (4 * w + b) +: 8] = word_data[w][8 * b +: 8];
        end
      end
    end
    settings.partition_key = word_data[TEMPLATE_WORDS][15:0];
    settings.peer_qp_base = word_data[TEMPLATE_WORDS + 1][23:0];
    settings.seed = {word_data[TEMPLATE_WORDS + 3], word_data[TEMPLATE_WORDS + 2]};
  end

endmodule
