BUILD ?= build
OUT ?= $(BUILD)/ranomafana_ders
RTL_LIST ?= flow/rtl_files.txt
RTL_FILES ?= $(shell grep -v '^\s*\#' $(RTL_LIST) 2>/dev/null)
SDC_DIR ?= constraints

# synth, final, rtl or a netlist path
XCHECK_NETLIST ?= final
# placed or final
SCAN_STAGE ?= final
# cts or final
CLOCK_STAGE ?= final
SDF_STAGE ?= final
# final, or placed or cts for an estimate
POWER_STAGE ?= final

CHECK_ENV = OUT=$(abspath $(OUT)) SDC_DIR=$(abspath $(SDC_DIR)) RTL_FILES="$(RTL_FILES)"

.PHONY: checks reset-xcheck scan-flush clock-report idle-power idle-power-baggage mux-phases tm2-check antenna-strict views-check records

checks: reset-xcheck scan-flush clock-report idle-power mux-phases tm2-check antenna-strict views-check

reset-xcheck:
	@$(CHECK_ENV) XCHECK_NETLIST=$(XCHECK_NETLIST) bash checks/reset_xcheck.sh

scan-flush:
	@$(CHECK_ENV) SCAN_STAGE=$(SCAN_STAGE) bash checks/scan_flush.sh

clock-report:
	@$(CHECK_ENV) CLOCK_STAGE=$(CLOCK_STAGE) bash checks/clock_report.sh

idle-power:
	@$(CHECK_ENV) POWER_STAGE=$(POWER_STAGE) bash checks/idle_power.sh

# for information, not part of checks
idle-power-baggage:
	@$(CHECK_ENV) POWER_STAGE=$(POWER_STAGE) POWER_MODE=baggage bash checks/idle_power.sh

mux-phases:
	@$(CHECK_ENV) SDF_STAGE=$(SDF_STAGE) bash checks/mux_phases.sh

tm2-check:
	@$(CHECK_ENV) bash checks/tm2_check.sh

antenna-strict:
	@$(CHECK_ENV) THREADS=$(THREADS) bash checks/antenna_strict.sh

views-check:
	@$(CHECK_ENV) bash checks/views_readback.sh

# run records from the outputs of idle-power, idle-power-baggage and mux-phases
RUN ?=
COMMIT ?=

records:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] || { echo "records: FAIL give RUN=rNN and COMMIT=<hash>"; exit 1; }
	@python3 checks/records.py --run $(RUN) --commit $(COMMIT) --checks $(abspath $(OUT))/checks --runs runs
