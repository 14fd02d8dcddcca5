[options]
mode prove
depth 2
timeout 120

[engines]
smtbmc z3

[script]
read_slang rsp_pkg.sv rsp_sync.sv rsp_pkt_counters.sv pkt_counter_carry.sv --top rsp_pkt_counters
prep -top rsp_pkt_counters

[files]
rsp_pkg.sv ${PACKAGE_SOURCE}
rtl/rsp_sync.sv
rsp_pkt_counters.sv ${COUNTER_SOURCE}
tests/formal/pkt_counter_carry.sv
