`timescale 1ns/1ps
// OCC pulse count and glitch check
module occ_pulses;
  logic pll_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic capture_enable = 1'b0;
  logic capture_inhibit = 1'b0;
  logic clk_out;
  int errors = 0;

  rsp_occ dut (
    .pll_clk(pll_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_enable(capture_enable),
    .capture_inhibit(capture_inhibit),
    .clk_out(clk_out)
  );

  // PLL clock at 800 MHz
  always #0.625 pll_clk = ~pll_clk;

  // count the pulses at a flop on the output clock
  int pulses = 0;

  always @(posedge clk_out) begin
    pulses <= pulses + 1;
  end

  // flag any high or low phase shorter than the PLL half period
  realtime last_edge = 0.0;
  logic watching = 1'b0;

  always @(clk_out) begin
    if (watching && ($realtime - last_edge < 0.6)) begin
      $display("ERROR glitch on clk_out at %0.3f ns, phase of %0.3f ns", $realtime, $realtime - last_edge);
      errors = errors + 1;
    end
    last_edge = $realtime;
  end

  task automatic scan_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  task automatic check_pulses(input string name, input int expected, input int seen);
    if (seen == expected) begin
      $display("%s: %0d pulses", name, seen);
    end else begin
      $display("ERROR %s: %0d pulses, expected %0d", name, seen, expected);
      errors = errors + 1;
    end
  endtask

  task automatic capture(input string name, input logic enable, input logic inhibit, input int expected);
    int start;
    capture_enable = enable;
    capture_inhibit = inhibit;
    scan_en = 1'b1;
    scan_cycles(4);
    #3 scan_en = 1'b0;
    start = pulses;
    #40;
    check_pulses(name, expected, pulses - start);
  endtask

  initial begin
    int start;

    // functional mode from an unknown state
    #10;
    if ($isunknown(clk_out)) begin
      $display("ERROR clk_out unknown 8 PLL cycles after start");
      errors = errors + 1;
    end
    watching = 1'b1;
    start = pulses;
    #25;
    check_pulses("func, 20 PLL cycles", 20, pulses - start);

    // enter test mode with scan_clk running, then shift after two cycles of handover
    scan_en = 1'b1;
    #0.3;
    fork
      scan_cycles(6);
      #23.3 test_mode = 1'b1;
    join
    start = pulses;
    scan_cycles(16);
    check_pulses("shift, 16 scan_clk cycles", 16, pulses - start);

    // capture with each setting of the enables
    capture("capture enabled", 1'b1, 1'b0, 2);
    capture("capture again", 1'b1, 1'b0, 2);
    capture("capture disabled", 1'b0, 1'b0, 0);
    capture("capture inhibited", 1'b1, 1'b1, 0);
    capture("capture inhibited without enable", 1'b0, 1'b1, 0);

    // shift again
    scan_en = 1'b1;
    #3;
    start = pulses;
    scan_cycles(16);
    check_pulses("shift after capture", 16, pulses - start);

    // back to functional mode
    scan_en = 1'b0;
    #3 test_mode = 1'b0;
    #10;
    start = pulses;
    #25;
    check_pulses("func again, 20 PLL cycles", 20, pulses - start);

    if (errors == 0) begin
      $display("OCC PASS");
    end else begin
      $display("OCC FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
