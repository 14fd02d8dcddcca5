# Hartland-RSP responder partition limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM taken as 2.5 mW
[power]
macro_mw = { fakeram_256x64 = 2.5 }

# PLL clocks, running in every mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pkt_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# scan clock in every mode
[[timing.clock]]
name = ["scan_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ingress AXI4-Stream
[[timing.port]]
name = ["rx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

# egress AXI4-Stream
[[timing.port]]
name = ["tx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# test pins
[[timing.port]]
name = ["scan_*", "test_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput
[[goal]]
figure = "bench_requests_per_kcycle"
min = 990

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 990

# one request per core cycle when every request is answered: single-beat send-only
# messages over QPs of all four banks, each acknowledged, both clocks at 1.25 ns
[[goal]]
figure = "bench_acked_requests_per_kcycle"
min = 990

# outline at RTL freeze: 53% starting utilization, about 2.2 to 1, long edge south
# (287.928 x 133.650 um die)
[[goal]]
figure = "die_area_um2"
max = 38500
