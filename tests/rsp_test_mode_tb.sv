// Responder test-mode testbench

`timescale 1ns / 1ps

module rsp_test_mode_tb;

  localparam bit [31:0] ADDR_ID = 32'h000;
  localparam bit [31:0] ADDR_MTU = 32'h010;
  localparam bit [31:0] ADDR_SEED_LO = 32'h020;
  localparam bit [31:0] ADDR_CONTEXT_QPN = 32'h100;
  localparam bit [31:0] ADDR_CONTEXT_LO = 32'h104;
  localparam bit [31:0] ADDR_CONTEXT_HI = 32'h108;
  localparam bit [31:0] ADDR_CONTEXT_COMMAND = 32'h10C;
  localparam bit [31:0] ADDR_TX_PACKETS = 32'h290;
  localparam int QPN = 5;
  localparam bit [23:0] FIRST_PSN = 24'h000100;

  // Ports
  logic core_clk = 0;
  logic pkt_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic pkt_rst_n = 0;
  logic [511:0] rx_tdata = '0;
  logic [63:0] rx_tkeep = '0;
  logic [31:0] rx_tuser = '0;
  logic rx_tvalid = 0;
  logic rx_tlast = 0;
  logic rx_tready;
  logic [511:0] tx_tdata;
  logic [63:0] tx_tkeep;
  logic [31:0] tx_tuser;
  logic tx_tvalid;
  logic tx_tlast;
  logic tx_tready = 1;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [31:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 0;
  logic test_capture_core = 0;
  logic test_capture_pkt = 0;
  logic scan_en = 0;
  logic [15:0] scan_out;

  rsp_top dut (
    .core_clk(core_clk),
    .pkt_clk(pkt_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .pkt_rst_n(pkt_rst_n),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tready(rx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tready(tx_tready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .test_capture_core(test_capture_core),
    .test_capture_pkt(test_capture_pkt),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  real period_ns = 1.25;
  int unsigned seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] BENCH FAIL: %s", $time, message);
  endfunction

  // Start the PLL clocks, pkt_clk 0.37 of a period behind
  initial begin : clocks
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * 0.37);
        forever #(period_ns / 2.0) pkt_clk = ~pkt_clk;
      end
    join_none
  end

  // Copy the bench's inputs onto the ports a little after each falling edge
  logic [511:0] drive_rx_tdata = '0;
  logic [63:0] drive_rx_tkeep = '0;
  logic [31:0] drive_rx_tuser = '0;
  logic drive_rx_tvalid = 0;
  logic drive_rx_tlast = 0;
  logic drive_reg_req = 0;
  logic drive_reg_write = 0;
  logic [31:0] drive_reg_addr = '0;
  logic [31:0] drive_reg_wdata = '0;

  always @(negedge pkt_clk) begin
    #0.1;
    rx_tdata = drive_rx_tdata;
    rx_tkeep = drive_rx_tkeep;
    rx_tuser = drive_rx_tuser;
    rx_tvalid = drive_rx_tvalid;
    rx_tlast = drive_rx_tlast;
  end

  always @(negedge core_clk) begin
    #0.1;
    reg_req = drive_reg_req;
    reg_write = drive_reg_write;
    reg_addr = drive_reg_addr;
    reg_wdata = drive_reg_wdata;
  end

  // Count changes of the egress bus, sampled at every falling edge of pkt_clk. Consecutive beats of a read
  // response always differ, so each change is one beat taken by the packet domain's clock.
  int tx_changes = 0;
  int tx_idle_samples = 0;
  logic [609:0] tx_previous = '0;

  always @(negedge pkt_clk) begin
    logic [609:0] now;
    now = {tx_tvalid, tx_tlast, tx_tuser, tx_tkeep, tx_tdata};
    if (now !== tx_previous) tx_changes++;
    if (!tx_tvalid) tx_idle_samples++;
    tx_previous = now;
  end

  task automatic clear_counts();
    tx_changes = 0;
    tx_idle_samples = 0;
  endtask

  // Register port, four-phase
  task automatic reg_access(input bit write, input bit [31:0] address, input bit [31:0] data,
                            output bit [31:0] rdata);
    int guard;
    @(negedge core_clk);
    drive_reg_req = 1;
    drive_reg_write = write;
    drive_reg_addr = address;
    drive_reg_wdata = data;
    guard = 0;
    do begin
      @(negedge core_clk);
      guard++;
    end while (!reg_ack && guard < 5000);
    if (guard >= 5000) fail($sformatf("register access 0x%03h not acknowledged", address));
    rdata = reg_rdata;
    drive_reg_req = 0;
    do @(negedge core_clk); while (reg_ack);
  endtask

  task automatic reg_write32(input bit [31:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_expect(input bit [31:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_access(0, address, 0, value);
    if (value !== expected) fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, value,
                                           expected));
  endtask

  // Send a READ request as one beat with the BTH at offset 0
  task automatic send_read(input bit [23:0] psn, input bit [63:0] address, input bit [31:0] length);
    bit [7:0] bytes[32];
    bit ready_seen;
    bytes[0] = 8'h0C;
    bytes[1] = 8'h00;
    bytes[2] = 8'hFF;
    bytes[3] = 8'hFF;
    bytes[4] = 8'h00;
    bytes[5] = 8'h00;
    bytes[6] = 8'(QPN >> 8);
    bytes[7] = 8'(QPN);
    bytes[8] = 8'h00;
    bytes[9] = psn[23:16];
    bytes[10] = psn[15:8];
    bytes[11] = psn[7:0];
    for (int i = 0; i < 8; i++) bytes[12+i] = address[8*(7-i)+:8];
    for (int i = 0; i < 4; i++) bytes[20+i] = 8'h00;
    for (int i = 0; i < 4; i++) bytes[24+i] = length[8*(3-i)+:8];
    for (int i = 0; i < 4; i++) bytes[28+i] = $urandom();
    @(negedge pkt_clk);
    drive_rx_tdata = '0;
    for (int i = 0; i < 32; i++) drive_rx_tdata[8*i+:8] = bytes[i];
    drive_rx_tkeep = {32'd0, {32{1'b1}}};
    drive_rx_tuser = 32'h0000_0180;
    drive_rx_tlast = 1;
    drive_rx_tvalid = 1;

    // Hold the beat until a rising edge takes it
    do begin
      ready_seen = rx_tready;
      @(negedge pkt_clk);
    end while (!ready_seen);
    drive_rx_tvalid = 0;
    drive_rx_tlast = 0;
  endtask

  // Toggle scan_clk at 100 MHz, with edges placed 0.2 ns after a falling edge of core_clk and so away from
  // every falling edge of pkt_clk, where the egress is sampled
  task automatic scan_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end
  endtask

  task automatic align_to_core();
    @(negedge core_clk);
    #0.2;
  endtask

  // Let scan_en rise and fall with scan_clk held low, and count what the two domains do after it falls
  task automatic capture(input string what, input bit core_enable, input bit pkt_enable, input int pkt_beats,
                         input int ack_after);
    align_to_core();
    test_capture_core = core_enable;
    test_capture_pkt = pkt_enable;
    scan_en = 1;
    #10;
    scan_en = 0;
    clear_counts();
    #50;
    $display("[%0t] PHASE test_mode: capture, %s: %0d egress beats, reg_ack %0d", $time, what, tx_changes,
             reg_ack);
    if (tx_changes != pkt_beats)
      fail($sformatf("capture, %s: %0d egress beats, expected %0d", what, tx_changes, pkt_beats));
    if (ack_after >= 0 && reg_ack !== 1'(ack_after))
      fail($sformatf("capture, %s: reg_ack %b, expected %0d", what, reg_ack, ack_after));
  endtask

  // Shift with the egress running and expect one beat for each scan_clk cycle
  task automatic shift(input string what, input int count);
    clear_counts();
    scan_cycles(count);
    $display("[%0t] PHASE test_mode: shift, %s: %0d egress beats in %0d scan_clk cycles", $time, what, tx_changes,
             count);
    if (tx_changes != count || tx_idle_samples != 0)
      fail($sformatf("shift, %s: %0d egress beats and %0d idle samples in %0d scan_clk cycles", what, tx_changes,
                     tx_idle_samples, count));
  endtask

  // Hold both resets for the minimum length
  task automatic reset_both();
    @(negedge core_clk);
    core_rst_n = 0;
    pkt_rst_n = 0;
    fork
      repeat (32) @(negedge core_clk);
      repeat (32) @(negedge pkt_clk);
    join
    @(negedge core_clk);
    core_rst_n = 1;
    pkt_rst_n = 1;
    repeat (8) @(negedge pkt_clk);
  endtask

  initial begin : main
    bit [31:0] value;
    bit [63:0] address;
    int guard;
    int captures;

    $display("[%0t] PHASE test_mode: start, seed %0d, period %0.3f ns", $time, seed, period_ns);
    repeat (40) @(negedge core_clk);
    core_rst_n = 1;
    pkt_rst_n = 1;
    repeat (8) @(negedge pkt_clk);

    // Start a read of 16 packets of 4,096 bytes
    $display("[%0t] PHASE test_mode: functional, a long read", $time);
    reg_expect(ADDR_ID, 32'h52535001, "ID");
    reg_write32(ADDR_MTU, 4);
    reg_write32(ADDR_SEED_LO, $urandom());
    reg_write32(ADDR_CONTEXT_QPN, QPN);
    reg_write32(ADDR_CONTEXT_LO, {8'd0, FIRST_PSN});
    reg_write32(ADDR_CONTEXT_HI, 32'd0);
    reg_write32(ADDR_CONTEXT_COMMAND, 1);
    address = {$urandom(), $urandom()};
    send_read(FIRST_PSN, address, 16 * 4096);
    guard = 0;
    while (!tx_tvalid && guard < 2000) begin
      @(negedge pkt_clk);
      guard++;
    end
    repeat (20) @(negedge pkt_clk);
    clear_counts();
    repeat (100) @(negedge pkt_clk);
    $display("[%0t] PHASE test_mode: functional: %0d egress beats in 100 pkt_clk cycles", $time, tx_changes);
    if (tx_changes != 100 || tx_idle_samples != 0)
      fail($sformatf("functional: %0d egress beats in 100 pkt_clk cycles, expected 100", tx_changes));

    // Enter shift with scan_clk running, as the OCC hand-over needs
    $display("[%0t] PHASE test_mode: enter shift", $time);
    align_to_core();
    scan_en = 1;
    fork
      scan_cycles(6);
      #23 test_mode = 1;
    join
    shift("32 cycles", 32);

    // Raise a register read while scan_clk is held low, so that only a core capture can serve it
    @(negedge core_clk);
    drive_reg_write = 0;
    drive_reg_addr = ADDR_ID;
    drive_reg_req = 1;

    // Capture with each setting of the enables
    capture("test_capture_pkt", 0, 1, 2, 0);
    capture("both enables", 1, 1, 0, 0);
    capture("no enable", 0, 0, 0, 0);
    capture("test_capture_core", 1, 0, 0, 1);
    if (reg_rdata !== 32'h52535001) fail($sformatf("ID read 0x%08h in a core capture", reg_rdata));
    @(negedge core_clk);
    drive_reg_req = 0;
    capture("test_capture_pkt again", 0, 1, 2, 1);
    capture("test_capture_core again", 1, 0, 0, 0);

    // Step a context read through the six-stage pipeline two core cycles at a time
    @(negedge core_clk);
    drive_reg_write = 1;
    drive_reg_addr = ADDR_CONTEXT_COMMAND;
    drive_reg_wdata = 2;
    drive_reg_req = 1;
    captures = 0;
    while (!reg_ack && captures < 10) begin
      capture("test_capture_core, context read", 1, 0, 0, -1);
      captures++;
    end
    $display("[%0t] PHASE test_mode: a context read took %0d core captures", $time, captures);
    if (captures < 3 || !reg_ack)
      fail($sformatf("a context read took %0d core captures of two pulses, expected 3 to 10, reg_ack %b", captures,
                     reg_ack));
    @(negedge core_clk);
    drive_reg_req = 0;
    capture("test_capture_core, acknowledge low", 1, 0, 0, 0);

    // Shift again
    align_to_core();
    test_capture_core = 0;
    test_capture_pkt = 0;
    scan_en = 1;
    scan_cycles(2);
    shift("after the captures", 16);

    // Leave test mode and restart with both resets, as at power-up
    $display("[%0t] PHASE test_mode: back to functional mode", $time);
    align_to_core();
    scan_en = 0;
    #3 test_mode = 0;
    repeat (8) @(negedge core_clk);
    reset_both();
    reg_expect(ADDR_ID, 32'h52535001, "ID after test mode");
    reg_expect(ADDR_TX_PACKETS, 0, "TX_PACKETS after test mode and reset");

    // Expect one read response packet of three beats at the PSN that the long read left
    clear_counts();
    send_read(FIRST_PSN + 24'd16, address, 100);
    guard = 0;
    while (!tx_tvalid && guard < 2000) begin
      @(negedge pkt_clk);
      guard++;
    end
    if (!tx_tvalid) fail("no response to a read after test mode");
    if (tx_tuser[8] !== 1 || tx_tdata[8*42+:8] !== 8'h10 || tx_tdata[8*51+:24] !== {8'h10, 8'h01, 8'h00})
      fail($sformatf("response after test mode: first %b, opcode 0x%02h, PSN bytes 0x%06h", tx_tuser[8],
                     tx_tdata[8*42+:8], tx_tdata[8*51+:24]));
    repeat (20) @(negedge pkt_clk);
    reg_expect(ADDR_TX_PACKETS, 1, "TX_PACKETS after a read");
    $display("[%0t] PHASE test_mode: functional again, read answered", $time);

    if (errors == 0) begin
      $display("[%0t] PHASE test_mode: done", $time);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in the test-mode bench", errors);
      $error("test-mode checks failed");
    end
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #(20us);
    fail("watchdog: the run did not finish in 20 us of simulated time");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
