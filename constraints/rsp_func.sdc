# Hartland-RSP functional mode

source constraints/rsp_clocks.sdc

# Test logic off
# Functional mode holds the test pins low.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The OCC select is held on the scan gate's enable, not at its flop, so that
# scan_clk reaches no register and the PLL gate stays timed. Only 0 is set,
# because OpenSTA passes no rising edge through a clock gate held at 1.
set_case_analysis 0 [get_pins u_occ_*/u_scan_gate/u_icg/ENA]

source constraints/rsp_environment.sdc
source constraints/rsp_at_speed.sdc
