// On-chip clock controller
module rsp_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_enable,
  input  logic capture_inhibit,
  output logic clk_out
);

  // synchronize the test controls to the PLL clock
  logic test_mode_synced;
  logic scan_en_synced;
  logic capture_enable_synced;
  logic capture_inhibit_synced;

  rsp_sync #(.WIDTH(4)) u_control_sync (
    .clk(pll_clk),
    .in({test_mode, scan_en, capture_enable, capture_inhibit}),
    .out({test_mode_synced, scan_en_synced, capture_enable_synced, capture_inhibit_synced})
  );

  // Step through the capture once scan_en has been seen high and then low. Step 0 is idle, so
  // that entering test mode with scan_en low gives no pulses.
  logic [2:0] capture_step;

  always_ff @(posedge pll_clk) begin
    if (~test_mode_synced) begin
      capture_step <= 3'd0;
    end else if (scan_en_synced) begin
      capture_step <= 3'd1;
    end else if (capture_step != 3'd0) begin
      capture_step <= capture_step + 3'd1;
    end
  end

  // Open the PLL gate in functional mode, and for the two cycles after steps 3 and 4 in capture.
  // Both are rebuilt each cycle from synchronized inputs, so an unknown start state clears in
  // functional mode.
  logic pll_open;
  logic pll_enable;
  logic pll_closed;

  assign pll_open = ~test_mode_synced
                  | (capture_enable_synced & ~capture_inhibit_synced
                     & ((capture_step == 3'd3) | (capture_step == 3'd4)));

  always_ff @(posedge pll_clk) begin
    pll_enable <= pll_open;
    pll_closed <= ~pll_open;
  end

  // Open the scan gate in shift only after the PLL gate is seen closed on scan_clk. It closes at once
  // when scan_en falls, because scan_clk is held low during the capture.
  logic pll_closed_synced;
  logic scan_enable;

  rsp_sync u_pll_closed_sync (
    .clk(scan_clk),
    .in(pll_closed),
    .out(pll_closed_synced)
  );

  assign scan_enable = test_mode & scan_en & pll_closed_synced;

  // switch by two gates
  logic pll_gated;
  logic scan_gated;

  rsp_clock_gate u_pll_gate (
    .clk(pll_clk),
    .enable(pll_enable),
    .test_enable(1'b0),
    .gated_clk(pll_gated)
  );

  rsp_clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(scan_enable),
    .test_enable(1'b0),
    .gated_clk(scan_gated)
  );

  assign clk_out = pll_gated | scan_gated;

endmodule
