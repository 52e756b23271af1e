# Tool commands of the project's own checks
#
# SCAN_NETLIST     gate-level netlist with the scan chains stitched, for scan-shift and reset-sim
# FINAL_DEF        routed DEF, for clock-report and layout-check
# FINAL_SPEF_SLOW  parasitics of the routed design at the slow corner
# FINAL_SPEF_FAST  parasitics of the routed design at the fast corner
# CHECKS_BUILD     output folder of the checks

SCAN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
FINAL_DEF ?= $(ORFS_RESULTS)/6_final.def
FINAL_SPEF_SLOW ?= $(ORFS_RESULTS)/6_final_slow.spef
FINAL_SPEF_FAST ?= $(ORFS_RESULTS)/6_final_fast.spef
CHECKS_BUILD ?= $(BUILD)/checks

POPPY ?= poppy
CHECK_THREADS ?= 4

.PHONY: scan-shift reset-sim clock-report clock-report-slow clock-report-fast layout-check

# Scan shift through every chain
# The netlist runs from X with the kit's models and no specify blocks. The
# trace gives each chain's length and polarity to the testbench.
SCAN_DIR = $(CHECKS_BUILD)/scan
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 $(ROOT)/scripts/gate_models.py --netlist $(SCAN_NETLIST) --models $(ROOT)/tests/models --out $(SCAN_DIR)
	python3 $(ROOT)/scripts/scan_chains.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/chains.f
	{ cat $(SCAN_DIR)/models.f; echo $(abspath $(SCAN_NETLIST)); echo $(ROOT)/tests/scan/scan_tb.sv; } > $(SCAN_DIR)/files.f
	{ $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) -f $(SCAN_DIR)/files.f \
	    -f $(SCAN_DIR)/chains.f --top scan_tb; echo "poppy exit $$?"; } 2>&1 | tee $(SCAN_DIR)/shift.log
	@grep -q '^poppy exit 0$$' $(SCAN_DIR)/shift.log && grep -q '^scan shift: 16 of 16 chains PASS$$' $(SCAN_DIR)/shift.log

# Four-state reset simulation of the netlist and of the RTL
RESET_DIR = $(CHECKS_BUILD)/reset
reset-sim: $(SCAN_NETLIST) $(RTL_FILES)
	@mkdir -p $(RESET_DIR)
	python3 $(ROOT)/scripts/gate_models.py --netlist $(SCAN_NETLIST) --models $(ROOT)/tests/models --out $(RESET_DIR)
	{ cat $(RESET_DIR)/models.f; echo $(abspath $(SCAN_NETLIST)); echo $(ROOT)/tests/reset/reset_tb.sv; } > $(RESET_DIR)/netlist.f
	@printf '%s\n' $(RTL_FILES) $(wildcard $(ROOT)/tests/models/*.sv) $(ROOT)/tests/reset/reset_tb.sv > $(RESET_DIR)/rtl.f
	@echo "Reset simulation of the netlist"
	{ $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) -f $(RESET_DIR)/netlist.f \
	    --top reset_tb; echo "poppy exit $$?"; } 2>&1 | tee $(RESET_DIR)/netlist.log
	@echo "Reset simulation of the RTL"
	{ $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) -f $(RESET_DIR)/rtl.f \
	    --top reset_tb; echo "poppy exit $$?"; } 2>&1 | tee $(RESET_DIR)/rtl.log
	@for run in netlist rtl; do \
	  grep -q '^poppy exit 0$$' $(RESET_DIR)/$$run.log && grep -q '^reset: PASS$$' $(RESET_DIR)/$$run.log \
	    || { echo "reset-sim: the $$run run failed"; exit 1; }; \
	done

# Clock insertion delay and skew, one corner a session
# laypnr runs the OpenSTA commands of the report in seconds, where openroad
# took minutes on the same layout.
CLOCK_DIR = $(CHECKS_BUILD)/clock
clock-report: clock-report-slow clock-report-fast

clock-report-slow: FINAL_SPEF = $(FINAL_SPEF_SLOW)
clock-report-fast: FINAL_SPEF = $(FINAL_SPEF_FAST)
clock-report-slow: $(FINAL_DEF) $(FINAL_SPEF_SLOW)
clock-report-fast: $(FINAL_DEF) $(FINAL_SPEF_FAST)
clock-report-slow clock-report-fast:
	@mkdir -p $(CLOCK_DIR)
	{ cd $(ROOT) && CLOCK_CORNER=$(@:clock-report-%=%) CLOCK_DEF=$(abspath $(FINAL_DEF)) \
	    CLOCK_SPEF=$(abspath $(FINAL_SPEF)) CLOCK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_report.tcl; \
	  echo "laypnr exit $$?"; } 2>&1 | tee $(CLOCK_DIR)/$(@:clock-report-%=%).log | grep -v -E 'STA-1212|^read |ODB-01' || true
	@grep -q '^laypnr exit 0$$' $(CLOCK_DIR)/$(@:clock-report-%=%).log \
	  && grep -q '^clock report: PASS$$' $(CLOCK_DIR)/$(@:clock-report-%=%).log

# Routed layout against the M7 bands, utilization and SLVT share
layout-check: $(FINAL_DEF) views
	python3 $(ROOT)/scripts/check_layout.py --def $(FINAL_DEF) --config $(ROOT)/flow/config.mk --platform $(PLATFORM_DIR) --bands $(VIEWS_WORK)/m7_bands.txt

# Hold cells in total and in front of macro inputs, after the clock tree
# and in the final layout
hold-cells: $(CTS_DB) $(FINAL_DB)
	@for db in $(CTS_DB) $(FINAL_DB); do \
	  echo "Hold cells in $$(basename $$db)"; \
	  HOLD_DB=$$db $(LAYPNR) -exit -no_splash $(ROOT)/scripts/hold_cells.tcl 2>&1 | grep '^FIGURE' || exit 1; \
	done
