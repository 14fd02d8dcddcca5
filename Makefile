# Hartland-RSP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 12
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
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_GDS := $(RESULTS)/6_final.gds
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
# The back end reads its own settings on top of the flow's
ORFS_BACK := $(subst flow/config.mk,flow/backend.mk,$(ORFS))
BACK_SETTINGS := flow/config.mk flow/backend.mk flow/global_connect.tcl
OPENROAD := openroad -no_splash -threads $(NUM_CORES) -exit
STAGE := STAMP_SETTINGS="$(VARIANT) $(DESIGN_JSON) $(DONT_USE)" flow/stage.sh
MODES := func shift capture

RTL_FILES = $(shell DESIGN_JSON=$(DESIGN_JSON) python3 flow/design_files.py files)
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC_FILES := flow/rsp_flow.sdc constraints/rsp_clocks.sdc constraints/rsp_environment.sdc constraints/rsp_at_speed.sdc
FLOOR_SCRIPTS := flow/pins.tcl flow/pin_order.py flow/scan_swap.tcl flow/macros.tcl flow/fifo_region.tcl flow/taps.tcl flow/pdn.tcl

CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci area-table synth floorplan picture picture-final global-place place scan place-timing ci-flow ci-check floorplan-check early \
	model bench $(addprefix place-timing-,$(MODES)) cts grt route fill eco eco-fixup final gds grt-timing $(addprefix grt-timing-,$(MODES)) final-timing $(FINAL_TIMING)

# Fast-corner copy of the macro view under its own library name
FAST_MACRO_LIB := $(BUILD)/views/fakeram_256x64_fast.lib
$(FAST_MACRO_LIB): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
	mkdir -p $(dir $@)
	sed 's/^library(fakeram_256x64)/library(fakeram_256x64_fast)/' $< > $@
	grep -q '^library(fakeram_256x64_fast)' $@

# Synthesis
synth: $(FAST_MACRO_LIB)
	$(STAGE) synth $(RESULTS)/1_synth.odb "$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl $(FLOW_SDC_FILES) $(FAST_MACRO_LIB)" \
		$(MAKE) --no-print-directory do-synth
	$(STAGE) synth-report $(REPORTS)/synth.txt "$(STAMP_DIR)/synth.sha flow/synth_report.tcl" \
		env SYNTH_ODB=$(RESULTS)/1_synth.odb REPORT=$(REPORTS)/synth.txt $(OPENROAD) flow/synth_report.tcl

.PHONY: do-synth
do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# Area by module, from a synthesis that keeps the hierarchy
# The flat synthesis leaves no module name on its gates, so the table comes from
# a run of the same RTL and settings with every module kept.
AREA_VARIANT := hierarchy
area-table:
	$(MAKE) --no-print-directory synth VARIANT=$(AREA_VARIANT) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	python3 scripts/area_table.py $(BUILD)/results/asap7/rsp/$(AREA_VARIANT)/1_2_yosys.v --out $(REPORTS)/area_table.txt
	cat $(REPORTS)/area_table.txt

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
	$(STAGE) place $(RESULTS)/3_5_place_dp.odb "$(STAMP_DIR)/global-place.sha flow/config.mk flow/global_connect.tcl" \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# Scan chains, stitched on the placed design
# The stitched database is also the flow's hand-off to the clock tree. The
# chain-end check reads the crossing list of the sign-off configuration, so
# the scan and clock tree stages take that file as an input.
CHAIN_END_CONFIG := signoff/rsp.toml
SCAN_ODB := $(RESULTS)/3_6_scan.odb
scan: place
	$(STAGE) scan $(SCAN_ODB) "$(STAMP_DIR)/place.sha flow/scan_chains.tcl flow/chain_ends.tcl $(CHAIN_END_CONFIG)" \
		env PLACED_IN=$(RESULTS)/3_5_place_dp.odb PLACED_OUT=$(SCAN_ODB) \
		CHAIN_TABLE=$(REPORTS)/scan_chains.csv CHAIN_SUMMARY=$(REPORTS)/scan_chains.txt \
		$(OPENROAD) flow/scan_chains.tcl
	cp $(SCAN_ODB) $(PLACED_ODB)
	@echo "placed database with scan chains: $(PLACED_ODB)"

