# Hartland-RSP flow settings

PROJECT_DIR ?= $(CURDIR)
DESIGN_JSON ?= design.json
FLOORPLAN_SIZE ?= flow/floorplan_size.mk

# Design
export DESIGN_NAME     = $(shell DESIGN_JSON=$(DESIGN_JSON) python3 flow/design_files.py top)
export DESIGN_NICKNAME = rsp
export PLATFORM        = asap7
export VERILOG_FILES   = $(shell DESIGN_JSON=$(DESIGN_JSON) python3 flow/design_files.py synth_files)
export SDC_FILE        = $(PROJECT_DIR)/flow/rsp_flow.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis at the slow corner
# The slang front end reads the package functions that the built-in one
# rejects.
export SYNTH_HDL_FRONTEND     = slang
# The stock adder map and RVT-first mapping miss 800 MHz on ASAP7, so adders are
# left to ABC and LVT comes first (flops and clock buffers take the first Vt).
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIER_SEPARATOR   = /
# Registers keep their RTL names and are never merged, so that the final
# netlist can be proved against the RTL register by register.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# Analysis corners
# The macro has one typical view. OpenSTA keeps one library of a name, so the
# fast corner reads a run-time copy under another library name.
export CORNERS        = slow fast
export FAST_MACRO_LIB = $(PROJECT_DIR)/build/flow/views/fakeram_256x64_fast.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIB)

# Floorplan
-include $(FLOORPLAN_SIZE)
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/fifo_region.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACE_HALO    = 1 1

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_connect.tcl

# Clock tree
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired from the hook instead of by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
# Routing moved hold slack by under 10 ps at all but one near-critical endpoint
# of the first full run, from global route to extraction, so 12 ps on top of
# the 10 ps hold uncertainty covers it without buffering every scan link.
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 0

export SKIP_REPORT_METRICS = 1
