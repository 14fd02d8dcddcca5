# Hartland-RSP responder partition sign-off
include = "signoff/rsp.limits.toml"
design = "$design"

# 87,600 cells and ten macros take the tools several times a small block's time
patience = 3

# the flow variant whose layout is judged (make VARIANT=...), and its design
# description
[vars]
variant = "base"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rsp/$variant/1_synth.v"
odb = "build/flow/results/asap7/rsp/$variant/6_final.odb"
gds = "build/flow/results/asap7/rsp/$variant/6_final.gds"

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

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is driven only by the last flops of the scan chains, whose order the clock tree stage sets; it is read only in shift, when those flops run on scan_clk. The scan stage and the clock tree stage keep the source registers of the crossings below that reach scan_out off the chain ends, and fail if one ends a chain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pkt_rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage", "u_reset_control.u_core_reset_pkt_sync.stage", "u_reset_control.u_pkt_reset_sync.stage", "u_reset_control.u_pkt_reset_core_sync.stage"]
reason = "both resets are outside pins, each synchronized in its own domain and in the other one"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_descriptor_fifo.write_gray", "u_descriptor_fifo.read_gray"]
reason = "Gray pointers of the request and descriptor FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.counter_request", "u_pkt_counters.counter_acknowledge", "u_pkt_counters.u_request_sync.stage"]
reason = "request and acknowledge of the four-phase register handshake, and the request as the packet domain sees it, returned so that the core starts no request before the last one has fallen there"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_crossing_reset", "u_reset_control.pkt_crossing_reset"]
reason = "each side's crossing hold, seen by the other side, whose FIFO write side waits for its end"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.pll_closed", "u_occ_pkt.pll_closed"]
reason = "an OCC's PLL gate seen closed on scan_clk before the scan gate opens"

[[crossing]]
scheme = "synchroniser"
from = ["test_capture_core", "test_capture_pkt"]
to = ["u_occ_core.u_control_sync.stage", "u_occ_pkt.u_control_sync.stage"]
reason = "static capture enables from test pins, synchronized by each OCC"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_word*", "u_descriptor_fifo.g_word*"]
to = ["u_request_fifo.read_data", "u_descriptor_fifo.read_data"]
reason = "FIFO words, read under the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_ctx_pipe.*"]
to = ["u_descriptor_fifo.read_data"]
modes = ["shift", "capture"]
reason = "test-mode bypass of the descriptor FIFO's storage array: the output register loads the C6 descriptor, which core_clk scan flops hold still in a pkt_clk capture, since the two OCCs never pulse in one pattern"

[[crossing]]
scheme = "qualified"
from = ["u_pkt_counters.counter_value", "u_regs.counter_select", "u_regs.counter_write_data"]
reason = "select, write data and read value of the register handshake, held steady while the synchronized request or acknowledge is high; a setting write loads the packet-domain settings from them only while the synchronized request is high"



# outputs and inputs left constant or unread by the interface
[[allow]]
what = "constant_output"
names = ["tx_tuser[0]", "tx_tuser[2]", "tx_tuser[4]", "tx_tuser[6]", "tx_tuser[9]", "tx_tuser[10]", "tx_tuser[11]", "tx_tuser[12]", "tx_tuser[13]", "tx_tuser[14]", "tx_tuser[15]", "tx_tuser[16]", "tx_tuser[17]", "tx_tuser[18]", "tx_tuser[19]", "tx_tuser[20]", "tx_tuser[21]", "tx_tuser[22]", "tx_tuser[23]", "tx_tuser[24]", "tx_tuser[25]", "tx_tuser[26]", "tx_tuser[27]", "tx_tuser[28]", "tx_tuser[29]", "tx_tuser[30]", "tx_tuser[31]"]
reason = "tx_tuser[31:9] are 0, and the BTH offset in bits 6:0 is always 42, whose bits 0, 2, 4 and 6 are 0"

[[allow]]
what = "unread_input"
names = ["rx_tuser[9]", "rx_tuser[10]", "rx_tuser[11]", "rx_tuser[12]", "rx_tuser[13]", "rx_tuser[14]", "rx_tuser[15]", "rx_tuser[16]", "rx_tuser[17]", "rx_tuser[18]", "rx_tuser[19]", "rx_tuser[20]", "rx_tuser[21]", "rx_tuser[22]", "rx_tuser[23]", "rx_tuser[24]", "rx_tuser[25]", "rx_tuser[26]", "rx_tuser[27]", "rx_tuser[28]", "rx_tuser[29]", "rx_tuser[30]", "rx_tuser[31]", "reg_addr[0]", "reg_addr[1]"]
reason = "rx_tuser[31:9] are ignored by the interface, and registers are 32-bit words, so address bits 1:0 are ignored"
