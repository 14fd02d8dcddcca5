# Hartland-RSP clocks

# Units are ps and fF, as in the ASAP7 Liberty files.

# PLL clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name pkt_clk -period 1250 [get_ports pkt_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk pkt_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk pkt_clk}]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
