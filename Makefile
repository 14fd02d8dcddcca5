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
REPORTS_FLOW := $(BUILD)/reports/asap7/rsp/$(VARIANT)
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

.PHONY: ci area-table synth floorplan picture picture-final global-place place scan spares place-timing ci-flow ci-check floorplan-check early \
	model bench $(addprefix place-timing-,$(MODES)) cts grt route fill eco eco-fixup shift-hold final gds grt-timing $(addprefix grt-timing-,$(MODES)) final-timing $(FINAL_TIMING)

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
# The chain-end check reads the crossing list of the sign-off configuration, so
# the scan and clock tree stages take that file as an input.
CHAIN_END_CONFIG := signoff/rsp.toml
SCAN_ODB := $(RESULTS)/3_6_scan.odb
scan: place
	$(STAGE) scan $(SCAN_ODB) "$(STAMP_DIR)/place.sha flow/scan_chains.tcl flow/chain_ends.tcl $(CHAIN_END_CONFIG)" \
		env PLACED_IN=$(RESULTS)/3_5_place_dp.odb PLACED_OUT=$(SCAN_ODB) \
		CHAIN_TABLE=$(REPORTS)/scan_chains.csv CHAIN_SUMMARY=$(REPORTS)/scan_chains.txt \
		$(OPENROAD) flow/scan_chains.tcl

# Spare cells
# They are added after stitching, so that no spare flop joins a chain. The
# result is the flow's placed database and its hand-off to the clock tree.
SPARES_ODB := $(RESULTS)/3_7_spares.odb
spares: scan
	$(STAGE) spares $(SPARES_ODB) "$(STAMP_DIR)/scan.sha flow/spares.tcl flow/spare_plan.tcl" \
		env ODB_IN=$(SCAN_ODB) ODB_OUT=$(SPARES_ODB) REPORT=$(REPORTS)/spares.txt $(OPENROAD) flow/spares.tcl
	cp $(SPARES_ODB) $(PLACED_ODB)
	@echo "placed database with scan chains and spare cells: $(PLACED_ODB)"

# Clock tree, with timing repair in its hook
# The hook reorders the chains by leaf buffer and writes their table again.
cts: spares
	$(STAGE) cts $(RESULTS)/4_cts.odb \
		"$(STAMP_DIR)/spares.sha $(BACK_SETTINGS) flow/clock_prepare.tcl flow/post_cts.tcl flow/word_gates.tcl flow/chain_ends.tcl $(CHAIN_END_CONFIG) $(FLOW_SDC_FILES)" \
		$(ORFS_BACK) CHAIN_TABLE=$(CURDIR)/$(REPORTS)/scan_chains.csv CHAIN_SUMMARY=$(CURDIR)/$(REPORTS)/scan_chains.txt \
		do-4_1_cts do-4_cts

# Global routing with repair; read the congestion and worst paths here
grt: cts
	$(STAGE) grt $(RESULTS)/5_1_grt.odb "$(STAMP_DIR)/cts.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-5_1_grt

# Detailed routing on M2 to M7 with antenna repair
# The stage fails while the router leaves any violation.
ROUTE_FILES := flow/route_check.tcl flow/eco_procs.tcl
route: grt
	$(STAGE) route $(RESULTS)/5_2_route.odb "$(STAMP_DIR)/grt.sha $(BACK_SETTINGS) $(ROUTE_FILES)" \
		$(MAKE) --no-print-directory do-route

.PHONY: do-route
do-route:
	$(ORFS_BACK) do-5_2_route
	env DRC_REPORT=$(REPORTS_FLOW)/5_route_drc.rpt REPORT=$(REPORTS)/route_check.txt $(OPENROAD) flow/route_check.tcl

# Filler cells
FILLED_ODB := $(RESULTS)/5_3_fillcell.odb
fill: route
	$(STAGE) fill $(FILLED_ODB) "$(STAMP_DIR)/route.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-5_3_fillcell

