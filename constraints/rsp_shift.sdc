# Hartland-RSP scan shift mode

# core_clk and pkt_clk are created too, because the OCC control flops run on
# them in every mode.
source constraints/rsp_clocks.sdc

# Shift through the OCCs
# Test mode is set for the whole pattern.
set_case_analysis 1 [get_ports test_mode]
# Both PLL gates are held closed so that scan_clk alone reaches the domains.
set_case_analysis 0 [get_pins u_occ_*/u_pll_gate/u_icg/ENA]
# scan_en is left free. Held at 1 it would reach the test enable of every
# clock gate, and OpenSTA passes no edge through a gate held at 1. Paths of
# both values are timed at scan_clk.

source constraints/rsp_environment.sdc

# Every port at 5 ns
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set reset_ports [get_ports {core_rst_n pkt_rst_n}]
set data_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tvalid rx_tlast tx_tready reg_req reg_write reg_addr[*] reg_wdata[*] test_mode test_capture_core test_capture_pkt scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Resets
# The resets are asynchronous and held inactive while chains shift. They keep
# the test pins' 5000 ps budget and are bounded at one scan_clk period.
set_input_delay {*}$scan_outside -max 5000 $reset_ports
set_input_delay {*}$scan_outside -min 0 $reset_ports
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between scan_clk and the PLL clocks
# Only the OCC control flops run on core_clk and pkt_clk in shift. Their scan
# enable synchronizers and the scan gate enables cross to and from scan_clk,
# and one scan_clk period (10000 ps) bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk pkt_clk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk pkt_clk}] -to [get_clocks scan_clk]
# scan_clk is asynchronous to both PLL clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk pkt_clk}]
set_false_path -hold -from [get_clocks {core_clk pkt_clk}] -to [get_clocks scan_clk]
