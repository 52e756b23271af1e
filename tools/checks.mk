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

# Checks on the files already built
# CHECK_ONLY=1 names each built input of a check relative to the project's
# root, where no rule makes it, so that make only requires it to exist and
# never remakes it. The flow's stamps hold absolute paths, and in a copy of
# the project at another path every layout step would otherwise run again.
built = $(if $(CHECK_ONLY),$(patsubst $(ROOT)/%,%,$(1)),$(1))
ifdef CHECK_ONLY
ifneq ($(CURDIR),$(ROOT))
$(error CHECK_ONLY=1 runs from the project's root, $(ROOT))
endif
endif

.PHONY: scan-shift reset-sim clock-report clock-report-slow clock-report-fast layout-check lef-check

# Scan shift through every chain
# The netlist runs from X with the kit's models and no specify blocks. The
# trace gives each chain's length and polarity to the testbench.
SCAN_DIR = $(CHECKS_BUILD)/scan
scan-shift: $(call built,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_DIR)
	python3 $(ROOT)/scripts/gate_models.py --netlist $(SCAN_NETLIST) --models $(ROOT)/tests/models --out $(SCAN_DIR)
	python3 $(ROOT)/scripts/scan_chains.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/chains.f
	{ cat $(SCAN_DIR)/models.f; echo $(abspath $(SCAN_NETLIST)); echo $(ROOT)/tests/scan/scan_tb.sv; } > $(SCAN_DIR)/files.f
	{ $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) -f $(SCAN_DIR)/files.f \
	    -f $(SCAN_DIR)/chains.f --top scan_tb; echo "poppy exit $$?"; } 2>&1 | tee $(SCAN_DIR)/shift.log
	@grep -q '^poppy exit 0$$' $(SCAN_DIR)/shift.log && grep -q '^scan shift: 16 of 16 chains PASS$$' $(SCAN_DIR)/shift.log