# Clock tree, with timing repair in its hook
# The hook reorders the chains by leaf buffer and writes their table again.
cts: scan
	$(STAGE) cts $(RESULTS)/4_cts.odb \
		"$(STAMP_DIR)/scan.sha $(BACK_SETTINGS) flow/clock_prepare.tcl flow/post_cts.tcl flow/word_gates.tcl flow/chain_ends.tcl $(CHAIN_END_CONFIG) $(FLOW_SDC_FILES)" \
		$(ORFS_BACK) CHAIN_TABLE=$(CURDIR)/$(REPORTS)/scan_chains.csv CHAIN_SUMMARY=$(CURDIR)/$(REPORTS)/scan_chains.txt \
		do-4_1_cts do-4_cts

# Global routing with repair; read the congestion and worst paths here
grt: cts
	$(STAGE) grt $(RESULTS)/5_1_grt.odb "$(STAMP_DIR)/cts.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-5_1_grt

# Detailed routing on M2 to M7 with antenna repair
route: grt
	$(STAGE) route $(RESULTS)/5_2_route.odb "$(STAMP_DIR)/grt.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-5_2_route

# Filler cells
FILLED_ODB := $(RESULTS)/5_3_fillcell.odb
fill: route
	$(STAGE) fill $(FILLED_ODB) "$(STAMP_DIR)/route.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-5_3_fillcell

# Post-route ECO on the extracted layout
# It writes the flow's routed database, 5_route.odb, in place of the copy that
# ORFS would make, so the final report and the GDS start from the repaired
# layout. Its report is eco.txt in the checks folder.
ECO_SPEF := $(RESULTS)/5_3_fillcell.spef
ECO_FILES := flow/eco.tcl flow/extract.tcl flow/clock_leaves.tcl scripts/read_corner.tcl $(FLOW_SDC_FILES) $(FAST_MACRO_LIB)
eco: fill $(FAST_MACRO_LIB)
	$(STAGE) eco $(RESULTS)/5_route.odb "$(STAMP_DIR)/fill.sha $(ECO_FILES)" \
		$(MAKE) --no-print-directory do-eco

.PHONY: do-eco
do-eco:
	rm -f $(RESULTS)/5_route.odb $(ECO_ODB)
	env FLOW_HOME=$(FLOW_HOME) ODB=$(FILLED_ODB) SPEF=$(ECO_SPEF) \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(REPORTS)/eco_extract.log
	env ODB=$(FILLED_ODB) SPEF=$(ECO_SPEF) REPORT=$(REPORTS)/eco_clock_leaves.txt \
		$(OPENROAD) flow/clock_leaves.tcl 2>&1 | tee $(REPORTS)/eco_clock_leaves.log
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) DONT_USE_CELLS='$(DONT_USE)' \
		ECO_IN=$(FILLED_ODB) ECO_OUT=$(RESULTS)/5_route.odb SPEF=$(ECO_SPEF) REPORT_DIR=$(REPORTS) \
		CLOCK_LEAVES=$(REPORTS)/eco_clock_leaves.txt ECO_LOG=$(REPORTS)/eco.log $(OPENROAD) flow/eco.tcl 2>&1 | tee $(REPORTS)/eco.log
	$(ORFS_BACK) do-5_route.sdc

# Post-route fix-up on the ECO's extracted layout
# The ECO's output is kept as 5_3_eco.odb (copied on the first fix-up after an
# ECO), and the fix-up reads that copy and writes 5_route.odb again, so a rerun
# of the fix-up alone starts from the ECO's layout. Its report is eco_fixup.txt
# in the checks folder.
ECO_ODB := $(RESULTS)/5_3_eco.odb
ECO_FIXUP_SPEF := $(RESULTS)/5_3_eco.spef
ECO_FIXUP_FILES := flow/eco_fixup.tcl flow/eco.tcl flow/extract.tcl scripts/read_corner.tcl $(FLOW_SDC_FILES) $(FAST_MACRO_LIB)
eco-fixup: eco
	$(STAGE) eco-fixup $(RESULTS)/5_4_fixup.odb "$(STAMP_DIR)/eco.sha $(ECO_FIXUP_FILES)" \
		$(MAKE) --no-print-directory do-eco-fixup

