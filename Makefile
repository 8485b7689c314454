# TXL build

SHELL := /bin/bash
NUM_CORES ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: gds

.PHONY: help
help:
	@echo "make platform     derive the ASAP7 platform without M8 and M9"
	@echo "make synth        synthesize through ORFS"
	@echo "make floorplan    scan swap, floorplan and power grid"
	@echo "make place        global placement, scan stitching, repair and detailed placement"
	@echo "make cts          clock tree"
	@echo "make cts-repair   setup and hold repair against the built tree"
	@echo "make route        global and detailed routing"
	@echo "make report-cut   wires and free tracks across the line-macro cut after global routing"
	@echo "make eco          extraction of the routed block, then Vt swaps, hold and slew repair and routing on it"
	@echo "make final        fill, final database and extracted timing"
	@echo "make gds          final GDS"
	@echo "make views        LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS of the final block"
	@echo "make update-views copy the built LEF and Liberty into views/"
	@echo "make estimate-ir  static IR drop of IR_DATABASE (after the clock tree) against a 2.3% budget per rail"
	@echo "make clock-table  clock arrivals at SS, TT and FF after the tree, after global routing and extracted"
	@echo "make sram-paths   setup and hold of every SRAM input path of SRAM_DB, with its hold padding"
	@echo "make count-hold   hold cells of HOLD_DB by the kind of endpoint they reach (final database by default)"
	@echo "make checks       clock tree, SLVT, strap, utilisation, GDS layer, LEF, scan and four-state checks on the final layout"
	@echo "make signoff      everything to GDS, then signoff and the own checks"
	@echo "make check-floorplan   hold the placed design to the floorplan and scan targets"
	@echo "make check-scan   shift a pattern through the eight scan chains of NETLIST"
	@echo "make check-four-state  reset NETLIST in Icarus and look for X or Z on the control outputs"
	@echo "make test-sim-checks   both simulations on broken copies of NETLIST, each of which must fail"
	@echo "make test-layout-checks  the five layout checks on LAYOUT_DB, LAYOUT_GDS and broken copies of them"
	@echo "make check-lef    hold the abstract CHECK_LEF to the pin plan and to M1..M7"
	@echo "make test-lef-check  the LEF check on a good abstract and broken copies of it"
	@echo "make test-trim-stack  the stack trimming on the kit and on broken copies of it"
	@echo "make ci-flow      the flow through global placement with its checks, for CI"
	@echo "NUM_CORES=$(NUM_CORES) threads for each tool run"

# Build areas
BUILD := build/txl
PLATFORM_DIR := $(abspath build/platform/asap7_m7)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMP = $(PYTHON) flow/stamp.py

# A stamp is rewritten only when the content of its inputs changes, so each stage
# reruns after a real change and never after a mere touch.
.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Platform

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_TRIMMED := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/openRoad/make_tracks.tcl \
               $(KIT_DIR)/setRC.tcl $(KIT_DIR)/KLayout/asap7.lyt

$(STAMPS)/platform.hash: FORCE
	@$(STAMP) $@ flow/platform/trim_stack.py $(KIT_TRIMMED)

$(PLATFORM_DIR)/TRIMMED: $(STAMPS)/platform.hash
	$(PYTHON) flow/platform/trim_stack.py --kit $(KIT_DIR) --out $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_DIR)/TRIMMED

# ------------------------------------------------------------------
# Synthesis

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The flow reads only the func constraints, so the shift file does not rerun its stages.
SDC_FILES := constraints/txl_func.sdc constraints/txl_common.sdc constraints/txl_crossings.sdc
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/orfs) FLOW_VARIANT=base \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/txl/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/txl/base

$(STAMPS)/synth.hash: $(PLATFORM_DIR)/TRIMMED FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) flow/config.mk flow/synth_arrays.tcl $(PLATFORM_DIR)/TRIMMED \
		--value "$(DONT_USE_CELLS)"

$(BUILD)/synth/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(dir $@) $(LOGS)
	$(ORFS) clean_synth > /dev/null
	@echo "stage synth"
	@$(ORFS) synth > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; echo "synthesis FAILED"; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	@grep -E "cells$$|Chip area" $(BUILD)/synth/synth_stat.txt

