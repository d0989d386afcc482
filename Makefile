SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := ranomafana_ders
BUILD ?= build
TAPS ?= 2
RTL_LIST ?= flow/rtl_files.txt
RTL_FILES := $(shell grep -v '^\s*\#' $(RTL_LIST) 2>/dev/null)
SDC_DIR ?= constraints
MODES := food baggage shift

OUT := $(BUILD)/$(DESIGN)
THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export OUT_DIR := $(abspath $(OUT))
export SDC_DIR := $(abspath $(SDC_DIR))
export RTL_FILES
export TAPS
export THREADS
export QT_QPA_PLATFORM := offscreen

.PHONY: synth floorplan scan pdn global place reports check ci-flow clean
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
scan: $(OUT)/scan.odb
pdn: $(OUT)/pdn.odb
global: $(OUT)/global.odb
place: $(OUT)/placed.odb
	$(MAKE) --no-print-directory reports STAGE=placed

# content stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so a
# stage reruns on new content and never on a new date alone.
FORCE:
$(OUT)/synth.sha256: $(RTL_LIST) $(RTL_FILES) flow/synth.tcl flow/settings.tcl FORCE
$(OUT)/floorplan.sha256: $(OUT)/synth.v flow/floorplan.tcl flow/kit.tcl flow/settings.tcl $(SDC_DIR)/common.tcl $(SDC_DIR)/food.sdc FORCE
$(OUT)/scan.sha256: $(OUT)/floorplan.odb flow/scan_replace.tcl flow/kit.tcl flow/settings.tcl $(SDC_DIR)/common.tcl $(SDC_DIR)/food.sdc FORCE
$(OUT)/pdn.sha256: $(OUT)/scan.odb flow/pdn.tcl flow/kit.tcl flow/settings.tcl $(SDC_DIR)/common.tcl $(SDC_DIR)/food.sdc FORCE
$(OUT)/global.sha256: $(OUT)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/tie_cells.tcl flow/sram_views.tcl flow/kit.tcl flow/settings.tcl $(SDC_DIR)/common.tcl $(SDC_DIR)/food.sdc FORCE
$(OUT)/place.sha256: $(OUT)/global.odb flow/place.tcl flow/sram_views.tcl flow/report.tcl flow/kit.tcl flow/settings.tcl $(SDC_DIR)/common.tcl $(MODES:%=$(SDC_DIR)/%.sdc) FORCE
$(OUT)/%.sha256:
	@mkdir -p $(OUT)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "TAPS=$(TAPS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
$(OUT)/synth.v: $(OUT)/synth.sha256
	yosys -c flow/synth.tcl > $(OUT)/synth.log 2>&1 || (tail -20 $(OUT)/synth.log; false)

$(OUT)/floorplan.odb: $(OUT)/floorplan.sha256
	$(OPENROAD) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || (tail -20 $(OUT)/floorplan.log; false)

$(OUT)/scan.odb: $(OUT)/scan.sha256
	$(OPENROAD) flow/scan_replace.tcl > $(OUT)/scan.log 2>&1 || (tail -20 $(OUT)/scan.log; false)

$(OUT)/pdn.odb: $(OUT)/pdn.sha256
	$(OPENROAD) flow/pdn.tcl > $(OUT)/pdn.log 2>&1 || (tail -20 $(OUT)/pdn.log; false)

$(OUT)/global.odb: $(OUT)/global.sha256
	$(OPENROAD) flow/global_place.tcl > $(OUT)/global.log 2>&1 || (tail -20 $(OUT)/global.log; false)

$(OUT)/placed.odb: $(OUT)/place.sha256
	$(OPENROAD) flow/place.tcl > $(OUT)/place.log 2>&1 || (tail -20 $(OUT)/place.log; false)

# constraint checks and timing in each mode
STAGE ?= placed
reports:
	for mode in $(MODES); do \
	  MODE=$$mode STAGE=$(STAGE) $(OPENROAD) flow/report.tcl > $(OUT)/report_$(STAGE)_$$mode.log 2>&1 || { tail -20 $(OUT)/report_$(STAGE)_$$mode.log; exit 1; }; \
	done

# floorplan and scan targets on the placed design
check: $(OUT)/placed.odb
	ODB=$(OUT)/placed.odb $(OPENROAD) checks/floorplan_targets.tcl

# The flow for CI stops after global placement with stitched chains, checks
# the constraints in every mode there and then the floorplan targets.
ci-flow: $(OUT)/global.odb
	$(MAKE) --no-print-directory reports STAGE=global
	ODB=$(OUT)/global.odb $(OPENROAD) checks/floorplan_targets.tcl

# supply feed points for the drop analysis, generated from the power grid
power-sources: $(OUT)/pdn.odb
	ODB=$(OUT)/pdn.odb SOURCES=signoff/power_sources.toml $(OPENROAD) flow/power_sources.tcl

# continuous integration
# Each step runs even when an earlier one fails, and the last line counts them.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_STEPS := ci-function ci-flow ci-early

.PHONY: ci ci-function ci-early signoff power-sources
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

ci-early: $(OUT)/global.odb
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(OUT)/global.odb --out $(BUILD)/signoff/early -j $(THREADS)

# every stage to GDS, then the sign-off command and the project's own checks
# The own checks run even when the command fails, and either failure fails the target.
# A release gives SIGNOFF_FLAGS=--release. The command refuses --record beside
# --release: the record is written by a run of its own, signoff run --record.
SIGNOFF_FLAGS ?=
signoff: $(OUT)/final.gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

-include flow/backend.mk
-include flow/insertion.mk
include checks/checks.mk

clean:
	rm -rf $(OUT)
