# Hartland-RSP responder partition sign-off
include = "signoff/rsp.limits.toml"
design = "design.json"

# 87,600 cells and ten macros take the tools several times a small block's time
patience = 3

[files]
synth = "build/flow/results/asap7/rsp/base/1_synth.v"
odb = "build/flow/results/asap7/rsp/base/6_final.odb"
gds = "build/flow/results/asap7/rsp/base/6_final.gds"

# modes, main first
[[mode]]
name = "func"
sdc = ["constraints/rsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rsp_capture.sdc"]

# SRAM model with the macro's pin names; the kit's model ORs writes into the old word
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# scan chains are stitched on the placed database
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the 16 chains are stitched from scan_in to scan_out on the placed design, replacing the RTL's tie of scan_out"

# scan shift and capture seen at the egress and register ports
[[extra_bench]]
top = "rsp_test_mode_tb"
files = ["tests/rsp_test_mode_tb.sv"]
plusargs = ["+seed=1"]