.PHONY: synth
synth: $(BUILD)/synth/1_synth.v

# ------------------------------------------------------------------
# Own stages

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_RESULTS=$(BUILD) FLOW_REPORTS=$(REPORTS) \
	FLOW_SDC=constraints/txl_func.sdc NUM_CORES=$(NUM_CORES)
# Scripts that several stages source count for each of them
COMMON_TCL := flow/stages/setup.tcl flow/stages/clock_tune.tcl flow/stages/legalize.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(PLATFORM_DIR)/TRIMMED

# Run one stage: $(1) script name, $(2) output database, $(3) threads
define run_stage
	@mkdir -p $(dir $(2)) $(LOGS) $(REPORTS)
	@echo "stage $(1)"
	@$(STAGE_ENV) NUM_CORES=$(3) FLOW_LOG=$(LOGS)/$(1).log $(OPENROAD) -no_init -exit -threads $(3) -log $(LOGS)/$(1).log \
		flow/stages/$(1).tcl > $(LOGS)/$(1).out 2>&1 || \
		{ tail -20 $(LOGS)/$(1).out; echo "stage $(1) FAILED, see $(LOGS)/$(1).log"; exit 1; }
	@grep -A4 "^stage " $(LOGS)/$(1).out || true
endef

# Declare a stage: $(1) script name, $(2) output, $(3) input, $(4) threads if not NUM_CORES
define stage
$(STAMPS)/$(1).hash: $(3) FORCE
	@$$(STAMP) $$@ flow/stages/$(1).tcl $(COMMON_TCL) $(3)
$(2): $(STAMPS)/$(1).hash
	$$(call run_stage,$(1),$(2),$(or $(4),$$(NUM_CORES)))
endef

$(eval $(call stage,scan_swap,$(BUILD)/floorplan/2_1_scan_swap.odb,$(BUILD)/synth/1_synth.v))
$(eval $(call stage,floorplan,$(BUILD)/floorplan/2_2_floorplan.odb,$(BUILD)/floorplan/2_1_scan_swap.odb))
$(eval $(call stage,pdn,$(BUILD)/floorplan/2_3_pdn.odb,$(BUILD)/floorplan/2_2_floorplan.odb))
$(eval $(call stage,global_place,$(BUILD)/place/3_1_global_place.odb,$(BUILD)/floorplan/2_3_pdn.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/place/3_2_scan_stitch.odb,$(BUILD)/place/3_1_global_place.odb))
$(eval $(call stage,resize,$(BUILD)/place/3_3_resize.odb,$(BUILD)/place/3_2_scan_stitch.odb))
$(eval $(call stage,place_mirror,$(BUILD)/place/3_3_place.odb,$(BUILD)/place/3_3_resize.odb))
$(eval $(call stage,cts,$(BUILD)/cts/4_cts.odb,$(BUILD)/place/3_3_place.odb))
$(eval $(call stage,scan_order,$(BUILD)/cts/4_1_scan_order.odb,$(BUILD)/cts/4_cts.odb))
$(eval $(call stage,cts_repair,$(BUILD)/cts/4_2_repair.odb,$(BUILD)/cts/4_1_scan_order.odb))
$(eval $(call stage,cts_mirror,$(BUILD)/cts/4_2_cts_repair.odb,$(BUILD)/cts/4_2_repair.odb))
$(eval $(call stage,global_route,$(BUILD)/route/5_1_tuned.odb,$(BUILD)/cts/4_2_cts_repair.odb))
$(eval $(call stage,grt_repair,$(BUILD)/route/5_1_global_route.odb,$(BUILD)/route/5_1_tuned.odb))
# Detailed routing may take more threads than the other stages (make route ROUTE_CORES=8).
ROUTE_CORES ?= $(NUM_CORES)
$(eval $(call stage,detail_route,$(BUILD)/route/5_2_route.odb,$(BUILD)/route/5_1_global_route.odb,$$(ROUTE_CORES)))
$(eval $(call stage,route_extract,$(BUILD)/route/5_2_route.spef,$(BUILD)/route/5_2_route.odb))
# The repair's last steps and its fallback lie in scripts of their own, which its stamp counts.
$(eval $(call stage,eco,$(BUILD)/route/5_3_eco.odb,$(BUILD)/route/5_2_route.spef flow/stages/eco_finish.tcl flow/stages/eco_revert.tcl,$$(ROUTE_CORES)))
$(eval $(call stage,final,$(BUILD)/final/6_final.odb,$(BUILD)/route/5_3_eco.odb))

