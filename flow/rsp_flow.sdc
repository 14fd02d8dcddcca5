# Hartland-RSP flow constraints

# The flow times the functional constraints with test_mode and scan_en free,
# so that the scan enable tree is buffered and shift paths get hold repair.
# Sign-off holds both in each mode.
source constraints/rsp_clocks.sdc
source constraints/rsp_environment.sdc
source constraints/rsp_at_speed.sdc