.PHONY: do-eco-fixup
do-eco-fixup:
	test -f $(ECO_ODB) || cp $(RESULTS)/5_route.odb $(ECO_ODB)
	rm -f $(RESULTS)/5_4_fixup.odb
	env FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_ODB) SPEF=$(ECO_FIXUP_SPEF) \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(REPORTS)/eco_fixup_extract.log
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) DONT_USE_CELLS='$(DONT_USE)' \
		ECO_IN=$(ECO_ODB) ECO_OUT=$(RESULTS)/5_route.odb SPEF=$(ECO_FIXUP_SPEF) REPORT_DIR=$(REPORTS) \
		ECO_LOG=$(REPORTS)/eco_fixup.log $(OPENROAD) flow/eco_fixup.tcl 2>&1 | tee $(REPORTS)/eco_fixup.log
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_fixup.odb

# Final report and database
final: eco-fixup
	$(STAGE) final $(FINAL_ODB) "$(STAMP_DIR)/eco-fixup.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS
gds: final
	$(STAGE) gds $(FINAL_GDS) "$(STAMP_DIR)/final.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-gds

# Release 1.2: COUNTER_CLEAR as an ECO on the release 1.1 layout
# The frozen RTL, scripts and constraints build the base layout above. The
# patches in eco/ are applied to a copy of the RTL and the bench in build/eco,
# whose synthesis is the reference of the ECO's equivalence check. The ECO
# edits the base's final database (eco/counter_clear.tcl), the release's
# fix-up repairs what its route leaves, threshold swaps raise the shift mode's
# hold at FF (eco/shift_hold.tcl), and the flow's final report and GDS run on
# the result as the variant counter_clear.
ECO_VARIANT := counter_clear
ECO_SOURCE := build/eco
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json
ECO_RESULTS := $(BUILD)/results/asap7/rsp/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/checks/$(ECO_VARIANT)
ECO_ORFS := $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS_BACK))
ECO_STAGE := STAMP_DIR=$(BUILD)/stamps/$(ECO_VARIANT) STAMP_SETTINGS="$(ECO_VARIANT) $(DONT_USE)" flow/stage.sh
ECO_BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
ECO_CLEAR_FILES := eco/counter_clear.tcl flow/eco.tcl scripts/read_corner.tcl $(FLOW_SDC_FILES) $(FAST_MACRO_LIB)

.PHONY: eco-source eco-synth eco-reference eco-clear do-eco-clear eco-clear-fixup do-eco-clear-fixup eco-shift-hold \
	do-eco-shift-hold eco-final eco-gds \
	signoff-eco eco-own-checks eco-bench

# Patched RTL and bench
eco-source:
	$(ECO_STAGE) eco-source $(ECO_DESIGN_JSON) "eco/source.sh eco/rtl.patch eco/tb.patch $(DESIGN_JSON) $(RTL_FILES) $(ECO_BENCH_FILES)" \
		eco/source.sh $(ECO_SOURCE)

# Synthesis of the patched RTL, and the reference of the ECO's equivalence
# check: the base synthesis with the D logic of the two changed modules'
# registers taken from it (eco/reference.py says why)
ECO_RTL_VARIANT := counter_clear_rtl
ECO_REFERENCE_PREFIXES := u_regs/ u_pkt_counters/
eco-synth: eco-source
	$(MAKE) --no-print-directory synth VARIANT=$(ECO_RTL_VARIANT) DESIGN_JSON=$(ECO_DESIGN_JSON)