.PHONY: floorplan place cts cts-repair route eco final
floorplan: $(BUILD)/floorplan/2_3_pdn.odb
place: $(BUILD)/place/3_3_place.odb
cts: $(BUILD)/cts/4_cts.odb
cts-repair: $(BUILD)/cts/4_2_cts_repair.odb
route: $(BUILD)/route/5_2_route.odb
eco: $(BUILD)/route/5_3_eco.odb
final: $(BUILD)/final/6_final.odb

# ------------------------------------------------------------------
# GDS

# The layer map's LEF paths count from the DEF's folder, so the technology file is written there.
# Otherwise KLayout drops every via of the DEF with only a warning.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/TRIMMED
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(CELL_LEFS) --reference-dir $(abspath $(BUILD)/final) --use-relative-paths

# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
$(BUILD)/final/6_final.gds: $(BUILD)/final/6_final.odb $(BUILD)/final/klayout.lyt
	@echo "stage gds"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=txl -rd in_def=$(BUILD)/final/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final/6_final.tmp.gds -rd tech_file=$(BUILD)/final/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || \
		{ tail -20 $(LOGS)/6_gds.log; echo "stage gds FAILED, see $(LOGS)/6_gds.log"; exit 1; }
	@if grep -q "WARN\|ERROR" $(LOGS)/6_gds.log; then grep "WARN\|ERROR" $(LOGS)/6_gds.log | head; fi
	@mv $(BUILD)/final/6_final.tmp.gds $@
	@ls -l $@

.PHONY: gds
gds: $(BUILD)/final/6_final.gds

# ------------------------------------------------------------------
# Checks

.PHONY: check-floorplan
check-floorplan: $(BUILD)/place/3_3_place.odb
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py \
		--floorplan $(BUILD)/floorplan/2_2_floorplan.odb --placed $< \
		--chains $(BUILD)/place/scan_chains.txt --config flow/config.mk

