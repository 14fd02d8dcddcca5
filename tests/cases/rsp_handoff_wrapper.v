// Hand-off read-back wrapper
module rsp_handoff_wrapper (
  input core_clk,
  input pkt_clk,
  input scan_clk,
  input core_rst_n,
  input pkt_rst_n,
  input [511:0] rx_tdata,
  input [63:0] rx_tkeep,
  input [31:0] rx_tuser,
  input rx_tlast,
  output [511:0] tx_tdata,
  output [63:0] tx_tkeep,
  output [31:0] tx_tuser,
  output tx_tlast,
  input reg_write,
  input [31:0] reg_addr,
  input [31:0] reg_wdata,
  output [31:0] reg_rdata,
  input test_mode,
  input test_capture_core,
  input test_capture_pkt,
  input scan_en,
  input [15:1] scan_in,
  output [15:1] scan_out
);

  wire rx_tvalid;
  wire rx_tready;
  wire tx_tvalid;
  wire tx_tready;
  wire reg_req;
  wire reg_ack;
  wire scan_in_0;
  wire scan_out_0;

  // Each register takes an output of the partition and drives one of its inputs
  DFFHQNx1_ASAP7_75t_R u_rx_reg (.CLK(pkt_clk), .D(rx_tready), .QN(rx_tvalid));
  DFFHQNx1_ASAP7_75t_R u_tx_reg (.CLK(pkt_clk), .D(tx_tvalid), .QN(tx_tready));
  DFFHQNx1_ASAP7_75t_R u_register_port_reg (.CLK(core_clk), .D(reg_ack), .QN(reg_req));
  DFFHQNx1_ASAP7_75t_R u_chain_reg (.CLK(scan_clk), .D(scan_out_0), .QN(scan_in_0));

  rsp_top u_rsp (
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
    .scan_in({scan_in, scan_in_0}),
    .scan_out({scan_out, scan_out_0})
  );

endmodule