eco-reference: synth eco-synth
	mkdir -p $(ECO_RESULTS)
	$(ECO_STAGE) eco-reference $(ECO_RESULTS)/1_synth.v \
		"$(STAMP_DIR)/synth.sha $(BUILD)/stamps/$(ECO_RTL_VARIANT)/synth.sha eco/reference.py" \
		sh -c 'python3 eco/reference.py $(RESULTS)/1_synth.v $(BUILD)/results/asap7/rsp/$(ECO_RTL_VARIANT)/1_synth.v \
			$(ECO_REFERENCE_PREFIXES) > $(ECO_RESULTS)/1_synth.v.tmp && mv $(ECO_RESULTS)/1_synth.v.tmp $(ECO_RESULTS)/1_synth.v'

# The functional ECO on the base's final database
eco-clear: gds
	$(ECO_STAGE) eco-clear $(ECO_RESULTS)/5_3_clear.odb "$(STAMP_DIR)/gds.sha $(ECO_CLEAR_FILES)" \
		$(MAKE) --no-print-directory do-eco-clear

do-eco-clear:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/5_3_clear.odb
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) DONT_USE_CELLS='$(DONT_USE)' \
		ECO_IN=$(FINAL_ODB) SPEF=$(FINAL_SPEF) ECO_OUT=$(ECO_RESULTS)/5_3_clear.odb ECO_SPEF=$(ECO_RESULTS)/5_3_clear.spef \
		REPORT_DIR=$(ECO_REPORTS) ECO_LOG=$(ECO_REPORTS)/counter_clear.log \
		$(OPENROAD) eco/counter_clear.tcl 2>&1 | tee $(ECO_REPORTS)/counter_clear.log
	cp $(REPORTS)/scan_chains.csv $(REPORTS)/scan_chains.txt $(ECO_REPORTS)/

# The release's post-route fix-up on the ECO's extracted layout
eco-clear-fixup: eco-clear
	$(ECO_STAGE) eco-clear-fixup $(ECO_RESULTS)/5_4_fixup.odb "$(BUILD)/stamps/$(ECO_VARIANT)/eco-clear.sha $(ECO_FIXUP_FILES)" \
		$(MAKE) --no-print-directory do-eco-clear-fixup

do-eco-clear-fixup:
	rm -f $(ECO_RESULTS)/5_4_fixup.odb
	env FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_RESULTS)/5_3_clear.odb SPEF=$(ECO_RESULTS)/5_3_clear.spef \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_REPORTS)/eco_fixup_extract.log
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) DONT_USE_CELLS='$(DONT_USE)' \
		ECO_IN=$(ECO_RESULTS)/5_3_clear.odb ECO_OUT=$(ECO_RESULTS)/5_4_fixup.odb SPEF=$(ECO_RESULTS)/5_3_clear.spef \
		REPORT_DIR=$(ECO_REPORTS) ECO_LOG=$(ECO_REPORTS)/eco_fixup.log \
		$(OPENROAD) flow/eco_fixup.tcl 2>&1 | tee $(ECO_REPORTS)/eco_fixup.log
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Hold of the shift mode at FF, by threshold swaps on the fixed-up layout
# (eco/shift_hold.tcl says why): no cell moves or is added, no net is rerouted
ECO_SHIFT_HOLD_FILES := eco/shift_hold.tcl flow/extract.tcl scripts/read_corner.tcl $(SDC_FILES) $(FAST_MACRO_LIB)
eco-shift-hold: eco-clear-fixup
	$(ECO_STAGE) eco-shift-hold $(ECO_RESULTS)/5_route.odb "$(BUILD)/stamps/$(ECO_VARIANT)/eco-clear-fixup.sha $(ECO_SHIFT_HOLD_FILES)" \
		$(MAKE) --no-print-directory do-eco-shift-hold

do-eco-shift-hold:
	rm -f $(ECO_RESULTS)/5_route.odb
	env FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_RESULTS)/5_4_fixup.odb SPEF=$(ECO_RESULTS)/5_4_fixup.spef \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_REPORTS)/shift_hold_extract.log
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) \
		ECO_IN=$(ECO_RESULTS)/5_4_fixup.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb SPEF=$(ECO_RESULTS)/5_4_fixup.spef \
		REPORT_DIR=$(ECO_REPORTS) $(OPENROAD) eco/shift_hold.tcl 2>&1 | tee $(ECO_REPORTS)/shift_hold.log

