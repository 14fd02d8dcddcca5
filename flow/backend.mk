# Hartland-RSP back-end settings

PROJECT_DIR ?= $(CURDIR)
include $(PROJECT_DIR)/flow/config.mk

# Clock tree
# The OCCs are placed, their clock path swapped to SLVT and the SRAM clock pins
# held off the tree before it is built. The flow SDC is read again after it.
export RSP_FLOW_SDC = $(PROJECT_DIR)/flow/rsp_flow.sdc
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/clock_prepare.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# Leaves of up to 20 flops within 40 um. Leaves of 30 within 60 um came close
# to the clock pin slew limit on estimates and reached 200 ps once routed
# below the macro row.
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_connect.tcl
# Repair at global route to 15% under the slew and capacitance limits, because
# the routed wires of long nets came out up to 8% slower than their estimate.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 15
