# Avesta engine build

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := env TMPDIR=/tmp yosys -c
STAMP := flow/stamp.sh
RUN := flow/run.sh
COMMON := flow/common.tcl
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SRAM_KIT_VIEWS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
VIEW_FILES := $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro).lib)
PLACED := $(BUILD)/6_placed.odb
IMAGE ?= runs/6_placed.png

.PHONY: views synth floorplan pdn scan constraints global place congestion image ci-flow check-floorplan early stage clean-flow FORCE
.DELETE_ON_ERROR:
.SECONDARY:

views: $(VIEWS)/done
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
constraints: $(BUILD)/stamps/constraints_func.done $(BUILD)/stamps/constraints_shift.done
global: $(BUILD)/5_global.odb
place: $(PLACED)

# SRAM run-time views
$(BUILD)/stamps/views.hash: FORCE
	@$(STAMP) $@ '$(VIEWS_SETTINGS)' flow/sram_views.sh $(SRAM_KIT_VIEWS)
$(VIEWS)/done: $(BUILD)/stamps/views.hash
	$(RUN) views sh flow/sram_views.sh
	touch $@

# Synthesis
$(BUILD)/stamps/synth.hash: FORCE $(VIEWS)/done
	@$(STAMP) $@ '$(SYNTH_SETTINGS)' flow/synth.tcl $(ABC_SCRIPT) $(DESIGN_JSON) $(RTL_FILES) $(VIEW_FILES)
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.hash
	$(RUN) synth $(YOSYS) flow/synth.tcl

# Floorplan
$(BUILD)/stamps/floorplan.hash: FORCE $(BUILD)/1_synth.v
	@$(STAMP) $@ '$(FLOORPLAN_SETTINGS)' flow/floorplan.tcl $(COMMON) $(BUILD)/1_synth.v $(VIEW_FILES)
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	$(RUN) floorplan $(OPENROAD) flow/floorplan.tcl

# Power grid
$(BUILD)/stamps/pdn.hash: FORCE $(BUILD)/2_floorplan.odb
	@$(STAMP) $@ '$(PDN_SETTINGS)' flow/pdn.tcl $(COMMON) $(BUILD)/2_floorplan.odb
$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn.hash
	$(RUN) pdn $(OPENROAD) flow/pdn.tcl

# Scan replacement
$(BUILD)/stamps/scan.hash: FORCE $(BUILD)/3_pdn.odb
	@$(STAMP) $@ '$(SCAN_SETTINGS)' flow/scan.tcl $(COMMON) $(BUILD)/3_pdn.odb
$(BUILD)/4_scan.odb: $(BUILD)/stamps/scan.hash
	$(RUN) scan $(OPENROAD) flow/scan.tcl

# Constraint checks, one session a mode
$(BUILD)/stamps/constraints_%.hash: FORCE $(BUILD)/4_scan.odb
	@$(STAMP) $@ '$(TIMING_SETTINGS)' flow/constraints.tcl $(COMMON) constraints/$*.sdc constraints/grade.tcl $(BUILD)/4_scan.odb
$(BUILD)/stamps/constraints_%.done: $(BUILD)/stamps/constraints_%.hash
	MODE=$* $(RUN) constraints_$* $(OPENROAD) flow/constraints.tcl
	touch $@

# Global placement
$(BUILD)/stamps/global.hash: FORCE $(BUILD)/4_scan.odb
	@$(STAMP) $@ '$(PLACE_SETTINGS)' flow/global_place.tcl $(COMMON) constraints/func.sdc constraints/grade.tcl \
	  $(BUILD)/4_scan.odb
# The constraint checks must pass first, but placement reads only func.sdc, which its own stamp covers.
$(BUILD)/5_global.odb: $(BUILD)/stamps/global.hash | $(BUILD)/stamps/constraints_func.done $(BUILD)/stamps/constraints_shift.done
	$(RUN) global_place $(OPENROAD) flow/global_place.tcl

# Repair and detailed placement
$(BUILD)/stamps/placed.hash: FORCE $(BUILD)/5_chains.odb
	@$(STAMP) $@ '$(REPAIR_SETTINGS)' flow/repair.tcl flow/channels.tcl $(COMMON) constraints/func.sdc constraints/grade.tcl $(BUILD)/5_chains.odb
$(PLACED): $(BUILD)/stamps/placed.hash
	$(RUN) repair $(OPENROAD) flow/repair.tcl

# Congestion estimate at global route
CONGESTION := $(BUILD)/reports/7_congestion.overflow.txt
congestion: $(CONGESTION)
$(BUILD)/stamps/congestion.hash: FORCE $(PLACED)
	@$(STAMP) $@ '$(CONGESTION_SETTINGS)' flow/congestion.tcl $(COMMON) constraints/func.sdc constraints/grade.tcl $(PLACED)