# Final report and GDS of the ECO layout
eco-final: eco-shift-hold
	$(ECO_STAGE) eco-final $(ECO_RESULTS)/6_final.odb "$(BUILD)/stamps/$(ECO_VARIANT)/eco-shift-hold.sha $(BACK_SETTINGS)" \
		$(MAKE) --no-print-directory do-eco-final

eco-gds: eco-final
	$(ECO_STAGE) eco-gds $(ECO_RESULTS)/6_final.gds "$(BUILD)/stamps/$(ECO_VARIANT)/eco-final.sha $(BACK_SETTINGS)" \
		$(MAKE) --no-print-directory do-eco-gds

.PHONY: do-eco-final do-eco-gds
do-eco-final:
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

do-eco-gds:
	$(ECO_ORFS) do-gds

# Layout picture of the ECO layout, with the cells that the ECO and its
# fix-up added drawn as black squares of 4 um
ECO_PICTURE := $(BUILD)/rsp_final_$(ECO_VARIANT).png
.PHONY: eco-picture
eco-picture:
	test -f $(ECO_RESULTS)/6_final.odb
	ODB=$(ECO_RESULTS)/6_final.odb BOXES=$(ECO_REPORTS)/outlines_final.txt $(OPENROAD) flow/layout_boxes.tcl
	python3 eco/mark_cells.py $(ECO_REPORTS)/outlines_final.txt $(ECO_REPORTS)/counter_clear.txt $(ECO_REPORTS)/eco_fixup.txt \
		> $(ECO_REPORTS)/outlines_marked.txt
	klayout -zz -r flow/layout_picture.py -rd outlines=$(ECO_REPORTS)/outlines_marked.txt -rd png=$(ECO_PICTURE)

# The patched bench alone under signoff
eco-bench: eco-source
	signoff run signoff/rsp_eco.toml $(ECO_SIGNOFF_VARS) --only design,bench --out build/signoff-eco-bench -j $(NUM_CORES)

# Placed timing at SS, one session a mode
place-timing: $(addprefix place-timing-,$(MODES))
	@cat $(addprefix $(REPORTS)/place_timing_,$(addsuffix .summary,$(MODES)))

$(addprefix place-timing-,$(MODES)): place-timing-%: scan
	$(STAGE) place-timing-$* $(REPORTS)/place_timing_$*.summary \
		"$(STAMP_DIR)/scan.sha $(SDC_FILES) flow/place_timing.tcl scripts/read_corner.tcl" \
		env MODE=$* ODB=$(PLACED_ODB) REPORT_DIR=$(REPORTS) $(OPENROAD) flow/place_timing.tcl

# Timing at global route at SS, one session a mode
$(addprefix grt-timing-,$(MODES)): grt-timing-%: grt
	$(STAGE) grt-timing-$* $(REPORTS)/grt_timing_$*.summary \
		"$(STAMP_DIR)/grt.sha $(SDC_FILES) flow/place_timing.tcl scripts/read_corner.tcl" \
		env STAGE=grt MODE=$* ODB=$(RESULTS)/5_1_grt.odb REPORT_DIR=$(REPORTS) $(OPENROAD) flow/place_timing.tcl

grt-timing: $(addprefix grt-timing-,$(MODES))
	@cat $(addprefix $(REPORTS)/grt_timing_,$(addsuffix .summary,$(MODES)))

# Timing of the final layout with its extracted parasitics, each mode and corner
FINAL_TIMING := $(foreach mode,$(MODES),$(addprefix final-timing-$(mode)-,ss ff))
$(FINAL_TIMING): final-timing-%: final
	env STAGE=final MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) ODB=$(FINAL_ODB) \
		SPEF=$(RESULTS)/6_final.spef REPORT_DIR=$(REPORTS) openroad -no_splash -threads 1 -exit flow/place_timing.tcl \
		> $(REPORTS)/final_timing_$(subst -,_,$*).log 2>&1 || { tail -3 $(REPORTS)/final_timing_$(subst -,_,$*).log; exit 1; }

