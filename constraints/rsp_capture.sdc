# Hartland-RSP at-speed capture mode

source constraints/rsp_clocks.sdc

# Launch-off-capture
# Test mode is set for the whole pattern.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is static low while the OCCs pulse.
set_case_analysis 0 [get_ports scan_en]
# Each OCC passes its PLL clock, so the scan gate is held closed.
set_case_analysis 0 [get_pins u_occ_*/u_scan_gate/u_icg/ENA]

source constraints/rsp_environment.sdc

# Cross-domain paths keep only their functional max-delay bound in capture,
# because the two OCCs never pulse in one pattern: each needs its own capture
# enable, and neither pulses when both are set.
source constraints/rsp_at_speed.sdc
