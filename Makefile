# Hartland-RSP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base
DESIGN_JSON ?= design.json
FLOORPLAN_SIZE ?= flow/floorplan_size.mk
PIN_ORDER ?= doc/pin_order.csv
export PIN_ORDER

BUILD := build/flow
STAMP_DIR := $(BUILD)/stamps/$(VARIANT)
RESULTS := $(BUILD)/results/asap7/rsp/$(VARIANT)
REPORTS := $(BUILD)/checks/$(VARIANT)
PLACED_ODB := $(RESULTS)/3_place.odb
export STAMP_DIR
$(shell mkdir -p $(REPORTS) $(STAMP_DIR))

# Flow settings
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON) \
	FLOORPLAN_SIZE=$(FLOORPLAN_SIZE) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD := openroad -no_splash -threads $(NUM_CORES) -exit
STAGE := STAMP_SETTINGS="$(VARIANT) $(DESIGN_JSON) $(DONT_USE)" flow/stage.sh
MODES := func shift capture

RTL_FILES = $(shell DESIGN_JSON=$(DESIGN_JSON) python3 flow/design_files.py files)
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC_FILES := flow/rsp_flow.sdc constraints/rsp_clocks.sdc constraints/rsp_environment.sdc constraints/rsp_at_speed.sdc
FLOOR_SCRIPTS := flow/pins.tcl flow/pin_order.py flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl

CI_BENCH_CHECKS ?= lock,design,bench

.PHONY: ci synth size floorplan picture global-place place place-timing ci-flow ci-check floorplan-check early \
	model bench $(addprefix place-timing-,$(MODES))

# Fast-corner copy of the macro view under its own library name
FAST_MACRO_LIB := $(BUILD)/views/fakeram_256x64_fast.lib
$(FAST_MACRO_LIB): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
	mkdir -p $(dir $@)
	sed 's/^library(fakeram_256x64)/library(fakeram_256x64_fast)/' $< > $@
	grep -q '^library(fakeram_256x64_fast)' $@

# Synthesis
synth: $(FAST_MACRO_LIB)
	$(STAGE) synth $(RESULTS)/1_synth.odb "$(DESIGN_JSON) $(RTL_FILES) flow/config.mk $(FLOW_SDC_FILES) $(FAST_MACRO_LIB)" \
		$(MAKE) --no-print-directory do-synth
	$(STAGE) synth-report $(REPORTS)/synth.txt "$(STAMP_DIR)/synth.sha flow/synth_report.tcl" \
		env SYNTH_ODB=$(RESULTS)/1_synth.odb REPORT=$(REPORTS)/synth.txt $(OPENROAD) flow/synth_report.tcl

.PHONY: do-synth
do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# Floorplan outline from the synthesized area, written into the flow settings
size: synth
	SYNTH_ODB=$(RESULTS)/1_synth.odb SIZE_FILE=$(FLOORPLAN_SIZE) $(OPENROAD) flow/floorplan_size.tcl

# Floorplan, macros, pins, taps and power grid
floorplan: synth
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb \
		"$(STAMP_DIR)/synth.sha $(FLOORPLAN_SIZE) flow/config.mk $(FLOOR_SCRIPTS)" \
		$(MAKE) --no-print-directory do-floorplan

.PHONY: do-floorplan
do-floorplan:
	python3 flow/pin_order.py --size $(FLOORPLAN_SIZE) --out $(PIN_ORDER)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc

# Placement
global-place: floorplan
	$(STAGE) global-place $(RESULTS)/3_3_place_gp.odb \
		"$(STAMP_DIR)/floorplan.sha flow/config.mk flow/global_connect.tcl" \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(STAGE) place $(PLACED_ODB) "$(STAMP_DIR)/global-place.sha flow/config.mk flow/global_connect.tcl" \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@echo "placed database: $(PLACED_ODB)"

# Placed timing at SS, one session a mode
place-timing: $(addprefix place-timing-,$(MODES))
	@cat $(addprefix $(REPORTS)/place_timing_,$(addsuffix .summary,$(MODES)))

$(addprefix place-timing-,$(MODES)): place-timing-%: place
	$(STAGE) place-timing-$* $(REPORTS)/place_timing_$*.summary \
		"$(STAMP_DIR)/place.sha $(SDC_FILES) flow/place_timing.tcl flow/read_slow.tcl" \
		env MODE=$* ODB=$(PLACED_ODB) REPORT_DIR=$(REPORTS) $(OPENROAD) flow/place_timing.tcl

# Continuous integration: the flow through global placement, then the checks
ci-flow: global-place
	$(MAKE) --no-print-directory ci-check ODB=$(RESULTS)/3_3_place_gp.odb

# The grid is checked on the floorplan, where every cell on it sits on a row
ODB ?= $(PLACED_ODB)
ci-check:
	for mode in $(MODES); do \
		MODE=$$mode ODB=$(ODB) $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(REPORTS)/ci_check_$$mode.log; \
	done
	MODE=layout CHECK_GRID=0 ODB=$(ODB) $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(REPORTS)/ci_check_layout.log
	MODE=layout CHECK_GRID=1 ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/ci_check.tcl 2>&1 \
		| tee $(REPORTS)/ci_check_grid.log

# Floorplan and scan targets on the placed design
floorplan-check: place
	CHECK_STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_floorplan.log
	CHECK_STAGE=placed ODB=$(PLACED_ODB) CONFIG=flow/config.mk \
		$(OPENROAD) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_placed.log

# Constraints and taps before routing
early: place
	signoff run signoff/rsp.toml --early $(PLACED_ODB)

# Protocol models and bench
model:
	bash model/run_models.sh

bench:
	signoff run signoff/rsp.toml --only lock,design,bench --out build/signoff-bench

# Layout picture of the placed design
PICTURE := $(BUILD)/rsp_placed_$(VARIANT).png
picture: place
	ODB=$(PLACED_ODB) BOXES=$(REPORTS)/outlines.txt $(OPENROAD) flow/layout_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd outlines=$(REPORTS)/outlines.txt -rd png=$(PICTURE)

# Test command of the README: the bench, the flow through global placement with its
# checks, then detailed placement, the early sign-off and the floorplan targets
ci:
	signoff run signoff/rsp.toml --only $(CI_BENCH_CHECKS) --out build/signoff-ci-bench -j $(NUM_CORES)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory floorplan-check
	signoff run signoff/rsp.toml --early $(PLACED_ODB) --out build/signoff-ci-early -j $(NUM_CORES)