# CI runs the flow through global placement and scan stitching, then holds the result
# to its constraints and floorplan.
.PHONY: ci-flow
ci-flow: $(BUILD)/place/3_2_scan_stitch.odb
	@echo "stage ci_checks"
	@$(STAGE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(LOGS)/ci_checks.log \
		flow/stages/ci_checks.tcl > $(LOGS)/ci_checks.out 2>&1 || \
		{ tail -30 $(LOGS)/ci_checks.out; echo "ci checks FAILED"; exit 1; }
	@grep "^ci:" $(LOGS)/ci_checks.out
	$(PYTHON) flow/check_logs.py $(BUILD)/orfs/logs/asap7/txl/base/1_synth.log $(LOGS)/scan_swap.log $(LOGS)/floorplan.log $(LOGS)/pdn.log \
		$(LOGS)/global_place.log $(LOGS)/scan_stitch.log $(LOGS)/ci_checks.log
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py \
		--floorplan $(BUILD)/floorplan/2_2_floorplan.odb --placed $< \
		--chains $(BUILD)/place/scan_chains.txt --config flow/config.mk

# ------------------------------------------------------------------
# Own checks on the final database and GDS

PYTHON_EXE ?= python3
FINAL_DB := $(BUILD)/final/6_final.odb
FINAL_GDS := $(BUILD)/final/6_final.gds
OWN_CHECKS := check-clock check-vt check-straps check-utilisation check-gds check-lef check-scan check-four-state

.PHONY: $(OWN_CHECKS) checks signoff
check-clock: $(FINAL_DB)
	@echo "check clock tree"
	@$(STAGE_ENV) CHECK_DB=$(FINAL_DB) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_clock_tree.tcl \
		2>&1 | grep -v "^\[WARNING STA-1140\]" ; exit $${PIPESTATUS[0]}

# Clock arrivals at SS, TT and FF after the tree (placement estimate), after global routing
# (its estimate) and on the extracted final block
.PHONY: clock-table
clock-table: $(BUILD)/cts/4_cts.odb $(BUILD)/route/5_1_global_route.odb $(FINAL_DB)
	@rm -f $(REPORTS)/clock_table.rpt; status=0; \
	for step in "$(BUILD)/cts/4_cts.odb " "$(BUILD)/route/5_1_global_route.odb $(BUILD)/route/5_1_global_route_slow.spef" \
	             "$(FINAL_DB) "; do \
		set -- $$step; echo "== $$1" >> $(REPORTS)/clock_table.rpt; \
		$(STAGE_ENV) CHECK_DB=$$1 CHECK_SPEF=$$2 $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_clock_tree.tcl \
			> $(REPORTS)/clock_table.log 2>&1; \
		if [ $$? -gt 1 ]; then tail -5 $(REPORTS)/clock_table.log; status=1; fi; \
		sed -n '/^clk arrivals/,/^check_clock_tree:/p' $(REPORTS)/clock_table.log | grep -v "^  ok\|^  FAIL\|^check_clock_tree:" >> $(REPORTS)/clock_table.rpt; \
	done; cat $(REPORTS)/clock_table.rpt; exit $$status

# Setup and hold of every SRAM input path, with the padding on each, for SRAM_DB (the final
# database and its extraction by default, or SRAM_SPEF)
SRAM_DB ?= $(FINAL_DB)
.PHONY: sram-paths
sram-paths:
	@$(STAGE_ENV) SRAM_DB=$(SRAM_DB) SRAM_SPEF=$(SRAM_SPEF) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
		scripts/report_sram_paths.tcl 2>&1 | grep -v "^\[WARNING STA-1140\]\|^\[WARNING STA-1010\]" | \
		tee $(REPORTS)/sram_paths_$(basename $(notdir $(SRAM_DB))).rpt ; exit $${PIPESTATUS[0]}

# Hold cells by endpoint kind, in a report named after the database
HOLD_DB ?= $(FINAL_DB)
.PHONY: count-hold
count-hold:
	@$(STAGE_ENV) HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(REPORTS)/hold_cells_$(basename $(notdir $(HOLD_DB))).rpt \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/count_hold_cells.tcl \
		2>&1 | grep -v "^\[WARNING STA-1140\]" ; exit $${PIPESTATUS[0]}

check-vt: $(FINAL_DB)
	@echo "check SLVT share"
	@$(OPENROAD) -no_init -exit -python scripts/check_vt_share.py $(FINAL_DB)

check-straps: $(FINAL_DB)
	@echo "check strap track share"
	@$(OPENROAD) -no_init -exit -python scripts/check_strap_share.py $(FINAL_DB)

check-utilisation: $(FINAL_DB)
	@echo "check utilisation"
	@$(OPENROAD) -no_init -exit -python scripts/check_utilisation.py $(FINAL_DB)

check-gds: $(FINAL_GDS)
	@echo "check GDS layers"
	@$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_GDS)

# Wires across the line-macro cut after global routing
.PHONY: report-cut
report-cut: $(BUILD)/route/5_1_global_route.odb
	@CHECK_DB=$< $(OPENROAD) -no_init -exit scripts/report_cut.tcl | tee $(REPORTS)/5_1_cut.rpt; \
		exit $${PIPESTATUS[0]}

# Gate-level simulations of a netlist: make check-scan NETLIST=... SIM_DIR=...
NETLIST ?= $(BUILD)/final/6_final.v
SCAN_CHAINS ?= $(BUILD)/cts/scan_chains.txt
SIM_DIR ?= $(BUILD)/gate_sim

.PHONY: check-scan check-four-state test-sim-checks
check-scan:
	@echo "check scan shift"
	@$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
		--work $(SIM_DIR)/scan_shift --threads $(NUM_CORES)

