OUT_ECO := $(BUILD)/eco1
ECO_SOURCE := $(OUT_ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml

# The copy holds every committed file, because the own checks run from it,
# where idle-power finds the patched bench and cases and the scripts and
# constraints read their neighbours by relative paths.
ECO_SOURCES := $(shell git ls-files 2>/dev/null)
ECO_RTL_FILES = $(shell grep -v '^\s*\#' $(ECO_SOURCE)/flow/rtl_files.txt 2>/dev/null)

ECO_NETLIST := $(OUT_ECO)/logic.v
ECO_LOGIC_TOP := map_range_check
ECO_LOGIC_RTL := $(ECO_SOURCE)/rtl/map_range_check.sv

# The ECO folder's own make, with OUT there, runs the block's synthesis and
# view recipes. It takes the ECO database as it stands, and -o keeps it from
# rebuilding that database with the block's stages.
ECO_MAKE = $(MAKE) --no-print-directory OUT=$(OUT_ECO)
ECO_CHECK_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) -f checks/checks.mk \
  OUT=$(abspath $(OUT_ECO)) SDC_DIR=$(abspath $(SDC_DIR)) RTL_FILES="$(ECO_RTL_FILES)"

ifneq ($(OUT),$(OUT_ECO))

.PHONY: eco1 eco1-source eco1-synth eco1-logic eco1-views eco1-checks eco1-clean
eco1: eco1-synth eco1-views
eco1-source: $(OUT_ECO)/design.json
eco1-logic: $(ECO_NETLIST)
clean: eco1-clean

# content stamps
$(OUT_ECO)/source.sha256: $(ECO_PATCHES) $(ECO_SOURCES) flow/eco1_design.py FORCE
$(OUT_ECO)/logic.sha256: $(ECO_LOGIC_RTL) flow/eco1_logic.tcl flow/settings.tcl FORCE
$(OUT_ECO)/eco1.sha256: $(OUT)/final.odb $(ECO_NETLIST) flow/eco1.tcl flow/eco1_round.tcl flow/electrical.tcl flow/sram_diodes.tcl \
  $(BACKEND_TCL) $(SDC_DIR)/common.tcl FORCE
$(OUT_ECO)/%.sha256:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched source copy
$(OUT_ECO)/design.json: $(OUT_ECO)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE)
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --no-backup-if-mismatch -i $$patch || exit 1; \
	done > $(OUT_ECO)/source.log 2>&1 || (tail -20 $(OUT_ECO)/source.log; false)
	python3 flow/eco1_design.py $(ECO_SOURCE) $@

$(ECO_LOGIC_RTL): $(OUT_ECO)/design.json ;

# equivalence reference: the whole patched design
eco1-synth: $(OUT_ECO)/design.json
	$(ECO_MAKE) RTL_LIST=$(ECO_SOURCE)/flow/rtl_files.txt RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(ECO_RTL_FILES))" synth

# new logic alone, for the ECO session
$(ECO_NETLIST): $(OUT_ECO)/logic.sha256
	ECO_TOP=$(ECO_LOGIC_TOP) ECO_RTL="$(ECO_LOGIC_RTL)" ECO_NETLIST=$(abspath $@) OUT_DIR=$(abspath $(OUT_ECO)) \
	  yosys -c flow/eco1_logic.tcl > $(OUT_ECO)/logic.log 2>&1 || (tail -20 $(OUT_ECO)/logic.log; false)

# ECO on the released database
# The corner copies of the extraction go first, since the view make takes
# the new database as it stands and would keep the old copies.
$(OUT_ECO)/final.odb: $(OUT_ECO)/eco1.sha256
	rm -f $(OUT_ECO)/final_*.spef
	START_ODB=$(abspath $(OUT)/final.odb) ECO_NETLIST=$(abspath $(ECO_NETLIST)) OUT_DIR=$(abspath $(OUT_ECO)) \
	  $(OPENROAD) flow/eco1.tcl > $(OUT_ECO)/eco1.log 2>&1 || (tail -20 $(OUT_ECO)/eco1.log; false)

# GDS and hand-off views
eco1-views: $(OUT_ECO)/final.odb
	$(ECO_MAKE) -o $(OUT_ECO)/final.odb views

# own checks on the ECO layout; ECO_CHECKS=scan-flush and so on picks some
ECO_CHECKS ?= checks
eco1-checks: $(OUT_ECO)/design.json
	$(ECO_CHECK_MAKE) -k $(ECO_CHECKS)

eco1-clean:
	rm -rf $(OUT_ECO)

endif