# Post-route ECO on the extracted layout
# The ECO writes 5_route.odb in place of the copy that ORFS would make, and its
# report is eco.txt in the checks folder. The fix-up and the shift-hold stage
# follow, and the last of them writes 5_route.odb again for the final report
# and the GDS.
ECO_SPEF := $(RESULTS)/5_3_fillcell.spef
ECO_FILES := flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl flow/clock_leaves.tcl scripts/read_corner.tcl \
	$(FLOW_SDC_FILES) $(FAST_MACRO_LIB)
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
# The shift-hold stage writes 5_route.odb again, so the ECO's output is kept
# as 5_3_eco.odb (copied on the first fix-up after an ECO), and a rerun of the
# fix-up alone starts from the ECO's layout. The fix-up writes 5_4_fixup.odb,
# and its report is eco_fixup.txt in the checks folder.
ECO_ODB := $(RESULTS)/5_3_eco.odb
ECO_FIXUP_SPEF := $(RESULTS)/5_3_eco.spef
FIXUP_ODB := $(RESULTS)/5_4_fixup.odb
ECO_FIXUP_FILES := flow/eco_fixup.tcl flow/eco_procs.tcl flow/extract.tcl scripts/read_corner.tcl $(FLOW_SDC_FILES) $(FAST_MACRO_LIB)
eco-fixup: eco
	$(STAGE) eco-fixup $(FIXUP_ODB) "$(STAMP_DIR)/eco.sha $(ECO_FIXUP_FILES)" \
		$(MAKE) --no-print-directory do-eco-fixup

.PHONY: do-eco-fixup
do-eco-fixup:
	test -f $(ECO_ODB) || cp $(RESULTS)/5_route.odb $(ECO_ODB)
	rm -f $(FIXUP_ODB)
	env FLOW_HOME=$(FLOW_HOME) ODB=$(ECO_ODB) SPEF=$(ECO_FIXUP_SPEF) \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(REPORTS)/eco_fixup_extract.log
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) DONT_USE_CELLS='$(DONT_USE)' \
		ECO_IN=$(ECO_ODB) ECO_OUT=$(FIXUP_ODB) SPEF=$(ECO_FIXUP_SPEF) REPORT_DIR=$(REPORTS) \
		ECO_LOG=$(REPORTS)/eco_fixup.log $(OPENROAD) flow/eco_fixup.tcl 2>&1 | tee $(REPORTS)/eco_fixup.log

# Hold of the shift mode at FF, by threshold swaps on the fixed-up layout
# No cell moves or is added, and no net is rerouted. The result is written to
# a file of its own and then moved over 5_route.odb, so that a failed run
# leaves the eco stage's output in place and does not make that stage run again.
SHIFT_HOLD_SPEF := $(RESULTS)/5_4_fixup.spef
SHIFT_HOLD_ODB := $(RESULTS)/5_5_shift_hold.odb
SHIFT_HOLD_FILES := flow/shift_hold.tcl flow/extract.tcl scripts/read_corner.tcl $(SDC_FILES) $(FAST_MACRO_LIB)
shift-hold: eco-fixup
	$(STAGE) shift-hold $(RESULTS)/5_route.odb "$(STAMP_DIR)/eco-fixup.sha $(SHIFT_HOLD_FILES)" \
		$(MAKE) --no-print-directory do-shift-hold

.PHONY: do-shift-hold
do-shift-hold:
	rm -f $(SHIFT_HOLD_ODB)
	env FLOW_HOME=$(FLOW_HOME) ODB=$(FIXUP_ODB) SPEF=$(SHIFT_HOLD_SPEF) \
		$(OPENROAD) flow/extract.tcl 2>&1 | tee $(REPORTS)/shift_hold_extract.log
	env FLOW_HOME=$(FLOW_HOME) FAST_MACRO_LIB=$(FAST_MACRO_LIB) \
		ECO_IN=$(FIXUP_ODB) ECO_OUT=$(SHIFT_HOLD_ODB) SPEF=$(SHIFT_HOLD_SPEF) REPORT_DIR=$(REPORTS) \
		$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(REPORTS)/shift_hold.log
	mv $(SHIFT_HOLD_ODB) $(RESULTS)/5_route.odb

# Final report and database
final: shift-hold
	$(STAGE) final $(FINAL_ODB) "$(STAMP_DIR)/shift-hold.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS
gds: final
	$(STAGE) gds $(FINAL_GDS) "$(STAMP_DIR)/final.sha $(BACK_SETTINGS)" \
		$(ORFS_BACK) do-gds

# Placed timing at SS, one session a mode
place-timing: $(addprefix place-timing-,$(MODES))
	@cat $(addprefix $(REPORTS)/place_timing_,$(addsuffix .summary,$(MODES)))

