# Timing repair after the clock tree

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree stands and only then is timing repaired.
set ::clock_tree_built 1
read_sdc flow/rsp_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