check-four-state:
	@echo "check four-state reset"
	@$(PYTHON) scripts/four_state_sim.py --netlist $(NETLIST) --work $(SIM_DIR)/four_state

test-sim-checks:
	NETLIST=$(NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) GATE_SIM_WORK=$(SIM_DIR)/broken \
		$(PYTHON) tests/test_gate_sims.py

# Parsers of the repair stage on the routed block, fed bad lines
.PHONY: test-eco-procs
test-eco-procs:
	$(OPENROAD) -no_init -exit tests/eco_procs.tcl

# Layout checks on good and broken copies: make test-layout-checks LAYOUT_DB=... LAYOUT_GDS=...
# An empty LAYOUT_GDS has the test draw a small GDS of its own.
LAYOUT_DB ?= $(FINAL_DB)
LAYOUT_GDS ?= $(FINAL_GDS)
LAYOUT_TEST_DIR ?= $(BUILD)/layout_tests

.PHONY: test-layout-checks
test-layout-checks:
	LAYOUT_CHECK_DB=$(LAYOUT_DB) LAYOUT_CHECK_GDS=$(LAYOUT_GDS) LAYOUT_CHECK_WORK=$(LAYOUT_TEST_DIR) \
		PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) NUM_CORES=$(NUM_CORES) \
		$(PYTHON) tests/test_layout_checks.py

# Every check runs even after one fails, and the target fails if any did.
checks: $(FINAL_DB) $(FINAL_GDS)
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks FAILED:$$failed"; exit 1; fi; echo "own checks passed"

# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: $(FINAL_GDS) views
	@status=0; signoff run signoff/txl.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# ------------------------------------------------------------------
# Hand-off views

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_LIBS := $(foreach corner,ss tt ff,$(VIEWS)/txl_$(corner).lib)
VIEW_LAYOUT := $(VIEWS)/txl.lef $(VIEWS)/txl.v $(VIEWS)/txl_pg.v $(foreach corner,ss tt ff,$(VIEWS)/txl_$(corner).spef)
VIEW_TIMING := $(VIEW_LIBS) $(foreach mode,$(VIEW_MODES),$(VIEWS)/txl_$(mode).sdc)
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS) NUM_CORES=$(NUM_CORES)

# Abstract, both netlists and the extraction
$(STAMPS)/views_layout.hash: $(FINAL_DB) FORCE
	@$(STAMP) $@ $(FINAL_DB) scripts/views_layout.tcl $(PLATFORM_DIR)/TRIMMED