$(addprefix place-timing-,$(MODES)): place-timing-%: spares
	$(STAGE) place-timing-$* $(REPORTS)/place_timing_$*.summary \
		"$(STAMP_DIR)/spares.sha $(SDC_FILES) flow/place_timing.tcl scripts/read_corner.tcl" \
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
floorplan-check: spares
	CHECK_STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_floorplan.log
	CHECK_STAGE=placed ODB=$(PLACED_ODB) CONFIG=flow/config.mk \
		$(OPENROAD) flow/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check_placed.log

# Constraints and taps before routing
early: spares
	signoff run signoff/rsp.toml --early $(PLACED_ODB)

# Protocol models and bench
model:
	bash model/run_models.sh

bench:
	signoff run signoff/rsp.toml --only lock,design,bench --out build/signoff-bench

# Layout picture of the placed design
PICTURE := $(BUILD)/rsp_placed_$(VARIANT).png
picture: spares
	ODB=$(PLACED_ODB) BOXES=$(REPORTS)/outlines.txt $(OPENROAD) flow/layout_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd outlines=$(REPORTS)/outlines.txt -rd png=$(PICTURE)

# Layout picture of the final design
FINAL_PICTURE := $(BUILD)/rsp_final_$(VARIANT).png
# It reads the final database as it stands and rebuilds nothing. Each spare
# cluster is drawn as a black square of 4 um.
picture-final:
	test -f $(FINAL_ODB)
	ODB=$(FINAL_ODB) BOXES=$(REPORTS)/outlines_final.txt $(OPENROAD) flow/layout_boxes.tcl
	python3 flow/mark_spares.py $(REPORTS)/outlines_final.txt > $(REPORTS)/outlines_spares.txt
	klayout -zz -r flow/layout_picture.py -rd outlines=$(REPORTS)/outlines_spares.txt -rd png=$(FINAL_PICTURE)

# Test command of the README: the bench, the flow through global placement with its
# checks, then detailed placement, scan and spares, the floorplan targets and the
# early sign-off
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
.PHONY: formal formal-counter-carry formal-rx-align-shift
formal: formal-counter-carry formal-rx-align-shift

formal-counter-carry:
	tests/formal_counter_carry.sh rtl/rsp_pkt_counters.sv build/formal/counter_carry

formal-rx-align-shift:
	tests/formal_rx_align_shift.sh rtl/rsp_rx_align.sv build/formal/rx_align_shift

# Sign-off
# The command judges the final layout, and the project's own checks cover the
# targets that it does not measure. Every check runs, and any failure fails.
FINAL_SPEF := $(RESULTS)/6_final.spef
CORNER_NAMES := ss tt ff
CLOCK_TREE_CHECKS := $(foreach mode,$(MODES),$(addprefix clock-tree-$(mode)-,$(CORNER_NAMES)))
OPENROAD_ONE := openroad -no_splash -threads 1 -exit

.PHONY: signoff own-checks floorplan-start floorplan-final clock-tree cell-count slvt-share occ-pulses-rtl spare-check spare-check-bad \
	$(CLOCK_TREE_CHECKS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	signoff run signoff/rsp.toml -D variant=$(VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: cell-count floorplan-start floorplan-final clock-tree slvt-share spare-check spare-check-bad route-check-bad occ-pulses-rtl occ-pulses \
	scan-flush reset-xcheck fifo-bypass formal

# Cell count against the planned size (reported only), and the SLVT share
cell-count:
	CHECK=cells ODB=$(FINAL_ODB) REPORT=$(REPORTS)/cell_count.txt $(OPENROAD_ONE) scripts/cell_mix.tcl

slvt-share:
	CHECK=slvt ODB=$(FINAL_ODB) REPORT=$(REPORTS)/slvt_share.txt $(OPENROAD_ONE) scripts/cell_mix.tcl

# Spare cells of the final layout
spare-check:
	CHECK_STAGE=final ODB=$(FINAL_ODB) REPORT=$(REPORTS)/spare_check.txt $(OPENROAD_ONE) scripts/check_spares.tcl

# The spare check on broken copies of the final layout: a cluster removed, an
# input left floating, an output driving a load, each of which must fail
spare-check-bad:
	tests/spare_check_bad.sh $(FINAL_ODB) final

# The router violation check of the route and post-route stages, on broken reports
route-check-bad:
	tests/route_check_bad.sh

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
HANDOFF_SOURCE ?= $(RESULTS)
HANDOFF_LOGS ?= $(HANDOFF)-logs
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff do-handoff handoff-readback

handoff: gds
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