final-timing: $(FINAL_TIMING)
	@cat $(REPORTS)/final_timing_*.summary

# Continuous integration: the flow through global placement, then the checks
ci-flow: global-place
	$(MAKE) --no-print-directory -j 5 ci-check ODB=$(RESULTS)/3_3_place_gp.odb

# The grid is checked on the floorplan, where every cell on it sits on a row
ODB ?= $(PLACED_ODB)
CI_CHECKS := $(addprefix ci-check-,$(MODES) layout grid)
.PHONY: $(CI_CHECKS)
ci-check: $(CI_CHECKS)

$(CI_CHECKS): ci-check-%:
	MODE=$(if $(filter grid,$*),layout,$*) CHECK_GRID=$(if $(filter grid,$*),1,0) \
		ODB=$(if $(filter grid,$*),$(RESULTS)/2_floorplan.odb,$(ODB)) \
		$(OPENROAD_ONE) flow/ci_check.tcl > $(REPORTS)/ci_check_$*.log 2>&1 \
		|| { cat $(REPORTS)/ci_check_$*.log; echo "ci-check-$*: FAIL"; exit 1; }
	cat $(REPORTS)/ci_check_$*.log

# Floorplan and scan targets on the placed design
floorplan-check: scan
	CHECK_STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_floorplan.log
	CHECK_STAGE=placed ODB=$(PLACED_ODB) CONFIG=flow/config.mk \
		$(OPENROAD) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_placed.log

# Constraints and taps before routing
early: scan
	signoff run signoff/rsp.toml --early $(PLACED_ODB)

# Protocol models and bench
model:
	bash model/run_models.sh

bench:
	signoff run signoff/rsp.toml --only lock,design,bench --out build/signoff-bench

# Layout picture of the placed design
PICTURE := $(BUILD)/rsp_placed_$(VARIANT).png
picture: scan
	ODB=$(PLACED_ODB) BOXES=$(REPORTS)/outlines.txt $(OPENROAD) flow/layout_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd outlines=$(REPORTS)/outlines.txt -rd png=$(PICTURE)

# Layout picture of the final design
FINAL_PICTURE := $(BUILD)/rsp_final_$(VARIANT).png
# It reads the final database as it stands and rebuilds nothing.
picture-final:
	test -f $(FINAL_ODB)
	ODB=$(FINAL_ODB) BOXES=$(REPORTS)/outlines_final.txt $(OPENROAD) flow/layout_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd outlines=$(REPORTS)/outlines_final.txt -rd png=$(FINAL_PICTURE)

# Test command of the README: the bench, the flow through global placement with its
# checks, then detailed placement, the early sign-off and the floorplan targets
# The bench half and the layout half share nothing, so they run side by side.
# The halves are shell jobs rather than make -j, because the flow's own stage
# lists must run one after another.
ci:
	{ $(MAKE) --no-print-directory ci-bench 2>&1 | sed -u 's/^/[bench] /'; } & bench=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-layout || status=1; \
	wait $$bench || status=1; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; else echo "ci: passed"; fi; \
	exit $$status

.PHONY: ci-bench ci-layout
ci-bench:
	signoff run signoff/rsp.toml --only $(CI_BENCH_CHECKS) --out build/signoff-ci-bench -j $(NUM_CORES)
	$(MAKE) --no-print-directory fifo-bypass
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-formal-counter-carry

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory floorplan-check
	signoff run signoff/rsp.toml --early $(PLACED_ODB) --out build/signoff-ci-early -j $(NUM_CORES)

# DFT and reset checks
# CHECK_NETLIST is synth, final, a netlist or a database, and by default the final
# netlist unless it is older than the synthesized one. The scan flush takes the
# final netlist, or the furthest stitched stage before it, unless SCAN_NETLIST
# names another.
CHECK_NETLIST ?= auto
SCAN_NETLIST ?= final

