// Hartland-RSP responder partition
module rsp_top
  import rsp_pkg::*;
#(
  parameter int NUM_READ_ENGINES = 4
) (
  input  logic core_clk,
  input  logic pkt_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic pkt_rst_n,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic [31:0] rx_tuser,
  input  logic rx_tvalid,
  input  logic rx_tlast,
  output logic rx_tready,
  output logic [511:0] tx_tdata,
  output logic [63:0] tx_tkeep,
  output logic [31:0] tx_tuser,
  output logic tx_tvalid,
  output logic tx_tlast,
  input  logic tx_tready,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic test_mode,
  input  logic test_capture_core,
  input  logic test_capture_pkt,
  input  logic scan_en,
  // The chains are stitched into the netlist after synthesis, so the RTL reads no scan input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int REQUEST_BITS = $bits(request_t);
  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);
  localparam int REQUEST_SPACE_BITS = $clog2(REQUEST_FIFO_DEPTH) + 1;
  localparam int DESCRIPTOR_SPACE_BITS = $clog2(DESCRIPTOR_FIFO_DEPTH) + 1;

  logic core_clock;
  logic pkt_clock;
  logic core_halt;
  logic core_drained;
  logic core_reset;
  logic core_crossing_reset;
  logic core_write_hold;
  logic core_pointer_reset;
  logic pkt_reset;
  logic pkt_crossing_reset;
  logic pkt_write_hold;
  logic pkt_pointer_reset;
  logic [5:0] coalesce_threshold;
  logic [2:0] mtu_log2;
  pkt_settings_t settings;
  logic [31:0] setting_value;
  logic settings_free;
  logic settings_hold;
  logic setting_write;
  logic advance;
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic beat_cut;
  logic beat_icrc_good;
  logic [6:0] beat_bytes;
  logic header_valid;
  logic [319:0] header;
  logic [6:0] header_offset;
  logic ingress_request_valid;
  request_t ingress_request;
  logic ingress_request_ready;
  // the decoder stalls on write_ready alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUEST_SPACE_BITS-1:0] request_space;
  /* verilator lint_on UNUSEDSIGNAL */
  logic core_request_valid;
  request_t core_request;
  logic core_request_ready;
  logic descriptor_write_valid;
  descriptor_t descriptor_write;
  // the context pipeline admits requests against the free space, not against write_ready
  /* verilator lint_off UNUSEDSIGNAL */
  logic descriptor_write_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DESCRIPTOR_SPACE_BITS-1:0] descriptor_space;
  logic egress_descriptor_valid;
  descriptor_t egress_descriptor;
  logic egress_descriptor_ready;
  logic operation_valid;
  request_t operation;
  logic operation_done;
  logic [63:0] operation_result;
  logic count_request;
  logic count_ack;
  logic count_nak;
  logic count_read;
  logic count_atomic;
  logic count_duplicate;
  logic count_rx_packet;
  logic count_rx_icrc_drop;
  logic count_rx_unsupported_drop;
  logic count_rx_payload;
  logic [12:0] rx_payload_bytes;
  logic count_tx_packet;
  logic count_tx_beat;
  logic counter_request;
  pkt_access_t counter_select;
  logic [31:0] counter_write_data;
  logic counter_acknowledge;
  logic counter_request_seen;
  logic [31:0] counter_value;

  // clock controllers
  rsp_occ u_occ_core (
    .pll_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_enable(test_capture_core),
    .capture_inhibit(test_capture_pkt),
    .clk_out(core_clock)
  );

  rsp_occ u_occ_pkt (
    .pll_clk(pkt_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_enable(test_capture_pkt),
    .capture_inhibit(test_capture_core),
    .clk_out(pkt_clock)
  );

  // resets
  rsp_reset_control u_reset_control (
    .core_clk(core_clock),
    .pkt_clk(pkt_clock),
    .core_rst_n(core_rst_n),
    .pkt_rst_n(pkt_rst_n),
    .core_drained(core_drained),
    .core_halt(core_halt),
    .core_reset(core_reset),
    .core_crossing_reset(core_crossing_reset),
    .core_write_hold(core_write_hold),
    .core_pointer_reset(core_pointer_reset),
    .pkt_reset(pkt_reset),
    .pkt_crossing_reset(pkt_crossing_reset),
    .pkt_write_hold(pkt_write_hold),
    .pkt_pointer_reset(pkt_pointer_reset)
  );

  // ingress
  rsp_rx_align u_rx_align (
    .clk(pkt_clock),
    .reset(pkt_reset),
    .hold(pkt_crossing_reset),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tready(rx_tready),
    .advance(advance),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_cut(beat_cut),
    .beat_icrc_good(beat_icrc_good),
    .beat_bytes(beat_bytes),
    .header_valid(header_valid),
    .header(header),
    .header_offset(header_offset)
  );

  rsp_rx_decode u_rx_decode (
    .clk(pkt_clock),
    .reset(pkt_reset),
    .hold(pkt_crossing_reset),
    .partition_key(settings.partition_key),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_cut(beat_cut),
    .beat_icrc_good(beat_icrc_good),
    .beat_bytes(beat_bytes),
    .header_valid(header_valid),
    .header(header),
    .header_offset(header_offset),
    .advance(advance),
    .request_valid(ingress_request_valid),
    .request(ingress_request),
    .request_ready(ingress_request_ready),
    .count_rx_packet(count_rx_packet),
    .count_rx_icrc_drop(count_rx_icrc_drop),
    .count_rx_unsupported_drop(count_rx_unsupported_drop),
    .count_rx_payload(count_rx_payload),
    .rx_payload_bytes(rx_payload_bytes)
  );

  // request crossing, pkt to core
  rsp_async_fifo #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(REQUEST_FIFO_DEPTH)
  ) u_request_fifo (
    .write_clk(pkt_clock),
    .write_hold(pkt_write_hold),
    .write_pointer_reset(pkt_pointer_reset),
    .write_valid(ingress_request_valid),
    .write_data(ingress_request),
    .write_ready(ingress_request_ready),
    .write_space(request_space),
    .read_clk(core_clock),
    .read_hold(core_crossing_reset),
    .read_valid(core_request_valid),
    .read_data(core_request),
    .read_ready(core_request_ready),
    .test_mode(1'b0),
    .scan_enable(scan_en)
  );

  // context pipeline
  rsp_ctx_pipe u_ctx_pipe (
    .clk(core_clock),
    .reset(core_reset),
    .halt(core_halt),
    .drained(core_drained),
    .request_valid(core_request_valid),
    .request(core_request),
    .request_ready(core_request_ready),
    .operation_valid(operation_valid),
    .operation(operation),
    .operation_done(operation_done),
    .operation_result(operation_result),
    .descriptor_valid(descriptor_write_valid),
    .descriptor(descriptor_write),
    .descriptor_space(descriptor_space),
    .coalesce_threshold(coalesce_threshold),
    .mtu_log2(mtu_log2),
    .test_enable(scan_en),
    .count_request(count_request),
    .count_ack(count_ack),
    .count_nak(count_nak),
    .count_read(count_read),
    .count_atomic(count_atomic),
    .count_duplicate(count_duplicate)
  );

  // Hold the register port in reset from the halt on, so that no access is taken while the core drains.
  logic register_reset;

  assign register_reset = core_halt | core_reset;

  // registers
  rsp_regs #(
    .NUM_READ_ENGINES(NUM_READ_ENGINES)
  ) u_regs (
    .clk(core_clock),
    .reset(register_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .coalesce_threshold(coalesce_threshold),
    .mtu_log2(mtu_log2),
    .operation_valid(operation_valid),
    .operation(operation),
    .operation_done(operation_done),
    .operation_result(operation_result),
    .count_request(count_request),
    .count_ack(count_ack),
    .count_nak(count_nak),
    .count_read(count_read),
    .count_atomic(count_atomic),
    .count_duplicate(count_duplicate),
    .counter_reset(core_crossing_reset),
    .counter_request(counter_request),
    .counter_request_seen(counter_request_seen),
    .counter_select(counter_select),
    .counter_write_data(counter_write_data),
    .counter_acknowledge(counter_acknowledge),
    .counter_value(counter_value)
  );

  // descriptor crossing, core to pkt
  rsp_async_fifo #(
    .WIDTH(DESCRIPTOR_BITS),
    .DEPTH(DESCRIPTOR_FIFO_DEPTH),
    .SCAN_STORAGE(1'b0)
  ) u_descriptor_fifo (
    .write_clk(core_clock),
    .write_hold(core_write_hold),
    .write_pointer_reset(core_pointer_reset),
    .write_valid(descriptor_write_valid),
    .write_data(descriptor_write),
    .write_ready(descriptor_write_ready),
    .write_space(descriptor_space),
    .read_clk(pkt_clock),
    .read_hold(pkt_crossing_reset),
    .read_valid(egress_descriptor_valid),
    .read_data(egress_descriptor),
    .read_ready(egress_descriptor_ready),
    .test_mode(test_mode),
    .scan_enable(scan_en)
  );

  // packet domain counters
  rsp_pkt_counters u_pkt_counters (
    .clk(pkt_clock),
    .reset(pkt_reset),
    .crossing_reset(pkt_crossing_reset),
    .count_rx_packet(count_rx_packet),
    .count_rx_icrc_drop(count_rx_icrc_drop),
    .count_rx_unsupported_drop(count_rx_unsupported_drop),
    .count_rx_payload(count_rx_payload),
    .rx_payload_bytes(rx_payload_bytes),
    .count_tx_packet(count_tx_packet),
    .count_tx_beat(count_tx_beat),
    .counter_request(counter_request),
    .counter_select(counter_select),
    .counter_acknowledge(counter_acknowledge),
    .counter_request_seen(counter_request_seen),
    .counter_value(counter_value),
    .setting_value(setting_value),
    .settings_free(settings_free),
    .settings_hold(settings_hold),
    .setting_write(setting_write)
  );

  // packet domain settings
  rsp_pkt_settings u_pkt_settings (
    .clk(pkt_clock),
    .reset(pkt_pointer_reset),
    .test_enable(scan_en),
    .write(setting_write),
    .select(counter_select),
    .write_data(counter_write_data),
    .read_value(setting_value),
    .settings(settings)
  );

  // egress
  rsp_egress #(
    .NUM_READ_ENGINES(NUM_READ_ENGINES)
  ) u_egress (
    .clk(pkt_clock),
    .reset(pkt_reset),
    .test_enable(scan_en),
    .settings(settings),
    .settings_hold(settings_hold),
    .settings_free(settings_free),
    .descriptor_valid(egress_descriptor_valid),
    .descriptor(egress_descriptor),
    .descriptor_ready(egress_descriptor_ready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tready(tx_tready),
    .count_tx_packet(count_tx_packet),
    .count_tx_beat(count_tx_beat)
  );

  assign scan_out = '0;

endmodule
