# Hartland-RSP at-speed ports and crossings

# Ports count from the mean clock arrival at the registers, because the
# neighbouring blocks are clocked with the same matched insertion delay.
source /opt/signoff/sdc.tcl
set pkt_outside [at_mean_arrival pkt_clk]
set core_outside [at_mean_arrival core_clk]
set scan_outside [at_mean_arrival scan_clk]

# Ingress AXI4-Stream
set ingress_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tvalid rx_tlast}]
set_input_delay {*}$pkt_outside -max 500 $ingress_inputs
set_input_delay {*}$pkt_outside -min 0 $ingress_inputs
set_output_delay {*}$pkt_outside -max 560 [get_ports rx_tready]
set_output_delay {*}$pkt_outside -min 0 [get_ports rx_tready]

# Egress AXI4-Stream
set egress_outputs [get_ports {tx_tdata[*] tx_tkeep[*] tx_tuser[*] tx_tvalid tx_tlast}]
set_output_delay {*}$pkt_outside -max 560 $egress_outputs
set_output_delay {*}$pkt_outside -min 0 $egress_outputs
set_input_delay {*}$pkt_outside -max 500 [get_ports tx_tready]
set_input_delay {*}$pkt_outside -min 0 [get_ports tx_tready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_outside -max 500 $register_inputs
set_input_delay {*}$core_outside -min 0 $register_inputs
set_output_delay {*}$core_outside -max 500 $register_outputs
set_output_delay {*}$core_outside -min 0 $register_outputs

# Test pins
set test_inputs [get_ports {test_mode test_capture_core test_capture_pkt scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 5000 $test_inputs
set_input_delay {*}$scan_outside -min 0 $test_inputs
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous and enter only through their synchronizers, in
# their own domain and in the other one. The input delay of 0 only anchors the
# path. One period bounds it so that every synchronizer sees the edge within
# the same cycle, and hold has no meaning for an asynchronous input.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$pkt_outside 0 [get_ports pkt_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n pkt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pkt_rst_n}]

# Crossings between core_clk and pkt_clk
# Every such path is a Gray-pointer FIFO, a reset hold or handshake through the
# synchronizer wrapper, or the select and write data of the register handshake,
# which the packet domain samples only once it sees the synchronized request.
# One period (1250 ps) keeps the pointer bits and the data that they qualify
# within one destination cycle of each other, independent of the tree.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks core_clk]

# Crossings between scan_clk and the PLL clocks
# Test pins are static while the PLL clocks run, and each OCC synchronizes
# them. One scan_clk period (10000 ps) bounds each such path, including the
# pin's 5000 ps outside budget, and so also the chain ends at scan_out.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk pkt_clk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk pkt_clk}] -to [get_clocks scan_clk]
# scan_clk is asynchronous to both PLL clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk pkt_clk}]
set_false_path -hold -from [get_clocks {core_clk pkt_clk}] -to [get_clocks scan_clk]
