[tasks]
prove
trace

[options]
prove: mode prove
prove: depth 1
trace: mode bmc
trace: depth 7
timeout 400

[engines]
smtbmc z3

[script]
read_slang rsp_pkg.sv rsp_rx_align.sv rsp_rx_align_variant.sv rsp_rx_decode.sv rx_align_shift.sv --top rx_align_shift
prep -top rx_align_shift

[files]
rtl/rsp_pkg.sv
rsp_rx_align.sv ${ALIGN_SOURCE}
rsp_rx_align_variant.sv ${ALIGN_VARIANT}
rtl/rsp_rx_decode.sv
tests/formal/rx_align_shift.sv
