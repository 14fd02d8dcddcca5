# Hartland-RSP back-end settings

PROJECT_DIR ?= $(CURDIR)
include $(PROJECT_DIR)/flow/config.mk

# Clock tree
# The OCCs are placed, their clock path swapped to SLVT and the SRAM clock pins
# held off the tree before it is built. The flow SDC is read again after it.
export RSP_FLOW_SDC = $(PROJECT_DIR)/flow/rsp_flow.sdc
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/clock_prepare.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# Leaves of up to 30 flops within 60 um save a level of the tree against the
# defaults, which the 350 ps insertion cap needs.
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 60

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_connect.tcl