.PHONY: reset-xcheck occ-pulses scan-flush fifo-bypass

reset-xcheck:
	tests/reset_xcheck.sh $(CHECK_NETLIST)

occ-pulses:
	tests/occ_pulses_top.sh $(CHECK_NETLIST)

scan-flush:
	tests/scan_flush.sh $(SCAN_NETLIST)

# Test-mode bypass and shift gate of the descriptor FIFO's storage array
fifo-bypass:
	tests/fifo_bypass.sh

# Proofs for the two mutants that the bench cannot catch: the packet
# counters' carry from a free start state, seen to fail with bit 23 of the
# packet count stuck at 0, and the equivalence of the ingress shift term's
# mutant at the decoder's outputs, seen to fail on a mutant that is not
.PHONY: formal formal-counter-carry formal-rx-align-shift eco-formal-counter-carry
formal: formal-counter-carry formal-rx-align-shift

formal-counter-carry:
	tests/formal_counter_carry.sh rtl/rsp_pkt_counters.sv build/formal/counter_carry

formal-rx-align-shift:
	tests/formal_rx_align_shift.sh rtl/rsp_rx_align.sv build/formal/rx_align_shift

eco-formal-counter-carry: eco-source
	tests/formal_counter_carry.sh $(ECO_SOURCE)/rtl/rsp_pkt_counters.sv build/formal/counter_carry_eco

# Sign-off
# The command judges the final layout, and the project's own checks cover the
# targets that it does not measure. Every check runs, and any failure fails.
FINAL_SPEF := $(RESULTS)/6_final.spef
CORNER_NAMES := ss tt ff
CLOCK_TREE_CHECKS := $(foreach mode,$(MODES),$(addprefix clock-tree-$(mode)-,$(CORNER_NAMES)))
OPENROAD_ONE := openroad -no_splash -threads 1 -exit

.PHONY: signoff own-checks floorplan-start floorplan-final clock-tree cell-count slvt-share occ-pulses-rtl $(CLOCK_TREE_CHECKS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
# The base layout is judged first, then the ECO layout of release 1.2 under its
# own configuration, each with the project's own checks.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_VARS := -D variant=$(ECO_VARIANT) -D design=$(ECO_DESIGN_JSON)
signoff: gds
	status=0; \
	signoff run signoff/rsp.toml -D variant=$(VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# Sign-off and own checks of the ECO layout
signoff-eco: eco-gds eco-reference
	status=0; \
	signoff run signoff/rsp_eco.toml $(ECO_SIGNOFF_VARS) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

# The base's starting utilization and the RTL-level OCC and FIFO tests stand
# for the ECO, which changes neither the floorplan nor those modules.
eco-own-checks:
	$(MAKE) --no-print-directory -k VARIANT=$(ECO_VARIANT) CHECK_NETLIST=final \
		cell-count floorplan-final clock-tree slvt-share occ-pulses scan-flush reset-xcheck eco-formal-counter-carry

own-checks: cell-count floorplan-start floorplan-final clock-tree slvt-share occ-pulses-rtl occ-pulses scan-flush reset-xcheck fifo-bypass formal

# Cell count against the planned size (reported only), and the SLVT share
cell-count:
	CHECK=cells ODB=$(FINAL_ODB) REPORT=$(REPORTS)/cell_count.txt $(OPENROAD_ONE) scripts/cell_mix.tcl

slvt-share:
	CHECK=slvt ODB=$(FINAL_ODB) REPORT=$(REPORTS)/slvt_share.txt $(OPENROAD_ONE) scripts/cell_mix.tcl

# Starting utilization, outline, pins and macros of the floorplan
floorplan-start:
	CHECK_STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD_ONE) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_floorplan.log

# Utilization, aspect, pins, macros, keep-outs, chains and layers of the final layout
floorplan-final:
	CHECK_STAGE=final ODB=$(FINAL_ODB) CONFIG=flow/config.mk \
		$(OPENROAD_ONE) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_final.log

# Skew and insertion delay of both fast clocks' domains, each mode and corner
clock-tree: $(CLOCK_TREE_CHECKS)
	cat $(foreach check,$(CLOCK_TREE_CHECKS),$(REPORTS)/$(subst -,_,$(check)).txt)

$(CLOCK_TREE_CHECKS): clock-tree-%:
	rm -f $(REPORTS)/clock_tree_$(subst -,_,$*).txt
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) \
		REPORT=$(REPORTS)/clock_tree_$(subst -,_,$*).txt \
		$(OPENROAD_ONE) scripts/clock_tree.tcl > $(REPORTS)/clock_tree_$(subst -,_,$*).log 2>&1 \
		|| { tail -3 $(REPORTS)/clock_tree_$(subst -,_,$*).log; exit 1; }
	cat $(REPORTS)/clock_tree_$(subst -,_,$*).txt