$(VIEW_LAYOUT) &: $(STAMPS)/views_layout.hash
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views layout"
	@$(VIEWS_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(LOGS)/views_layout.log \
		scripts/views_layout.tcl > $(LOGS)/views_layout.out 2>&1 || \
		{ tail -20 $(LOGS)/views_layout.out; echo "views layout FAILED, see $(LOGS)/views_layout.log"; exit 1; }
	@grep "^wrote\|ohm a cut" $(LOGS)/views_layout.out

# Run one timing session in the background: $(1) kind, $(2) mode, $(3) corners, $(4) log name
views_session = $(VIEWS_ENV) VIEWS_KIND=$(1) VIEWS_MODE=$(2) VIEWS_SDC=constraints/txl_$(2).sdc VIEWS_CORNERS="$(3)" $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(LOGS)/$(4).log scripts/views_timing.tcl > $(LOGS)/$(4).out 2>&1 & jobs="$$jobs $(4):$$!"

# Each corner's Liberty is written in a session of its own, because with several corners loaded the
# fast model gets the slow clock-to-output. Each mode's SDC is read at all three corners, so its
# reference register is the one nearest the mean arrival at every corner.
$(STAMPS)/views_timing.hash: $(VIEW_LAYOUT) FORCE
	@$(STAMP) $@ $(VIEW_LAYOUT) scripts/views_timing.tcl $(SDC_FILES) constraints/txl_shift.sdc /opt/signoff/sdc.tcl
$(VIEW_TIMING) &: $(STAMPS)/views_timing.hash
	@echo "views timing"
	@jobs=""; \
	$(call views_session,liberty,func,SS,views_ss); \
	$(call views_session,liberty,func,TT,views_tt); \
	$(call views_session,liberty,func,FF,views_ff); \
	$(foreach mode,$(VIEW_MODES),$(call views_session,sdc,$(mode),$(VIEW_CORNERS),views_$(mode));) \
	failed=""; \
	for job in $$jobs; do wait $${job#*:} || failed="$$failed $${job%:*}"; done; \
	for job in $$jobs; do grep "WNS\|insertion\|^wrote" $(LOGS)/$${job%:*}.out; done; \
	for job in $$failed; do tail -20 $(LOGS)/$$job.out; done; \
	if [ -n "$$failed" ]; then echo "views timing FAILED:$$failed, see $(LOGS)"; exit 1; fi

# The GDS is the final one
$(VIEWS)/txl.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	ln -sfn ../final/6_final.gds $@

.PHONY: views
views: $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEWS)/txl.gds
	@ls -lL $^

# Copy the built LEF and Liberty into views/ for a commit. Sign-off's rebuilt check holds the two equal.
.PHONY: update-views
update-views: $(VIEWS)/txl.lef $(VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# Pins on their planned edges and no layer above M7 in the abstract: make check-lef CHECK_LEF=...
CHECK_LEF ?= $(VIEWS)/txl.lef
.PHONY: check-lef
check-lef: $(CHECK_LEF)
	@echo "check LEF pins and layers"
	@$(PYTHON) scripts/check_lef_pins.py $(CHECK_LEF)

.PHONY: test-lef-check
test-lef-check:
	$(PYTHON) -m pytest -v tests/test_lef_pins.py

# The trimming script on the installed kit and on broken copies of it
.PHONY: test-trim-stack
test-trim-stack:
	$(PYTHON) -m pytest -v tests/test_trim_stack.py

# ------------------------------------------------------------------
# Cleaning

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------
# Verification

SIGNOFF_CONFIG := signoff/txl.toml

# The project's test command: lock, design, bench, mutants and coverage in signoff, and the model's tests
.PHONY: test
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage
	$(PYTHON) -m pytest -v tests/test_model.py tests/test_lef_pins.py tests/test_trim_stack.py
	$(MAKE) --no-print-directory test-eco-procs

.PHONY: bench
bench:
	bash tb/run.sh

# Murphi models of the link protocol and the pipeline, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh

# Constraints and taps on the database that ci-flow placed
.PHONY: ci-early
ci-early: $(BUILD)/place/3_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# Layout picture of a database: make picture PICTURE_ODB=... PICTURE_PNG=...
PICTURE_ODB ?= $(BUILD)/final/6_final.odb
PICTURE_PNG ?= doc/images/txl_routed.png
.PHONY: picture
picture:
	@mkdir -p $(dir $(PICTURE_PNG)) $(BUILD)/picture
	$(OPENROAD) -no_init -exit -python scripts/layout_boxes.py $(PICTURE_ODB) $(BUILD)/picture/boxes.json
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/layout_picture.py $(BUILD)/picture/boxes.json $(PICTURE_PNG)

# Static IR estimate of a database: make estimate-ir IR_DATABASE=... IR_OUT=...
IR_DATABASE ?= $(BUILD)/cts/4_cts.odb
IR_OUT ?= $(BUILD)/ir
.PHONY: estimate-ir
estimate-ir: $(PLATFORM_DIR)/TRIMMED
	@mkdir -p $(IR_OUT)
	@set -o pipefail; status=0; for net in VDD VSS; do \
		PLATFORM_DIR=$(PLATFORM_DIR) IR_DATABASE=$(IR_DATABASE) IR_OUT=$(IR_OUT) IR_NET=$$net \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/estimate_ir.tcl 2>&1 \
		| tee $(IR_OUT)/$$net.log | grep -E "^(reading|solving|macros|activity|estimate_ir|Error|\[ERROR)" || status=1; \
	done; exit $$status

# Feed points for signoff/txl.toml, printed from the power grid
.PHONY: power-sources
power-sources: $(BUILD)/floorplan/2_3_pdn.odb
	$(OPENROAD) -no_init -exit -python scripts/power_sources.py $<