# Four-state reset simulation of the netlist and of the RTL
RESET_DIR = $(CHECKS_BUILD)/reset
RESET_PERIOD_NS = $(shell awk 'BEGIN {printf "%.3f", $(CLK_PERIOD) / 1000}')
reset-sim: $(call built,$(SCAN_NETLIST)) $(RTL_FILES)
	@mkdir -p $(RESET_DIR)
	python3 $(ROOT)/scripts/gate_models.py --netlist $(SCAN_NETLIST) --models $(ROOT)/tests/models --out $(RESET_DIR)
	{ cat $(RESET_DIR)/models.f; echo $(abspath $(SCAN_NETLIST)); echo $(ROOT)/tests/reset/reset_tb.sv; } > $(RESET_DIR)/netlist.f
	@printf '%s\n' $(RTL_FILES) $(wildcard $(ROOT)/tests/models/*.sv) $(ROOT)/tests/reset/reset_tb.sv > $(RESET_DIR)/rtl.f
	@echo "Reset simulation of the netlist"
	{ $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) -f $(RESET_DIR)/netlist.f \
	    --top reset_tb -G PERIOD_NS=$(RESET_PERIOD_NS); echo "poppy exit $$?"; } 2>&1 | tee $(RESET_DIR)/netlist.log
	@echo "Reset simulation of the RTL"
	{ $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) -D VSE_LANES=$(LANES) -D VSE_CLOCK_GATING=$(CLOCK_GATING) -f $(RESET_DIR)/rtl.f \
	    --top reset_tb -G PERIOD_NS=$(RESET_PERIOD_NS); echo "poppy exit $$?"; } 2>&1 | tee $(RESET_DIR)/rtl.log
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
clock-report-slow: $(call built,$(FINAL_DEF) $(FINAL_SPEF_SLOW))
clock-report-fast: $(call built,$(FINAL_DEF) $(FINAL_SPEF_FAST))
clock-report-slow clock-report-fast:
	@mkdir -p $(CLOCK_DIR)
	{ cd $(ROOT) && CLOCK_CORNER=$(@:clock-report-%=%) CLOCK_DEF=$(abspath $(FINAL_DEF)) \
	    CLOCK_SPEF=$(abspath $(FINAL_SPEF)) CLOCK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_report.tcl; \
	  echo "laypnr exit $$?"; } 2>&1 | tee $(CLOCK_DIR)/$(@:clock-report-%=%).log | grep -v -E 'STA-1212|^read |ODB-01' || true
	@grep -q '^laypnr exit 0$$' $(CLOCK_DIR)/$(@:clock-report-%=%).log \
	  && grep -q '^clock report: PASS$$' $(CLOCK_DIR)/$(@:clock-report-%=%).log

# Routed layout against the M7 bands, utilization and SLVT share
# With CHECK_ONLY=1 the band list stands in for the views.
LAYOUT_VIEWS = $(if $(CHECK_ONLY),$(call built,$(VIEWS_WORK)/m7_bands.txt),views)
layout-check: $(call built,$(FINAL_DEF)) $(LAYOUT_VIEWS)
	python3 $(ROOT)/scripts/check_layout.py --def $(FINAL_DEF) $(addprefix --config ,$(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG))) \
	  --platform $(PLATFORM_DIR) --bands $(VIEWS_WORK)/m7_bands.txt

# Block abstract against the reserved bands
# The same two steps as on the way to the hand-off LEF in make views, run
# on the abstract already written, with the result in the checks folder.
LEF_DIR = $(CHECKS_BUILD)/lef
lef-check: $(call built,$(VIEWS_WORK)/vse_raw.lef $(VIEWS_WORK)/m7_bands.txt $(VIEWS_DEF))
	@mkdir -p $(LEF_DIR)
	python3 $(ROOT)/scripts/lef_m7.py --lef $(VIEWS_WORK)/vse_raw.lef --bands $(VIEWS_WORK)/m7_bands.txt \
	  --out $(LEF_DIR)/vse.lef
	python3 $(ROOT)/scripts/check_lef.py --lef $(LEF_DIR)/vse.lef --bands $(VIEWS_WORK)/m7_bands.txt \
	  --def $(VIEWS_DEF)

# Hold cells in total and in front of macro inputs, after the clock tree
# and in the final layout
# HOLD_CTS_DB names the clock tree's database, the base's for an ECO layout.
HOLD_CTS_DB ?= $(CTS_DB)
hold-cells: $(call built,$(HOLD_CTS_DB) $(FINAL_DB))
	@for db in $(HOLD_CTS_DB) $(FINAL_DB); do \
	  echo "Hold cells in $$(basename $$db)"; \
	  HOLD_DB=$$db $(LAYPNR) -exit -no_splash $(ROOT)/scripts/hold_cells.tcl 2>&1 | grep '^FIGURE' || exit 1; \
	done

# Flow slack after the ECO against sign-off's, setup at SS and hold at FF
# in the func mode
# laypnr times the ECO's database through the stock flow's run target, as
# the ECO step loads it, first with the placement estimate that the ECO's
# repair saw and then with the flow's own extraction. Sign-off's slack of
# every endpoint comes from its facts of func at SS and FF. Those hold only
# each endpoint's worst path, so OpenSTA times the paths that the macros
# launch again with sign-off's SPEF, one corner a session.
CORRELATION_DB ?= $(ECO_DB)
CORRELATION_DIR = $(CHECKS_BUILD)/correlation
SIGNOFF_FACTS_SLOW = $(SIGNOFF_OUT)/timing/func/SS/sta.tsv
SIGNOFF_FACTS_FAST = $(SIGNOFF_OUT)/timing/func/FF/sta.tsv
# The FF folder holds two SIMPLE RVT views, and the flow and sign-off read
# the 211120 release.
FF_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*.lib*))))
.PHONY: correlation
correlation: $(call built,$(CORRELATION_DB) $(FINAL_NETLIST) $(SIGNOFF_FACTS_SLOW) $(SIGNOFF_FACTS_FAST) $(FINAL_SPEF_SLOW) $(FINAL_SPEF_FAST))
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(CORRELATION_DIR)/flow_endpoints.log
	@echo "Timing $(notdir $(CORRELATION_DB)) with the flow's extraction"
	cd $(ROOT) && $(ORFS) run NUM_CORES=$(CHECK_THREADS) RUN_SCRIPT=$(ROOT)/scripts/flow_endpoints.tcl \
	  RUN_LOG_NAME_STEM=flow_endpoints RESULTS_DIR=$(abspath $(dir $(CORRELATION_DB))) \
	  LOG_DIR=$(CORRELATION_DIR) REPORTS_DIR=$(CORRELATION_DIR) OBJECTS_DIR=$(CORRELATION_DIR)/objects \
	  FLOW_ENDPOINTS_DB=$(notdir $(CORRELATION_DB)) FLOW_ENDPOINTS_SDC=$(basename $(notdir $(CORRELATION_DB))).sdc \
	  FLOW_ENDPOINTS_DIR=$(CORRELATION_DIR) > /dev/null
	@grep '^flow endpoints:' $(CORRELATION_DIR)/flow_endpoints.log
	@grep -q '^flow endpoints: done$$' $(CORRELATION_DIR)/flow_endpoints.log
	@echo "Timing the paths from the macros with sign-off's SPEF at SS and FF, which takes about four minutes"
	cd $(ROOT) && ENDPOINTS_LIBS='$(SS_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  ENDPOINTS_SPEF=$(abspath $(FINAL_SPEF_SLOW)) ENDPOINTS_SDC=$(FUNC_SDC) ENDPOINTS_DELAY=max \
	  ENDPOINTS_REPORT=$(CORRELATION_DIR)/signoff_setup.rpt ENDPOINTS_FROM_MACROS=$(CORRELATION_DIR)/signoff_setup_from_macros.rpt \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/routed_endpoints.tcl > $(CORRELATION_DIR)/sta_slow.log 2>&1 \
	  || { grep -E '^endpoints:|rror' $(CORRELATION_DIR)/sta_slow.log; exit 1; }
	cd $(ROOT) && ENDPOINTS_LIBS='$(FF_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  ENDPOINTS_SPEF=$(abspath $(FINAL_SPEF_FAST)) ENDPOINTS_SDC=$(FUNC_SDC) ENDPOINTS_DELAY=min \
	  ENDPOINTS_REPORT=$(CORRELATION_DIR)/signoff_hold.rpt ENDPOINTS_FROM_MACROS=$(CORRELATION_DIR)/signoff_hold_from_macros.rpt \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/routed_endpoints.tcl > $(CORRELATION_DIR)/sta_fast.log 2>&1 \
	  || { grep -E '^endpoints:|rror' $(CORRELATION_DIR)/sta_fast.log; exit 1; }
	@grep -h -E '^endpoints:.*macros' $(CORRELATION_DIR)/sta_slow.log $(CORRELATION_DIR)/sta_fast.log
	python3 $(ROOT)/scripts/correlate.py --config $(ROOT)/flow/config.mk --eco $(ROOT)/flow/eco.tcl \
	  --flow-setup $(CORRELATION_DIR)/extraction_setup.rpt --flow-hold $(CORRELATION_DIR)/extraction_hold.rpt \
	  --estimate-setup $(CORRELATION_DIR)/estimate_setup.rpt --estimate-hold $(CORRELATION_DIR)/estimate_hold.rpt \
	  --flow-setup-macros $(CORRELATION_DIR)/extraction_setup_from_macros.rpt \
	  --flow-hold-macros $(CORRELATION_DIR)/extraction_hold_from_macros.rpt \
	  --signoff-setup-macros $(CORRELATION_DIR)/signoff_setup_from_macros.rpt \
	  --signoff-hold-macros $(CORRELATION_DIR)/signoff_hold_from_macros.rpt \
	  --signoff-setup $(SIGNOFF_FACTS_SLOW) --signoff-hold $(SIGNOFF_FACTS_FAST) --out $(CORRELATION_DIR)/tables.txt

# Endpoints that each timing exception covers in each mode, and what case
# analysis and constants take out of timing
# Sign-off times the registers behind a clock gate whose enable case
# analysis holds at 1 from its own copies of the SEQ libraries, so the
# sessions read those copies where sign-off wrote them.
COVER_DIR = $(CHECKS_BUILD)/exceptions
COVER_SS_LIBS = $(foreach lib,$(SS_LIBS),$(if $(findstring _SEQ_,$(lib)),$(SIGNOFF_OUT)/liberty$(lib),$(lib)))
.PHONY: exception-cover
exception-cover: $(call built,$(FINAL_NETLIST) $(filter $(SIGNOFF_OUT)/%,$(COVER_SS_LIBS)))
	@mkdir -p $(COVER_DIR)
	@echo "Tracing the exceptions of func and shift, which takes about a minute"
	cd $(ROOT) && jobs=""; for mode in func shift; do \
	  COVER_MODE=$$mode COVER_LIBS='$(COVER_SS_LIBS) $(MACRO_LIBS)' COVER_NETLIST=$(abspath $(FINAL_NETLIST)) \
	    COVER_SDC=constraints/vse_$$mode.sdc COVER_REPORT=$(COVER_DIR)/$$mode.tsv \
	    $(STA) -no_splash -threads 2 -exit scripts/exception_cover.tcl > $(COVER_DIR)/$$mode.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -E '^exceptions:' $(COVER_DIR)/func.log $(COVER_DIR)/shift.log; exit $$status
	@grep -q '^exceptions: func done$$' $(COVER_DIR)/func.log && grep -q '^exceptions: shift done$$' $(COVER_DIR)/shift.log
	python3 $(ROOT)/scripts/exception_table.py $(COVER_DIR)/func.tsv $(COVER_DIR)/shift.tsv

# Worst setup paths at SS and hold paths at FF of clk in the func mode,
# with sign-off's SPEF, one corner a session
PATHS_DIR = $(CHECKS_BUILD)/paths
PATH_COUNT ?= 5
.PHONY: worst-paths
worst-paths: $(call built,$(FINAL_NETLIST) $(FINAL_SPEF_SLOW) $(FINAL_SPEF_FAST))
	@mkdir -p $(PATHS_DIR)
	@echo "Timing the routed design at SS and FF, which takes about two minutes"
	cd $(ROOT) && ENDPOINTS_LIBS='$(SS_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  ENDPOINTS_SPEF=$(abspath $(FINAL_SPEF_SLOW)) ENDPOINTS_SDC=$(FUNC_SDC) ENDPOINTS_DELAY=max \
	  ENDPOINTS_REPORT=$(PATHS_DIR)/setup_endpoints.rpt ENDPOINTS_PATHS=$(PATHS_DIR)/setup_paths.rpt ENDPOINTS_PATH_COUNT=$(PATH_COUNT) \
	  $(STA) -no_splash -threads 2 -exit scripts/routed_endpoints.tcl > $(PATHS_DIR)/sta_slow.log 2>&1 & slow=$$!; \
	cd $(ROOT) && ENDPOINTS_LIBS='$(FF_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  ENDPOINTS_SPEF=$(abspath $(FINAL_SPEF_FAST)) ENDPOINTS_SDC=$(FUNC_SDC) ENDPOINTS_DELAY=min \
	  ENDPOINTS_REPORT=$(PATHS_DIR)/hold_endpoints.rpt ENDPOINTS_PATHS=$(PATHS_DIR)/hold_paths.rpt ENDPOINTS_PATH_COUNT=$(PATH_COUNT) \
	  $(STA) -no_splash -threads 2 -exit scripts/routed_endpoints.tcl > $(PATHS_DIR)/sta_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	grep -h -E '^endpoints:' $(PATHS_DIR)/sta_slow.log $(PATHS_DIR)/sta_fast.log; exit $$status
	python3 $(ROOT)/scripts/worst_paths.py --period $(CLK_PERIOD) \
	  $(PATHS_DIR)/setup_paths.rpt $(PATHS_DIR)/hold_paths.rpt > $(PATHS_DIR)/worst_paths.txt; \
	  status=$$?; cat $(PATHS_DIR)/worst_paths.txt; exit $$status

# The "before" columns of the clone table
# A layout of the same netlist built without copies (STAGE_BAND=-1 leaves
# every register outside the cloning band) in CLONE_FREE_BUILD, with its
# sign-off extraction at SS in CLONE_FREE_SPEF, gives the slack of each
# original of this layout's clone record, placed with the flow's estimate
# and routed. make clone-table then takes both files.
CLONE_FREE_BUILD ?= $(BUILD)_noclone
CLONE_FREE_SPEF ?= $(ROOT)/build/signoff/$(subst vse,parasitics,$(GRADE_NAME))_noclone/parasitics/SS.spef
CLONE_FREE_RESULTS = $(CLONE_FREE_BUILD)/results/asap7/vse/base
.PHONY: clone-before
clone-before: $(call built,$(PLACED_CLONES))
	@mkdir -p $(CLONE_DIR)
	cd $(ROOT) && $(ORFS) run NUM_CORES=$(CHECK_THREADS) RUN_SCRIPT=$(ROOT)/scripts/clone_placed.tcl \
	  RUN_LOG_NAME_STEM=clone_placed RESULTS_DIR=$(CLONE_FREE_RESULTS) \
	  LOG_DIR=$(CLONE_DIR) REPORTS_DIR=$(CLONE_DIR) OBJECTS_DIR=$(CLONE_DIR)/objects \
	  CLONE_RECORD=$(abspath $(PLACED_CLONES)) CLONE_SLACK=$(CLONE_DIR)/placed_before.txt > $(CLONE_DIR)/placed_before.log 2>&1 \
	  || { tail -20 $(CLONE_DIR)/placed_before.log; exit 1; }
	@grep '^Clone slack' $(CLONE_DIR)/placed_before.log
	cd $(ROOT) && ENDPOINTS_LIBS='$(SS_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(CLONE_FREE_RESULTS)/6_final.v \
	  ENDPOINTS_SPEF=$(CLONE_FREE_SPEF) ENDPOINTS_SDC=$(FUNC_SDC) \
	  ENDPOINTS_REPORT=$(CLONE_DIR)/endpoints_before_ss.rpt ENDPOINTS_CLONE_RECORD=$(abspath $(PLACED_CLONES)) \
	  ENDPOINTS_CLONE_SLACK=$(CLONE_DIR)/routed_before.txt CLONE_ORIGINALS_ONLY=1 \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/routed_endpoints.tcl > $(CLONE_DIR)/routed_before.log 2>&1 \
	  || { grep -E '^endpoints:|^Clone|rror' $(CLONE_DIR)/routed_before.log; exit 1; }
	@grep -E '^Clone slack' $(CLONE_DIR)/routed_before.log
