`timescale 1ns/1ps
// Four-state reset check of the netlist
module reset_xcheck;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 50;

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic rx_tready;
  logic [511:0] tx_tdata;
  logic [63:0] tx_tkeep;
  logic [31:0] tx_tuser;
  logic tx_tvalid;
  logic tx_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  rsp_top dut (
    .core_clk(core_clk),
    .pkt_clk(pkt_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .pkt_rst_n(pkt_rst_n),
    .rx_tdata(512'd0),
    .rx_tkeep(64'd0),
    .rx_tuser(32'd0),
    .rx_tvalid(1'b0),
    .rx_tlast(1'b0),
    .rx_tready(rx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tready(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(32'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .test_capture_core(1'b0),
    .test_capture_pkt(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Run both PLL clocks at 1.25 ns with a phase offset, scan_clk at 10 ns
  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.4;
    forever #0.625 pkt_clk = ~pkt_clk;
  end

  always #5 scan_clk = ~scan_clk;

  // Group the control outputs
  logic [76:0] control;

  assign control = {rx_tready, tx_tvalid, tx_tlast, tx_tuser[8:0], tx_tkeep, reg_ack};

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(rx_tready)) names = {names, " rx_tready"};
    if ($isunknown(tx_tvalid)) names = {names, " tx_tvalid"};
    if ($isunknown(tx_tlast)) names = {names, " tx_tlast"};
    for (int i = 0; i < 9; i++) begin
      if ($isunknown(tx_tuser[i])) names = {names, $sformatf(" tx_tuser[%0d]", i)};
    end
    if ($isunknown(tx_tkeep)) names = {names, $sformatf(" tx_tkeep=%h", tx_tkeep)};
    if ($isunknown(reg_ack)) names = {names, " reg_ack"};
    return names;
  endfunction

  function automatic int unknown_bits(input logic [511:0] value);
    int count = 0;
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  // Count the edges of each PLL clock
  int core_edges = 0;
  int pkt_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge pkt_clk) pkt_edges <= pkt_edges + 1;

  // Note when the outputs first become known during reset
  realtime known_time = -1.0;

  always @(control) begin
    if (known_time < 0.0 && !$isunknown(control)) begin
      known_time = $realtime;
      $display("reset_xcheck: control outputs known at %0.3f ns", $realtime);
    end
  end

  // Flag every unknown value in the window after the reset
  logic checking = 1'b0;
  int errors = 0;

  always @(control or checking) begin
    if (checking && $isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR %0.3f ns: unknown control output:%s", $realtime, unknown_outputs());
      end
    end
  end

  // Check the idle values at each edge of the window
  int tready_rise_edge = -1;

  always @(posedge pkt_clk) begin
    if (checking) begin
      if (tx_tvalid === 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: tx_tvalid high with no request", $realtime);
      end
      if (rx_tready === 1'b1 && tready_rise_edge < 0) begin
        tready_rise_edge = pkt_edges;
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking && reg_ack === 1'b1) begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: reg_ack high with reg_req low", $realtime);
    end
  end

  initial begin
    int release_core;
    int release_pkt;

    // Hold both resets for the minimum length of each clock
    $display("reset_xcheck: resets low for %0d cycles of each clock", RESET_CYCLES);
    wait (core_edges >= RESET_CYCLES && pkt_edges >= RESET_CYCLES);
    #0.2;
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    release_core = core_edges;
    release_pkt = pkt_edges;
    $display("reset_xcheck: resets released at %0.3f ns after %0d core_clk and %0d pkt_clk edges",
             $realtime, release_core, release_pkt);
    if (known_time < 0.0) begin
      $display("reset_xcheck: control outputs still unknown at the release:%s", unknown_outputs());
    end

    // Watch the outputs for the window
    checking = 1'b1;
    wait (core_edges >= release_core + CHECK_CYCLES && pkt_edges >= release_pkt + CHECK_CYCLES);
    #0.1;
    checking = 1'b0;
    $display("reset_xcheck: watched %0d core_clk and %0d pkt_clk cycles after the release",
             core_edges - release_core, pkt_edges - release_pkt);

    // Expect the ingress to open once both sides are out of reset
    if (tready_rise_edge < 0) begin
      errors = errors + 1;
      $display("ERROR rx_tready still low %0d pkt_clk cycles after the release", CHECK_CYCLES);
    end else begin
      $display("reset_xcheck: rx_tready high %0d pkt_clk cycles after the release", tready_rise_edge - release_pkt);
    end
    $display("reset_xcheck: final values rx_tready %b tx_tvalid %b tx_tlast %b tx_tuser[8:0] %b tx_tkeep %h reg_ack %b",
             rx_tready, tx_tvalid, tx_tlast, tx_tuser[8:0], tx_tkeep, reg_ack);
    $display("reset_xcheck: data outputs, not judged: reg_rdata %h, tx_tdata with %0d unknown bits",
             reg_rdata, unknown_bits(tx_tdata));

    if (errors == 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $display("RESET_XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000;
    $display("RESET_XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
