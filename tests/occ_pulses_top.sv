`timescale 1ns/1ps
// OCC pulse count at a flop of each domain in the netlist
`include "probes.svh"

module occ_pulses_top;
  localparam realtime MIN_PHASE = 0.625;

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic test_capture_core = 1'b0;
  logic test_capture_pkt = 1'b0;
  logic scan_en = 1'b0;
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
    .test_mode(test_mode),
    .test_capture_core(test_capture_core),
    .test_capture_pkt(test_capture_pkt),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out()
  );

  // Run both PLL clocks at 1.25 ns, pkt_clk 0.4 ns behind, so that each pulse shows its source
  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.4;
    forever #0.625 pkt_clk = ~pkt_clk;
  end

  realtime core_rise = -1.0;
  realtime pkt_rise = -1.0;
  realtime scan_rise = -1.0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge pkt_clk) pkt_rise = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;

  // Probe the clock pins of the two flops
  wire core_flop_clk = `CORE_FLOP_CLK;
  wire pkt_flop_clk = `PKT_FLOP_CLK;

  logic watching = 1'b0;

  // Count the pulses at each flop by source, and flag glitches
  class pulse_counter;
    string name;
    int pll = 0;
    int scan = 0;
    int other = 0;
    realtime last_edge = 0.0;
    realtime last_pll = -10.0;
    realtime pll_gap = 0.0;

    function new(string name);
      this.name = name;
    endfunction

    function void clear();
      pll = 0;
      scan = 0;
      other = 0;
      pll_gap = 0.0;
    endfunction
  endclass

  pulse_counter core_count = new("core_clk flop");
  pulse_counter pkt_count = new("pkt_clk flop");

  task automatic note_edge(pulse_counter counter, logic value, realtime pll_rise);
    realtime now = $realtime;
    if (!watching) begin
      counter.last_edge = now;
      return;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      $display("ERROR %s clock is %b at %0.3f ns", counter.name, value, now);
      errors++;
    end else if (now - counter.last_edge < MIN_PHASE - 0.001) begin
      $display("ERROR %s clock glitch at %0.3f ns, phase of %0.3f ns", counter.name, now, now - counter.last_edge);
      errors++;
    end
    counter.last_edge = now;
    if (value === 1'b1) begin
      if (now - pll_rise < 0.001) begin
        if (counter.pll > 0) counter.pll_gap = now - counter.last_pll;
        counter.pll++;
        counter.last_pll = now;
      end else if (now - scan_rise < 0.001) begin
        counter.scan++;
      end else begin
        $display("ERROR %s clock rises at %0.3f ns with no source edge", counter.name, now);
        counter.other++;
        errors++;
      end
    end
  endtask

  always @(core_flop_clk) note_edge(core_count, core_flop_clk, core_rise);
  always @(pkt_flop_clk) note_edge(pkt_count, pkt_flop_clk, pkt_rise);

  task automatic scan_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  task automatic clear_counts();
    core_count.clear();
    pkt_count.clear();
  endtask

  task automatic expect_pulses(input string mode, pulse_counter counter, input int pll, input int scan);
    if (counter.pll == pll && counter.scan == scan && counter.other == 0) begin
      $display("occ_pulses_top: %s, %s: %0d PLL and %0d scan_clk pulses", mode, counter.name, counter.pll,
               counter.scan);
    end else begin
      $display("ERROR %s, %s: %0d PLL and %0d scan_clk pulses, expected %0d and %0d", mode, counter.name,
               counter.pll, counter.scan, pll, scan);
      errors++;
    end
    if (pll == 2 && counter.pll == 2 && (counter.pll_gap < 1.249 || counter.pll_gap > 1.251)) begin
      $display("ERROR %s, %s: capture pulses %0.3f ns apart, expected one PLL period", mode, counter.name,
               counter.pll_gap);
      errors++;
    end
  endtask

  // Shift a few cycles with the enables set, then let scan_en fall and wait for the capture
  task automatic capture(input string mode, input logic core_enable, input logic pkt_enable);
    test_capture_core = core_enable;
    test_capture_pkt = pkt_enable;
    scan_en = 1'b1;
    scan_cycles(4);
    #3 scan_en = 1'b0;
    clear_counts();
    #40;
    expect_pulses(mode, core_count, core_enable & ~pkt_enable ? 2 : 0, 0);
    expect_pulses(mode, pkt_count, pkt_enable & ~core_enable ? 2 : 0, 0);
  endtask

  initial begin
    $display("occ_pulses_top: core_clk flop %s", `CORE_FLOP_NAME);
    $display("occ_pulses_top: pkt_clk flop %s", `PKT_FLOP_NAME);

    // Functional mode from an unknown state
    #10;
    if ($isunknown(core_flop_clk) || $isunknown(pkt_flop_clk)) begin
      $display("ERROR flop clocks %b and %b 8 PLL cycles after start", core_flop_clk, pkt_flop_clk);
      errors++;
    end
    watching = 1'b1;
    clear_counts();
    #25;
    expect_pulses("func, 20 PLL cycles", core_count, 20, 0);
    expect_pulses("func, 20 PLL cycles", pkt_count, 20, 0);

    // Enter test mode with scan_clk running, hand over, then shift
    scan_en = 1'b1;
    #0.3;
    fork
      scan_cycles(6);
      #23.3 test_mode = 1'b1;
    join
    clear_counts();
    scan_cycles(16);
    expect_pulses("shift, 16 scan_clk cycles", core_count, 0, 16);
    expect_pulses("shift, 16 scan_clk cycles", pkt_count, 0, 16);

    // Capture with each setting of the enables
    capture("capture, test_capture_core", 1'b1, 1'b0);
    capture("capture, test_capture_pkt", 1'b0, 1'b1);
    capture("capture, both enables", 1'b1, 1'b1);
    capture("capture, no enable", 1'b0, 1'b0);
    capture("capture again, test_capture_core", 1'b1, 1'b0);
    capture("capture again, test_capture_pkt", 1'b0, 1'b1);

    // Shift again
    test_capture_core = 1'b0;
    test_capture_pkt = 1'b0;
    scan_en = 1'b1;
    #3;
    clear_counts();
    scan_cycles(16);
    expect_pulses("shift after capture", core_count, 0, 16);
    expect_pulses("shift after capture", pkt_count, 0, 16);

    // Back to functional mode
    scan_en = 1'b0;
    #3 test_mode = 1'b0;
    #10;
    clear_counts();
    #25;
    expect_pulses("func again, 20 PLL cycles", core_count, 20, 0);
    expect_pulses("func again, 20 PLL cycles", pkt_count, 20, 0);

    if (errors == 0) begin
      $display("OCC_TOP PASS");
    end else begin
      $display("OCC_TOP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #3000;
    $display("OCC_TOP FAIL: watchdog");
    $finish;
  end

endmodule