$(CONGESTION): $(BUILD)/stamps/congestion.hash
	$(RUN) congestion $(OPENROAD) flow/congestion.tcl
	awk '/Final congestion report/ { found = 1 } found && /^Total/ { print "overflow", $$NF; exit }' \
	  $(BUILD)/logs/congestion.log > $@
	grep -q '^overflow [0-9]' $@
	cat $(BUILD)/reports/7_congestion.split.txt $(BUILD)/reports/7_congestion.timing.txt >> $@
	grep -A10 'Final congestion report' $(BUILD)/logs/congestion.log
	cat $@

# Picture of a layout, the placed one unless IMAGE_DATABASE names another
IMAGE_DATABASE ?= $(PLACED)
image: $(IMAGE)
$(IMAGE): $(IMAGE_DATABASE) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(IMAGE) IMAGE_DATABASE=$(IMAGE_DATABASE) $(RUN) layout_image $(OPENROAD) flow/layout_image.tcl

# Checks
check-floorplan: $(BUILD)/5_chains.odb
	CHECK_DB=$(BUILD)/5_chains.odb $(RUN) check_floorplan $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/5_chains.odb
	signoff run signoff/avesta_engine.toml --early $(BUILD)/5_chains.odb --out $(BUILD)/early

ci-flow: $(BUILD)/5_chains.odb check-floorplan early

# Rerun one stage script on the databases already in BUILD, without its prerequisites
stage:
	test -n "$(SCRIPT)"
	$(RUN) $(basename $(notdir $(SCRIPT))) $(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/1_synth.v

# Reference model and vectors
.PHONY: vectors check-vectors check-model fourstate bench ci
vectors:
	python3 model/gen_vectors.py
	python3 model/gen_machine_cases.py

check-model:
	python3 model/check_model.py

# Regenerate the vectors and fail if the committed ones differ
check-vectors: vectors
	git diff --exit-code --stat -- tests/cases

# Machine and reset tests at two, three and four MAC lanes, on the SRAM models of make views
.PHONY: bench-lanes
bench-lanes: views
	tests/lanes/run.sh

# Four-state reset check on Icarus
fourstate:
	tests/fourstate/run.sh

# Sign-off function checks on the RTL
BENCH_JOBS ?= $(THREADS)
bench: views
	signoff run signoff/avesta_engine.toml -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration
# The flow, the bench and the lane tests run side by side, with six bench jobs beside the flow's eight threads. Global
# placement runs without its timing-driven trial repairs, which take most of its time on one thread and keep no cell;
# the placement therefore differs from that of `make signoff`, and CI's placement stamp differs from its stamp, so a
# later `make signoff` in the same folder places again.
CI_PLACE_TIMING_DRIVEN ?= 0
# Route report of a closing round that keeps its input block (flow/eco_fix.sh, flow/eco_round.sh)
.PHONY: check-kept-report
check-kept-report:
	bash tests/flow/kept_report.sh

ci: check-model check-vectors fourstate check-kept-report
	$(MAKE) --no-print-directory -j3 ci-flow bench bench-lanes BENCH_JOBS=6 PLACE_TIMING_DRIVEN=$(CI_PLACE_TIMING_DRIVEN)

# Later stages and own checks
include flow/scan.mk
include flow/cts.mk
include flow/route.mk
include flow/finish.mk
include flow/checks.mk
include flow/power.mk

# Whole sign-off
# The flow runs to GDS and the hand-off views, then the sign-off command and the own checks. Every check runs even
# when an earlier one fails, and the target fails if any did.
OWN_CHECKS := fourstate check-floorplan check-utilization check-gated-share check-clock-tree check-trunks scan-shift \
	idle-power
FINAL_CHECK_SETTINGS := CLOCK_TREE_DB=$(FINAL) CLOCK_TREE_SPEF='$(HANDOFF)/$(TOP)_%.spef' TRUNK_DB=$(FINAL) \
	FINAL_DB=$(FINAL) SCAN_SHIFT_DB=$(FINAL) POWER_DB=$(FINAL) POWER_SPEF=$(HANDOFF)/$(TOP)_tt_025C_1v80.spef
.PHONY: signoff final-image
final-image: $(FINAL)
	$(MAKE) --no-print-directory image IMAGE=runs/11_final.png IMAGE_DATABASE=$(FINAL)

signoff: handoff final-image
	status=0; \
	signoff run signoff/avesta_engine.toml -j $(THREADS) --record --out build/signoff/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECK_SETTINGS) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