# OCC pulse count of the controller alone
occ-pulses-rtl:
	tests/occ_pulses.sh

# Hand-off views of a routed database
# Each mode's Liberty view and constraints at each corner are written in an
# OpenROAD session of their own. ASAP7's extraction rules hold one RC corner,
# so the flow's SPEF of the final database serves every corner.
HANDOFF ?= build/handoff
HANDOFF_SOURCE ?= $(ECO_RESULTS)
HANDOFF_LOGS ?= $(HANDOFF)-logs
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff do-handoff handoff-readback

handoff: eco-gds
	$(MAKE) --no-print-directory do-handoff

do-handoff:
	for file in 6_final.odb 6_final.gds 6_final.spef; do \
		test -f $(HANDOFF_SOURCE)/$$file || { echo "do-handoff: $(HANDOFF_SOURCE)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/rsp.gds $(HANDOFF)/rsp.lef $(HANDOFF)/rsp.v $(HANDOFF)/rsp_*.lib $(HANDOFF)/rsp_*.spef \
		$(HANDOFF)/rsp_*.sdc $(HANDOFF)/rsp_*.sdc.raw $(HANDOFF)/pin_order.csv
	env HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/layout.log
	for corner in $(HANDOFF_CORNERS); do \
		for mode in $(MODES); do \
			log=$(HANDOFF_LOGS)/timing_$${mode}_$$corner.log; \
			env FLOW_HOME=$(FLOW_HOME) HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_CORNER=$$corner \
				HANDOFF_MODE=$$mode $(OPENROAD) flow/handoff_timing.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
			grep "^handoff:" $$log; \
		done; \
		cp $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF)/rsp_$$corner.spef; \
	done
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF)/rsp.gds
	python3 flow/pin_order.py --size $(FLOORPLAN_SIZE) --out $(HANDOFF)/pin_order.csv
	cmp doc/pin_order.csv $(HANDOFF)/pin_order.csv
	ls -l $(HANDOFF)

# Timing and layout views read back by a new user, outside the build
handoff-readback:
	NUM_CORES=$(NUM_CORES) tests/handoff_readback.sh $(HANDOFF)

# Port slack of the hand-off constraints against the project's, each mode and corner
# It needs a routed database, so CI leaves it out.
HANDOFF_CHECK_LOGS ?= $(REPORTS)/handoff_constraints
HANDOFF_CONSTRAINT_CHECKS := $(foreach mode,$(MODES),$(addprefix handoff-constraints-$(mode)-,$(HANDOFF_CORNERS)))
.PHONY: handoff-constraints $(HANDOFF_CONSTRAINT_CHECKS)

handoff-constraints: $(HANDOFF_CONSTRAINT_CHECKS)
	cat $(foreach check,$(HANDOFF_CONSTRAINT_CHECKS),$(HANDOFF_CHECK_LOGS)/$(subst -,_,$(check)).txt)

$(HANDOFF_CONSTRAINT_CHECKS): handoff-constraints-%:
	ODB=$(HANDOFF_SOURCE)/6_final.odb SPEF=$(HANDOFF_SOURCE)/6_final.spef HANDOFF=$(HANDOFF) NUM_CORES=$(NUM_CORES) \
		tests/handoff_constraints.sh $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*)) $(HANDOFF_CHECK_LOGS)
