// Responder top-level testbench

`timescale 1ns / 1ps

module rsp_tb;

  import rsp_ref_model::*;

  localparam int VERDICT_ACCEPT = 0;
  localparam int VERDICT_ICRC = 1;
  localparam int VERDICT_UNSUPPORTED = 2;
  localparam int VERDICT_DISCARD = 3;

  localparam bit [31:0] ADDR_ID = 32'h000;
  localparam bit [31:0] ADDR_ENGINES = 32'h004;
  localparam bit [31:0] ADDR_MTU = 32'h010;
  localparam bit [31:0] ADDR_ACK_COALESCE = 32'h014;
  localparam bit [31:0] ADDR_PARTITION_KEY = 32'h018;
  localparam bit [31:0] ADDR_PEER_QP_BASE = 32'h01C;
  localparam bit [31:0] ADDR_SEED_LO = 32'h020;
  localparam bit [31:0] ADDR_SEED_HI = 32'h024;
  localparam bit [31:0] ADDR_TEMPLATE = 32'h040;
  localparam bit [31:0] ADDR_CONTEXT_QPN = 32'h100;
  localparam bit [31:0] ADDR_CONTEXT_LO = 32'h104;
  localparam bit [31:0] ADDR_CONTEXT_HI = 32'h108;
  localparam bit [31:0] ADDR_CONTEXT_COMMAND = 32'h10C;
  localparam bit [31:0] ADDR_SHADOW_INDEX = 32'h110;
  localparam bit [31:0] ADDR_SHADOW_LO = 32'h114;
  localparam bit [31:0] ADDR_SHADOW_HI = 32'h118;
  localparam bit [31:0] ADDR_SHADOW_COMMAND = 32'h11C;
  localparam bit [31:0] ADDR_REQUESTS = 32'h200;
  localparam bit [31:0] ADDR_ACKS = 32'h204;
  localparam bit [31:0] ADDR_NAKS = 32'h208;
  localparam bit [31:0] ADDR_READS = 32'h20C;
  localparam bit [31:0] ADDR_ATOMICS = 32'h210;
  localparam bit [31:0] ADDR_DUPLICATES = 32'h214;
  localparam bit [31:0] ADDR_RX_PACKETS = 32'h280;
  localparam bit [31:0] ADDR_RX_ICRC_DROPS = 32'h284;
  localparam bit [31:0] ADDR_RX_UNSUPPORTED = 32'h288;
  localparam bit [31:0] ADDR_RX_PAYLOAD_BYTES = 32'h28C;
  localparam bit [31:0] ADDR_TX_PACKETS = 32'h290;
  localparam bit [31:0] ADDR_TX_BEATS = 32'h294;
  localparam bit [31:0] ADDR_COUNTER_CLEAR = 32'h2F0;

  // Ports
  logic core_clk;
  logic pkt_clk;
  logic scan_clk;
  logic core_rst_n = 0;
  logic pkt_rst_n = 0;
  logic [511:0] rx_tdata;
  logic [63:0] rx_tkeep;
  logic [31:0] rx_tuser;
  logic rx_tvalid = 0;
  logic rx_tlast;
  logic rx_tready;
  logic [511:0] tx_tdata;
  logic [63:0] tx_tkeep;
  logic [31:0] tx_tuser;
  logic tx_tvalid;
  logic tx_tlast;
  logic tx_tready = 1;
  logic reg_req = 0;
  logic reg_write;
  logic [31:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 0;
  logic test_capture_core = 0;
  logic test_capture_pkt = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  class rx_packet;
    bit [7:0] bytes[$];
    int offset;
    bit icrc_good;
    int verdict;
    request_t request;
    int cut_beats;
    bit headless;
    bit fresh;
    bit key_probe;
    realtime first_taken;
    realtime last_taken;

    function new();
      offset = 0;
      icrc_good = 1;
      verdict = VERDICT_ACCEPT;
      cut_beats = -1;
      headless = 0;
      fresh = 0;
      key_probe = 0;
    endfunction

    function int beats();
      return (bytes.size() + 63) / 64;
    endfunction
  endclass

  class frame_record;
    bit [7:0] bytes[$];
    int qpn;
  endclass

  // Run settings
  typedef class rsp_bench;
  rsp_bench bench;
  string test_name = "";
  real period_ns = 1.25;
  int unsigned seed = 0;
  longint trace_from = -1;
  longint trace_to = -1;
  int unsigned engines = 0;
  rsp_model model;
  int errors = 0;
  bit finished = 0;

  // Cycle counts
  longint unsigned pkt_cycle = 0;
  longint unsigned core_cycle = 0;

  // Requester state
  bit [23:0] requester_psn[int];
  int accepted_total = 0;

  // Traffic totals
  longint unsigned rx_accepted_single = 0;
  longint unsigned tx_beats_total = 0;
  longint unsigned acks_checked = 0;

  // Ingress driver state
  rx_packet rx_queue[$];
  rx_packet rx_current = null;
  int rx_beat_index = 0;
  int rx_gap_percent = 0;
  bit rx_stop = 0;
  bit rx_keep_tail = 0;
  rx_packet rx_tail = null;
  bit rx_cut_pending = 0;

  // Egress monitor state
  bit tx_hold = 0;
  int tx_ready_percent = 100;
  int tx_ready_burst = 0;
  bit [7:0] tx_frame[$];
  bit tx_in_frame = 0;
  bit tx_frame_reset = 0;
  int tx_cut_frames = 0;
  bit tx_previous_stall = 0;
  logic [511:0] tx_previous_data;
  logic [63:0] tx_previous_keep;
  logic [31:0] tx_previous_user;
  logic tx_previous_last;
  bit monitors_on = 0;
  int core_reset_cycles = 0;
  int pkt_reset_cycles = 0;
  int core_reset_cycles_pkt = 0;

  // Reset case state
  bit reset_window = 0;
  bit affected[int];
  frame_record observed[$];
  request_t log_entries[$];
  bit log_post[$];
  bit logging = 0;
  time release_time = 0;
  longint unsigned assert_cycle = 0;
  core_counters_t fresh_delta;

  // Reset trigger on a taken request
  int trigger_index = -1;
  int trigger_delay = 0;
  bit trigger_core = 0;
  bit trigger_pkt = 0;
  bit trigger_on_core = 0;
  longint trigger_cycle = -1;
  bit trigger_fired = 0;

  // Packets whose P_Key check is judged afterwards
  rx_packet key_probes_done[$];

  // Order-free capture state
  bit capture_qp[int];
  frame_record captured[$];

  // Settings written under traffic, in write order
  port_settings_t settings_history[$];
  int settings_index = 0;
  int settings_limit = 0;
  int settings_acknowledged = 0;
  int settings_floor[int];
  bit settings_live = 0;
  int settings_writing = -1;
  realtime settings_ack_time[int];
  realtime tx_first_presented = 0;
  realtime frame_presented = 0;

  // Latency tracking
  longint unsigned accept_cycle[int];
  int latency_qp = -1;
  longint unsigned latency_max = 0;
  int latency_count = 0;

  // Counter bounds in traffic
  typedef int unsigned counter_set_t[NUM_COUNTERS];
  localparam int PACKET_COUNT_LAG = 24;
  packet_counters_t packet_history[PACKET_COUNT_LAG];
  bit track_counts = 0;
  core_counters_t counts_after[int];
  core_counters_t answered_counts;
  int newest_answered = -1;

  // Latest register access
  counter_set_t access_settled;
  counter_set_t access_counts;
  int access_cycles = 0;
  time access_ack_time = 0;
  bit access_needs_packet = 0;
  longint unsigned access_request_cycle = 0;
  counter_set_t access_second_counts;
  realtime access_request_time = 0;
  bit reg_bus_steady = 0;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0t] BENCH FAIL: %s", $time, message);
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // Clock control
  real core_half_period = 0.625;
  real pkt_half_period = 0.625;
  bit core_clock_stopped = 0;
  bit pkt_clock_stopped = 0;

  // Parse plusargs and start the clocks
  // A stopped clock ends its high phase and then stays low. A new half period takes effect at the next edge.
  initial begin : clocks
    real phase;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    core_half_period = period_ns / 2.0;
    pkt_half_period = period_ns / 2.0;
    phase = period_ns * 0.37;
    core_clk = 0;
    pkt_clk = 0;
    scan_clk = 0;
    fork
      forever begin
        #(core_half_period);
        if (core_clk || !core_clock_stopped) core_clk = ~core_clk;
      end
      begin
        #(phase);
        forever begin
          #(pkt_half_period);
          if (pkt_clk || !pkt_clock_stopped) pkt_clk = ~pkt_clk;
        end
      end
      forever #(5.0) scan_clk = ~scan_clk;
    join_none
  end

  // Hold the bench's input values here and copy them onto the ports from module-level code a little after each
  // falling edge. A port written directly from a class method does not wake the design's combinational logic in the
  // simulator, so the design could act on a stale input.
  logic [511:0] drive_rx_tdata = '0;
  logic [63:0] drive_rx_tkeep = '0;
  logic [31:0] drive_rx_tuser = '0;
  logic drive_rx_tvalid = 0;
  logic drive_rx_tlast = 0;
  logic drive_tx_tready = 1;
  logic drive_reg_req = 0;
  logic drive_reg_write = 0;
  logic [31:0] drive_reg_addr = '0;
  logic [31:0] drive_reg_wdata = '0;
  logic drive_core_rst_n = 0;
  logic drive_pkt_rst_n = 0;
  real input_delay = 0.1;

  always @(negedge pkt_clk) begin
    #(input_delay);
    rx_tdata = drive_rx_tdata;
    rx_tkeep = drive_rx_tkeep;
    rx_tuser = drive_rx_tuser;
    rx_tvalid = drive_rx_tvalid;
    rx_tlast = drive_rx_tlast;
    tx_tready = drive_tx_tready;
  end

  always @(negedge core_clk) begin
    #(input_delay);
    reg_req = drive_reg_req;
    reg_write = drive_reg_write;
    reg_addr = drive_reg_addr;
    reg_wdata = drive_reg_wdata;
  end

  always @(negedge core_clk or negedge pkt_clk) begin
    #(input_delay);
    core_rst_n = drive_core_rst_n;
    pkt_rst_n = drive_pkt_rst_n;
  end

  // Apply the resets at once, for a reset placed at a set time inside a cycle
  event reset_now;

  always @(reset_now) begin
    core_rst_n = drive_core_rst_n;
    pkt_rst_n = drive_pkt_rst_n;
  end

  // Count cycles and reset lengths
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
  end

  always @(posedge pkt_clk) begin
    pkt_cycle <= pkt_cycle + 1;
    pkt_reset_cycles <= pkt_rst_n ? 0 : pkt_reset_cycles + 1;
    core_reset_cycles_pkt <= core_rst_n ? 0 : core_reset_cycles_pkt + 1;
  end

  // Stop on the first failures
  initial begin : failure_stop
    wait (errors > 0);
    if ($test$plusargs("keep_going")) wait (finished);
    repeat (200) @(posedge pkt_clk);
    $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    $error("testbench found mismatches");
    $finish;
  end

  // Poll a condition once per packet clock
  `define POLL(condition) do @(negedge pkt_clk); while (!(condition));

  // Check the four-phase handshake, sampling outputs at the falling edge
  bit reg_busy = 0;
  logic reg_ack_previous = 0;
  logic reg_req_at_edge = 0;

  always @(posedge core_clk) reg_req_at_edge <= reg_req;

  always @(negedge core_clk) begin
    if (monitors_on && core_rst_n && core_reset_cycles == 0) begin
      if (reg_ack && !reg_ack_previous && !reg_req_at_edge) fail("reg_ack rose without reg_req");
      if (!reg_ack && reg_ack_previous && reg_req_at_edge) fail("reg_ack fell while reg_req was high");
    end
    if (monitors_on && core_reset_cycles >= 16 && reg_ack) fail("reg_ack high while the core is in reset");
    reg_ack_previous <= reg_ack;
  end

  // Note when a setting write's reg_ack rises
  always @(negedge core_clk) begin
    if (reg_ack && !reg_ack_previous && settings_writing >= 0)
      settings_ack_time[settings_writing] = $realtime - core_half_period;
  end

  // Check that an access to the packet domain waits out a packet reset
  always @(negedge core_clk) begin
    if (monitors_on && access_needs_packet && reg_ack && !reg_ack_previous && pkt_reset_cycles >= 8)
      fail("reg_ack rose for an access to the packet domain while the packet domain was in reset");
  end

  // Keep the packet counts of the last cycles, which the design may not have reached yet
  always @(negedge pkt_clk) begin
    if (model != null) packet_history[pkt_cycle % PACKET_COUNT_LAG] = model.packet_counters;
  end

  // Fire a reset trigger a set number of cycles after its request was taken
  always @(negedge pkt_clk) begin
    if (trigger_cycle >= 0 && !trigger_fired && trigger_delay > 0 && pkt_cycle == trigger_cycle + trigger_delay)
      bench.fire_trigger();
  end

  // Check ingress ready during resets
  always @(negedge pkt_clk) begin
    if (monitors_on && (pkt_reset_cycles >= 8 || core_reset_cycles_pkt >= 8) && rx_tready)
      fail("rx_tready high while a reset is asserted");
  end

  // Stimulus, checks and tests. Inputs are driven and outputs sampled at the falling edges, away from the rising
  // edges that the design's gated clocks follow by a few delta cycles.
  class rsp_bench;

    // Settings held in the packet domain, reached through the counter handshake
    function bit packet_setting(bit [31:0] address);
      bit [29:0] word;
      word = address[31:2];
      return word == ADDR_PARTITION_KEY[31:2] || word == ADDR_PEER_QP_BASE[31:2] || word == ADDR_SEED_LO[31:2] ||
             word == ADDR_SEED_HI[31:2] || (word >= ADDR_TEMPLATE[31:2] && word <= ADDR_TEMPLATE[31:2] + 10);
    endfunction

    // Register port
    task reg_access(input bit write, input bit [31:0] address, input bit [31:0] data,
                              output bit [31:0] rdata, input bit immediate = 0);
      int guard;
      wait (!reg_busy);
      reg_busy = 1;
      if (!immediate) @(negedge core_clk);
      drive_reg_req = 1;
      drive_reg_write = write;
      drive_reg_addr = address;
      drive_reg_wdata = data;
      access_needs_packet = packet_setting(address) ||
                            (write ? (address[31:2] == ADDR_COUNTER_CLEAR[31:2] && data[0]) :
                                     (address[31:2] >= ADDR_RX_PACKETS[31:2] && address[31:2] <= ADDR_TX_BEATS[31:2]));
      settled_counts(access_settled);
      access_request_cycle = core_cycle;
      access_request_time = $realtime + input_delay;
      guard = 0;
      do begin
        @(negedge core_clk);
        guard++;
        if (guard == 2) model_counts(access_second_counts);
        if (guard == 5000) fail($sformatf("register access 0x%03h not acknowledged", address));
      end while (!reg_ack && guard < 5000);
      model_counts(access_counts);
      access_cycles = guard;
      access_ack_time = $time;
      rdata = reg_rdata;
      if (write && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08h after a write of 0x%03h", reg_rdata, address));
      drive_reg_req = 0;
      do @(negedge core_clk); while (reg_ack);
      if (!reg_bus_steady) begin
        drive_reg_write = $urandom();
        drive_reg_addr = $urandom();
        drive_reg_wdata = $urandom();
      end
      reg_busy = 0;
    endtask

    task reg_write32(bit [31:0] address, bit [31:0] data);
      bit [31:0] ignored;
      reg_access(1, address, data, ignored);
    endtask

    task reg_read32(bit [31:0] address, output bit [31:0] data);
      reg_access(0, address, 0, data);
    endtask

    task reg_expect(bit [31:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read32(address, data);
      if (data !== expected) fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data,
                                            expected));
    endtask


    // Context and atomic word access
    task load_context(int qpn, bit [63:0] value);
      reg_write32(ADDR_CONTEXT_QPN, qpn);
      reg_write32(ADDR_CONTEXT_LO, value[31:0]);
      reg_write32(ADDR_CONTEXT_HI, value[63:32]);
      reg_write32(ADDR_CONTEXT_COMMAND, 1);
      model.context_word[qpn] = value;
      requester_psn[qpn] = value[23:0];
    endtask

    task read_context(int qpn, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      reg_write32(ADDR_CONTEXT_QPN, qpn);
      reg_write32(ADDR_CONTEXT_COMMAND, 2);
      reg_read32(ADDR_CONTEXT_LO, low);
      reg_read32(ADDR_CONTEXT_HI, high);
      value = {high, low};
    endtask

    task load_shadow(int index, bit saved, bit [63:0] value);
      reg_write32(ADDR_SHADOW_INDEX, index);
      reg_write32(ADDR_SHADOW_LO, value[31:0]);
      reg_write32(ADDR_SHADOW_HI, value[63:32]);
      reg_write32(ADDR_SHADOW_COMMAND, saved ? 2 : 1);
      if (saved) model.saved_word[index] = value;
      else model.target_word[index] = value;
    endtask

    task read_shadow(int index, bit saved, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      reg_write32(ADDR_SHADOW_INDEX, index);
      reg_write32(ADDR_SHADOW_COMMAND, saved ? 4 : 3);
      reg_read32(ADDR_SHADOW_LO, low);
      reg_read32(ADDR_SHADOW_HI, high);
      value = {high, low};
    endtask

    // Set up QPs with random sequence numbers
    task setup_qp(int qpn, bit atomic_enable = 0, int shadow = 0);
      bit [63:0] word;
      word = make_context($urandom(), $urandom(), 6'd0, 1'b0, atomic_enable, 8'(shadow));
      load_context(qpn, word);
    endtask

    task setup_shadow(int index);
      load_shadow(index, 0, random64());
      load_shadow(index, 1, random64());
    endtask

    // Per-port settings
    task set_mtu(int value);
      reg_write32(ADDR_MTU, value);
      model.mtu_log2 = value & 7;
    endtask

    task set_coalesce(int value);
      reg_write32(ADDR_ACK_COALESCE, value);
      model.ack_coalesce = value & 63;
    endtask

    task set_port(bit [15:0] partition_key, bit [23:0] peer_base, bit [63:0] seed_value, bit random_template);
      reg_write32(ADDR_PARTITION_KEY, partition_key);
      reg_write32(ADDR_PEER_QP_BASE, peer_base);
      reg_write32(ADDR_SEED_LO, seed_value[31:0]);
      reg_write32(ADDR_SEED_HI, seed_value[63:32]);
      model.partition_key = partition_key;
      model.peer_qp_base = peer_base;
      model.seed = seed_value;
      for (int k = 0; k < 11; k++) begin
        bit [31:0] word;
        word = random_template ? $urandom() : 32'd0;
        reg_write32(ADDR_TEMPLATE + 4 * k, word);
        for (int b = 0; b < 4; b++) if (4 * k + b < 42) model.header_template[4*k+b] = word[8*b+:8];
      end
    endtask

    // Build a request
    function request_t make_request(op_e op, int qpn, int payload = 0, bit [31:0] length = 0,
                                              bit ackreq = 0);
      request_t r;
      r = '{op: OP_SEND_ONLY, default: 0};
      r.op = op;
      r.qpn = qpn;
      r.psn = requester_psn[qpn];
      r.ackreq = ackreq;
      r.payload_length = (op inside {OP_READ, OP_CMP_SWAP, OP_FETCH_ADD}) ? 0 : payload;
      r.address = random64();
      r.dma_length = length;
      r.swap_add = random64();
      r.compare = random64();
      if (op == OP_READ) requester_psn[qpn] = requester_psn[qpn] + 24'(model.read_packet_count(length));
      else requester_psn[qpn] = requester_psn[qpn] + 1;
      return r;
    endfunction

    // Lay out a request packet from the BTH offset on
    function rx_packet build_packet(request_t r, int offset = 42);
      rx_packet p;
      int pad;
      p = new();
      p.request = r;
      p.offset = offset;
      pad = (4 - r.payload_length % 4) % 4;
      for (int i = 0; i < offset; i++) p.bytes.push_back($urandom());
      p.bytes.push_back(opcode_of(r.op));
      p.bytes.push_back({2'($urandom()), 2'(pad), 4'h0});
      p.bytes.push_back(model.partition_key[15:8]);
      p.bytes.push_back(model.partition_key[7:0]);
      p.bytes.push_back($urandom());
      p.bytes.push_back(8'(r.qpn >> 16));
      p.bytes.push_back(8'(r.qpn >> 8));
      p.bytes.push_back(8'(r.qpn));
      p.bytes.push_back({r.ackreq, 7'($urandom())});
      p.bytes.push_back(r.psn[23:16]);
      p.bytes.push_back(r.psn[15:8]);
      p.bytes.push_back(r.psn[7:0]);
      if (has_reth(r.op)) begin
        for (int i = 7; i >= 0; i--) p.bytes.push_back(r.address[8*i+:8]);
        for (int i = 0; i < 4; i++) p.bytes.push_back($urandom());
        for (int i = 3; i >= 0; i--) p.bytes.push_back(r.dma_length[8*i+:8]);
      end
      if (is_atomic(r.op)) begin
        for (int i = 0; i < 12; i++) p.bytes.push_back($urandom());
        for (int i = 7; i >= 0; i--) p.bytes.push_back(r.swap_add[8*i+:8]);
        for (int i = 7; i >= 0; i--) p.bytes.push_back(r.compare[8*i+:8]);
      end
      for (int i = 0; i < r.payload_length + pad + 4; i++) p.bytes.push_back($urandom());
      return p;
    endfunction

    // Pick the largest BTH offset that keeps a request in one beat
    function int single_beat_offset(request_t r, int preferred = 42);
      int fixed;
      int limit;
      fixed = 12 + extended_header_length(r.op) + r.payload_length + (4 - r.payload_length % 4) % 4 + 4;
      limit = 64 - fixed;
      if (limit < 0) return -1;
      if (preferred <= limit) return preferred;
      return $urandom_range(limit, 0);
    endfunction

    function void send(request_t r, int offset = 42);
      rx_queue.push_back(build_packet(r, offset));
    endfunction

    function void send_single(request_t r);
      int offset;
      offset = single_beat_offset(r);
      if (offset < 0) offset = 0;
      rx_queue.push_back(build_packet(r, offset));
    endfunction

    function void send_random_offset(request_t r);
      rx_queue.push_back(build_packet(r, $urandom_range(88, 0)));
    endfunction

    // Accept a request into the model in pipeline order
    function void accept_request(request_t r, bit fresh);
      r.index = accepted_total;
      accepted_total++;
      accept_cycle[r.index] = pkt_cycle;
      if (settings_live) settings_floor[r.index] = settings_acknowledged;
      if (r.index == trigger_index) begin
        trigger_cycle = pkt_cycle;
        if (trigger_delay == 0) fire_trigger();
      end
      // Take a packet whose last beat comes after the reset has ended as a request after it
      if (logging && !fresh) begin
        log_entries.push_back(r);
        log_post.push_back(release_time != 0 && core_rst_n && pkt_rst_n);
      end
      // Leave requests of QPs that a reset affects to the resolution after it
      if (reset_window && affected.exists(r.qpn)) return;
      if (reset_window && fresh) begin
        core_counters_t earlier;
        earlier = model.counters;
        model.process(r);
        fresh_delta.requests += model.counters.requests - earlier.requests;
        fresh_delta.acks += model.counters.acks - earlier.acks;
        fresh_delta.naks += model.counters.naks - earlier.naks;
        fresh_delta.reads += model.counters.reads - earlier.reads;
        fresh_delta.atomics += model.counters.atomics - earlier.atomics;
        fresh_delta.duplicates += model.counters.duplicates - earlier.duplicates;
        return;
      end
      model.process(r);
      if (track_counts) counts_after[r.index] = model.counters;
    endfunction

    function void rx_packet_done(rx_packet p);
      if (p.key_probe) begin
        key_probes_done.push_back(p);
        return;
      end
      case (p.verdict)
        VERDICT_ACCEPT: begin
          model.packet_counters.rx_packets++;
          if (!(p.request.op inside {OP_READ, OP_CMP_SWAP, OP_FETCH_ADD}))
            model.packet_counters.rx_payload_bytes += p.request.payload_length;
          if (p.beats() == 1) rx_accepted_single++;
          accept_request(p.request, p.fresh);
        end
        VERDICT_ICRC: model.packet_counters.rx_icrc_drops++;
        VERDICT_UNSUPPORTED: model.packet_counters.rx_unsupported++;
        default: ;
      endcase
    endfunction

    // Drive one beat of a packet
    function void rx_present(rx_packet p, int beat);
      logic [511:0] data;
      logic [31:0] user;
      int base;
      int count;
      bit last;
      base = beat * 64;
      count = p.bytes.size() - base;
      if (count > 64) count = 64;
      for (int i = 0; i < 16; i++) data[32*i+:32] = $urandom();
      for (int i = 0; i < count; i++) data[8*i+:8] = p.bytes[base+i];
      last = (beat == p.beats() - 1) && (p.cut_beats < 0);
      user = $urandom();
      user[8] = (beat == 0) && !p.headless;
      if (beat == 0) user[6:0] = 7'(p.offset);
      if (last) user[7] = p.icrc_good;
      drive_rx_tdata = data;
      drive_rx_tkeep = (count >= 64) ? {64{1'b1}} : ((64'd1 << count) - 1);
      drive_rx_tuser = user;
      drive_rx_tlast = last;
      drive_rx_tvalid = 1;
    endfunction

    function void rx_idle();
      logic [511:0] data;
      for (int i = 0; i < 16; i++) data[32*i+:32] = $urandom();
      drive_rx_tdata = data;
      drive_rx_tkeep = {$urandom(), $urandom()};
      drive_rx_tuser = $urandom();
      drive_rx_tlast = $urandom();
      drive_rx_tvalid = 0;
    endfunction

    // Abandon the packet in progress at a reset
    function void rx_abandon();
      if (rx_current == null) return;
      if (rx_beat_index == 0) begin
        rx_queue.push_front(rx_current);
        rx_current = null;
        return;
      end
      if (rx_keep_tail) begin
        rx_packet tail;
        tail = new();
        for (int i = rx_beat_index * 64; i < rx_current.bytes.size(); i++) tail.bytes.push_back(rx_current.bytes[i]);
        tail.headless = 1;
        tail.verdict = VERDICT_DISCARD;
        rx_tail = tail;
      end else if (pkt_rst_n) begin
        rx_cut_pending = 1;
      end
      rx_current = null;
    endfunction

    // Assert the triggered resets at this edge
    function void fire_trigger();
      if (trigger_on_core) begin
        fork
          begin
            @(negedge core_clk);
            if (trigger_core) drive_core_rst_n = 0;
            if (trigger_pkt) drive_pkt_rst_n = 0;
          end
        join_none
      end else begin
        if (trigger_core) drive_core_rst_n = 0;
        if (trigger_pkt) drive_pkt_rst_n = 0;
      end
      trigger_fired = 1;
      trigger_index = -1;
      assert_cycle = pkt_cycle;
      reset_window = 1;
      rx_stop = 1;
    endfunction

    // Ingress driver
    task rx_driver_loop();
      bit offered;
      bit ready_seen;
      bit hold;
      offered = 0;
      ready_seen = 0;
      drive_rx_tvalid = 0;
      drive_rx_tdata = '0;
      drive_rx_tkeep = '0;
      drive_rx_tuser = '0;
      drive_rx_tlast = 0;
      forever begin
        @(negedge pkt_clk);

        if (trace_from >= 0 && $time >= trace_from && $time <= trace_to)
          $display("[%0t] rx offered %0d ready %0d first %0d last %0d beat %0d core_rst_n %0d pkt_rst_n %0d", $time,
                   offered, ready_seen, rx_tuser[8], rx_tlast, rx_beat_index, core_rst_n, pkt_rst_n);

        // Retire the beat that the last rising edge took
        if (offered && ready_seen && rx_current != null) begin
          rx_beat_index++;
          if (rx_beat_index == 1) rx_current.first_taken = $realtime - pkt_half_period;
          rx_current.last_taken = $realtime - pkt_half_period;

          // Count a packet cut off when the next first beat is taken, as the ingress does
          if (rx_beat_index == 1 && rx_tuser[8] && rx_cut_pending) begin
            model.packet_counters.rx_unsupported++;
            rx_cut_pending = 0;
          end
          if (rx_current.cut_beats >= 0 && rx_beat_index == rx_current.cut_beats) begin
            if (rx_current.verdict == VERDICT_UNSUPPORTED) rx_cut_pending = 1;
            rx_current = null;
          end else if (rx_beat_index == rx_current.beats()) begin
            rx_packet_done(rx_current);
            rx_current = null;
          end
        end
        hold = offered && !ready_seen;

        // Hold a stalled beat while the ingress runs
        if (hold && pkt_rst_n) begin
        end else if (rx_stop) begin
          rx_queue.delete();
          if (rx_current != null && rx_beat_index == 0) rx_current = null;
          rx_abandon();
          rx_idle();

        // Lose the packet in progress at a packet reset
        end else if (!pkt_rst_n && rx_current != null && rx_beat_index > 0) begin
          rx_abandon();
          rx_idle();

        // Present the next beat, sending the tail of a packet cut by a reset first
        end else if (!hold) begin
          if (rx_current == null && rx_tail != null && pkt_rst_n) begin
            rx_current = rx_tail;
            rx_tail = null;
            rx_beat_index = 0;
          end
          if (rx_current == null && rx_queue.size() != 0 &&
              !(rx_gap_percent > 0 && $urandom_range(99, 0) < rx_gap_percent)) begin
            rx_current = rx_queue.pop_front();
            rx_beat_index = 0;
            rx_present(rx_current, rx_beat_index);
          end else if (rx_current != null && !(rx_gap_percent > 0 && $urandom_range(99, 0) < rx_gap_percent)) begin
            rx_present(rx_current, rx_beat_index);
          end else begin
            rx_idle();
          end
        end

        // Note what the next rising edge will see
        offered = drive_rx_tvalid;
        ready_seen = rx_tready;
      end
    endtask

    // Compare two frames byte by byte
    function bit frames_equal(ref bit [7:0] a[$], ref bit [7:0] b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function void compare_frame(response_t r, ref bit [7:0] seen[$]);
      bit [7:0] want[$];
      model.build_frame(r, want);
      if (seen.size() != want.size()) begin
        fail($sformatf("QP %0d: egress frame of %0d bytes, expected %0d for %s", r.qpn, seen.size(), want.size(),
                       describe_response(r)));
        return;
      end
      foreach (want[i]) begin
        if (want[i] != seen[i]) begin
          fail($sformatf("QP %0d: egress frame byte %0d (%s) is 0x%02h, expected 0x%02h for %s", r.qpn, i,
                         model.field_name(r, i), seen[i], want[i], describe_response(r)));
          return;
        end
      end
    endfunction

    function int frame_qpn(ref bit [7:0] frame[$]);
      bit [23:0] destination;
      bit [23:0] qpn;
      if (frame.size() < 62) return -1;
      destination = {frame[47], frame[48], frame[49]};
      qpn = destination - model.peer_qp_base;
      return (qpn < 2048) ? int'(qpn) : -1;
    endfunction

    function string frame_summary(ref bit [7:0] frame[$]);
      if (frame.size() < 54) return $sformatf("of %0d bytes", frame.size());
      return $sformatf("of %0d bytes, opcode 0x%02h, destination QP 0x%02h%02h%02h, PSN 0x%02h%02h%02h", frame.size(),
                       frame[42], frame[47], frame[48], frame[49], frame[51], frame[52], frame[53]);
    endfunction

    // Score a complete egress frame against the QP's next response
    function void score_frame(ref bit [7:0] frame[$]);
      int qpn;
      response_t r;

      // Check the ICRC against the frame's own bytes
      if (frame.size() >= 18) begin
        bit [31:0] icrc;
        bit [31:0] carried;
        icrc = frame_icrc(frame);
        for (int i = 0; i < 4; i++) carried[8*i+:8] = frame[frame.size()-4+i];
        if (carried != icrc)
          fail($sformatf("egress frame %s carries ICRC 0x%08h, but its bytes give 0x%08h", frame_summary(frame),
                         carried, icrc));
      end
      if (settings_live) begin
        score_live_frame(frame);
        return;
      end
      qpn = frame_qpn(frame);
      if (qpn < 0) begin
        fail($sformatf("egress frame %s with an unknown destination QP", frame_summary(frame)));
        return;
      end
      if (capture_qp.exists(qpn) || (reset_window && affected.exists(qpn))) begin
        frame_record record;
        record = new();
        record.qpn = qpn;
        record.bytes = frame;
        if (capture_qp.exists(qpn)) captured.push_back(record);
        else observed.push_back(record);
        return;
      end
      if (model.expected[qpn].size() == 0) begin
        fail($sformatf("QP %0d: unexpected egress frame, opcode 0x%02h PSN 0x%02h%02h%02h", qpn, frame[42], frame[51],
                       frame[52], frame[53]));
        return;
      end
      r = model.pop(qpn);
      if (track_counts && r.request_index > newest_answered && counts_after.exists(r.request_index)) begin
        newest_answered = r.request_index;
        answered_counts = counts_after[r.request_index];
      end
      begin
        int errors_before;
        errors_before = errors;
        compare_frame(r, frame);
        if (r.kind == RESP_ACK && errors == errors_before) acks_checked++;
      end
      if (logging && affected.exists(qpn)) begin
        frame_record record;
        record = new();
        record.qpn = qpn;
        record.bytes = frame;
        observed.push_back(record);
      end
      if (qpn == latency_qp && accept_cycle.exists(r.request_index)) begin
        longint unsigned latency;
        latency = pkt_cycle - accept_cycle[r.request_index];
        if (latency > latency_max) latency_max = latency;
        if (trace_from >= 0 && latency > 100) $display("[%0t] acknowledgement PSN 0x%06h after %0d cycles", $time, r.psn, latency);
        latency_count++;
      end
    endfunction

    // Settings written under traffic

    function void start_live_settings();
      settings_history.delete();
      settings_history.push_back(model.packet_settings());
      settings_index = 0;
      settings_limit = 0;
      settings_acknowledged = 0;
      settings_floor.delete();
      settings_ack_time.delete();
      settings_writing = -1;
      settings_live = 1;
    endfunction

    // Build a response with one written set of settings
    function void build_with_settings(response_t r, int k, ref bit [7:0] frame[$]);
      port_settings_t current;
      current = model.packet_settings();
      model.use_packet_settings(settings_history[k]);
      model.build_frame(r, frame);
      model.use_packet_settings(current);
    endfunction

    // Score a frame built with one set. The set is no earlier than that of the frame before, nor than the last set
    // acknowledged when the request came in or before the frame's first beat was presented, and no later than the
    // newest set when the frame's first beat left.
    function void score_live_frame(ref bit [7:0] frame[$]);
      string differences;
      int shown_floor;
      shown_floor = 0;
      foreach (settings_ack_time[k]) if (settings_ack_time[k] < frame_presented && k > shown_floor) shown_floor = k;
      if (frame.size() < 62) begin
        fail($sformatf("egress frame %s, shorter than any response", frame_summary(frame)));
        return;
      end
      for (int k = settings_index; k <= settings_limit; k++) begin
        bit [23:0] qpn;
        bit [7:0] want[$];
        qpn = {frame[47], frame[48], frame[49]} - settings_history[k].peer_qp_base;
        if (qpn >= 2048 || model.expected[qpn].size() == 0) continue;
        if (settings_floor.exists(model.expected[qpn][0].request_index) &&
            k < settings_floor[model.expected[qpn][0].request_index])
          continue;
        if (k < shown_floor) continue;
        build_with_settings(model.expected[qpn][0], k, want);
        if (frames_equal(want, frame)) begin
          void'(model.pop(qpn));
          settings_index = k;
          return;
        end
      end

      // Name the first differing byte against each set in reach
      differences = "";
      for (int k = (settings_index > 0) ? settings_index - 1 : 0;
           k <= settings_limit + 1 && k < settings_history.size(); k++) begin
        bit [23:0] qpn;
        bit [7:0] want[$];
        int position;
        qpn = {frame[47], frame[48], frame[49]} - settings_history[k].peer_qp_base;
        if (qpn >= 2048 || model.expected[qpn].size() == 0) begin
          differences = {differences, $sformatf(" set %0d: no response due to that QP;", k)};
          continue;
        end
        if (settings_floor.exists(model.expected[qpn][0].request_index) &&
            k < settings_floor[model.expected[qpn][0].request_index])
          differences = {differences, $sformatf(" set %0d: older than set %0d, acknowledged before the request;", k,
                                                settings_floor[model.expected[qpn][0].request_index])};
        if (k < shown_floor)
          differences = {differences, $sformatf(" set %0d: older than set %0d, acknowledged before the first beat;", k,
                                                shown_floor)};
        build_with_settings(model.expected[qpn][0], k, want);
        position = 0;
        while (position < want.size() && position < frame.size() && want[position] == frame[position]) position++;
        if (position == want.size() && position == frame.size()) begin
          differences = {differences, $sformatf(" set %0d: every byte matches;", k)};
          continue;
        end
        differences = {differences, $sformatf(" set %0d: byte %0d (%s) is 0x%02h, expected 0x%02h;", k, position,
                                              model.field_name(model.expected[qpn][0], position),
                                              (position < frame.size()) ? frame[position] : 8'h00,
                                              (position < want.size()) ? want[position] : 8'h00)};
      end
      fail($sformatf("egress frame %s fits no set of settings from set %0d to %0d, written in that order:%s",
                     frame_summary(frame), settings_index, settings_limit, differences));
    endfunction

    // Write one packet-domain setting, noting the set that it makes before the request rises
    task write_live_setting(bit [31:0] address, bit [31:0] data);
      port_settings_t next;
      next = settings_history[settings_history.size() - 1];
      if (address == ADDR_PARTITION_KEY) next.partition_key = data[15:0];
      else if (address == ADDR_PEER_QP_BASE) next.peer_qp_base = data[23:0];
      else if (address == ADDR_SEED_LO) next.seed[31:0] = data;
      else if (address == ADDR_SEED_HI) next.seed[63:32] = data;
      else
        for (int b = 0; b < 4; b++)
          if (address - ADDR_TEMPLATE + b < 42) next.header_template[address-ADDR_TEMPLATE+b] = data[8*b+:8];
      settings_history.push_back(next);
      settings_writing = settings_history.size() - 1;
      reg_write32(address, data);
      settings_writing = -1;
      settings_acknowledged = settings_history.size() - 1;
      model.use_packet_settings(next);
    endtask

    // Check that the frames after the last write used the last set
    function void stop_live_settings(string where);
      settings_live = 0;
      $display("[%0t] %s: %0d sets written, the frames used them in order", $time, where, settings_history.size() - 1);
      if (settings_index != settings_history.size() - 1)
        fail($sformatf("%s: the last frames used set %0d, not the last one written, %0d", where, settings_index,
                       settings_history.size() - 1));
    endfunction

    // Template bytes that are not stored read 0
    function bit [31:0] stored_template(port_settings_t settings, int k);
      bit [31:0] word;
      word = 0;
      for (int b = 0; b < 4; b++)
        if (4 * k + b < 42 && !((4 * k + b) inside {16, 17, 38, 39})) word[8*b+:8] = settings.header_template[4*k+b];
      return word;
    endfunction

    // Read back the packet-domain settings
    task check_packet_settings(string where);
      reg_expect(ADDR_PARTITION_KEY, model.partition_key, {where, ": PARTITION_KEY"});
      reg_expect(ADDR_PEER_QP_BASE, model.peer_qp_base, {where, ": PEER_QP_BASE"});
      reg_expect(ADDR_SEED_LO, model.seed[31:0], {where, ": SEED_LO"});
      reg_expect(ADDR_SEED_HI, model.seed[63:32], {where, ": SEED_HI"});
      for (int k = 0; k < 11; k++)
        reg_expect(ADDR_TEMPLATE + 4 * k, stored_template(model.packet_settings(), k), $sformatf("%s: TEMPLATE%0d",
                                                                                             where, k));
    endtask

    // Egress monitor and tx_tready driver
    function void tx_beat();
      bit first;
      int count;
      first = tx_tuser[8];
      if (tx_tuser[31:9] != 0) fail($sformatf("tx_tuser[31:9] = 0x%h", tx_tuser[31:9]));
      if (first && tx_tuser[6:0] != 42) fail($sformatf("tx_tuser[6:0] = %0d on a first beat", tx_tuser[6:0]));
      if (!first && tx_tuser[6:0] != 0) fail($sformatf("tx_tuser[6:0] = %0d on a later beat", tx_tuser[6:0]));
      if (tx_tuser[7] != tx_tlast) fail($sformatf("tx_tuser[7] = %0d with tx_tlast = %0d", tx_tuser[7], tx_tlast));
      count = 0;
      while (count < 64 && tx_tkeep[count]) count++;
      if (count == 0 || (count < 64 && (tx_tkeep >> count) != 0)) fail($sformatf("tx_tkeep 0x%h not contiguous", tx_tkeep));
      if (!tx_tlast && count != 64) fail($sformatf("tx_tkeep 0x%h on a beat that is not the last", tx_tkeep));
      if (tx_tlast && count < 64 && (tx_tdata >> (8 * count)) != 0)
        fail($sformatf("tx_tdata bytes beyond the frame are 0x%h in the last beat", tx_tdata >> (8 * count)));
      if (first) begin
        if (tx_in_frame) begin
          if (!tx_frame_reset) fail("egress packet cut by a new first beat without a packet reset");
          tx_cut_frames++;
        end
        tx_frame.delete();
        tx_in_frame = 1;
        tx_frame_reset = 0;
        settings_limit = settings_history.size() - 1;
        frame_presented = tx_first_presented;
      end else if (!tx_in_frame) begin
        fail("egress beat without the first-beat bit outside a packet");
        return;
      end else if (tx_frame_reset) begin
        fail("egress packet continued across a packet reset");
      end
      for (int i = 0; i < count; i++) tx_frame.push_back(tx_tdata[8*i+:8]);
      model.packet_counters.tx_beats++;
      tx_beats_total++;
      if (tx_tlast) begin
        model.packet_counters.tx_packets++;
        tx_in_frame = 0;
        score_frame(tx_frame);
      end
    endfunction

    task tx_monitor_loop();
      drive_tx_tready = 1;
      forever begin
        @(negedge pkt_clk);

        // Drive tx_tready for the next rising edge
        if (tx_hold) begin
          drive_tx_tready = 0;
        end else if (tx_ready_burst > 0) begin
          tx_ready_burst--;
        end else if (tx_ready_percent >= 100) begin
          drive_tx_tready = 1;
        end else begin
          drive_tx_tready = ($urandom_range(99, 0) < tx_ready_percent);
          if ($urandom_range(99, 0) < 3) begin
            drive_tx_tready = $urandom_range(1, 0);
            tx_ready_burst = $urandom_range(40, 5);
          end
        end
        if (trace_from >= 0 && $time >= trace_from && $time <= trace_to)
          $display("[%0t] tx valid %0d ready %0d first %0d last %0d keep %h data %h", $time, tx_tvalid, drive_tx_tready,
                   tx_tuser[8], tx_tlast, tx_tkeep, tx_tdata[511:448]);

        // Check the beat that the next rising edge will see
        if (monitors_on) begin
          if (!pkt_rst_n) begin
            if (tx_in_frame && pkt_reset_cycles >= 8) tx_frame_reset = 1;
            tx_previous_stall = 0;
          end else if (tx_previous_stall) begin
            if (!tx_tvalid) fail("tx_tvalid fell while tx_tready was low");
            else if (tx_tdata !== tx_previous_data || tx_tkeep !== tx_previous_keep || tx_tuser !== tx_previous_user ||
                     tx_tlast !== tx_previous_last)
              fail("egress beat changed while tx_tready was low");
          end
          if (pkt_reset_cycles >= 8 && tx_tvalid) fail("tx_tvalid high while the packet domain is in reset");
          if (tx_tvalid && tx_tuser[8] && !tx_previous_stall) tx_first_presented = $realtime - pkt_half_period;
          if (tx_tvalid && drive_tx_tready) tx_beat();
          tx_previous_stall = tx_tvalid && !drive_tx_tready && pkt_rst_n;
          tx_previous_data = tx_tdata;
          tx_previous_keep = tx_tkeep;
          tx_previous_user = tx_tuser;
          tx_previous_last = tx_tlast;
        end
        if (!pkt_rst_n) begin
          model.reset_packet_counters();
          rx_cut_pending = 0;
        end
      end
    endtask

    // Wait until every expected response has left
    function int unsettled();
      int count;
      count = model.outstanding;
      if (reset_window) foreach (affected[q]) count -= model.expected[q].size();
      return count;
    endfunction

    task wait_idle(string where, int limit = 20000);
      int quiet;
      int guard;
      quiet = 0;
      guard = 0;
      while (quiet < 24 && guard < limit) begin
        @(negedge pkt_clk);
        guard++;
        if (rx_queue.size() == 0 && rx_current == null && unsettled() == 0 && !tx_tvalid && !tx_in_frame) quiet++;
        else quiet = 0;
      end
      if (quiet < 24) begin
        string pending;
        pending = "";
        for (int q = 0; q < 2048; q++)
          if (model.expected[q].size() != 0 && !(reset_window && affected.exists(q)))
            pending = {pending, $sformatf(" QP %0d (%0d, next %s)", q, model.expected[q].size(),
                                          describe_response(model.expected[q][0]))};
        fail($sformatf("%s: responses missing after %0d cycles:%s (ingress queue %0d)", where, limit, pending,
                       rx_queue.size()));
      end
    endtask

    task wait_egress_quiet(int cycles);
      int quiet;
      quiet = 0;
      while (quiet < cycles) begin
        @(negedge pkt_clk);
        if (!tx_tvalid && rx_current == null) quiet++;
        else quiet = 0;
      end
    endtask

    // Compare the counters with the model and the bench's own counts
    // Take over the value read after a mismatch, so that one fault is reported once
    task counter_expect(bit [31:0] address, ref int unsigned expected, input string what);
      bit [31:0] data;
      reg_read32(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
        expected = data;
      end
    endtask

    task check_counters(string where);
      counter_expect(ADDR_REQUESTS, model.counters.requests, {where, ": REQUESTS"});
      counter_expect(ADDR_ACKS, model.counters.acks, {where, ": ACKS"});
      counter_expect(ADDR_NAKS, model.counters.naks, {where, ": NAKS"});
      counter_expect(ADDR_READS, model.counters.reads, {where, ": READS"});
      counter_expect(ADDR_ATOMICS, model.counters.atomics, {where, ": ATOMICS"});
      counter_expect(ADDR_DUPLICATES, model.counters.duplicates, {where, ": DUPLICATES"});
      counter_expect(ADDR_RX_PACKETS, model.packet_counters.rx_packets, {where, ": RX_PACKETS"});
      counter_expect(ADDR_RX_ICRC_DROPS, model.packet_counters.rx_icrc_drops, {where, ": RX_ICRC_DROPS"});
      counter_expect(ADDR_RX_UNSUPPORTED, model.packet_counters.rx_unsupported, {where, ": RX_UNSUPPORTED"});
      counter_expect(ADDR_RX_PAYLOAD_BYTES, model.packet_counters.rx_payload_bytes, {where, ": RX_PAYLOAD_BYTES"});
      counter_expect(ADDR_TX_PACKETS, model.packet_counters.tx_packets, {where, ": TX_PACKETS"});
      counter_expect(ADDR_TX_BEATS, model.packet_counters.tx_beats, {where, ": TX_BEATS"});
    endtask

    function bit [31:0] counter_address(int k);
      return (k < 6) ? ADDR_REQUESTS + 4 * k : ADDR_RX_PACKETS + 4 * (k - 6);
    endfunction

    function void model_counts(output counter_set_t counts);
      for (int k = 0; k < NUM_COUNTERS; k++) counts[k] = model.counter_value(k);
    endfunction

    // Find the counts that the design has surely reached: the core counts up to the newest request answered at the
    // egress while tracking, and the least packet counts of the last PACKET_COUNT_LAG cycles
    function void settled_counts(output counter_set_t counts);
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        counts[k] = counter_of(track_counts ? answered_counts : model.counters, model.packet_counters, k);
        if (k >= 6)
          foreach (packet_history[i])
            if (counter_of(model.counters, packet_history[i], k) < counts[k])
              counts[k] = counter_of(model.counters, packet_history[i], k);
      end
    endfunction

    // Follow the requests that the design has surely counted, from a quiet start
    function void start_count_tracking();
      counts_after.delete();
      answered_counts = model.counters;
      newest_answered = accepted_total - 1;
      track_counts = 1;
    endfunction

    // Bound a count read after a clear by the latest access. It holds at least what the bench counted after the
    // clear's acknowledge and before the design surely reached the read, and at most what the bench counted after
    // the design surely reached the clear's request and up to the read's acknowledge.
    function void check_cleared_count(int k, bit [31:0] value, counter_set_t clear_settled,
                                      counter_set_t clear_counts, string where);
      longint low;
      longint high;
      low = longint'(access_settled[k]) - longint'(clear_counts[k]);
      high = longint'(access_counts[k]) - longint'(clear_settled[k]);
      if (low < 0) low = 0;
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("%s: %s read %0d, expected %0d to %0d", where, counter_name(k), value, low, high));
    endfunction

    // Clear while the counters are quiet, and clear the model with them
    task counter_clear(bit [31:0] data, bit immediate = 0);
      bit [31:0] ignored;
      reg_access(1, ADDR_COUNTER_CLEAR, data, ignored, immediate);
      model.write_counter_clear(data);
    endtask

    // Queue traffic that moves every core and packet counter
    function void queue_counting_traffic(int qps[$], int atomic_qpn, int count);
      request_t answered;
      answered = make_request(OP_SEND_ONLY, qps[0], 4);
      send_single(answered);
      for (int i = 0; i < count; i++) begin
        int q;
        rx_packet p;
        q = qps[i % qps.size()];
        case (i % 8)
          0: begin
            answered = make_request(OP_SEND_ONLY, q, $urandom_range(24, 0));
            send_single(answered);
          end
          1: send(make_request(OP_READ, q, 0, $urandom_range(400, 1)), 42);
          2: send_single(make_request(OP_FETCH_ADD, atomic_qpn));

          // Send an atomic to a QP without atomic enable, for a NAK that leaves the PSN
          3: begin
            send_single(make_request(OP_FETCH_ADD, q));
            requester_psn[q]--;
          end
          4: begin
            p = build_packet(make_request(OP_WRITE_ONLY, q, 40));
            requester_psn[q]--;
            p.icrc_good = 0;
            p.verdict = VERDICT_ICRC;
            rx_queue.push_back(p);
          end
          5: begin
            p = build_packet(make_request(OP_SEND_ONLY, q, 8));
            requester_psn[q]--;
            p.bytes[42] = 8'h15;
            p.verdict = VERDICT_UNSUPPORTED;
            rx_queue.push_back(p);
          end
          6: send_single(answered);
          default: send(make_request(OP_WRITE_ONLY, q, $urandom_range(300, 64)), 42);
        endcase
      end
    endfunction

    // Queue a packet with a bad ICRC and one with an unsupported opcode
    function void queue_drops(int qpn);
      rx_packet p;
      p = build_packet(make_request(OP_WRITE_ONLY, qpn, 40));
      requester_psn[qpn]--;
      p.icrc_good = 0;
      p.verdict = VERDICT_ICRC;
      rx_queue.push_back(p);
      p = build_packet(make_request(OP_SEND_ONLY, qpn, 8));
      requester_psn[qpn]--;
      p.bytes[42] = 8'h15;
      p.verdict = VERDICT_UNSUPPORTED;
      rx_queue.push_back(p);
    endfunction

    // Compare every loaded context and atomic word with the model
    task check_state(string where);
      bit [63:0] value;
      foreach (model.context_word[q]) begin
        read_context(q, value);
        if (value != model.context_word[q])
          fail($sformatf("%s: QP %0d context %s, expected %s", where, q, describe_context(value),
                         describe_context(model.context_word[q])));
      end
      foreach (model.target_word[i]) begin
        read_shadow(i, 0, value);
        if (value != model.target_word[i])
          fail($sformatf("%s: shadow %0d target 0x%016h, expected 0x%016h", where, i, value, model.target_word[i]));
      end
      foreach (model.saved_word[i]) begin
        read_shadow(i, 1, value);
        if (value != model.saved_word[i])
          fail($sformatf("%s: shadow %0d saved 0x%016h, expected 0x%016h", where, i, value, model.saved_word[i]));
      end
    endtask

    // Hold resets for the minimum length
    task hold_reset(bit core, bit pkt, bit immediate = 0);
      if (!immediate) @(negedge core_clk);
      if (core) drive_core_rst_n = 0;
      if (pkt) drive_pkt_rst_n = 0;
      fork
        repeat (32) @(negedge core_clk);
        repeat (32) @(negedge pkt_clk);
      join
      @(negedge core_clk);
      if (core) drive_core_rst_n = 1;
      if (pkt) drive_pkt_rst_n = 1;
    endtask

    // Power-up reset and the first configuration
    task power_up();
      drive_core_rst_n = 0;
      drive_pkt_rst_n = 0;
      drive_reg_req = 0;
      drive_reg_write = 0;
      drive_reg_addr = 0;
      drive_reg_wdata = 0;
      repeat (40) @(negedge core_clk);
      monitors_on = 1;
      repeat (8) @(negedge core_clk);
      drive_core_rst_n = 1;
      drive_pkt_rst_n = 1;
      repeat (4) @(negedge pkt_clk);
      model.reset_packet_counters();
    endtask

    task phase(string name);
      $display("[%0t] PHASE %s: %s", $time, test_name, name);
    endtask

    task report_figure(string name, real value, bit goal);
      $display("FIGURE %s %0d", name, int'(value));
      if (goal && value < 990.0) $display("MISS %s %0d is below 990", name, int'(value));
    endtask

    // Measure accepted requests over a window of core cycles
    task measure_requests(int window, output real rate);
      longint unsigned start_count;
      repeat (200) @(negedge core_clk);
      start_count = rx_accepted_single;
      repeat (window) @(negedge core_clk);
      rate = real'(rx_accepted_single - start_count) * 1000.0 / real'(window);
    endtask

    // Reset cases

    function void reset_case_begin(int qps[$]);
      affected.delete();
      foreach (qps[i]) affected[qps[i]] = 1;
      observed.delete();
      log_entries.delete();
      log_post.delete();
      fresh_delta = '{default: 0};
      release_time = 0;
      logging = 1;
    endfunction

    function void reset_case_assert();
      assert_cycle = pkt_cycle;
      reset_window = 1;
      rx_stop = 1;
    endfunction

    // Find the accepted prefix that the contexts show, and check what left the egress
    task reset_case_resolve(rsp_model snapshot, bit core_was_reset, string where);
      bit [63:0] seen_context[int];
      bit [63:0] seen_target[int];
      bit [63:0] seen_saved[int];
      request_t pre[$];
      request_t post[$];
      int chosen;
      rsp_model candidate;
      rsp_model prefix_model;
      core_counters_t expected;

      // Read back the state of the affected QPs
      foreach (affected[q]) begin
        bit [63:0] value;
        read_context(q, value);
        seen_context[q] = value;
        if (snapshot.context_word[q][55]) begin
          int index;
          index = snapshot.context_word[q][63:56];
          if (!seen_target.exists(index)) begin
            read_shadow(index, 0, value);
            seen_target[index] = value;
            read_shadow(index, 1, value);
            seen_saved[index] = value;
          end
        end
      end

      // Split the log at the reset release
      foreach (log_entries[i]) if (log_post[i]) post.push_back(log_entries[i]);
      else pre.push_back(log_entries[i]);

      // Try every prefix of the requests accepted before the release
      chosen = -1;
      for (int j = pre.size(); j >= 0 && chosen < 0; j--) begin
        bit match;
        candidate = snapshot.clone();
        for (int k = 0; k < j; k++) candidate.process(pre[k]);
        foreach (post[k]) candidate.process(post[k]);
        match = 1;
        foreach (seen_context[q]) if (candidate.context_word[q] != seen_context[q]) match = 0;
        foreach (seen_target[i]) if (candidate.target_word[i] != seen_target[i] || candidate.saved_word[i] != seen_saved[i])
          match = 0;
        if (match) chosen = j;
      end
      if (chosen < 0) begin
        candidate = snapshot.clone();
        foreach (pre[k]) begin
          candidate.process(pre[k]);
          $display("  accepted %0d, %0d cycles from the reset: %s QP %0d PSN 0x%06h, then %s", k,
                   longint'(accept_cycle[pre[k].index]) - longint'(assert_cycle), op_name(pre[k].op), pre[k].qpn,
                   pre[k].psn, describe_context(candidate.context_word[pre[k].qpn]));
        end
        foreach (post[k]) $display("  accepted after the release: %s QP %0d PSN 0x%06h", op_name(post[k].op),
                                   post[k].qpn, post[k].psn);

        // Show how many of each QP's own requests the context reflects
        foreach (seen_context[q]) begin
          rsp_model alone;
          int own;
          int reflected;
          alone = snapshot.clone();
          own = 0;
          reflected = (alone.context_word[q] == seen_context[q]) ? 0 : -1;
          foreach (pre[k]) if (pre[k].qpn == q) begin
            alone.process(pre[k]);
            own++;
            if (alone.context_word[q] == seen_context[q]) reflected = own;
          end
          $display("  QP %0d: the context reflects %0d of its %0d requests", q, reflected, own);
        end
        foreach (seen_context[q])
          fail($sformatf("%s: QP %0d context %s after the reset matches no prefix of the %0d requests accepted before it",
                         where, q, describe_context(seen_context[q]), pre.size()));
        foreach (seen_context[q]) begin
          model.context_word[q] = seen_context[q];
          model.expected[q].delete();
        end
        foreach (seen_target[i]) begin
          model.target_word[i] = seen_target[i];
          model.saved_word[i] = seen_saved[i];
        end
        model.recount();
        log_entries.delete();
        foreach (affected[q]) requester_psn[q] = seen_context[q][23:0];
        reset_window = 0;
        logging = 0;
        return;
      end
      $display("[%0t] %s: %0d of %0d requests accepted before the release passed the pipeline, %0d after", $time,
               where, chosen, pre.size(), post.size());

      // Check each QP saw a prefix of the early responses and every later one
      prefix_model = snapshot.clone();
      prefix_model.emit = 1;
      for (int k = 0; k < chosen; k++) prefix_model.process(pre[k]);
      candidate = prefix_model.clone();
      candidate.emit = 1;
      foreach (post[k]) candidate.process(post[k]);
      foreach (affected[q]) begin
        frame_record seen[$];
        int early;
        int late;
        int delivered;
        foreach (observed[i]) if (observed[i].qpn == q) seen.push_back(observed[i]);
        early = prefix_model.expected[q].size();
        late = candidate.expected[q].size();
        delivered = seen.size() - late;
        if (delivered < 0 || delivered > early) begin
          fail($sformatf("%s: QP %0d sent %0d responses, expected %0d to %0d", where, q, seen.size(), late,
                         early + late));
          continue;
        end
        for (int i = 0; i < delivered; i++) begin
          bit [7:0] want[$];
          prefix_model.build_frame(prefix_model.expected[q][i], want);
          if (!frames_equal(want, seen[i].bytes))
            fail($sformatf("%s: QP %0d response %0d differs from %s", where, q, i,
                           describe_response(prefix_model.expected[q][i])));
        end
        for (int i = 0; i < late; i++) begin
          bit [7:0] want[$];
          candidate.build_frame(candidate.expected[q][i], want);
          if (!frames_equal(want, seen[delivered+i].bytes))
            fail($sformatf("%s: QP %0d response after the reset differs from %s", where, q,
                           describe_response(candidate.expected[q][i])));
        end
      end

      // Take over the state and the counters
      foreach (affected[q]) begin
        model.context_word[q] = candidate.context_word[q];
        model.expected[q].delete();
      end
      foreach (seen_target[i]) begin
        model.target_word[i] = candidate.target_word[i];
        model.saved_word[i] = candidate.saved_word[i];
      end
      model.recount();
      if (core_was_reset) expected = '{default: 0};
      else expected = prefix_model.counters;
      expected.requests += candidate.counters.requests - prefix_model.counters.requests + fresh_delta.requests;
      expected.acks += candidate.counters.acks - prefix_model.counters.acks + fresh_delta.acks;
      expected.naks += candidate.counters.naks - prefix_model.counters.naks + fresh_delta.naks;
      expected.reads += candidate.counters.reads - prefix_model.counters.reads + fresh_delta.reads;
      expected.atomics += candidate.counters.atomics - prefix_model.counters.atomics + fresh_delta.atomics;
      expected.duplicates += candidate.counters.duplicates - prefix_model.counters.duplicates +
          fresh_delta.duplicates;
      model.counters = expected;

      // Let the requester resume after the last accepted request
      foreach (affected[q]) requester_psn[q] = snapshot.context_word[q][23:0];
      foreach (log_entries[i]) begin
        request_t r;
        r = log_entries[i];
        if (r.op == OP_READ) requester_psn[r.qpn] = r.psn + 24'(snapshot.read_packet_count(r.dma_length));
        else requester_psn[r.qpn] = r.psn + 1;
      end
      reset_window = 0;
      logging = 0;
    endtask

    // Resend every request of the case, as a requester retries
    task reset_case_retry(string where);
      request_t retry[$];
      retry = log_entries;
      foreach (retry[i]) send(retry[i], 42);
      wait_idle({where, " retry"});
    endtask

    // Generate mixed traffic on a set of QPs
    task queue_mixed_traffic(int qps[$], int count, int long_read_percent = 10);
      for (int i = 0; i < count; i++) begin
        int q;
        int pick;
        request_t r;
        q = qps[$urandom_range(qps.size() - 1, 0)];
        pick = $urandom_range(99, 0);
        if (pick < long_read_percent) r = make_request(OP_READ, q, 0, $urandom_range(6000, 1500));
        else if (pick < 30) r = make_request(OP_READ, q, 0, $urandom_range(300, 0));
        else if (pick < 40 && model.context_word[q][55]) r = make_request(OP_FETCH_ADD, q);
        else if (pick < 55) r = make_request(OP_SEND_ONLY, q, $urandom_range(200, 0));
        else if (pick < 70) r = make_request(OP_WRITE_ONLY, q, $urandom_range(300, 0));
        else if (pick < 85) r = make_request(OP_WRITE_MIDDLE, q, $urandom_range(64, 0), 0, $urandom_range(3, 0) == 0);
        else r = make_request(OP_SEND_LAST, q, $urandom_range(64, 0));
        send_random_offset(r);
      end
    endtask

    // Run one reset in mid-traffic and check what follows
    task reset_in_traffic(string where, bit core, bit pkt, int qps[$], int fresh_qp, int delay,
                          int stagger = 0, bit fill = 0);
      rsp_model snapshot;
      request_t fresh_request;
      rx_packet fresh_packet;
      bit [31:0] value;
      wait_idle({where, " before"});
      snapshot = model.clone();
      reset_case_begin(qps);
      if (fill) begin

        // Give the engines more long reads than they can hold, so that the FIFOs fill behind them
        for (int i = 0; i < qps.size() - 2; i++) send(make_request(OP_READ, qps[i], 0, 16384), 42);
        for (int i = 0; i < 40; i++) send_single(make_request(OP_SEND_ONLY, qps[qps.size() - 1 - i % 2], 2));
      end else begin
        queue_mixed_traffic(qps, 40);
      end
      repeat (delay) @(negedge pkt_clk);

      // Assert, hold for the minimum length and release
      reset_case_assert();
      fresh_request = make_request(OP_SEND_ONLY, fresh_qp, 8);
      fresh_packet = build_packet(fresh_request, 42);
      fresh_packet.fresh = 1;
      fork
        if (stagger == 0) begin
          hold_reset(core, pkt);
        end else begin
          fork
            hold_reset(stagger > 0, stagger < 0);
            begin
              repeat ((stagger > 0) ? stagger : -stagger) @(negedge pkt_clk);
              hold_reset(stagger < 0, stagger > 0);
            end
          join
        end

        // Offer a packet before the release so that it is there in the first cycle after
        begin
          repeat (((stagger > 0) ? stagger : -stagger) + 26) @(negedge pkt_clk);
          rx_stop = 0;
          rx_queue.push_back(fresh_packet);
        end
      join
      release_time = $time;
      if (core) model.reset_core_settings();
      if (core && pkt) model.reset_packet_settings();

      // Access the register port in the first cycle after the release
      reg_access(0, ADDR_ACK_COALESCE, 0, value, 1);
      if (value != model.ack_coalesce)
        fail($sformatf("%s: ACK_COALESCE read 0x%08h in the first cycle after the reset, expected %0d", where, value,
                       model.ack_coalesce));
      wait_egress_quiet(400);
      wait_idle({where, " fresh QP"});
      reset_case_resolve(snapshot, core, where);
      check_counters({where, " after the reset"});
      reset_case_retry(where);
      check_counters({where, " after the retry"});
    endtask

    // Order-free checks of register operations against traffic

    // Apply a context load, an atomic word load or a threshold change at an unknown point among requests
    task operation_under_traffic(int kind, int qpn, int count);
      rsp_model snapshot;
      request_t sent[$];
      bit [63:0] value;
      bit [63:0] final_context;
      bit [63:0] final_target;
      bit [63:0] final_saved;
      int index;
      bit found;
      string what;
      what = (kind == 0) ? "context load" : (kind == 1) ? "atomic word load" : "ACK_COALESCE change";
      wait_idle({what, " under traffic, before"});
      snapshot = model.clone();
      index = snapshot.context_word[qpn][63:56];

      // Prepare the operation
      if (kind == 0) begin
        value = make_context(snapshot.context_word[qpn][23:0] + 24'(count / 2), $urandom(), 6'd0, 1'b0, 1'b0, 8'd0);
        reg_write32(ADDR_CONTEXT_QPN, qpn);
        reg_write32(ADDR_CONTEXT_LO, value[31:0]);
        reg_write32(ADDR_CONTEXT_HI, value[63:32]);
      end else if (kind == 1) begin
        value = random64();
        reg_write32(ADDR_SHADOW_INDEX, index);
        reg_write32(ADDR_SHADOW_LO, value[31:0]);
        reg_write32(ADDR_SHADOW_HI, value[63:32]);
      end else begin
        value = snapshot.ack_coalesce + 8;
      end

      // Send the requests with gaps and issue the operation among them
      capture_qp[qpn] = 1;
      captured.delete();
      rx_gap_percent = 60;
      for (int i = 0; i < count; i++) begin
        request_t r;
        if (kind == 0) r = make_request((i % 3 == 0) ? OP_READ : OP_SEND_ONLY, qpn, 16, 64);
        else if (kind == 1) r = make_request((i % 4 == 3) ? OP_CMP_SWAP : OP_FETCH_ADD, qpn);
        else r = make_request(OP_WRITE_MIDDLE, qpn, 4);
        sent.push_back(r);
        send_single(r);
      end
      repeat ($urandom_range(2 * count, 0)) @(negedge core_clk);
      if (kind == 0) reg_write32(ADDR_CONTEXT_COMMAND, 1);
      else if (kind == 1) reg_write32(ADDR_SHADOW_COMMAND, 1);
      else reg_write32(ADDR_ACK_COALESCE, value);
      rx_gap_percent = 0;
      `POLL(rx_queue.size() == 0 && rx_current == null)
      wait_egress_quiet(300);
      read_context(qpn, final_context);
      if (kind == 1) begin
        read_shadow(index, 0, final_target);
        read_shadow(index, 1, final_saved);
      end

      // Find the point in the sequence that explains every response and the final state
      found = 0;
      for (int k = 0; k <= count && !found; k++) begin
        rsp_model candidate;
        bit match;
        int seen;
        candidate = snapshot.clone();
        candidate.emit = 1;
        for (int i = 0; i < k; i++) candidate.process(sent[i]);
        if (kind == 0) candidate.context_word[qpn] = value;
        else if (kind == 1) candidate.target_word[index] = value;
        else candidate.ack_coalesce = value;
        for (int i = k; i < count; i++) candidate.process(sent[i]);
        match = (candidate.context_word[qpn] == final_context) && (candidate.expected[qpn].size() == captured.size());
        if (kind == 1 && (candidate.target_word[index] != final_target || candidate.saved_word[index] != final_saved))
          match = 0;
        seen = 0;
        while (match && seen < captured.size()) begin
          bit [7:0] want[$];
          candidate.build_frame(candidate.expected[qpn][seen], want);
          if (!frames_equal(want, captured[seen].bytes)) match = 0;
          seen++;
        end
        if (match) begin
          found = 1;
          model.context_word[qpn] = candidate.context_word[qpn];
          if (kind == 1) begin
            model.target_word[index] = candidate.target_word[index];
            model.saved_word[index] = candidate.saved_word[index];
          end
          if (kind == 2) model.ack_coalesce = value;
          model.counters = candidate.counters;
          $display("[%0t] %s took effect after %0d of %0d requests", $time, what, k, count);
        end
      end
      if (!found)
        fail($sformatf("QP %0d: %0d responses and context %s fit no point of the %s among %0d requests", qpn,
                       captured.size(), describe_context(final_context), what, count));
      capture_qp.delete(qpn);
      captured.delete();
      model.expected[qpn].delete();
      model.recount();
      requester_psn[qpn] = model.context_word[qpn][23:0];
    endtask

    task context_read_under_traffic(int qpn, int count);
      rsp_model snapshot;
      request_t sent[$];
      bit [31:0] low;
      bit [31:0] high;
      bit found;
      wait_idle("context read under traffic, before");
      snapshot = model.clone();
      reg_write32(ADDR_CONTEXT_QPN, qpn);
      rx_gap_percent = 60;
      for (int i = 0; i < count; i++) begin
        request_t r;
        r = make_request(OP_WRITE_ONLY, qpn, 8);
        sent.push_back(r);
        send_single(r);
      end
      repeat ($urandom_range(2 * count, 0)) @(negedge core_clk);
      reg_write32(ADDR_CONTEXT_COMMAND, 2);
      rx_gap_percent = 0;
      reg_read32(ADDR_CONTEXT_LO, low);
      reg_read32(ADDR_CONTEXT_HI, high);
      found = 0;
      for (int k = 0; k <= count && !found; k++) begin
        rsp_model candidate;
        candidate = snapshot.clone();
        for (int i = 0; i < k; i++) candidate.process(sent[i]);
        if (candidate.context_word[qpn] == {high, low}) begin
          found = 1;
          $display("[%0t] context read returned the state after %0d of %0d requests", $time, k, count);
        end
      end
      if (!found) fail($sformatf("QP %0d: context read under traffic returned %s, the state after no request", qpn,
                                 describe_context({high, low})));
      wait_idle("context read under traffic");
    endtask

    // Counter clears against traffic, reads and resets

    // Clear every counter in mid-traffic and bound each count that follows
    task clear_under_traffic(int qps[$], int atomic_qpn, int delay);
      counter_set_t no_counts;
      counter_set_t clear_settled;
      counter_set_t clear_counts;
      counter_set_t read_before;
      bit [31:0] value;
      int watched;
      int order[$];
      wait_idle("clear under traffic, before");
      start_count_tracking();
      no_counts = '{default: 0};
      rx_gap_percent = 50;
      queue_counting_traffic(qps, atomic_qpn, 160);
      `POLL(tx_tvalid)
      repeat (delay) @(negedge core_clk);

      // Read every packet counter, then one counter again just before the clear and once more just after it
      watched = $urandom_range(NUM_COUNTERS - 1, 0);
      order = '{6, 7, 8, 9, 10, 11};
      order.shuffle();
      order.push_back(watched);
      read_before = '{default: 0};
      foreach (order[i]) begin
        reg_read32(counter_address(order[i]), value);
        check_cleared_count(order[i], value, no_counts, no_counts, "read before a clear under traffic");
        read_before[order[i]] = value;
      end
      reg_access(1, ADDR_COUNTER_CLEAR, 1, value, 1);
      clear_settled = access_settled;
      clear_counts = access_counts;

      // Take as cleared only the packet counts that a read before the clear returned. The interface gives no time
      // from a port event to its packet count, so the bench's own count of a few cycles earlier is not used here.
      for (int k = 6; k < NUM_COUNTERS; k++) clear_settled[k] = read_before[k];
      if (read_before[watched] > clear_settled[watched]) clear_settled[watched] = read_before[watched];

      // Expect every core event after the access's second cycle, in which the core counters are cleared
      for (int k = 0; k < 6; k++) clear_counts[k] = access_second_counts[k];
      $display("[%0t] clear under traffic took %0d cycles", $time, access_cycles);
      reg_access(0, counter_address(watched), 0, value, 1);
      check_cleared_count(watched, value, clear_settled, clear_counts, "read just after a clear under traffic");

      // Read every counter while the traffic goes on
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        reg_read32(counter_address(k), value);
        check_cleared_count(k, value, clear_settled, clear_counts, "clear under traffic");
      end
      if (rx_queue.size() == 0) fail("clear under traffic: the traffic ended before every counter was read");
      rx_gap_percent = 0;
      wait_idle("clear under traffic");
      track_counts = 0;

      // Read the counts after the traffic, and take each over since the clearing cycle is free
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        reg_read32(counter_address(k), value);
        check_cleared_count(k, value, clear_settled, clear_counts, "after a clear under traffic");
        if (access_counts[k] == clear_counts[k])
          fail($sformatf("clear under traffic: no %s event followed the clear", counter_name(k)));
        $display("[%0t] %s: %0d after the clear, %0d of them open to the clearing cycle", $time, counter_name(k),
                 value, clear_counts[k] - clear_settled[k]);
        model.set_counter_value(k, value);
      end
    endtask

    // Clear in a stream of one request a cycle, in the cycle after a read of one core counter. The events counted
    // between that read and the clear are the bench's count less both reads, and at one a cycle they can be no more
    // than the cycles from the read's request to the access's second cycle, in which the core counters are cleared.
    task clear_in_stream(int k, int qps[$], int atomic_qpn);
      counter_set_t clear_settled;
      counter_set_t clear_counts;
      bit [31:0] earlier;
      bit [31:0] value;
      longint unsigned read_cycle;
      longint window;
      longint between;
      string where;
      where = $sformatf("clear in a stream counting %s", counter_name(k));
      wait_idle({where, ", before"});
      start_count_tracking();

      // Queue single-beat requests that each move the counter, rotating over the banks. Atomics go to one QP,
      // since atomics on different QPs in consecutive cycles take two cycles.
      for (int i = 0; i < 120; i++) begin
        int q;
        request_t r;
        q = qps[i % 4];
        case (k)
          1: r = make_request(OP_SEND_ONLY, q, 4);
          2: begin
            r = make_request(OP_FETCH_ADD, qps[0]);
            requester_psn[qps[0]]--;
          end
          3: r = make_request(OP_READ, q, 0, 0);
          4: r = make_request(OP_FETCH_ADD, atomic_qpn);

          // Repeat the PSN before the expected one, a duplicate acknowledged with that PSN
          5: begin
            r = make_request(OP_SEND_ONLY, q, 4);
            requester_psn[q]--;
            r.psn = r.psn - 1;
          end
          default: r = make_request(OP_WRITE_MIDDLE, q, 4);
        endcase
        send_single(r);
      end
      `POLL(tx_tvalid)

      // Read, clear in the next cycle, and wait for the stream to end
      reg_read32(counter_address(k), earlier);
      read_cycle = access_request_cycle;
      reg_access(1, ADDR_COUNTER_CLEAR, 1, value, 1);
      window = longint'(access_request_cycle) + 2 - longint'(read_cycle);
      clear_settled = access_settled;
      clear_counts = access_counts;
      for (int j = 0; j < 6; j++) clear_counts[j] = access_second_counts[j];
      for (int j = 6; j < NUM_COUNTERS; j++) clear_settled[j] = 0;
      if (rx_queue.size() == 0) fail({where, ": the stream ended before the clear"});
      wait_idle(where);
      track_counts = 0;

      // Check the events between the read and the clear
      reg_read32(counter_address(k), value);
      between = longint'(model.counter_value(k)) - longint'(earlier) - longint'(value);
      $display("[%0t] %s: read %0d before the clear and %0d after the stream, %0d events between, %0d cycles",
               $time, where, earlier, value, between, window);
      if (between < 0 || between > window)
        fail($sformatf("%s: %0d events between the read before the clear and the count after it, expected 0 to %0d",
                       where, between, window));
      model.set_counter_value(k, value);

      // Bound the other counters as after any clear under traffic
      for (int j = 0; j < NUM_COUNTERS; j++) begin
        if (j == k) continue;
        reg_read32(counter_address(j), value);
        check_cleared_count(j, value, clear_settled, clear_counts, where);
        model.set_counter_value(j, value);
      end
    endtask

    // Read a counter, clear and read it again, each access starting in the cycle after the one before
    task clear_against_read(int k);
      bit [31:0] value;
      reg_read32(counter_address(k), value);
      if (value != model.counter_value(k))
        fail($sformatf("%s read %0d just before a clear, expected %0d", counter_name(k), value,
                       model.counter_value(k)));
      counter_clear(1, 1);
      reg_access(0, counter_address(k), 0, value, 1);
      if (value != 0) fail($sformatf("%s read %0d just after a clear, expected 0", counter_name(k), value));
    endtask

    // Assert a core reset a set number of cycles into a clear, or as it is acknowledged, and drop the request with
    // it. The first access after the reset is a clear or a counter read.
    task clear_across_core_reset(int qps[$], int delay, bit first_clear);
      counter_set_t values;
      bit acknowledged;
      bit cleared;
      bit kept;
      int cycles;
      string where;
      string outcome;
      where = (delay < 0) ? "core reset at a clear's acknowledge" :
              $sformatf("core reset %0d cycles into a clear", delay);
      queue_mixed_traffic(qps, 8, 0);
      wait_idle({where, ", before"});

      // Raise the request and assert the reset under it
      wait (!reg_busy);
      reg_busy = 1;
      @(negedge core_clk);
      drive_reg_req = 1;
      drive_reg_write = 1;
      drive_reg_addr = ADDR_COUNTER_CLEAR;
      drive_reg_wdata = 1;
      access_needs_packet = 1;
      acknowledged = 0;
      cycles = 0;
      while ((delay < 0) ? !reg_ack : cycles < delay) begin
        @(negedge core_clk);
        cycles++;
        if (reg_ack) acknowledged = 1;
      end
      drive_reg_req = 0;

      // Take a reg_ack while the core drains as the end of the access, which the reset monitor allows
      fork
        hold_reset(1, 0, 1);
        repeat (16) begin
          @(negedge core_clk);
          if (reg_ack) acknowledged = 1;
        end
      join
      reg_busy = 0;
      model.reset_core_settings();
      model.reset_core_counters();

      // Access the register port in the first cycle after the release
      if (first_clear) begin
        counter_clear(1, 1);
        check_counters(where);
        return;
      end
      if (delay % 2) begin
        reg_access(0, ADDR_REQUESTS, 0, values[0], 1);
        if (values[0] != 0)
          fail($sformatf("%s: REQUESTS read %0d in the first cycle after the reset", where, values[0]));
        reg_read32(ADDR_TX_BEATS, values[11]);
      end else begin
        reg_access(0, ADDR_TX_BEATS, 0, values[11], 1);
      end
      for (int k = 6; k < 11; k++) reg_read32(counter_address(k), values[k]);

      // Expect the packet counters all cleared, or all kept when the clear was lost with the access
      cleared = 1;
      kept = 1;
      for (int k = 6; k < NUM_COUNTERS; k++) begin
        if (values[k] != 0) cleared = 0;
        if (values[k] != model.counter_value(k)) kept = 0;
      end
      outcome = acknowledged ? "acknowledged" : "not acknowledged";
      outcome = {outcome, cleared ? ", packet counters cleared" : kept ? ", packet counters kept" : ", mixed"};
      $display("[%0t] %s: %s", $time, where, outcome);
      if (!cleared && !kept)
        for (int k = 6; k < NUM_COUNTERS; k++)
          fail($sformatf("%s: %s read %0d, expected 0 with every other packet counter or %0d with all", where,
                         counter_name(k), values[k], model.counter_value(k)));
      if (acknowledged && !cleared) fail($sformatf("%s: the clear was acknowledged, but the packet counters were kept",
                                                   where));
      for (int k = 6; k < NUM_COUNTERS; k++) model.set_counter_value(k, values[k]);
      check_counters(where);

      // Clear again, as the control plane must after such a reset
      counter_clear(1);
      check_counters({where, ", cleared again"});
    endtask

    // Assert a packet reset a set number of cycles into a clear, or as it is acknowledged
    // A clear that the reset meets waits for its end and repeats its handshake, so it is the first access after the
    // reset. After a reset at the acknowledge, the first access is a clear or a packet counter read.
    task clear_across_packet_reset(int qps[$], int delay, bit first_clear);
      bit [31:0] value;
      string where;
      where = (delay < 0) ? "packet reset at a clear's acknowledge" :
              $sformatf("packet reset %0d cycles into a clear", delay);
      queue_mixed_traffic(qps, 8, 0);
      wait_idle({where, ", before"});
      fork
        counter_clear(1);
        begin
          wait (drive_reg_req);
          if (delay < 0) do @(negedge core_clk); while (!reg_ack);
          else repeat (delay) @(negedge core_clk);
          hold_reset(0, 1, 1);
          if (delay < 0 && first_clear) begin
            counter_clear(1, 1);
          end else if (delay < 0) begin
            reg_access(0, ADDR_TX_BEATS, 0, value, 1);
            if (value != 0) fail($sformatf("%s: TX_BEATS read %0d in the first cycle after the reset", where, value));
          end
        end
      join
      check_counters(where);
    endtask

    // Issue a clear or a packet counter read a set number of core cycles into a held packet reset, with requests
    // waiting at the ingress
    task clear_during_packet_reset(int qps[$], bit read_instead, int issue = 8);
      counter_set_t clear_counts;
      time released;
      bit [31:0] value;
      string where;
      where = read_instead ? "packet counter read during a packet reset" : "clear during a packet reset";
      where = $sformatf("%s, %0d cycles into it", where, issue);
      queue_mixed_traffic(qps, 8, 0);
      wait_idle({where, ", before"});
      fork
        begin
          hold_reset(0, 1);
          released = $time;
        end
        begin
          repeat (8) @(negedge core_clk);
          for (int i = 0; i < 12; i++) send_single(make_request(OP_SEND_ONLY, qps[i % qps.size()], 4));
        end
        begin
          repeat (issue) @(negedge core_clk);
          if (read_instead) begin
            reg_read32(ADDR_TX_PACKETS, value);
            if (value > access_counts[10])
              fail($sformatf("%s: TX_PACKETS read %0d, expected at most the %0d packets after the reset", where,
                             value, access_counts[10]));
          end else begin
            model.reset_core_counters();
            reg_write32(ADDR_COUNTER_CLEAR, 1);
            clear_counts = access_counts;
          end
        end
      join
      if (access_ack_time < released) fail($sformatf("%s: reg_ack rose before the reset ended", where));
      $display("[%0t] %s: reset released at %0t, reg_ack seen at %0t", $time, where, released, access_ack_time);
      wait_idle(where);

      // Expect the core counts exactly, and the packet counts of the events after the clear, all after the reset
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        longint low;
        reg_read32(counter_address(k), value);
        low = (k < 6 || read_instead) ? longint'(model.counter_value(k)) :
              longint'(model.counter_value(k)) - longint'(clear_counts[k]);
        if (longint'(value) < low || value > model.counter_value(k))
          fail($sformatf("%s: %s read %0d, expected %0d to %0d", where, counter_name(k), value, low,
                         model.counter_value(k)));
        model.set_counter_value(k, value);
      end
    endtask

    // Hold a packet reset with packets waiting at the ingress, and clear once they have all been counted. The
    // clear is the first access to reach the packet domain after the reset, so a clear lost there leaves counts.
    task clear_after_packet_reset(int qps[$]);
      string where;
      where = "clear after a held packet reset";
      wait_idle({where, ", before"});
      fork
        hold_reset(0, 1);
        begin
          repeat (8) @(negedge core_clk);
          queue_mixed_traffic(qps, 12, 0);
          queue_drops(qps[0]);
        end
      join
      wait_idle(where);
      for (int k = 6; k < NUM_COUNTERS; k++)
        if (model.counter_value(k) == 0) fail($sformatf("%s: no %s event before the clear", where, counter_name(k)));
      counter_clear(1);
      check_counters(where);
    endtask

    // Assert both resets a set number of cycles into a clear, or as it is acknowledged, and drop the request with
    // them. Then count traffic and clear again, with that clear the first access to reach the packet domain.
    task clear_across_both_resets(int qps[$], int delay);
      bit [31:0] value;
      bit acknowledged;
      int cycles;
      string where;
      string outcome;
      where = (delay < 0) ? "both resets at a clear's acknowledge" :
              $sformatf("both resets %0d cycles into a clear", delay);
      queue_mixed_traffic(qps, 8, 0);
      queue_drops(qps[1]);
      wait_idle({where, ", before"});

      // Raise the request and assert both resets under it
      wait (!reg_busy);
      reg_busy = 1;
      @(negedge core_clk);
      drive_reg_req = 1;
      drive_reg_write = 1;
      drive_reg_addr = ADDR_COUNTER_CLEAR;
      drive_reg_wdata = 1;
      access_needs_packet = 1;
      acknowledged = 0;
      cycles = 0;
      while ((delay < 0) ? !reg_ack : cycles < delay) begin
        @(negedge core_clk);
        cycles++;
        if (reg_ack) acknowledged = 1;
      end
      drive_reg_req = 0;
      fork
        hold_reset(1, 1, 1);
        repeat (16) begin
          @(negedge core_clk);
          if (reg_ack) acknowledged = 1;
        end
      join
      reg_busy = 0;
      model.reset_settings();
      model.reset_core_counters();
      model.reset_packet_counters();
      outcome = acknowledged ? "acknowledged" : "not acknowledged";
      $display("[%0t] %s: %s", $time, where, outcome);

      // Expect the core counters reset, with the first read in the first cycle after the release
      for (int k = 0; k < 6; k++) begin
        reg_access(0, counter_address(k), 0, value, k == 0);
        if (value != 0) fail($sformatf("%s: %s read %0d after the resets, expected 0", where, counter_name(k), value));
      end

      // Count traffic, then clear and expect every counter at 0
      queue_mixed_traffic(qps, 12, 0);
      queue_drops(qps[2]);
      wait_idle({where, ", traffic after the resets"});
      for (int k = 6; k < NUM_COUNTERS; k++)
        if (model.counter_value(k) == 0) fail($sformatf("%s: no %s event before the clear", where, counter_name(k)));
      counter_clear(1);
      check_counters({where, ", cleared after traffic"});
    endtask

    // Settings against traffic

    // Write TEMPLATE, PEER_QP_BASE and PARTITION_KEY while one-beat sends on eight QPs are acknowledged at one a cycle
    task settings_under_acknowledgements(int qps[$], int writes);
      int next_qp;
      string where;
      where = "settings written under acknowledged sends";
      wait_idle({where, ", before"});
      start_live_settings();
      next_qp = 0;
      for (int w = 0; w < writes; w++) begin
        int pick;
        int word;

        // Keep the ingress full between writes
        repeat ($urandom_range(60, 10)) begin
          @(negedge pkt_clk);
          while (rx_queue.size() < 48) begin
            send_single(make_request(OP_SEND_ONLY, qps[next_qp % qps.size()], $urandom_range(4, 0)));
            next_qp++;
          end
        end

        pick = $urandom_range(9, 0);
        if (pick < 2) begin

          // Let the ingress judge every request before the P_Key changes, while their ACKs still leave
          `POLL(rx_queue.size() == 0 && rx_current == null)
          repeat ($urandom_range(20, 12)) @(negedge pkt_clk);
          write_live_setting(ADDR_PARTITION_KEY, $urandom());
        end else if (pick < 4) begin
          write_live_setting(ADDR_PEER_QP_BASE, $urandom());
        end else begin
          word = $urandom_range(10, 0);
          write_live_setting(ADDR_TEMPLATE + 4 * word, $urandom());
        end
      end

      // Send more after the last write, which must all use its set
      for (int i = 0; i < 32; i++) send_single(make_request(OP_SEND_ONLY, qps[i % qps.size()], $urandom_range(4, 0)));
      wait_idle(where);
      stop_live_settings(where);
      check_packet_settings(where);
    endtask

    // Write settings while tx_tready is held low. Stop the egress on the first beat of a frame of 1,024 bytes or
    // more, whose later beats cannot have been formed yet, so that every write must wait for tx_tready.
    task settings_under_stalled_egress(int qps[$], int writes);
      string where;
      where = "settings written while tx_tready is held low";
      wait_idle({where, ", before"});
      set_mtu(2);
      start_live_settings();
      for (int w = 0; w < writes; w++) begin
        int pick;
        int held;
        bit [31:0] address;
        bit acknowledged;

        // Queue read responses and acknowledgements, and stop the egress on a long frame
        for (int i = 0; i < 6; i++) begin
          send(make_request(OP_READ, qps[i % qps.size()], 0, $urandom_range(4000, 1100)), 42);
          send_single(make_request(OP_SEND_ONLY, qps[(i + 3) % qps.size()], $urandom_range(4, 0)));
        end
        `POLL(tx_tvalid && tx_tuser[8] && {tx_tdata[135:128], tx_tdata[143:136]} >= 16'd1010)
        tx_hold = 1;
        repeat ($urandom_range(30, 2)) @(negedge pkt_clk);

        pick = $urandom_range(14, 0);
        if (pick < 2) address = ADDR_PEER_QP_BASE;
        else if (pick == 2) address = ADDR_SEED_LO;
        else if (pick == 3) address = ADDR_SEED_HI;
        else address = ADDR_TEMPLATE + 4 * (pick - 4);
        held = $urandom_range(250, 20);
        acknowledged = 0;
        fork
          write_live_setting(address, $urandom());
          begin
            watch_ack(held, acknowledged);
            if (acknowledged)
              fail($sformatf("%s: write of 0x%03h acknowledged while tx_tready was held low", where, address));
            tx_ready_percent = $urandom_range(1, 0) ? 100 : 50;
            tx_hold = 0;
          end
        join
        $display("[%0t] %s: write of 0x%03h waited %0d cycles of a held tx_tready", $time, where, address, held);
        wait_idle(where);
        tx_ready_percent = 100;
      end

      // Send more after the last write, which must all use its set
      for (int i = 0; i < 8; i++) send_single(make_request(OP_SEND_ONLY, qps[i % qps.size()], 4));
      send(make_request(OP_READ, qps[0], 0, 2000), 42);
      wait_idle(where);
      stop_live_settings(where);
      check_packet_settings(where);
    endtask

    // Write PARTITION_KEY while sends arrive, each to a QP of its own and carrying the old or the new key at random,
    // so that its answer shows which key it met. Judging 6 cycles after the last beat holds only while the request
    // FIFO never fills, so that bound is checked only while rx_tready stays high.
    task partition_key_under_requests(int qps[$]);
      rx_packet probes[$];
      bit carries_new[$];
      bit met_new[$];
      bit [15:0] old_key;
      bit [15:0] new_key;
      rsp_model snapshot;
      realtime request_time;
      realtime acknowledge_time;
      bit ready_fell;
      bit watching;
      int switched;
      int accepted;
      string where;
      where = "PARTITION_KEY written while requests arrive";
      wait_idle({where, ", before"});
      snapshot = model.clone();
      old_key = model.partition_key;
      new_key = old_key ^ 16'($urandom_range(16'hFFFF, 1));
      start_live_settings();
      key_probes_done.delete();

      // Queue the sends, answered in the model as if every one were accepted
      foreach (qps[i]) begin
        request_t r;
        rx_packet p;
        bit [15:0] key;
        r = make_request(OP_SEND_ONLY, qps[i], 4);
        r.index = accepted_total;
        accepted_total++;

        // End on the new key, so that answers follow the write
        carries_new.push_back((i >= qps.size() - 4) ? 1'b1 : 1'($urandom_range(1, 0)));
        key = carries_new[i] ? new_key : old_key;
        p = build_packet(r, 42);
        p.bytes[44] = key[15:8];
        p.bytes[45] = key[7:0];
        p.key_probe = 1;
        probes.push_back(p);
        rx_queue.push_back(p);
        model.process(r);
      end

      // Write the key while the sends arrive with gaps
      rx_gap_percent = 50;
      ready_fell = 0;
      watching = 1;
      fork
        while (watching) begin
          @(negedge pkt_clk);
          if (!rx_tready) ready_fell = 1;
        end
        begin
          `POLL(rx_queue.size() <= 2 * qps.size() / 3)
          write_live_setting(ADDR_PARTITION_KEY, new_key);
          request_time = access_request_time;
          acknowledge_time = settings_ack_time[1];
          `POLL(rx_queue.size() == 0 && rx_current == null)
          rx_gap_percent = 0;
          wait_egress_quiet(200);
          watching = 0;
        end
      join
      if (key_probes_done.size() != probes.size())
        fail($sformatf("%s: %0d of %0d sends taken", where, key_probes_done.size(), probes.size()));

      // Read from each answer the key that the packet met, and find the packet at which the key changed
      switched = -1;
      accepted = 0;
      foreach (probes[i]) begin
        bit answered;
        answered = model.expected[qps[i]].size() == 0;
        met_new.push_back(answered ? carries_new[i] : !carries_new[i]);
        if (answered) accepted++;
        if (met_new[i] && switched < 0) switched = i;
      end
      if (switched < 0) switched = probes.size();
      if (switched < probes.size())
        $display("[%0t] %s: the key changed at send %0d of %0d, first beat taken %0.2f ns from the rise of reg_req %s",
                 $time, where, switched, probes.size(), probes[switched].first_taken - request_time,
                 $sformatf("and %0.2f ns from the rise of reg_ack", probes[switched].first_taken - acknowledge_time));
      else $display("[%0t] %s: every send met the old key", $time, where);
      if (ready_fell) $display("[%0t] %s: rx_tready fell, so the judging bound is not checked", $time, where);
      foreach (probes[i]) begin
        if (i > switched && !met_new[i])
          fail($sformatf("%s: send %0d met the old key after send %0d met the new one", where, i, switched));
        if (!met_new[i] && probes[i].first_taken > acknowledge_time)
          fail($sformatf("%s: send %0d met the old key, its first beat taken %0.2f ns after reg_ack rose", where, i,
                         probes[i].first_taken - acknowledge_time));
        if (!ready_fell && met_new[i] && probes[i].last_taken + 6.0 * period_ns < request_time)
          fail($sformatf("%s: send %0d met the new key, judged %0.2f ns before reg_req rose", where, i,
                         request_time - probes[i].last_taken - 6.0 * period_ns));
      end

      // Take the dropped sends out of the model
      foreach (probes[i]) begin
        int q;
        q = qps[i];
        if (model.expected[q].size() != 0) begin
          model.expected[q].delete();
          model.context_word[q] = snapshot.context_word[q];
          model.counters.requests--;
          model.counters.acks--;
          model.packet_counters.rx_unsupported++;
        end else begin
          model.packet_counters.rx_packets++;
          model.packet_counters.rx_payload_bytes += 4;
        end
        requester_psn[q] = model.context_word[q][23:0];
      end
      model.recount();
      $display("[%0t] %s: %0d sends answered, %0d dropped", $time, where, accepted, probes.size() - accepted);
      stop_live_settings(where);
      check_packet_settings(where);
      check_counters(where);
    endtask

    // Write SEED_LO or SEED_HI while multi-packet read responses leave
    task seed_under_reads(int qps[$], int reads);
      string where;
      where = "SEED written under read responses";
      wait_idle({where, ", before"});
      set_mtu(4);
      start_live_settings();
      for (int i = 0; i < reads; i++) send(make_request(OP_READ, qps[i % qps.size()], 0, $urandom_range(12288, 1)), 42);
      `POLL(tx_tvalid)
      for (int writes = 0; writes < 100 && model.outstanding > 4; writes++) begin
        repeat ($urandom_range(150, 0)) @(negedge pkt_clk);
        write_live_setting($urandom_range(1, 0) ? ADDR_SEED_HI : ADDR_SEED_LO, $urandom());
      end
      for (int i = 0; i < 4; i++) send(make_request(OP_READ, qps[i], 0, $urandom_range(8192, 1)), 42);
      wait_idle(where);
      stop_live_settings(where);
      check_packet_settings(where);
    endtask

    // Change the MTU while reads that passed the context pipeline wait at the egress
    task mtu_under_waiting_reads(int qps[$], int counted, int written, int length);
      bit [31:0] value;
      int guard;
      string where;
      where = $sformatf("MTU register %0d to %0d under waiting reads of %0d bytes", counted, written, length);
      wait_idle({where, ", before"});
      set_mtu(counted);
      tx_hold = 1;
      for (int i = 0; i < 8; i++) begin
        send_single(make_request(OP_READ, qps[i % 4], 0, length));
        repeat (20) @(negedge pkt_clk);
      end

      // Wait until REQUESTS shows every read, then check how far each context advanced
      guard = 0;
      do begin
        reg_read32(ADDR_REQUESTS, value);
        guard++;
      end while (value != model.counters.requests && guard < 100);
      if (value != model.counters.requests)
        fail($sformatf("%s: REQUESTS reads %0d with the egress stopped, expected %0d", where, value,
                       model.counters.requests));
      for (int i = 0; i < 4; i++) begin
        bit [63:0] word;
        read_context(qps[i], word);
        if (word != model.context_word[qps[i]])
          fail($sformatf("%s: QP %0d context %s, expected %s", where, qps[i], describe_context(word),
                         describe_context(model.context_word[qps[i]])));
      end
      set_mtu(written);
      $display("[%0t] %s: reads counted at %0d bytes, MTU now %0d bytes", $time, where, 256 << counted,
               model.mtu_bytes());
      tx_hold = 0;
      wait_idle(where);
    endtask

    // Assert a core reset while responses leave, with new settings in each round
    task core_reset_under_responses(int qps[$], int round);
      rsp_model snapshot;
      int delay;
      string where;
      where = $sformatf("core reset under responses, round %0d", round);
      wait_idle({where, ", before"});
      set_port($urandom(), $urandom(), random64() | 64'h1, 1);
      set_mtu(4);
      set_coalesce(1);
      snapshot = model.clone();
      reset_case_begin(qps);
      for (int i = 0; i < 3; i++) begin
        send(make_request(OP_READ, qps[i], 0, 12288), 42);
        send_single(make_request(OP_SEND_ONLY, qps[3 + i], 4));
      end
      `POLL(rx_queue.size() == 0 && rx_current == null)
      delay = $urandom_range(200, 20);
      repeat (delay) @(negedge pkt_clk);
      $display("[%0t] %s: reset %0d cycles after the last request", $time, where, delay);
      reset_case_assert();
      hold_reset(1, 0);
      release_time = $time;
      rx_stop = 0;
      model.reset_core_settings();
      wait_egress_quiet(100);
      reset_case_resolve(snapshot, 1, where);
      check_packet_settings({where, ", after the reset"});
      check_counters(where);
    endtask

    // Write a packet-domain setting while the packet reset is held
    task setting_during_packet_reset(int qps[$]);
      time released;
      bit [31:0] value;
      string where;
      where = "PEER_QP_BASE written during a packet reset";
      wait_idle({where, ", before"});
      value = $urandom();
      fork
        begin
          hold_reset(0, 1);
          released = $time;
        end
        begin
          repeat (8) @(negedge core_clk);
          reg_write32(ADDR_PEER_QP_BASE, value);
          model.peer_qp_base = value[23:0];
        end
      join
      if (access_ack_time < released) fail($sformatf("%s: reg_ack rose before the reset ended", where));
      $display("[%0t] %s: reset released at %0t, reg_ack seen at %0t", $time, where, released, access_ack_time);
      check_packet_settings(where);
      queue_mixed_traffic(qps, 8, 0);
      wait_idle(where);
    endtask

    // Fill the packet builder with read responses and acknowledgements behind a held tx_tready
    task stall_egress_with_frames(int qps[$]);
      tx_hold = 1;
      send(make_request(OP_READ, qps[0], 0, 3 * model.mtu_bytes() + $urandom_range(200, 1)), 42);
      send_single(make_request(OP_SEND_ONLY, qps[1], 4));
      send_single(make_request(OP_SEND_ONLY, qps[2], 4));
      `POLL(rx_queue.size() == 0 && rx_current == null)
      repeat (60) @(negedge pkt_clk);
    endtask

    // Watch reg_ack for a number of core cycles
    task watch_ack(int cycles, inout bit seen);
      repeat (cycles) begin
        @(negedge core_clk);
        if (reg_ack) seen = 1;
      end
    endtask

    // End a TEMPLATE write with a core reset, then let the egress run. Case 3 has no stalled egress and stops pkt_clk
    // a set number of cycles into the write, so that a sweep catches the packet domain holding the request unanswered.
    task setting_write_cut_by_core_reset(int qps[$], int variant, int stop_after = 0);
      string where;
      string outcome;
      string cases[5];
      int word;
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] count;
      bit acknowledged;
      bit repeated;
      bit read_acknowledged;
      int applied;
      port_settings_t next;
      cases = '{"reg_req dropped", "reg_req held through it", "pkt_clk stopped, bus at the last access",
                "pkt_clk stopped, bus set up for another write", "pkt_clk stopped, then a counter read"};
      where = $sformatf("setting write ended by a core reset, %s", cases[variant]);
      if (variant == 3) where = $sformatf("%s %0d cycles into it", where, stop_after);
      wait_idle({where, ", before"});
      set_mtu(2);
      start_live_settings();

      // Pick a word and a value that differs in its stored bytes
      word = $urandom_range(10, 0);
      next = settings_history[0];
      do begin
        data = $urandom();
        for (int b = 0; b < 4; b++) if (4 * word + b < 42) next.header_template[4*word+b] = data[8*b+:8];
      end while (stored_template(next, word) == stored_template(settings_history[0], word));
      if (variant != 3) stall_egress_with_frames(qps);

      // Raise the write, which waits while the egress cannot move
      wait (!reg_busy);
      reg_busy = 1;
      @(negedge core_clk);
      settings_history.push_back(next);
      settings_writing = 1;
      drive_reg_req = 1;
      drive_reg_write = 1;
      drive_reg_addr = ADDR_TEMPLATE + 4 * word;
      drive_reg_wdata = data;
      access_needs_packet = 1;
      acknowledged = 0;
      if (variant == 3) begin
        watch_ack(stop_after, acknowledged);
      end else begin
        watch_ack(100, acknowledged);
        if (acknowledged)
          fail($sformatf("%s: TEMPLATE%0d write acknowledged while tx_tready was held low", where, word));
      end

      // Assert the core reset, with pkt_clk stopped from a few cycles before it in cases 2 to 4
      if (variant >= 2) begin
        if (variant != 3) @(negedge pkt_clk);
        pkt_clock_stopped = 1;
        repeat (4) @(negedge core_clk);
      end
      if (variant != 1) drive_reg_req = 0;
      if (variant < 2) begin
        fork
          hold_reset(1, 0, 1);
          watch_ack(16, acknowledged);
        join
      end else begin
        drive_core_rst_n = 0;
        watch_ack(40, acknowledged);
        drive_core_rst_n = 1;
      end
      model.reset_core_settings();
      model.reset_core_counters();
      outcome = acknowledged ? "acknowledged" : "not acknowledged";
      $display("[%0t] %s: TEMPLATE%0d write %s by the end of the reset", $time, where, word, outcome);

      // A write served again after the reset waits for the egress as before
      if (variant == 1) begin
        repeated = 0;
        watch_ack(60, repeated);
        if (repeated) fail($sformatf("%s: the repeated write was acknowledged while tx_tready was held low", where));
        tx_hold = 0;
        for (int guard = 0; guard < 2000 && !reg_ack; guard++) @(negedge core_clk);
        if (!reg_ack) fail($sformatf("%s: the write held through the reset was not served again", where));
        drive_reg_req = 0;
        do @(negedge core_clk); while (reg_ack);
        settings_acknowledged = 1;
        acknowledged = 1;
      end
      settings_writing = -1;

      // Load core registers while pkt_clk is stopped, and leave the bus as case 2 or 3 asks
      if (variant == 2 || variant == 3) begin
        reg_busy = 0;
        load_context(qps[3], make_context($urandom(), $urandom(), 0, 0, 1, 8'(qps[3])));
        reg_bus_steady = (variant == 2);
        load_shadow(qps[3] % 256, 0, random64());
        reg_bus_steady = 0;

        // The bus is free while reg_req is low, so show a PEER_QP_BASE write that is never requested
        if (variant == 3) begin
          drive_reg_write = 1;
          drive_reg_addr = ADDR_PEER_QP_BASE;
          drive_reg_wdata = ~model.peer_qp_base;
        end
        repeat (20) @(negedge core_clk);
        pkt_clock_stopped = 0;
        repeat (40) @(negedge pkt_clk);
        tx_hold = 0;
        wait_egress_quiet(100);
        drive_reg_write = $urandom();
        drive_reg_addr = $urandom();
        drive_reg_wdata = $urandom();
      end

      // A packet counter read waits until pkt_clk runs
      if (variant == 4) begin
        reg_busy = 0;
        read_acknowledged = 0;
        fork
          reg_read32(ADDR_RX_PACKETS, count);
          begin
            watch_ack(100, read_acknowledged);
            if (read_acknowledged)
              fail($sformatf("%s: RX_PACKETS read acknowledged with pkt_clk stopped", where));
            pkt_clock_stopped = 0;
            repeat (20) @(negedge pkt_clk);
            tx_hold = 0;
          end
        join
        if (count != model.packet_counters.rx_packets)
          fail($sformatf("%s: RX_PACKETS read %0d after pkt_clk ran again, expected %0d", where, count,
                         model.packet_counters.rx_packets));
      end
      reg_busy = 0;
      tx_hold = 0;
      wait_idle(where);

      // Expect the old or the new word, and the frames to agree with it
      reg_read32(ADDR_TEMPLATE + 4 * word, value);
      if (value == stored_template(next, word)) applied = 1;
      else if (value == stored_template(settings_history[0], word)) applied = 0;
      else applied = -1;
      outcome = "a wrong";
      if (applied == 1) outcome = "the new";
      if (applied == 0) outcome = "the old";
      $display("[%0t] %s: TEMPLATE%0d reads 0x%08h, %s value, and frames used set %0d", $time, where, word, value,
               outcome, settings_index);
      if (applied < 0)
        fail($sformatf("%s: TEMPLATE%0d read 0x%08h, expected 0x%08h as before or 0x%08h as written", where, word,
                       value, stored_template(settings_history[0], word), stored_template(next, word)));
      else if (variant == 1 && applied != 1)
        fail($sformatf("%s: TEMPLATE%0d keeps its old value after the write was served again", where, word));
      else if (applied == 0 && acknowledged)
        fail($sformatf("%s: TEMPLATE%0d keeps its old value, but the write was acknowledged", where, word));
      else if (applied == 0 && settings_index != 0)
        fail($sformatf("%s: TEMPLATE%0d keeps its old value, but a frame carried the new one", where, word));
      settings_live = 0;
      model.use_packet_settings(settings_history[(applied == 1) ? 1 : 0]);
      check_packet_settings(where);
      check_counters(where);

      // Build later frames with the value read back
      for (int i = 0; i < 4; i++) send_single(make_request(OP_SEND_ONLY, qps[i], 4));
      send(make_request(OP_READ, qps[4], 0, $urandom_range(1500, 1)), 42);
      wait_idle({where, ", later frames"});
    endtask

    // Resets with a clock stopped or far from the other

    task set_clock_periods(real core_ns, real pkt_ns);
      core_half_period = core_ns / 2.0;
      pkt_half_period = pkt_ns / 2.0;
      fork
        repeat (2) @(negedge core_clk);
        repeat (2) @(negedge pkt_clk);
      join
      $display("[%0t] core_clk at %0.2f ns, pkt_clk at %0.2f ns", $time, core_ns, pkt_ns);
    endtask

    // Answer requests on the QPs until nothing is in flight
    task answer_requests(int qps[$], string where);
      for (int i = 0; i < 30; i++) begin
        int q;
        q = qps[i % qps.size()];
        case (i % 3)
          0: send_single(make_request(OP_SEND_ONLY, q, $urandom_range(8, 0)));
          1: send_single(make_request(OP_READ, q, 0, $urandom_range(400, 1)));
          default: send_single(make_request(model.context_word[q][55] ? OP_FETCH_ADD : OP_WRITE_ONLY, q, 4));
        endcase
      end
      wait_idle({where, ", before"});
    endtask

    // Give a stale FIFO entry time to leave, then count exactly the requests sent
    task expect_nothing_after_reset(bit core, string where);
      if (core) begin
        model.reset_core_settings();
        model.reset_core_counters();
      end
      fork
        repeat (64) @(negedge core_clk);
        repeat (64) @(negedge pkt_clk);
      join
      check_counters(where);
    endtask

    // Stop the other domain's clock and assert the reset. Run the clock again inside the reset and hold it for the
    // minimum length from there, or release the reset first, which leaves the FIFOs as they were.
    task reset_with_clock_stopped(bit core, bit release_first, int qps[$]);
      int stop_cycles;
      int restart_cycles;
      string where;
      string restart;
      if (core) where = "core reset with pkt_clk stopped";
      else where = "packet reset with core_clk stopped";
      if (release_first) where = {where, " throughout"};
      answer_requests(qps, where);
      stop_cycles = $urandom_range(50, 1);
      restart_cycles = $urandom_range(10, 1);
      if (release_first) restart = "after the release";
      else restart = "later";
      $display("[%0t] %s: reset %0d cycles after the stop, clock restarted %0d cycles %s", $time, where, stop_cycles,
               restart_cycles, restart);
      if (core) begin
        @(negedge pkt_clk);
        pkt_clock_stopped = 1;
        repeat (stop_cycles) @(negedge core_clk);
        drive_core_rst_n = 0;
        if (release_first) begin
          repeat (40) @(negedge core_clk);
          drive_core_rst_n = 1;
        end
        repeat (restart_cycles) @(negedge core_clk);
        pkt_clock_stopped = 0;
      end else begin
        @(negedge core_clk);
        core_clock_stopped = 1;
        repeat (stop_cycles) @(negedge pkt_clk);
        drive_pkt_rst_n = 0;
        if (release_first) begin
          repeat (40) @(negedge pkt_clk);
          drive_pkt_rst_n = 1;
        end
        repeat (restart_cycles) @(negedge pkt_clk);
        core_clock_stopped = 0;
      end
      if (!release_first) begin
        fork
          repeat (32) @(negedge core_clk);
          repeat (32) @(negedge pkt_clk);
        join
        @(negedge core_clk);
        drive_core_rst_n = 1;
        drive_pkt_rst_n = 1;
      end
      expect_nothing_after_reset(core, where);
    endtask

    // Pick a point in a slow clock's cycle, in steps of 10 ps
    function real random_offset(real period);
      return 0.01 * $urandom_range(int'(period * 100.0) - 1, 1);
    endfunction

    // Assert one domain's reset for 32 cycles of the slower clock, a set time after a falling edge of that clock.
    // Whether a stale entry could be taken depends on where the reset falls in the slow cycle.
    task reset_with_clocks_apart(bit core, real core_ns, real pkt_ns, real offset_ns, int qps[$]);
      string where;
      where = $sformatf("reset with core_clk at %0.2f ns and pkt_clk at %0.2f ns, %0.2f ns into a slow cycle", core_ns,
                        pkt_ns, offset_ns);
      if (core) where = {"core ", where};
      else where = {"packet ", where};
      set_clock_periods(core_ns, pkt_ns);
      answer_requests(qps, where);
      if (core_ns < pkt_ns) @(negedge pkt_clk);
      else @(negedge core_clk);
      #(offset_ns);
      $display("[%0t] %s", $time, where);
      if (core) drive_core_rst_n = 0;
      else drive_pkt_rst_n = 0;
      -> reset_now;
      hold_reset(core, !core, 1);
      expect_nothing_after_reset(core, where);
      set_clock_periods(period_ns, period_ns);
    endtask

    // Test bodies

    task common_setup(int qps[$], bit atomic, int mtu = 2, int coalesce = 8, bit port_defaults = 0);
      bit [31:0] value;
      reg_read32(ADDR_ENGINES, value);
      engines = value;
      if (value != 4) fail($sformatf("ENGINES reads %0d, expected 4", value));
      if (port_defaults) set_port(16'hFFFF, 24'd0, 64'd0, 0);
      else set_port($urandom(), $urandom(), random64(), 1);
      set_mtu(mtu);
      set_coalesce(coalesce);
      foreach (qps[i]) begin
        if (atomic) begin
          setup_qp(qps[i], 1, qps[i] % 256);
          if (!model.target_word.exists(qps[i] % 256)) setup_shadow(qps[i] % 256);
        end else begin
          setup_qp(qps[i]);
        end
      end
    endtask

    function void bank_qps(int count, ref int qps[$]);
      qps.delete();
      for (int i = 0; i < count; i++) qps.push_back(((($urandom_range(255, 0)) << 3) | (i % 8)));
    endfunction

    // Workload: throughput figures and the design review cases
    task test_workload();
      int qps[$];
      longint unsigned idle_latency;
      int read_qps[$];
      real rate;
      longint unsigned start_beats;
      int window;
      int message_left[int];

      phase("setup");
      for (int i = 0; i < 16; i++) qps.push_back(16 * (i + 1) + (i % 4) + 4 * ((i / 4) % 2));
      common_setup(qps, 1, 4, 16);

      // Requests rotating over the four banks
      phase("requests rotating over the banks");
      for (int i = 0; i < 2600; i++) begin
        int q;
        int pick;
        request_t r;
        q = qps[i % 16];
        pick = $urandom_range(99, 0);
        if (!message_left.exists(q)) message_left[q] = 0;
        if (pick < 12) r = make_request(OP_READ, q, 0, $urandom_range(2, 0) == 0 ? 0 : $urandom_range(60, 1));
        else if (pick < 15) r = make_request(OP_FETCH_ADD, q);
        else if (message_left[q] == 0) begin
          message_left[q] = $urandom_range(10, 3);
          r = make_request((pick % 2) ? OP_SEND_FIRST : OP_WRITE_FIRST, q, $urandom_range(4, 0));
        end else if (message_left[q] == 1) begin
          message_left[q] = 0;
          r = make_request((pick % 2) ? OP_SEND_LAST : OP_WRITE_LAST, q, $urandom_range(6, 0));
        end else begin
          message_left[q]--;
          r = make_request((pick % 2) ? OP_SEND_MIDDLE : OP_WRITE_MIDDLE, q, $urandom_range(6, 0));
        end
        send_single(r);
      end
      measure_requests(2000, rate);
      report_figure("requests_per_kcycle", rate, 1);
      wait_idle("rotating requests");

      // Long reads on several QPs
      phase("long reads on six QPs");
      for (int i = 0; i < 6; i++) read_qps.push_back(qps[i]);
      foreach (read_qps[i]) send(make_request(OP_READ, read_qps[i], 0, 32768), 42);
      `POLL(tx_tvalid)
      repeat (200) @(negedge pkt_clk);
      start_beats = tx_beats_total;
      window = 2000;
      repeat (window) @(negedge pkt_clk);
      report_figure("egress_beats_per_kcycle", real'(tx_beats_total - start_beats) * 1000.0 / real'(window), 1);
      wait_idle("long reads");

      // Two long reads on one QP among other QPs
      phase("R4 two long reads on one QP among other QPs");
      send(make_request(OP_READ, qps[0], 0, 16384), 42);
      send(make_request(OP_READ, qps[0], 0, 16384), 42);
      for (int i = 0; i < 60; i++) begin
        int q;
        q = qps[1 + i % 15];
        if (i % 4 == 0) send_single(make_request(OP_READ, q, 0, 128));
        else send_single(make_request(OP_WRITE_ONLY, q, 4));
      end
      start_beats = tx_beats_total;
      begin
        longint unsigned start_cycle;
        start_cycle = pkt_cycle;
        `POLL(rx_queue.size() == 0 && rx_current == null)
        $display("[%0t] R4: 62 requests taken in %0d cycles with two long reads queued on one QP", $time,
                 pkt_cycle - start_cycle);
        if (pkt_cycle - start_cycle > 600)
          fail("R4: requests of other QPs waited behind the second long read of one QP");
      end
      wait_idle("R4 long reads");

      phase("R4 many short reads on one QP");
      for (int i = 0; i < 48; i++) send_single(make_request(OP_READ, qps[1], 0, 256));
      `POLL(tx_tvalid)
      repeat (20) @(negedge pkt_clk);
      start_beats = tx_beats_total;
      repeat (160) @(negedge pkt_clk);
      report_figure("r4_short_reads_beats_per_kcycle", real'(tx_beats_total - start_beats) * 1000.0 / 160.0, 1);
      wait_idle("R4 short reads");

      // Bank revisits at distances 1 to 4 and consecutive QPs of one bank
      phase("R5 bank revisits");
      set_coalesce(63);
      for (int distance = 1; distance <= 4; distance++) begin
        for (int i = 0; i < 1100; i++) begin
          int q;
          q = (distance == 1) ? qps[0] : qps[(i % distance) + 4 * ((i / distance) % 4)];
          send_single(make_request(OP_WRITE_MIDDLE, q, $urandom_range(4, 0)));
        end
        measure_requests(700, rate);
        report_figure((distance == 1) ? "back_to_back_same_qp_requests_per_kcycle" :
                      $sformatf("r5_distance_%0d_requests_per_kcycle", distance), rate, 1);

        // Fail a rate clearly below one request a cycle, and leave the goal of 990 to the figure
        if (rate < 980)
          fail($sformatf("R5: %0d requests per 1,000 cycles %s, expected one a cycle", int'(rate),
                         (distance == 1) ? "back to back on one QP" :
                         $sformatf("with bank revisits at distance %0d", distance)));
        `POLL(rx_queue.size() == 0)
      end
      for (int i = 0; i < 1100; i++) begin
        send_single(make_request(OP_WRITE_MIDDLE, qps[4 * (i % 4)], $urandom_range(4, 0)));
      end
      measure_requests(700, rate);
      report_figure("same_bank_requests_per_kcycle", rate, 0);
      if (rate < 480 || rate > 520)
        fail($sformatf("R5: %0d requests per 1,000 cycles to different QPs of one bank, expected 500", int'(rate)));
      wait_idle("R5");

      // A shadow operation reads no context macro, so it takes its own slot and no drain slot
      phase("shadow reads among back-to-back requests");
      begin
        int index;
        int operations;
        longint unsigned start_count;
        bit measuring;
        index = model.context_word[qps[0]][63:56];
        reg_write32(ADDR_CONTEXT_QPN, qps[0] + 8);
        reg_write32(ADDR_SHADOW_INDEX, index);
        for (int i = 0; i < 2800; i++) send_single(make_request(OP_WRITE_MIDDLE, qps[0], $urandom_range(4, 0)));
        repeat (200) @(negedge core_clk);
        operations = 0;
        measuring = 1;
        start_count = rx_accepted_single;
        fork
          begin
            repeat (2000) @(negedge core_clk);
            measuring = 0;
          end
          while (measuring) begin
            reg_write32(ADDR_SHADOW_COMMAND, 3);
            operations++;
          end
        join
        rate = real'(rx_accepted_single - start_count + operations) * 1000.0 / 2000.0;
        $display("[%0t] %0d shadow reads and %0d requests in 2,000 cycles", $time, operations,
                 rx_accepted_single - start_count);
        report_figure("requests_and_shadow_reads_per_kcycle", rate, 0);
        if (operations < 40) fail($sformatf("only %0d shadow reads completed among requests", operations));
        if (rate < 980)
          fail($sformatf("%0d requests and shadow reads per 1,000 cycles, expected one a cycle", int'(rate)));
        reg_expect(ADDR_SHADOW_LO, model.target_word[index][31:0], "SHADOW_LO after reads among requests");
        reg_expect(ADDR_SHADOW_HI, model.target_word[index][63:32], "SHADOW_HI after reads among requests");
      end
      wait_idle("shadow reads among requests");
      set_coalesce(16);

      // Long reads with write-only messages on another QP
      phase("R10 acknowledgements among long reads");
      latency_max = 0;
      latency_count = 0;
      latency_qp = qps[8];
      send(make_request(OP_WRITE_ONLY, qps[8], 64), 42);
      wait_idle("R10 idle acknowledgement");
      idle_latency = latency_max;
      for (int i = 0; i < 4; i++) begin
        send(make_request(OP_READ, qps[i], 0, 16384), 42);
        send(make_request(OP_READ, qps[i], 0, 16384), 42);
      end
      latency_max = 0;
      latency_count = 0;
      latency_qp = qps[8];
      for (int i = 0; i < 100; i++) begin
        repeat (20) @(negedge pkt_clk);
        send(make_request(OP_WRITE_ONLY, qps[8], 64), 42);
      end
      wait_idle("R10");
      latency_qp = -1;
      $display("FIGURE r10_max_ack_latency_cycles %0d", latency_max);
      $display("[%0t] R10: acknowledgement latency %0d cycles alone, at most %0d among 66-beat read packets", $time,
               idle_latency, latency_max);
      if (latency_count != 100) fail($sformatf("R10: %0d acknowledgements timed, expected 100", latency_count));

      // Allow the packet in progress and two chosen ahead, each of 66 beats
      if (latency_max > idle_latency + 3 * 66 + 8)
        fail($sformatf("R10: an acknowledgement waited %0d cycles behind long reads, %0d alone", latency_max,
                       idle_latency));

      // Measure ACKs of single-packet messages rotating over the banks
      // A SEND Only packet is a whole message, so coalescing never merges these ACKs. Only ACKs that match the model
      // are counted, and the measurement fails if the ingress runs dry inside the window.
      phase("acknowledged send-only messages rotating over the banks");
      for (int i = 0; i < 3000; i++) send(make_request(OP_SEND_ONLY, qps[i % 16], $urandom_range(48, 0)), 0);
      begin
        longint unsigned start_acks;
        longint unsigned start_count;
        start_acks = acks_checked;
        `POLL(acks_checked != start_acks)
        repeat (200) @(negedge core_clk);
        window = 2000;
        start_acks = acks_checked;
        start_count = rx_accepted_single;
        repeat (window) @(negedge core_clk);
        rate = real'(acks_checked - start_acks) * 1000.0 / real'(window);
        $display("[%0t] %0d ACKs checked and %0d requests taken in %0d core cycles", $time, acks_checked - start_acks,
                 rx_accepted_single - start_count, window);
        if (rx_queue.size() == 0) fail("acknowledged sends: the ingress ran out of requests inside the window");
        report_figure("acked_requests_per_kcycle", rate, 1);
      end
      wait_idle("acknowledged sends");

      phase("final checks");
      check_counters("workload");
      check_state("workload");
    endtask

    // Reads at several MTUs
    task test_reads();
      int qps[$];
      int lengths[$];
      bank_qps(6, qps);
      phase("setup");
      common_setup(qps, 0, 2, 8);
      for (int m = 0; m <= 7; m++) begin
        int mtu;
        phase($sformatf("MTU register %0d", m));
        wait_idle("MTU change");
        set_mtu(m);
        mtu = model.mtu_bytes();
        lengths = '{0, 1, 2, 3, 4, 5, 7, mtu - 1, mtu, mtu + 1, 2 * mtu, 2 * mtu + 3, 3 * mtu + 5};
        if (m inside {1, 7}) lengths = '{3, mtu + 2, 2 * mtu};
        foreach (lengths[i]) begin
          request_t r;
          r = make_request(OP_READ, qps[i % 6], 0, lengths[i]);
          if (i == 3) r.address = 64'hFFFF_FFFF_FFFF_FFF0 - 64'(mtu);
          if (i == 11) r.address = 64'hFFFF_FFFF_FFFF_FFF3 - 64'(mtu);
          send_random_offset(r);
        end
      end

      // PSN wrap inside a multi-packet read
      phase("PSN wrap in a read");
      wait_idle("reads");
      set_mtu(0);
      load_context(qps[0], make_context(24'hFFFFFE, $urandom(), 0, 0, 0, 0));
      load_context(qps[1], make_context(24'hFFFFFF, 24'hFFFFFF, 0, 0, 0, 0));
      send(make_request(OP_READ, qps[0], 0, 4 * 256 + 1), 42);
      send(make_request(OP_READ, qps[1], 0, 3 * 256), 42);
      send(make_request(OP_READ, qps[0], 0, 10), 42);
      wait_idle("PSN wrap");

      // Take the packet count through each carry of its increment, with a send behind each read to check the
      // expected PSN that the read left
      phase("read packet counts of 2^k - 1 MTUs and a remainder");
      for (int k = 1; k <= 7; k++) begin
        int q;
        int mtu;
        mtu = model.mtu_bytes();
        q = qps[k % 6];
        send_single(make_request(OP_READ, q, 0, ((1 << k) - 1) * mtu + $urandom_range(mtu - 1, 1)));
        send_single(make_request(OP_SEND_ONLY, q, 4));
        send_single(make_request(OP_READ, q, 0, (1 << k) * mtu));
        send_single(make_request(OP_SEND_ONLY, q, 4));
      end
      wait_idle("packet counts");

      // Different port settings
      phase("port settings");
      set_port($urandom(), 24'hFFFFFF - 24'(qps[2]) + 1, random64(), 1);
      set_mtu(3);
      for (int i = 0; i < 6; i++) send_random_offset(make_request(OP_READ, qps[i], 0, $urandom_range(5000, 0)));
      wait_idle("port settings");

      phase("random reads");
      for (int round = 0; round < 3; round++) begin
        wait_idle("random reads");
        set_mtu($urandom_range(7, 0));
        for (int i = 0; i < 16; i++) begin
          request_t r;
          r = make_request(OP_READ, qps[$urandom_range(5, 0)], 0, ($urandom_range(3, 0) == 0) ? $urandom_range(8, 0) :
                           $urandom_range(5000, 0));
          send_random_offset(r);
        end
      end
      wait_idle("random reads");

      // Carry the first address step from the MTU bit up to bit 63 on every engine
      // Engines are taken lowest free first, so four reads to four QPs fill them in order. The bench fails if a read
      // ends before all four have sent a packet, since the fourth engine could then have been skipped.
      phase("address carry on every engine");
      set_mtu(0);
      begin
        int length;
        int count;
        bit started;
        length = 8 * model.mtu_bytes() + 3;
        count = model.read_packet_count(length);
        for (int i = 0; i < 4; i++) begin
          request_t r;
          r = make_request(OP_READ, qps[i], 0, length);
          r.address = 64'h7FFF_FFFF_FFFF_FFC0 + 64'(i);
          send_single(r);
        end
        `POLL(rx_queue.size() == 0 && rx_current == null)
        do begin
          started = 1;
          for (int i = 0; i < 4; i++) begin
            if (model.expected[qps[i]].size() == count) started = 0;
            if (model.expected[qps[i]].size() == 0) begin
              fail($sformatf("address carry: the read of QP %0d ended before all four engines had started",
                             qps[i]));
              started = 1;
            end
          end
          @(negedge pkt_clk);
        end while (!started);
      end
      wait_idle("address carry");

      phase("SEED written under read responses on twelve QPs");
      begin
        int readers[$];
        for (int i = 0; i < 12; i++) begin
          readers.push_back(1300 + i);
          setup_qp(1300 + i);
        end
        seed_under_reads(readers, 36);
      end

      phase("MTU written while reads wait at the egress");
      mtu_under_waiting_reads(qps, 0, 4, 1000);
      mtu_under_waiting_reads(qps, 4, 0, 1000);
      mtu_under_waiting_reads(qps, 1, 3, 1500);

      phase("final checks");
      check_counters("reads");
      check_state("reads");
    endtask

    // Writes and sends with coalesced acknowledgements
    task test_writes();
      int qps[$];
      int thresholds[$];
      bank_qps(5, qps);
      phase("setup");
      common_setup(qps, 0, 2, 8);
      thresholds = '{8, 3, 1, 0, 63, 5};
      foreach (thresholds[t]) begin
        phase($sformatf("ACK_COALESCE %0d", thresholds[t]));
        wait_idle("threshold change");
        set_coalesce(thresholds[t]);
        for (int m = 0; m < 10; m++) begin
          int q;
          int middles;
          bit write;
          q = qps[m % 5];
          write = $urandom_range(1, 0);
          middles = (thresholds[t] == 63) ? $urandom_range(70, 60) : $urandom_range(12, 0);
          if ($urandom_range(5, 0) == 0) begin
            send_random_offset(make_request(write ? OP_WRITE_ONLY : OP_SEND_ONLY, q, $urandom_range(1100, 0)));
            continue;
          end
          send_random_offset(make_request(write ? OP_WRITE_FIRST : OP_SEND_FIRST, q, $urandom_range(300, 0), 0,
                                          $urandom_range(9, 0) == 0));
          for (int i = 0; i < middles; i++)
            send_random_offset(make_request(write ? OP_WRITE_MIDDLE : OP_SEND_MIDDLE, q,
                                            (i % 7 == 0) ? 4096 : $urandom_range(200, 0), 0,
                                            $urandom_range(9, 0) == 0));
          send_random_offset(make_request(write ? OP_WRITE_LAST : OP_SEND_LAST, q, $urandom_range(300, 1), 0,
                                          $urandom_range(1, 0)));
        end
      end
      wait_idle("writes");
      phase("final checks");
      check_counters("writes");
      check_state("writes");
    endtask

    // Atomics, duplicates of atomics and the order cases R1 and R6
    task test_atomics();
      int qps[$];
      int plain;
      int shared_a;
      int shared_b;
      request_t older;
      request_t latest;
      phase("setup");
      qps = '{8, 17, 26, 35, 44, 53};
      common_setup(qps, 1, 2, 8);
      plain = 63;
      setup_qp(plain);
      shared_a = 70;
      shared_b = 75;
      setup_qp(shared_a, 1, 200);
      setup_qp(shared_b, 1, 200);
      setup_shadow(200);

      phase("fetch-add and compare-swap");
      for (int i = 0; i < 24; i++) begin
        int q;
        request_t r;
        q = qps[i % 6];
        if (i % 3 == 0) r = make_request(OP_FETCH_ADD, q);
        else begin
          r = make_request(OP_CMP_SWAP, q);
          if (i % 3 == 1) r.compare = model.target_word[model.context_word[q][63:56]];
        end
        send_random_offset(r);
        wait_idle("atomic");
      end
      wait_idle("atomics");

      phase("compare-swap hits in a row");
      for (int i = 0; i < 4; i++) begin
        request_t r;
        r = make_request(OP_CMP_SWAP, qps[0]);
        r.compare = model.target_word[model.context_word[qps[0]][63:56]];
        send_single(r);
        wait_idle("compare-swap hit");
      end

      phase("duplicate atomics");
      older = make_request(OP_FETCH_ADD, qps[1]);
      latest = make_request(OP_FETCH_ADD, qps[1]);
      send_single(older);
      send_single(latest);
      wait_idle("two fetch-adds");
      send_single(latest);
      send_single(older);
      wait_idle("duplicate atomics, R12");
      send_single(make_request(OP_CMP_SWAP, qps[1]));
      wait_idle("after duplicates");

      phase("atomic without atomic enable");
      begin
        request_t r;
        bit [23:0] expected_psn;
        expected_psn = requester_psn[plain];
        r = make_request(OP_FETCH_ADD, plain);
        send_single(r);
        requester_psn[plain] = expected_psn;
        r = make_request(OP_CMP_SWAP, plain);
        send_single(r);
        requester_psn[plain] = expected_psn;
        send_single(make_request(OP_SEND_ONLY, plain, 4));
        send_single(r);
        wait_idle("atomic without enable");
      end

      phase("two QPs on one shadow index");
      for (int i = 0; i < 8; i++) send_single(make_request(OP_FETCH_ADD, (i % 3 == 0) ? shared_a : shared_b));
      begin
        request_t last_a;
        last_a = make_request(OP_FETCH_ADD, shared_a);
        send_single(last_a);
        send_single(make_request(OP_FETCH_ADD, shared_b));
        wait_idle("shared index");
        send_single(last_a);
      end
      wait_idle("shared index duplicate");

      phase("R1 compare-swap, read and send on consecutive requests");
      for (int i = 0; i < 6; i++) begin
        int q;
        request_t r;
        q = qps[i % 6];
        r = make_request(OP_CMP_SWAP, q);
        if (i % 2 == 0) r.compare = model.target_word[model.context_word[q][63:56]];
        send_single(r);
        send_single(make_request(OP_READ, q, 0, (i % 3 == 0) ? 4 : 700));
        send_single(make_request(OP_SEND_ONLY, q, 4));
      end
      wait_idle("R1");

      phase("R6 fetch-adds at distances 1 to 4");
      for (int distance = 1; distance <= 4; distance++) begin
        for (int round = 0; round < 3; round++) begin
          send_single(make_request(OP_FETCH_ADD, qps[2]));
          for (int i = 1; i < distance; i++) send_single(make_request(OP_WRITE_ONLY, qps[3 + (i % 3)], 4));
        end
        send_single(make_request(OP_FETCH_ADD, qps[2]));
        for (int round = 0; round < 3; round++) begin
          send_single(make_request(OP_FETCH_ADD, shared_a));
          for (int i = 1; i < distance; i++) send_single(make_request(OP_FETCH_ADD, qps[3 + (i % 3)]));
          send_single(make_request(OP_FETCH_ADD, shared_b));
        end
      end
      wait_idle("R6");

      phase("random atomics with duplicates");
      begin
        request_t history[$];
        int users[$];
        users = '{qps[0], qps[1], qps[2], shared_a, shared_b};
        for (int i = 0; i < 60; i++) begin
          int q;
          request_t r;
          q = users[$urandom_range(4, 0)];
          if ($urandom_range(7, 0) == 0 && history.size() > 0) begin
            send_random_offset(history[$urandom_range(history.size() - 1, 0)]);
            continue;
          end
          r = make_request($urandom_range(1, 0) ? OP_FETCH_ADD : OP_CMP_SWAP, q);
          if ($urandom_range(1, 0)) r.compare = model.target_word[model.context_word[q][63:56]];
          history.push_back(r);
          send_random_offset(r);
          if (i % 10 == 9) wait_idle("random atomics");
        end
      end
      wait_idle("random atomics");

      phase("final checks");
      check_counters("atomics");
      check_state("atomics");
    endtask

    // PSN checks, NAK state and duplicates
    task test_sequence();
      int qps[$];
      bit [23:0] base;
      phase("setup");
      qps = '{5, 10, 15, 20};
      common_setup(qps, 0, 1, 4);

      phase("PSN wrap at 2^24");
      load_context(qps[0], make_context(24'hFFFFFA, 24'hFFFFFE, 0, 0, 0, 0));
      for (int i = 0; i < 12; i++)
        send_random_offset(make_request((i % 4 == 3) ? OP_WRITE_LAST : OP_WRITE_MIDDLE, qps[0], 20));
      wait_idle("PSN wrap");

      phase("one NAK per sequence gap");
      base = requester_psn[qps[1]];
      requester_psn[qps[1]] = base + 3;
      for (int i = 0; i < 5; i++) send_single(make_request(OP_SEND_MIDDLE, qps[1], 4));
      send_single(make_request(OP_READ, qps[1], 0, 100));
      send_single(make_request(OP_WRITE_ONLY, qps[1], 4));
      wait_idle("gap");

      phase("NAK state exit");
      requester_psn[qps[1]] = base;
      for (int i = 0; i < 4; i++) send_single(make_request(OP_SEND_MIDDLE, qps[1], 4));
      send_single(make_request(OP_SEND_LAST, qps[1], 4));
      requester_psn[qps[1]] = requester_psn[qps[1]] + 2;
      send_single(make_request(OP_SEND_ONLY, qps[1], 4));
      send_single(make_request(OP_SEND_ONLY, qps[1], 4));
      requester_psn[qps[1]] = requester_psn[qps[1]] - 4;
      send_single(make_request(OP_SEND_ONLY, qps[1], 4));
      wait_idle("NAK exit");

      phase("ahead and duplicate at the 2^23 boundary");
      base = requester_psn[qps[2]];
      requester_psn[qps[2]] = base + 24'h7FFFFF;
      send_single(make_request(OP_WRITE_ONLY, qps[2], 4));
      requester_psn[qps[2]] = base + 24'h800000;
      send_single(make_request(OP_WRITE_ONLY, qps[2], 4));
      requester_psn[qps[2]] = base - 1;
      send_single(make_request(OP_WRITE_ONLY, qps[2], 4));
      requester_psn[qps[2]] = base;
      send_single(make_request(OP_WRITE_ONLY, qps[2], 4));
      wait_idle("boundary");

      phase("duplicate writes, sends and reads");
      begin
        request_t history[$];
        for (int i = 0; i < 10; i++) begin
          request_t r;
          case (i % 5)
            0: r = make_request(OP_WRITE_FIRST, qps[3], 40);
            1: r = make_request(OP_WRITE_MIDDLE, qps[3], 40, 0, 1);
            2: r = make_request(OP_WRITE_LAST, qps[3], 40);
            3: r = make_request(OP_READ, qps[3], 0, 600);
            default: r = make_request(OP_SEND_ONLY, qps[3], 3);
          endcase
          history.push_back(r);
          send_random_offset(r);
        end
        wait_idle("history");
        foreach (history[i]) send_random_offset(history[i]);
        wait_idle("duplicates");
        requester_psn[qps[3]] = requester_psn[qps[3]] + 5;
        send_single(make_request(OP_SEND_ONLY, qps[3], 3));
        send_single(history[4]);
        send_single(history[3]);
        send_single(history[1]);
        wait_idle("duplicates in NAK state");
        requester_psn[qps[3]] = requester_psn[qps[3]] - 6;
        send_single(make_request(OP_SEND_ONLY, qps[3], 3));
        wait_idle("recover");
      end

      phase("random sequence errors");
      for (int i = 0; i < 60; i++) begin
        int q;
        int pick;
        q = qps[i % 4];
        pick = $urandom_range(9, 0);
        if (pick == 0) requester_psn[q] = requester_psn[q] + $urandom_range(3, 1);
        else if (pick == 1) requester_psn[q] = requester_psn[q] - $urandom_range(3, 1);
        send_random_offset(make_request((pick % 3) ? OP_SEND_ONLY : OP_WRITE_MIDDLE, q, $urandom_range(80, 0), 0,
                                        pick == 5));
        if (i % 10 == 9) begin
          wait_idle("random sequence");
          foreach (qps[k]) requester_psn[qps[k]] = model.context_word[qps[k]][23:0];
        end
      end
      wait_idle("random sequence");

      phase("final checks");
      check_counters("sequence");
      check_state("sequence");
    endtask

    // Dropped packets
    task drop_then_traffic(rx_packet p, int qpn, string what);
      rx_queue.push_back(p);
      send_random_offset(make_request(OP_SEND_ONLY, qpn, 8));
      wait_idle(what);
    endtask

    task test_drops();
      int qps[$];
      int unsupported_opcodes[$];
      rx_packet p;
      request_t r;
      phase("setup");
      qps = '{100, 201, 302, 403};
      common_setup(qps, 1, 2, 8);

      phase("bad ICRC");
      p = build_packet(make_request(OP_SEND_ONLY, qps[0], 20));
      requester_psn[qps[0]]--;
      p.icrc_good = 0;
      p.verdict = VERDICT_ICRC;
      drop_then_traffic(p, qps[0], "ICRC");
      p = build_packet(make_request(OP_READ, qps[0], 0, 100));
      requester_psn[qps[0]]--;
      p.icrc_good = 0;
      p.bytes[42] = 8'h15;
      p.verdict = VERDICT_ICRC;
      drop_then_traffic(p, qps[0], "ICRC precedence");

      phase("unsupported opcodes");
      unsupported_opcodes = '{8'h03, 8'h05, 8'h09, 8'h0B, 8'h0D, 8'h10, 8'h11, 8'h12, 8'h15, 8'h16, 8'h20, 8'h64,
                              8'h81, 8'hFF};
      foreach (unsupported_opcodes[i]) begin
        p = build_packet(make_request(OP_SEND_ONLY, qps[1], 16));
        requester_psn[qps[1]]--;
        p.bytes[42] = unsupported_opcodes[i];
        p.verdict = VERDICT_UNSUPPORTED;
        rx_queue.push_back(p);
      end
      send_single(make_request(OP_SEND_ONLY, qps[1], 4));
      wait_idle("opcodes");

      phase("TVer, P_Key and QPN");
      for (int v = 1; v < 16; v += 5) begin
        p = build_packet(make_request(OP_WRITE_ONLY, qps[2], 16));
        requester_psn[qps[2]]--;
        p.bytes[43][3:0] = 4'(v);
        p.verdict = VERDICT_UNSUPPORTED;
        drop_then_traffic(p, qps[2], "TVer");
      end
      p = build_packet(make_request(OP_WRITE_ONLY, qps[2], 16));
      requester_psn[qps[2]]--;
      p.bytes[45] = p.bytes[45] ^ 8'h01;
      p.verdict = VERDICT_UNSUPPORTED;
      drop_then_traffic(p, qps[2], "P_Key");
      p = build_packet(make_request(OP_WRITE_ONLY, qps[2], 16));
      requester_psn[qps[2]]--;
      p.bytes[44] = p.bytes[44] ^ 8'h80;
      p.verdict = VERDICT_UNSUPPORTED;
      drop_then_traffic(p, qps[2], "P_Key high byte");
      foreach (qps[i]) begin
        bit [23:0] big;
        big = (i == 0) ? 24'd2048 : (i == 1) ? 24'hFFFFFF : (i == 2) ? (24'h800 | 24'(qps[i])) : (24'h10000 | 24'(qps[i]));
        p = build_packet(make_request(OP_SEND_ONLY, qps[i], 16));
        requester_psn[qps[i]]--;
        p.bytes[47] = big[23:16];
        p.bytes[48] = big[15:8];
        p.bytes[49] = big[7:0];
        p.verdict = VERDICT_UNSUPPORTED;
        drop_then_traffic(p, qps[i], "QPN");
      end

      phase("BTH offset above 88");
      for (int offset = 89; offset < 128; offset += 19) begin
        r = make_request(OP_SEND_ONLY, qps[3], 16);
        requester_psn[qps[3]]--;
        p = build_packet(r, offset);
        p.verdict = VERDICT_UNSUPPORTED;
        drop_then_traffic(p, qps[3], "offset");
      end
      send(make_request(OP_FETCH_ADD, qps[3]), 88);
      send(make_request(OP_READ, qps[3], 0, 64), 88);
      send(make_request(OP_SEND_ONLY, qps[3], 0), 0);
      wait_idle("offset 88 and 0");

      phase("every BTH offset");
      for (int offset = 0; offset <= 88; offset++) begin
        op_e op;
        op = (offset % 3 == 0) ? OP_FETCH_ADD : (offset % 3 == 1) ? OP_READ : OP_WRITE_FIRST;
        send(make_request(op, qps[offset % 4], offset % 70, 40), offset);
        if (offset % 8 == 7) send(make_request(OP_WRITE_LAST, qps[offset % 4], 64 - offset % 64), 88 - offset);
      end
      wait_idle("every BTH offset");

      phase("short packets");
      begin
        op_e ops[$];
        ops = '{OP_READ, OP_FETCH_ADD, OP_CMP_SWAP, OP_WRITE_ONLY, OP_WRITE_FIRST, OP_SEND_ONLY, OP_SEND_MIDDLE};
        foreach (ops[i]) begin
          int cut;
          r = make_request(ops[i], qps[0], (ops[i] == OP_SEND_MIDDLE) ? 1 : 0);
          requester_psn[qps[0]]--;
          p = build_packet(r, $urandom_range(60, 0));
          cut = (ops[i] == OP_SEND_MIDDLE) ? 4 : $urandom_range(4, 1);
          for (int k = 0; k < cut; k++) void'(p.bytes.pop_back());
          p.verdict = VERDICT_UNSUPPORTED;
          drop_then_traffic(p, qps[0], "short packet");
        end
        r = make_request(OP_SEND_ONLY, qps[0], 0);
        p = build_packet(r, 42);
        requester_psn[qps[0]]--;
        p.bytes[43][5:4] = 2'd3;
        void'(p.bytes.pop_back());
        p.verdict = VERDICT_UNSUPPORTED;
        drop_then_traffic(p, qps[0], "short pad");
      end

      phase("first beat cutting a packet");
      for (int i = 0; i < 3; i++) begin
        r = make_request(OP_WRITE_ONLY, qps[1], 500);
        requester_psn[qps[1]]--;
        p = build_packet(r, 42);
        p.cut_beats = i + 1;
        p.verdict = VERDICT_UNSUPPORTED;
        rx_queue.push_back(p);
        send_random_offset(make_request(OP_WRITE_ONLY, qps[1], 100));
        wait_idle("cut packet");
      end

      phase("beats outside a packet");
      for (int i = 1; i <= 3; i++) begin
        p = build_packet(make_request(OP_WRITE_ONLY, qps[2], 64 * i + 10));
        requester_psn[qps[2]]--;
        p.headless = 1;
        p.verdict = VERDICT_DISCARD;
        drop_then_traffic(p, qps[2], "beats outside a packet");
      end

      phase("mixed drops among traffic");
      for (int i = 0; i < 40; i++) begin
        int q;
        q = qps[i % 4];
        if (i % 5 == 2) begin
          p = build_packet(make_request(OP_WRITE_ONLY, q, 100));
          requester_psn[q]--;
          p.icrc_good = 0;
          p.verdict = VERDICT_ICRC;
          rx_queue.push_back(p);
        end else begin
          send_random_offset(make_request((i % 3) ? OP_READ : OP_SEND_ONLY, q, 30, 90));
        end
      end
      wait_idle("mixed drops");

      phase("final checks");
      check_counters("drops");
      check_state("drops");
    endtask

    // Backpressure on both buses
    task test_backpressure();
      int qps[$];
      int percents[$];
      bank_qps(8, qps);
      phase("setup");
      common_setup(qps, 1, 3, 4);
      percents = '{60, 25, 90};
      foreach (percents[k]) begin
        phase($sformatf("tx_tready %0d%%, ingress gaps", percents[k]));
        tx_ready_percent = percents[k];
        rx_gap_percent = 30;
        queue_mixed_traffic(qps, 60, 15);
        for (int i = 0; i < 20; i++) send_single(make_request(OP_SEND_MIDDLE, qps[i % 8], 2));
        for (int i = 0; i < 3; i++) send_random_offset(make_request(OP_WRITE_ONLY, qps[i], 4096 - i));
        wait_idle("backpressure", 60000);
      end
      phase("sequence errors and duplicates under backpressure");
      tx_ready_percent = 50;
      rx_gap_percent = 20;
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 40; i++) begin
          int q;
          int pick;
          q = qps[$urandom_range(7, 0)];
          pick = $urandom_range(19, 0);
          if (pick == 0) requester_psn[q] = requester_psn[q] + $urandom_range(4, 1);
          else if (pick == 1) requester_psn[q] = requester_psn[q] - $urandom_range(4, 1);
          if (pick < 4) send_random_offset(make_request(OP_READ, q, 0, $urandom_range(3000, 0)));
          else if (pick < 6) send_random_offset(make_request(OP_FETCH_ADD, q));
          else if (pick < 8) send_random_offset(make_request(OP_CMP_SWAP, q));
          else if (pick < 13) send_random_offset(make_request(OP_WRITE_MIDDLE, q, $urandom_range(500, 0), 0,
                                                              pick == 12));
          else send_random_offset(make_request((pick % 2) ? OP_SEND_ONLY : OP_WRITE_LAST, q, $urandom_range(500, 0)));
        end
        wait_idle("sequence errors under backpressure", 60000);
        foreach (qps[k]) requester_psn[qps[k]] = model.context_word[qps[k]][23:0];
      end
      tx_ready_percent = 100;
      rx_gap_percent = 0;
      phase("final checks");
      check_counters("backpressure");
      check_state("backpressure");
    endtask

    // Registers
    task test_registers();
      int qps[$];
      int counting[$];
      bit [31:0] value;
      bit [31:0] unmapped[$];
      bit [63:0] word;
      phase("reset values");
      reg_expect(ADDR_ID, 32'h52535001, "ID");
      reg_read32(ADDR_ENGINES, value);
      engines = value;
      $display("[%0t] ENGINES reads %0d", $time, value);
      if (value != 4) fail($sformatf("ENGINES reads %0d, expected 4", value));
      reg_expect(ADDR_MTU, 2, "MTU reset");
      reg_expect(ADDR_ACK_COALESCE, 8, "ACK_COALESCE reset");
      reg_expect(ADDR_PARTITION_KEY, 32'hFFFF, "PARTITION_KEY reset");
      reg_expect(ADDR_PEER_QP_BASE, 0, "PEER_QP_BASE reset");
      reg_expect(ADDR_SEED_LO, 0, "SEED_LO reset");
      reg_expect(ADDR_SEED_HI, 0, "SEED_HI reset");
      for (int k = 0; k < 11; k++) reg_expect(ADDR_TEMPLATE + 4 * k, 0, "TEMPLATE reset");
      reg_expect(ADDR_CONTEXT_QPN, 0, "CONTEXT_QPN reset");
      reg_expect(ADDR_CONTEXT_LO, 0, "CONTEXT_LO reset");
      reg_expect(ADDR_CONTEXT_HI, 0, "CONTEXT_HI reset");
      reg_expect(ADDR_CONTEXT_COMMAND, 0, "CONTEXT_COMMAND read");
      reg_expect(ADDR_SHADOW_INDEX, 0, "SHADOW_INDEX reset");
      reg_expect(ADDR_SHADOW_LO, 0, "SHADOW_LO reset");
      reg_expect(ADDR_SHADOW_HI, 0, "SHADOW_HI reset");
      reg_expect(ADDR_SHADOW_COMMAND, 0, "SHADOW_COMMAND read");
      for (bit [31:0] a = ADDR_REQUESTS; a <= ADDR_DUPLICATES; a += 4) reg_expect(a, 0, "core counter reset");
      for (bit [31:0] a = ADDR_RX_PACKETS; a <= ADDR_TX_BEATS; a += 4) reg_expect(a, 0, "packet counter reset");
      reg_expect(ADDR_COUNTER_CLEAR, model.read_counter_clear(), "COUNTER_CLEAR read");

      phase("read and write");
      begin
        bit [31:0] addresses[$];
        bit [31:0] masks[$];
        addresses = '{ADDR_MTU, ADDR_ACK_COALESCE, ADDR_PARTITION_KEY, ADDR_PEER_QP_BASE, ADDR_SEED_LO, ADDR_SEED_HI,
                      ADDR_CONTEXT_QPN, ADDR_CONTEXT_LO, ADDR_CONTEXT_HI, ADDR_SHADOW_INDEX, ADDR_SHADOW_LO,
                      ADDR_SHADOW_HI};
        masks = '{32'h7, 32'h3F, 32'hFFFF, 32'hFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h7FF, 32'hFFFFFFFF,
                  32'hFFFFFFFF, 32'hFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
        for (int k = 0; k < 11; k++) begin
          addresses.push_back(ADDR_TEMPLATE + 4 * k);
          masks.push_back((k == 4) ? 32'hFFFF0000 : (k == 9 || k == 10) ? 32'h0000FFFF : 32'hFFFFFFFF);
        end
        foreach (addresses[i]) begin
          bit [31:0] pattern;
          for (int round = 0; round < 3; round++) begin
            pattern = (round == 0) ? 32'hFFFFFFFF : (round == 1) ? 32'h0 : $urandom();
            reg_write32(addresses[i] | $urandom_range(3, 0), pattern);
            reg_read32(addresses[i] | $urandom_range(3, 0), value);
            if ((value & masks[i]) != (pattern & masks[i]))
              fail($sformatf("register 0x%03h read 0x%08h after a write of 0x%08h", addresses[i], value, pattern));

            // Template bytes that are not stored must read 0, other bits outside a field are left open
            if ((value & ~masks[i]) != 0) begin
              if (addresses[i] >= ADDR_TEMPLATE)
                fail($sformatf("template register 0x%03h returns 0x%08h in bytes that are not stored", addresses[i],
                               value & ~masks[i]));
              else $display("NOTE register 0x%03h returns 0x%08h outside its field", addresses[i], value & ~masks[i]);
            end
          end
        end
        reg_write32(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, 32'h52535001, "ID after a write");
        reg_write32(ADDR_ENGINES, 32'h0);
        reg_expect(ADDR_ENGINES, engines, "ENGINES after a write");
        reg_write32(ADDR_REQUESTS, 32'h55);
        reg_expect(ADDR_REQUESTS, 0, "REQUESTS after a write");
        reg_write32(ADDR_TX_BEATS, 32'h55);
        reg_expect(ADDR_TX_BEATS, 0, "TX_BEATS after a write");
      end

      phase("unmapped addresses");
      unmapped = '{32'h008, 32'h00C, 32'h028, 32'h03C, 32'h06C, 32'h080, 32'h0FC, 32'h120, 32'h1FC, 32'h218,
                   32'h27C, 32'h298, 32'h300, 32'h1010, 32'h10010, 32'h80000000, 32'hFFFFFFFC};
      foreach (unmapped[i]) begin
        reg_write32(unmapped[i], 32'hFFFFFFFF);
        reg_expect(unmapped[i], 0, "unmapped address");
      end

      phase("contexts and atomic words in every bank");
      qps.delete();
      for (int i = 0; i < 16; i++) qps.push_back(i * 129 % 2048);
      qps.push_back(2047);
      qps.push_back(0);
      common_setup(qps, 0, 2, 8);
      for (int i = 0; i < 256; i += 51) setup_shadow(i);
      setup_shadow(255);
      foreach (qps[i]) begin
        word = random64();
        load_context(qps[i], word);
      end
      reg_expect(ADDR_CONTEXT_LO, model.context_word[qps[qps.size()-1]][31:0], "CONTEXT_LO after a load");
      check_state("loads");
      foreach (qps[i]) load_context(qps[i], make_context($urandom(), $urandom(), 0, 0, 0, 0));

      phase("unlisted command values");
      reg_write32(ADDR_CONTEXT_QPN, qps[3]);
      reg_write32(ADDR_CONTEXT_LO, 32'h12345678);
      reg_write32(ADDR_CONTEXT_HI, 32'h9ABCDEF0);
      reg_write32(ADDR_CONTEXT_COMMAND, 0);
      reg_write32(ADDR_CONTEXT_COMMAND, 3);
      reg_write32(ADDR_CONTEXT_COMMAND, 32'h101);
      reg_write32(ADDR_SHADOW_INDEX, 51);
      reg_write32(ADDR_SHADOW_COMMAND, 0);
      reg_write32(ADDR_SHADOW_COMMAND, 5);
      reg_write32(ADDR_SHADOW_COMMAND, 32'h102);
      reg_expect(ADDR_CONTEXT_LO, 32'h12345678, "CONTEXT_LO after an unlisted command");
      check_state("unlisted commands");

      // Start each command within a cycle of the end of the one before it
      phase("context and shadow commands back to back");
      for (int round = 0; round < 4; round++) begin
        bit [63:0] context_value;
        bit [63:0] target_value;
        bit [31:0] ignored;
        int qpn;
        int other;
        int index;
        bit immediate;
        qpn = qps[round];
        other = qps[round + 4];
        index = 51 * (round + 1);
        immediate = round % 2;
        context_value = make_context($urandom(), $urandom(), 0, 0, 0, 0);
        target_value = random64();

        // Load a context, then read a saved original
        reg_write32(ADDR_SHADOW_INDEX, index);
        reg_write32(ADDR_CONTEXT_QPN, qpn);
        reg_write32(ADDR_CONTEXT_LO, context_value[31:0]);
        reg_write32(ADDR_CONTEXT_HI, context_value[63:32]);
        reg_write32(ADDR_CONTEXT_COMMAND, 1);
        reg_access(1, ADDR_SHADOW_COMMAND, 4, ignored, immediate);
        model.context_word[qpn] = context_value;
        requester_psn[qpn] = context_value[23:0];
        reg_expect(ADDR_SHADOW_LO, model.saved_word[index][31:0], "SHADOW_LO read just after a context load");
        reg_expect(ADDR_SHADOW_HI, model.saved_word[index][63:32], "SHADOW_HI read just after a context load");

        // Load a target word, then read the context
        reg_write32(ADDR_SHADOW_LO, target_value[31:0]);
        reg_write32(ADDR_SHADOW_HI, target_value[63:32]);
        reg_write32(ADDR_SHADOW_COMMAND, 1);
        reg_access(1, ADDR_CONTEXT_COMMAND, 2, ignored, immediate);
        model.target_word[index] = target_value;
        reg_expect(ADDR_CONTEXT_LO, context_value[31:0], "CONTEXT_LO read just after a target load");
        reg_expect(ADDR_CONTEXT_HI, context_value[63:32], "CONTEXT_HI read just after a target load");

        // Read another context, then the target word
        reg_write32(ADDR_CONTEXT_QPN, other);
        reg_write32(ADDR_CONTEXT_COMMAND, 2);
        reg_access(1, ADDR_SHADOW_COMMAND, 3, ignored, immediate);
        reg_expect(ADDR_SHADOW_LO, target_value[31:0], "SHADOW_LO read just after a context read");
        reg_expect(ADDR_SHADOW_HI, target_value[63:32], "SHADOW_HI read just after a context read");
        reg_expect(ADDR_CONTEXT_LO, model.context_word[other][31:0], "CONTEXT_LO before a target read");
        reg_expect(ADDR_CONTEXT_HI, model.context_word[other][63:32], "CONTEXT_HI before a target read");
      end
      check_state("commands back to back");

      phase("counters while counting");
      set_mtu(4);
      send(make_request(OP_READ, qps[0], 0, 16384), 42);
      `POLL(tx_tvalid)

      // Sample the bench's own count a few cycles before the request rises
      for (int i = 0; i < 6; i++) begin
        longint unsigned earlier;
        longint unsigned later;
        earlier = model.packet_counters.tx_beats;
        repeat (4) @(negedge pkt_clk);
        reg_read32(ADDR_TX_BEATS, value);
        later = model.packet_counters.tx_beats;
        if (value < earlier || value > later)
          fail($sformatf("TX_BEATS read %0d while the bench counted %0d to %0d", value, earlier, later));
        repeat ($urandom_range(40, 5)) @(negedge core_clk);
      end
      wait_idle("TX_BEATS while counting");

      // Allow each request the time from its last beat to the pipeline
      for (int i = 0; i < 60; i++) send_single(make_request(OP_WRITE_MIDDLE, qps[1 + i % 4], 4));
      repeat (20) @(negedge pkt_clk);
      for (int i = 0; i < 3; i++) begin
        int unsigned earlier;
        int unsigned later;
        earlier = model.counters.requests;
        repeat (24) @(negedge pkt_clk);
        reg_read32(ADDR_REQUESTS, value);
        later = model.counters.requests;
        if (value < earlier || value > later)
          fail($sformatf("REQUESTS read %0d while the bench counted %0d to %0d", value, earlier, later));
      end
      wait_idle("counters while counting");

      phase("context operations against traffic on one QP");
      set_mtu(2);
      for (int i = 0; i < 4; i++) operation_under_traffic(0, qps[5 + i], 24);
      context_read_under_traffic(qps[9], 24);
      load_context(qps[10], make_context($urandom(), $urandom(), 0, 0, 1, 77));
      setup_shadow(77);
      for (int i = 0; i < 3; i++) operation_under_traffic(1, qps[10], 20);
      set_coalesce(4);
      for (int i = 0; i < 2; i++) begin
        load_context(qps[11], make_context($urandom(), $urandom(), 0, 0, 0, 0));
        operation_under_traffic(2, qps[11], 30);
        set_coalesce(4);
      end

      phase("COUNTER_CLEAR writes without bit 0");
      counting = '{qps[0], qps[1], qps[2], qps[3], qps[4]};
      queue_counting_traffic(counting, qps[10], 16);
      wait_idle("counting traffic");
      for (int k = 0; k < NUM_COUNTERS; k++)
        if (model.counter_value(k) == 0)
          fail($sformatf("no %s event before the COUNTER_CLEAR writes", counter_name(k)));
      check_counters("before COUNTER_CLEAR writes");
      counter_clear(0);
      check_counters("after a COUNTER_CLEAR write of 0");
      counter_clear(32'hFFFFFFFE);
      check_counters("after a COUNTER_CLEAR write of 0xFFFFFFFE");
      reg_expect(ADDR_COUNTER_CLEAR, model.read_counter_clear(), "COUNTER_CLEAR read with counts");
      counter_clear(32'hFFFFFFFF);
      check_counters("after a COUNTER_CLEAR write of 0xFFFFFFFF");

      phase("counter clears under traffic in both directions");
      clear_under_traffic(counting, qps[10], 0);
      clear_under_traffic(counting, qps[10], 41);
      clear_under_traffic(counting, qps[10], 130);
      check_counters("after clears under traffic");

      phase("core counter clears in a stream of one request a cycle");
      for (int k = 0; k < 6; k++) clear_in_stream(k, counting, qps[10]);
      check_counters("after clears in a stream");

      phase("counter reads against a clear");
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        queue_counting_traffic(counting, qps[10], 8);
        wait_idle("reads against a clear");
        clear_against_read(k);
      end
      check_counters("after reads against a clear");

      phase("settings written under acknowledged sends on eight QPs");
      begin
        int senders[$];
        for (int i = 0; i < 8; i++) begin
          senders.push_back(1200 + i);
          setup_qp(1200 + i);
        end
        settings_under_acknowledgements(senders, 60);
      end

      phase("settings written while tx_tready is held low");
      begin
        int readers[$];
        for (int i = 0; i < 6; i++) begin
          readers.push_back(1220 + i);
          setup_qp(1220 + i);
        end
        settings_under_stalled_egress(readers, 10);
      end

      phase("PARTITION_KEY written while requests arrive");
      for (int round = 0; round < 3; round++) begin
        int probes[$];
        for (int i = 0; i < 40; i++) begin
          probes.push_back(1600 + 40 * round + i);
          setup_qp(1600 + 40 * round + i);
        end
        partition_key_under_requests(probes);
        foreach (probes[i]) model.context_word.delete(probes[i]);
      end

      phase("final checks");
      check_counters("registers");
      check_state("registers");
    endtask

    // Core reset alone
    task test_reset_core();
      int qps[$];
      bit [31:0] value;
      int clear_cycles;
      phase("setup");
      qps = '{12, 33, 54, 75, 96};
      common_setup(qps, 1, 2, 4, 1);
      setup_qp(500);
      setup_qp(501);
      reg_write32(ADDR_CONTEXT_QPN, 77);
      reg_write32(ADDR_SHADOW_INDEX, 9);

      phase("core reset in mid-traffic");
      reset_in_traffic("core reset", 1, 0, qps, 500, 60);
      reg_expect(ADDR_ACK_COALESCE, 8, "ACK_COALESCE after a core reset");
      set_coalesce(4);
      reset_in_traffic("core reset during long reads", 1, 0, qps, 501, 250);

      phase("core reset with the FIFOs full");
      begin
        int many[$];
        for (int i = 0; i < engines + 4; i++) begin
          many.push_back(1000 + 8 * i + i % 4);
          setup_qp(1000 + 8 * i + i % 4);
        end
        setup_qp(502);
        setup_qp(503);
        reset_in_traffic("core reset with the FIFOs full", 1, 0, many, 502, 160, 0, 1);
        set_coalesce(4);
        reset_in_traffic("core reset with the FIFOs full, later", 1, 0, many, 503, 400, 0, 1);
        set_coalesce(4);
        foreach (many[i]) model.context_word.delete(many[i]);
      end

      phase("core reset just after requests");
      for (int k = 0; k < 4; k++) begin
        reset_after_request(1, 0, k, 0, qps);
        reset_after_request(1, 0, k, 1, qps);
      end

      phase("register request held through a core reset");
      wait_idle("quiet");
      set_port($urandom(), $urandom(), random64(), 1);
      set_mtu(4);
      set_coalesce(7);
      reg_write32(ADDR_CONTEXT_QPN, 77);
      reg_write32(ADDR_CONTEXT_LO, 32'h11);
      reg_write32(ADDR_CONTEXT_HI, 32'h22);
      reg_write32(ADDR_SHADOW_INDEX, 9);
      reg_write32(ADDR_SHADOW_LO, 32'h33);
      reg_write32(ADDR_SHADOW_HI, 32'h44);
      reg_write32(ADDR_PEER_QP_BASE, 32'h55);
      model.peer_qp_base = 24'h55;
      fork
        hold_reset(1, 0);
        begin
          repeat (10) @(negedge core_clk);
          reg_access(0, ADDR_MTU, 0, value);
        end
      join
      if (value != 2) fail($sformatf("MTU read 0x%08h across a core reset, expected the reset value 2", value));
      model.reset_core_settings();
      model.reset_core_counters();

      // Expect the packet-domain settings kept
      reg_expect(ADDR_PARTITION_KEY, model.partition_key, "PARTITION_KEY after a core reset");
      reg_expect(ADDR_SEED_LO, model.seed[31:0], "SEED_LO after a core reset");
      reg_expect(ADDR_TEMPLATE, {model.header_template[3], model.header_template[2], model.header_template[1],
                                 model.header_template[0]}, "TEMPLATE0 after a core reset");
      reg_expect(ADDR_ACK_COALESCE, 8, "ACK_COALESCE after a core reset");
      reg_expect(ADDR_PEER_QP_BASE, 32'h55, "PEER_QP_BASE after a core reset");
      reg_expect(ADDR_SEED_HI, model.seed[63:32], "SEED_HI after a core reset");
      reg_expect(ADDR_CONTEXT_QPN, 0, "CONTEXT_QPN after a core reset");
      reg_expect(ADDR_CONTEXT_LO, 0, "CONTEXT_LO after a core reset");
      reg_expect(ADDR_CONTEXT_HI, 0, "CONTEXT_HI after a core reset");
      reg_expect(ADDR_SHADOW_INDEX, 0, "SHADOW_INDEX after a core reset");
      reg_expect(ADDR_SHADOW_LO, 0, "SHADOW_LO after a core reset");
      reg_expect(ADDR_SHADOW_HI, 0, "SHADOW_HI after a core reset");
      check_packet_settings("after a core reset");
      check_counters("after a quiet core reset");
      check_state("contexts after core resets");

      phase("counter clear across a core reset");
      wait_idle("quiet");
      counter_clear(1);
      clear_cycles = access_cycles;
      check_counters("after a quiet clear");
      $display("[%0t] a quiet counter clear takes %0d core cycles", $time, clear_cycles);
      for (int delay = 1; delay <= clear_cycles + 1; delay++) clear_across_core_reset(qps, delay, 0);
      clear_across_core_reset(qps, -1, 0);
      clear_across_core_reset(qps, 2, 1);
      clear_across_core_reset(qps, clear_cycles / 2, 1);
      clear_across_core_reset(qps, -1, 1);

      phase("traffic after the resets");
      queue_mixed_traffic(qps, 30, 5);
      wait_idle("after resets");
      check_counters("reset_core");

      phase("core reset while responses leave");
      begin
        int six[$];
        for (int i = 0; i < 6; i++) begin
          six.push_back(1400 + i);
          setup_qp(1400 + i);
        end
        for (int round = 0; round < 20; round++) core_reset_under_responses(six, round);
      end

      phase("setting write ended by a core reset");
      for (int variant = 0; variant < 5; variant++) if (variant != 3) setting_write_cut_by_core_reset(qps, variant);
      for (int cycles = 1; cycles <= 12; cycles++) setting_write_cut_by_core_reset(qps, 3, cycles);

      phase("core reset with pkt_clk stopped");
      qps.push_back(500);
      for (int i = 0; i < 8; i++) reset_with_clock_stopped(1, 0, qps);
      for (int i = 0; i < 3; i++) reset_with_clock_stopped(1, 1, qps);

      phase("core reset with pkt_clk at 20 ns");
      for (int k = 0; k < 4; k++) reset_with_clocks_apart(1, period_ns, 20.0, random_offset(20.0), qps);

      phase("final checks");
      check_counters("reset_core");
      check_state("reset_core");
    endtask

    // Packet reset alone
    task test_reset_pkt();
      int qps[$];
      rsp_model snapshot;
      bit [31:0] value;
      int clear_cycles;
      phase("setup");
      qps = '{40, 81, 122, 163};
      common_setup(qps, 1, 4, 4);
      setup_qp(600);
      setup_qp(601);

      phase("packet reset in mid-traffic");
      reset_in_traffic("packet reset", 0, 1, qps, 600, 80);

      phase("packet reset in the middle of both buses");
      wait_idle("quiet");
      snapshot = model.clone();
      reset_case_begin(qps);
      rx_keep_tail = 1;
      send(make_request(OP_READ, qps[0], 0, 12000), 42);
      for (int i = 0; i < 4; i++) send(make_request(OP_WRITE_ONLY, qps[1], 4000), 42);
      `POLL(tx_in_frame && tx_frame.size() > 600 && rx_current != null && rx_beat_index > 2)
      reset_case_assert();
      hold_reset(0, 1);
      release_time = $time;
      rx_stop = 0;
      begin
        request_t r;
        rx_packet p;
        r = make_request(OP_SEND_ONLY, 601, 8);
        p = build_packet(r, 42);
        p.fresh = 1;
        rx_queue.push_back(p);
      end
      reg_access(0, ADDR_TX_PACKETS, 0, value, 1);
      if (value > model.packet_counters.tx_packets)
        fail($sformatf("TX_PACKETS read %0d in the first cycle after a packet reset", value));
      wait_egress_quiet(400);
      wait_idle("fresh QP after a cut");
      if (tx_cut_frames == 0) fail("the packet reset left no cut egress packet");
      rx_keep_tail = 0;
      reset_case_resolve(snapshot, 0, "packet reset in mid-packet");
      check_counters("after the mid-packet reset");
      reset_case_retry("mid-packet reset");
      check_counters("after the retry");

      phase("counter clear across a packet reset");
      wait_idle("quiet");
      counter_clear(1);
      clear_cycles = access_cycles;
      check_counters("after a quiet clear");
      $display("[%0t] a quiet counter clear takes %0d core cycles", $time, clear_cycles);
      for (int delay = 0; delay <= clear_cycles; delay++) clear_across_packet_reset(qps, delay, 0);
      clear_across_packet_reset(qps, -1, 0);
      clear_across_packet_reset(qps, -1, 1);

      phase("counter accesses while the packet reset is held");
      clear_during_packet_reset(qps, 0);
      clear_during_packet_reset(qps, 1);
      for (int i = 0; i < 4; i++) clear_during_packet_reset(qps, 0, (i < 2) ? $urandom_range(31, 1) : 30 + i);

      phase("counter clear after a held packet reset, with packets counted in between");
      clear_after_packet_reset(qps);

      phase("packet-domain setting written while the packet reset is held");
      setting_during_packet_reset(qps);

      phase("packet reset with core_clk stopped");
      for (int i = 0; i < 8; i++) reset_with_clock_stopped(0, 0, qps);
      for (int i = 0; i < 3; i++) reset_with_clock_stopped(0, 1, qps);

      phase("packet reset with core_clk at 5 ns and 20 ns");
      for (int k = 0; k < 20; k++) reset_with_clocks_apart(0, 5.0, period_ns, random_offset(5.0), qps);
      for (int k = 0; k < 4; k++) reset_with_clocks_apart(0, 20.0, period_ns, random_offset(20.0), qps);

      phase("final checks");
      check_counters("reset_pkt");
      check_state("reset_pkt");
    endtask

    // Assert a reset a given number of cycles after the last beat of three requests
    task reset_after_request(bit core, bit pkt, int k, bit on_core_edge, int qps[$]);
      rsp_model snapshot;
      string where;
      where = $sformatf("%s reset %0d%s cycles after rx_tlast", (core && pkt) ? "both" : core ? "core" : "packet", k,
                        on_core_edge ? ".4" : "");
      wait_idle("sweep quiet");
      snapshot = model.clone();
      reset_case_begin(qps);
      trigger_core = core;
      trigger_pkt = pkt;
      trigger_delay = k;
      trigger_on_core = on_core_edge;
      trigger_cycle = -1;
      trigger_fired = 0;
      trigger_index = accepted_total + 2;
      send_single(make_request(OP_SEND_ONLY, qps[(k + 1) % 4], 2));
      send_single(make_request(OP_FETCH_ADD, qps[(k + 2) % 4]));
      send(make_request((k % 2) ? OP_READ : OP_SEND_ONLY, qps[k % 4], 8, 200), 42);
      `POLL(trigger_fired)
      if (on_core_edge) @(negedge core_clk);

      // Hold for the minimum length and release
      fork
        repeat (32) @(negedge core_clk);
        repeat (32) @(negedge pkt_clk);
      join
      @(negedge core_clk);
      if (core) drive_core_rst_n = 1;
      if (pkt) drive_pkt_rst_n = 1;
      release_time = $time;
      if (core) model.reset_core_settings();
      if (core && pkt) model.reset_packet_settings();
      rx_stop = 0;
      wait_egress_quiet(100);
      reset_case_resolve(snapshot, core, where);
      check_counters(where);
      reset_case_retry(where);
      set_coalesce(4);
    endtask

    // Both resets, together, overlapping and swept over a crossing
    task test_reset_both();
      int qps[$];
      int clear_cycles;
      phase("setup");
      qps = '{3, 44, 85, 126};
      common_setup(qps, 1, 2, 4, 1);
      setup_qp(700);
      setup_qp(701);
      setup_qp(702);

      phase("both resets together");
      reset_in_traffic("both resets", 1, 1, qps, 700, 70);
      set_coalesce(4);
      phase("core reset overlapped by a packet reset");
      reset_in_traffic("overlapping resets", 1, 1, qps, 701, 40, 12);
      set_coalesce(4);
      phase("packet reset overlapped by a core reset");
      reset_in_traffic("overlapping resets, packet first", 1, 1, qps, 702, 90, -20);
      set_coalesce(4);

      // Sweep each kind of reset over the cycles after the last beat of a request
      for (int kind = 0; kind < 3; kind++) begin
        phase($sformatf("%s swept over the crossings", (kind == 0) ? "both resets" : (kind == 1) ? "core reset" :
                        "packet reset"));
        for (int k = 0; k < 12; k++) reset_after_request(kind != 2, kind != 1, k, 0, qps);
        for (int k = 0; k < 6; k++) reset_after_request(kind != 2, kind != 1, k, 1, qps);
      end

      phase("counter clear across both resets");
      wait_idle("quiet");
      counter_clear(1);
      clear_cycles = access_cycles;
      check_counters("after a quiet clear");
      $display("[%0t] a quiet counter clear takes %0d core cycles", $time, clear_cycles);
      for (int delay = 1; delay <= clear_cycles + 1; delay++) clear_across_both_resets(qps, delay);
      clear_across_both_resets(qps, -1);
      set_coalesce(4);

      phase("final checks");
      check_counters("reset_both");
      check_state("reset_both");
    endtask

    // Pipeline hazards
    task test_pipeline();
      int qps[$];
      phase("setup");
      qps = '{0, 1, 2, 3, 4, 8, 12, 16, 20, 5};
      common_setup(qps, 1, 2, 2);

      // Report the idle latency, since the pipeline's own limit is internal
      phase("idle latency");
      latency_max = 0;
      latency_qp = 5;
      send_single(make_request(OP_SEND_ONLY, 5, 2));
      wait_idle("idle latency");
      latency_qp = -1;
      $display("[%0t] idle latency from rx_tlast of a request to its single-beat ACK: %0d pkt_clk cycles", $time,
               latency_max);

      phase("QPs 0, 1, 2, 3, 0 on consecutive requests");
      for (int round = 0; round < 6; round++) begin
        send_single(make_request(OP_READ, 0, 0, 4));
        send_single(make_request(OP_WRITE_MIDDLE, 1, 4));
        send_single(make_request(OP_SEND_MIDDLE, 2, 4));
        send_single(make_request(OP_FETCH_ADD, 3));
        send_single(make_request((round % 2) ? OP_SEND_ONLY : OP_READ, 0, 4, 8));
      end
      wait_idle("0,1,2,3,0");

      phase("back-to-back requests to one QP");
      for (int i = 0; i < 24; i++) send_single(make_request((i % 4 == 0) ? OP_FETCH_ADD : OP_WRITE_MIDDLE, 5, 2));
      wait_idle("one QP");

      phase("same bank, different QPs");
      for (int i = 0; i < 40; i++) begin
        int q;
        q = qps[4 + (i % 5)];
        if (i % 7 == 0) send_single(make_request(OP_FETCH_ADD, q));
        else send_single(make_request(OP_SEND_MIDDLE, q, 2));
      end
      wait_idle("same bank");

      phase("same bank, distances 1 to 4 with revisits of one QP");
      for (int distance = 1; distance <= 4; distance++) begin
        for (int i = 0; i < 16; i++) begin
          int q;
          q = (i % distance == 0) ? 0 : qps[4 + (i % 4)];
          send_single(make_request((i % 5 == 0) ? OP_FETCH_ADD : OP_WRITE_MIDDLE, q, 1));
        end
      end
      wait_idle("revisits");

      // Cases from the message and pipeline models
      phase("model case: duplicate First and Middle packets are acknowledged");
      wait_idle("model cases");
      set_coalesce(2);
      for (int round = 0; round < 2; round++) begin
        request_t first;
        request_t middle;
        first = make_request(round ? OP_SEND_FIRST : OP_WRITE_FIRST, qps[round], 8);
        middle = make_request(round ? OP_SEND_MIDDLE : OP_WRITE_MIDDLE, qps[round], 8);
        send_single(first);
        send_single(middle);
        wait_idle("model case 5");
        send_single(first);
        send_single(middle);
        wait_idle("model case 5 duplicates");
      end

      phase("model case: fetch-adds at distance 3 on one QP and 2 on a shared index");
      load_context(910, make_context($urandom(), $urandom(), 0, 0, 1, 200));
      load_context(911, make_context($urandom(), $urandom(), 0, 0, 1, 200));
      setup_shadow(200);
      for (int round = 0; round < 3; round++) begin
        send_single(make_request(OP_FETCH_ADD, qps[2]));
        send_single(make_request(OP_WRITE_MIDDLE, qps[5], 2));
        send_single(make_request(OP_WRITE_MIDDLE, qps[6], 2));
        send_single(make_request(OP_FETCH_ADD, qps[2]));
        send_single(make_request(OP_FETCH_ADD, 910));
        send_single(make_request(OP_WRITE_MIDDLE, qps[7], 2));
        send_single(make_request(OP_FETCH_ADD, 911));
      end
      wait_idle("model case 3");

      phase("model case: fetch-adds at request distances 0, 2, 4 and 5");
      for (int round = 0; round < 3; round++) begin
        send_single(make_request(OP_FETCH_ADD, qps[0]));
        send_single(make_request(OP_WRITE_MIDDLE, qps[5], 2));
        send_single(make_request(OP_FETCH_ADD, qps[2]));
        send_single(make_request(OP_WRITE_MIDDLE, qps[6], 2));
        send_single(make_request(OP_FETCH_ADD, qps[0]));
        send_single(make_request(OP_FETCH_ADD, qps[0]));
      end
      wait_idle("model case 4");
      set_coalesce(2);

      phase("acknowledgements and a duplicate behind a long read of the same QP");
      set_mtu(4);
      for (int round = 0; round < 2; round++) begin
        request_t long_read;
        long_read = make_request(OP_READ, qps[round], 0, 20000);
        send_single(long_read);
        for (int i = 0; i < 3; i++) send_single(make_request(OP_WRITE_ONLY, qps[round], 8));
        send_single(long_read);
        send_single(make_request(OP_FETCH_ADD, qps[round]));
        for (int i = 0; i < 6; i++) send_single(make_request(OP_READ, qps[2 + i], 0, 300));
        for (int i = 0; i < 6; i++) send_single(make_request(OP_SEND_ONLY, qps[2 + i], 2));
      end
      wait_idle("behind a long read");
      set_mtu(2);

      phase("register loads among traffic");
      setup_qp(900);
      setup_qp(904);
      for (int round = 0; round < 4; round++) begin
        queue_mixed_traffic(qps, 12, 0);
        load_context(900 + 4 * (round % 2), make_context($urandom(), $urandom(), 0, 0, 1, 250));
        load_shadow(250, round % 2, random64());
        load_shadow(250, 1 - round % 2, random64());
        send_single(make_request(OP_FETCH_ADD, 900 + 4 * (round % 2)));
        send_single(make_request(OP_CMP_SWAP, 900 + 4 * (round % 2)));
        wait_idle("loads among traffic");
      end

      phase("random single-beat traffic on few QPs");
      for (int i = 0; i < 300; i++) begin
        int q;
        int pick;
        q = qps[$urandom_range(4, 0)];
        pick = $urandom_range(9, 0);
        if (pick < 2) send_single(make_request(OP_FETCH_ADD, q));
        else if (pick < 3) send_single(make_request(OP_CMP_SWAP, q));
        else if (pick < 5) send_single(make_request(OP_READ, q, 0, $urandom_range(8, 0)));
        else send_single(make_request(pick % 2 ? OP_SEND_MIDDLE : OP_WRITE_ONLY, q, 2));
      end
      wait_idle("random pipeline traffic");

      // Mix every request class, sequence errors and duplicates on QPs that share banks and shadow indices
      phase("random mix with sequence errors and duplicates");
      load_context(900, make_context($urandom(), $urandom(), 0, 0, 1, 4));
      load_context(904, make_context($urandom(), $urandom(), 0, 0, 1, 4));
      qps.push_back(900);
      qps.push_back(904);
      rx_gap_percent = 10;
      for (int round = 0; round < 12; round++) begin
        request_t history[$];
        if (round % 4 == 3) set_coalesce($urandom_range(6, 0));
        for (int i = 0; i < 100; i++) begin
          int q;
          int pick;
          request_t r;
          q = qps[$urandom_range(qps.size() - 1, 0)];
          pick = $urandom_range(99, 0);
          if (pick < 3) requester_psn[q] = requester_psn[q] + $urandom_range(3, 1);
          if (pick < 5 && history.size() > 0) begin
            r = history[$urandom_range(history.size() - 1, 0)];
          end else if (pick < 20) begin
            r = make_request(OP_FETCH_ADD, q);
          end else if (pick < 28) begin
            r = make_request(OP_CMP_SWAP, q);
            if (pick % 2) r.compare = model.target_word[model.context_word[q][63:56]];
          end else if (pick < 40) begin
            r = make_request(OP_READ, q, 0, $urandom_range(1, 0) ? $urandom_range(12, 0) : $urandom_range(1500, 0));
          end else if (pick < 60) begin
            r = make_request(pick % 2 ? OP_WRITE_MIDDLE : OP_SEND_MIDDLE, q, $urandom_range(40, 0), 0, pick == 41);
          end else if (pick < 70) begin
            r = make_request(pick % 2 ? OP_WRITE_FIRST : OP_SEND_FIRST, q, $urandom_range(40, 0));
          end else if (pick < 85) begin
            r = make_request(pick % 2 ? OP_WRITE_LAST : OP_SEND_LAST, q, $urandom_range(40, 0));
          end else begin
            r = make_request(pick % 2 ? OP_WRITE_ONLY : OP_SEND_ONLY, q, $urandom_range(300, 0));
          end
          history.push_back(r);
          if ($urandom_range(3, 0) == 0) send_random_offset(r);
          else send_single(r);
        end
        wait_idle("random mix");
        foreach (qps[k]) requester_psn[qps[k]] = model.context_word[qps[k]][23:0];
      end
      rx_gap_percent = 0;

      phase("final checks");
      check_counters("pipeline");
      check_state("pipeline");
    endtask

    task run();
      case (test_name)
        "workload": test_workload();
        "reads": test_reads();
        "writes": test_writes();
        "atomics": test_atomics();
        "sequence": test_sequence();
        "drops": test_drops();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_pkt": test_reset_pkt();
        "reset_both": test_reset_both();
        "pipeline": test_pipeline();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // Watchdog
  initial begin : watchdog
    #(150us);
    fail("watchdog: the run did not finish in 150 us of simulated time");
  end

  // Main sequence
  initial begin : main
    model = new();
    bench = new();
    fork
      bench.rx_driver_loop();
      bench.tx_monitor_loop();
    join_none
    bench.power_up();
    $display("[%0t] PHASE %s: start, seed %0d, period %0.3f ns", $time, test_name, seed, period_ns);
    bench.run();
    if (model.errors != 0) fail($sformatf("model: %s", model.last_error));
    repeat (20) @(posedge pkt_clk);
    finished = 1;
    if (errors == 0) begin
      $display("[%0t] PHASE %s: done, %0d requests, %0d egress beats", $time, test_name, accepted_total,
               tx_beats_total);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
