`timescale 1ns/1ps
// Scan chain flush of the stitched netlist
module scan_flush;
  `include "chains.svh"

  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 32;
  localparam int MAX_CYCLES = 2048;

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  int errors = 0;

  rsp_top dut (
    .core_clk(core_clk),
    .pkt_clk(pkt_clk),
    .scan_clk(scan_clk),
    .core_rst_n(1'b0),
    .pkt_rst_n(1'b0),
    .rx_tdata(512'd0),
    .rx_tkeep(64'd0),
    .rx_tuser(32'd0),
    .rx_tvalid(1'b0),
    .rx_tlast(1'b0),
    .rx_tready(),
    .tx_tdata(),
    .tx_tkeep(),
    .tx_tuser(),
    .tx_tvalid(),
    .tx_tlast(),
    .tx_tready(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(32'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b1),
    .test_capture_core(1'b0),
    .test_capture_pkt(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Keep both PLL clocks running, as in a tester's shift
  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.4;
    forever #0.625 pkt_clk = ~pkt_clk;
  end

  // A marker that names the chain, then 0011 repeated
  function automatic logic pattern_bit(input int chain, input int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {1'b1, chain[3:0], 3'b010};
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end else if (index < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - index];
    end else begin
      return ((index - MARKER_BITS) % 4) >= 2;
    end
  endfunction

  function automatic string polarity(input logic invert);
    if (invert) return "inverting";
    return "non-inverting";
  endfunction

  // Find the pattern in a chain's output at any delay and polarity
  function automatic string locate(input int chain, input logic [MAX_CYCLES-1:0] seen, input int cycles);
    for (int length = 1; length + PATTERN_BITS - 1 <= cycles; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int hits = 0;
        for (int index = 0; index < PATTERN_BITS; index++) begin
          if (seen[index + length - 1] === (pattern_bit(chain, index) ^ invert[0])) hits++;
        end
        if (hits == PATTERN_BITS) begin
          return $sformatf("found instead with %0d flops, %0s", length, polarity(invert[0]));
        end
      end
    end
    return "not found at any length or polarity";
  endfunction

  logic [MAX_CYCLES-1:0] seen [CHAINS];

  initial begin
    int longest;
    int cycles;

    // Shift for the longest chain and the pattern
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains too long for the testbench: %0d cycles", cycles);
      $finish;
    end

    // Let the OCCs hand both domains to scan_clk
    $display("scan_flush: test_mode and scan_en high, %0d scan_clk cycles of handover", 4);
    repeat (4) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Shift the pattern through every chain
    $display("scan_flush: shifting %0d cycles, longest chain %0d flops, pattern %0d bits", cycles, longest,
             PATTERN_BITS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #2.5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if (cycle % 200 == 199) begin
        $display("scan_flush: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each chain's output with the pattern, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic invert;
      int wrong;
      int first_wrong;
      length = chain_length(chain);
      invert = chain_inverts(chain);
      wrong = 0;
      first_wrong = -1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (seen[chain][index + length - 1] !== (pattern_bit(chain, index) ^ invert)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = index;
        end
      end
      if (wrong == 0) begin
        $display("scan_flush: chain %2d: %0d flops, %0s, pattern seen at scan_out[%0d]", chain, length,
                 polarity(invert), chain);
      end else begin
        errors++;
        $display("ERROR chain %0d: %0d of %0d pattern bits wrong at scan_out[%0d] (first at bit %0d, got %b), %s",
                 chain, wrong, PATTERN_BITS, chain, first_wrong, seen[chain][first_wrong + length - 1],
                 locate(chain, seen[chain], cycles));
      end
    end

    if (errors == 0) begin
      $display("SCAN_FLUSH PASS");
    end else begin
      $display("SCAN_FLUSH FAIL: %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
