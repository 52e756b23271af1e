# Goosefish-VSE build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANES ?= 1
# With two lanes, synthesis bounds stages 3 and 5 by the period less this
# margin in ps (tools/synth.tcl)
LANE_MARGIN ?= 150

# Grade of the block
# Release 1.0 runs clk at 943 ps. GRADE=1150 builds and signs off the
# 1.15 GHz grade at 870 ps from the same RTL, outline and pins, with its
# own flow settings, build folder and sign-off configuration. STAGE_BAND is
# 15% of the period, the stage-balance limit and the register cloning band
# (141 ps for release 1.0, as it was built).
GRADE ?=
ifeq ($(GRADE),)
GRADE_NAME := vse
CLK_PERIOD := 943
STAGE_BAND := 141.0
FLOW_CONFIG := $(ROOT)/flow/config.mk
else ifeq ($(GRADE),1150)
GRADE_NAME := vse_1150
CLK_PERIOD := 870
STAGE_BAND := 130.5
FLOW_CONFIG := $(ROOT)/flow/config_1150.mk
else ifeq ($(GRADE),2lane)
# Release 1.3's two-lane derivative: release 1.0's period and band, its own
# outline, placed and routed from the RTL with LANES = 2
GRADE_NAME := vse_2lane
CLK_PERIOD := 943
STAGE_BAND := 141.0
FLOW_CONFIG := $(ROOT)/flow/config_2lane.mk
override LANES := 2
# Clock gates of the units and macros (release 1.4), which the design
# description sets with the define VSE_CLOCK_GATING
CLOCK_GATING := 1
else
$(error GRADE is empty for release 1.0, 1150 for the 1.15 GHz grade or 2lane for the two-lane derivative, not '$(GRADE)')
endif
# Every configuration is placed and routed from the RTL. Release 1.2's
# functional ECO on the routed layouts of releases 1.0 and 1.1 (the bases
# below and tools/eco.mk) is kept for its commit, 4a49d73, and no target of
# the build or of CI reaches it.
FROM_RTL := 1
BUILD ?= $(ROOT)/build/$(subst vse,flow,$(GRADE_NAME))
# A relative BUILD would give the rules the same names that CHECK_ONLY=1
# gives the inputs of a check, and make would rebuild them
override BUILD := $(abspath $(BUILD))
CLOCK_GATING ?= 0
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
.DEFAULT_GOAL := final

# One make at a time in a build folder
# Two makes in one folder would remove each other's stamp files, so the
# first make holds a lock on the folder for its whole run, and its own
# recursive makes pass through. A second make stops with a message.
ifeq ($(filter $(abspath $(BUILD)),$(VSE_LOCKED)),)
LOCK_GOALS := $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))
.PHONY: $(LOCK_GOALS)
$(firstword $(LOCK_GOALS)):
	@mkdir -p $(BUILD)
	@flock -n -E 75 $(BUILD)/.make.lock env VSE_LOCKED='$(strip $(VSE_LOCKED) $(abspath $(BUILD)))' \
	  $(MAKE) --no-print-directory $(MAKECMDGOALS); status=$$?; \
	  if [ $$status -eq 75 ]; then echo "make: another make is running in $(BUILD); wait for it to end, or give this one its own BUILD"; fi; \
	  exit $$status
$(wordlist 2,$(words $(LOCK_GOALS)),$(LOCK_GOALS)):
	@:
else

# ECO bases
# Release 1.2 puts its change into each release's routed layout by a
# functional ECO. Each base is rebuilt from its release commit: the
# commit's files are taken from the repository's history into
# build/base/NAME/src, and that commit's own flow builds the routed layout
# in build/base/NAME/flow at its fixed thread count. Sign-off's extraction
# of each corner, with the base's setup and hold slack, follows in
# build/base/NAME/signoff, from the release's own configuration.
BASE_COMMIT_vse := 7b10551
BASE_COMMIT_vse_1150 := 849f057
BASE_COMMIT := $(BASE_COMMIT_$(GRADE_NAME))
BASE_DIR := $(ROOT)/build/base/$(GRADE_NAME)
BASE_SRC := $(BASE_DIR)/src
BASE_FLOW := $(BASE_DIR)/flow
BASE_RESULTS := $(BASE_FLOW)/results/asap7/vse/base
BASE_DB := $(BASE_RESULTS)/6_final.odb
BASE_DEF := $(BASE_RESULTS)/6_final.def
BASE_NETLIST := $(BASE_RESULTS)/6_final.v
BASE_SYNTH := $(BASE_RESULTS)/1_2_yosys.v
BASE_SIGNOFF := $(BASE_DIR)/signoff
BASE_SPEF_SLOW := $(BASE_SIGNOFF)/parasitics/SS.spef
BASE_SPEF_FAST := $(BASE_SIGNOFF)/parasitics/FF.spef
# The release's make and sign-off runs start without this make's variables
BASE_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u VSE_CLK_PERIOD -u VSE_LOCKED

# The files of the release commit, taken again only when the commit differs
$(BASE_SRC)/.commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$$(git -C $(ROOT) rev-parse $(BASE_COMMIT))" ]; then \
	  echo "Taking the files of commit $(BASE_COMMIT) into $(BASE_SRC)"; \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && \
	  git -C $(ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && \
	  git -C $(ROOT) rev-parse $(BASE_COMMIT) > $@; fi

# The release's flow, which remakes only what changed
# Builds of other folders share the base, so they wait for each other.
$(BASE_DIR)/flow.done: $(BASE_SRC)/.commit FORCE
	@echo "Building the routed layout of commit $(BASE_COMMIT) in $(BASE_FLOW)"
	flock $(BASE_DIR)/.make.lock $(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_SRC) $(if $(GRADE),GRADE=$(GRADE)) BUILD=$(BASE_FLOW) THREADS=8 final
	@test -f $(BASE_DEF) && test -f $(BASE_NETLIST)
	@sha256sum $(BASE_DEF) $(BASE_NETLIST) $(BASE_RESULTS)/6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A check run with CHECK_ONLY=1 reads the base as it was built
ifndef CHECK_ONLY
$(BASE_DB) $(BASE_DEF) $(BASE_NETLIST) $(BASE_SYNTH) $(BASE_RESULTS)/4_1_cts.odb: $(BASE_DIR)/flow.done
endif

# Sign-off's extraction and slack of the base, from the release's configuration
$(BASE_SIGNOFF)/done: $(BASE_DIR)/flow.done
	cd $(BASE_SRC) && $(BASE_ENV) signoff run signoff/$(GRADE_NAME).toml --only parasitics,slack \
	  -D flow=$(BASE_FLOW) --out $(BASE_SIGNOFF) > $(BASE_DIR)/signoff.log 2>&1 || { tail -20 $(BASE_DIR)/signoff.log; exit 1; }
	@test -f $(BASE_SPEF_SLOW) && test -f $(BASE_SPEF_FAST)
	@tail -3 $(BASE_DIR)/signoff.log
	touch $@

$(BASE_SPEF_SLOW) $(BASE_SPEF_FAST): $(BASE_SIGNOFF)/done

# The figures of the base against its release's: cells, setup and hold
# slack at sign-off, and routed wire length (runs 18 and 22)
BASE_FIGURES_vse := cells=65757 setup_ps=34.1 hold_ps=8.9 wire_um=629897.3
BASE_FIGURES_vse_1150 := cells=66995 setup_ps=27.8 hold_ps=12.7 wire_um=626245.6
.PHONY: base base-check
base: $(BASE_SIGNOFF)/done
	@$(MAKE) --no-print-directory base-check

base-check:
	python3 $(ROOT)/scripts/base_figures.py --name $(GRADE_NAME) --commit $(BASE_COMMIT) \
	  --def $(BASE_DEF) --report $(BASE_SIGNOFF)/report.json --expect '$(BASE_FIGURES_$(GRADE_NAME))'

# The constraints take the period of clk from this variable
export VSE_CLK_PERIOD := $(CLK_PERIOD)

# Take the sources from design.json, so that synthesis reads what sign-off reads
ifndef RTL_FILES
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
endif
STA ?= sta
FUNC_SDC := $(ROOT)/constraints/vse_func.sdc
SDC_FILES := $(FUNC_SDC) $(ROOT)/constraints/vse_common.sdc $(ROOT)/constraints/vse_period.sdc

include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/eco.mk

# Sign-off's extraction of each corner
# It comes from a run of its own, ahead of the views and the project's own
# checks, which all read it. The whole run extracts the same wires again.
SIGNOFF_OUT := $(ROOT)/build/signoff/$(GRADE_NAME)
PARASITICS_OUT := $(ROOT)/build/signoff/$(subst vse,parasitics,$(GRADE_NAME))
FINAL_SPEF_SLOW := $(PARASITICS_OUT)/parasitics/SS.spef
FINAL_SPEF_FAST := $(PARASITICS_OUT)/parasitics/FF.spef

# Left out with CHECK_ONLY=1, where a check may read another SPEF in place
# of these and must not remake it
ifndef CHECK_ONLY
$(FINAL_SPEF_SLOW) $(FINAL_SPEF_FAST) &: $(FINAL_DEF) $(FINAL_GDS)
	cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run $(SIGNOFF_CONFIG) --only parasitics -D flow=$(BUILD) --out $(PARASITICS_OUT)
	test -f $(FINAL_SPEF_SLOW) && test -f $(FINAL_SPEF_FAST)
endif

# The hand-off constraints come first among the views, four sessions at a
# time (see below)
views: handoff-sdc

include $(ROOT)/tools/views.mk
include $(ROOT)/tools/checks.mk

# Standalone hand-off constraints
# The mode files take the port budgets from the mean clock arrival through
# the sign-off installation's sdc.tcl. The hand-off files of each mode and
# corner hold the same constraints with every port delay resolved to a
# number, and OpenSTA must give each port the same slack from them alone.

# Libraries, parasitics and names of each corner
HANDOFF_FF_LIBS := $(filter-out %_250407.lib.gz,$(subst _SS_nldm_,_FF_nldm_,$(SS_LIBS)))
HANDOFF_LIBS_ss := $(SS_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_ff := $(HANDOFF_FF_LIBS) $(MACRO_LIBS)
HANDOFF_SPEF_ss := $(FINAL_SPEF_SLOW)
HANDOFF_SPEF_ff := $(FINAL_SPEF_FAST)
HANDOFF_CORNER_ss := SS
HANDOFF_CORNER_ff := FF
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff

# Include this file after tools/checks.mk, whose CHECKS_BUILD and built the
# rules below expand as they are read.
HANDOFF_DIR := $(CHECKS_BUILD)/handoff
HANDOFF_THREADS ?= 2

# Rebuild every file when the constraints, the period or the scripts change
$(HANDOFF_DIR)/inputs.sha: $(addprefix $(ROOT)/constraints/,vse_func.sdc vse_shift.sdc vse_common.sdc vse_period.sdc) \
  /opt/signoff/sdc.tcl $(addprefix $(ROOT)/scripts/,handoff_sdc.tcl port_slack.tcl) FORCE
	$(call write-stamp,VSE_CLK_PERIOD=$(CLK_PERIOD))

# Time the ports of one mode and corner, from the source constraints (1) or a standalone file (0)
define port-slack
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $@
	@echo "Timing the ports of $(1) at $(HANDOFF_CORNER_$(2)) with $(3)"
	@cd $(ROOT) && PORT_SLACK_LIBS='$(HANDOFF_LIBS_$(2))' PORT_SLACK_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  PORT_SLACK_SPEF=$(abspath $(HANDOFF_SPEF_$(2))) PORT_SLACK_SDC=$(3) PORT_SLACK_SOURCE=$(4) PORT_SLACK_TABLE=$@ \
	  $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_slack.tcl \
	  > $(basename $@).log 2>&1 || { grep -v '^Warning' $(basename $@).log | tail -20; exit 1; }
	@test -s $@ || { echo "No port slack in $@"; exit 1; }
endef

# Write one standalone file and time its ports and those of its source
define handoff-rules
$(VIEWS)/vse_$(1)_$(2).sdc: $(HANDOFF_DIR)/inputs.sha $(call built,$(FINAL_NETLIST) $(HANDOFF_SPEF_$(2)))
	@mkdir -p $(VIEWS) $(HANDOFF_DIR)
	@rm -f $$@
	@echo "Writing the standalone constraints of $(1) at $(HANDOFF_CORNER_$(2))"
	@cd $(ROOT) && HANDOFF_MODE=$(1) HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) HANDOFF_LIBS='$(HANDOFF_LIBS_$(2))' \
	  HANDOFF_NETLIST=$(abspath $(FINAL_NETLIST)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_$(2))) \
	  HANDOFF_SDC=constraints/vse_$(1).sdc HANDOFF_OUT=$$@ \
	  $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/$(1)_$(2).log 2>&1 || { grep -v '^Warning' $(HANDOFF_DIR)/$(1)_$(2).log | tail -20; exit 1; }
	@test -s $$@ || { echo "No constraints in $$@"; exit 1; }
	@grep '^handoff sdc' $(HANDOFF_DIR)/$(1)_$(2).log

$(HANDOFF_DIR)/$(1)_$(2).source.slack: $(HANDOFF_DIR)/inputs.sha $(call built,$(FINAL_NETLIST) $(HANDOFF_SPEF_$(2)))
	$$(call port-slack,$(1),$(2),constraints/vse_$(1).sdc,1)

$(HANDOFF_DIR)/$(1)_$(2).standalone.slack: $(VIEWS)/vse_$(1)_$(2).sdc $(call built,$(FINAL_NETLIST) $(HANDOFF_SPEF_$(2)))
	$$(call port-slack,$(1),$(2),$(VIEWS)/vse_$(1)_$(2).sdc,0)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff-rules,$(mode),$(corner)))))

HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
handoff-label = $(word 1,$(subst _, ,$(1))) $(HANDOFF_CORNER_$(word 2,$(subst _, ,$(1))))

# Compare the port slack of every mode and corner
# The twelve sessions run four at a time, within eight threads.
HANDOFF_TARGETS := $(foreach case,$(HANDOFF_CASES),$(VIEWS)/vse_$(case).sdc $(HANDOFF_DIR)/$(case).source.slack $(HANDOFF_DIR)/$(case).standalone.slack)
.PHONY: handoff-sdc handoff-sdc-files
handoff-sdc-files: $(HANDOFF_TARGETS)

handoff-sdc:
	@$(MAKE) --no-print-directory -j4 handoff-sdc-files
	python3 $(ROOT)/scripts/handoff_compare.py \
	  $(foreach case,$(HANDOFF_CASES),--case '$(call handoff-label,$(case))' $(HANDOFF_DIR)/$(case).source.slack $(HANDOFF_DIR)/$(case).standalone.slack)


.PHONY: synth floorplan place cts grt route eco final early signoff signoff-command signoff-own check-floorplan stage-balance equivalence clone-check count ci ci-grade test

synth: $(NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_DB)

cts: $(CTS_DB)

grt: $(GRT_DB)

route: $(FILLED_DB)

eco: $(ECO_DB)

final: $(FINAL_DB)

early: $(PLACED_DEF)
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -D flow=$(BUILD) --out $(BUILD)/signoff-early

# A derivative's settings follow release 1.0's, and its pins the table that
# its flow settings name
PIN_TABLE := $(shell sed -n 's/^export VSE_PIN_TABLE = $$(VSE_ROOT)\///p' $(FLOW_CONFIG))
check-floorplan: $(call built,$(PLACED_DEF) $(PLACED_CLONES))
	python3 $(ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --config ,$(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG))) \
	  --clones $(PLACED_CLONES) $(if $(PIN_TABLE),--pins $(ROOT)/$(PIN_TABLE))

stage-balance: $(PLACED_ENDPOINTS)
	tclsh $(ROOT)/scripts/stage_balance.tcl $(PLACED_ENDPOINTS) $(STAGE_BAND)

# Timing models of both corners read back against the ports and their budgets
.PHONY: liberty-check
liberty-check: $(call built,$(VIEWS)/vse_ss.lib $(VIEWS)/vse_ff.lib $(VIEWS)/vse.lef $(VIEWS)/vse.v)
	python3 $(ROOT)/scripts/check_liberty.py --period $(CLK_PERIOD) --lef $(VIEWS)/vse.lef --verilog $(VIEWS)/vse.v \
	  $(VIEWS)/vse_ss.lib $(VIEWS)/vse_ff.lib

views: liberty-check

equivalence: $(EQUIVALENCE_PASS)

# Register copies held to their originals, the check ahead of the
# equivalence proof
clone-check: $(call built,$(PLACED_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/clones
	python3 $(ROOT)/scripts/merge_clones.py --netlist $(PLACED_NETLIST) --out $(CHECKS_BUILD)/clones/merged.v

# One-lane netlists of both grades against release 1.7's
# A change made for two lanes must leave them as they were, since they are
# the netlists of the grades' signed-off layouts. The netlists are
# synthesized in the build folders of the two grades, unless CHECK_ONLY is
# set.
NETLIST_DIGESTS := $(ROOT)/tests/netlists/release_1.7.sha256
.PHONY: netlist-digests one-lane-netlists
one-lane-netlists:
	$(MAKE) --no-print-directory GRADE= LANES=1 BUILD=$(ROOT)/build/flow THREADS=8 synth
	$(MAKE) --no-print-directory GRADE=1150 LANES=1 BUILD=$(ROOT)/build/flow_1150 THREADS=8 synth

netlist-digests: $(if $(CHECK_ONLY),,one-lane-netlists)
	python3 $(ROOT)/scripts/netlist_digests.py --digests $(NETLIST_DIGESTS) --build $(ROOT)/build

# Print the cell counts of both lane settings
count: $(call synth-dir,1)/vse.v $(call synth-dir,2)/vse.v
	@for lanes in 1 2; do \
	  printf 'LANES=%s: %s cells\n' $$lanes \
	    "$$(awk '/ cells$$/ {print $$1; exit}' $(BUILD)/synth/lanes$$lanes/cells.txt)"; \
	done

# Everything that CI runs on a landing
ci: place equivalence check-floorplan early

# What CI runs of the 1.15 GHz grade: its placed design with the floorplan
# check and the early sign-off, which holds its constraints to the grade's
# limits, and the lock and design checks of its configuration
ci-grade:
	$(MAKE) --no-print-directory GRADE=1150 place check-floorplan early
	cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run signoff/vse_1150.toml --only lock,design --out $(ROOT)/build/signoff/function_1150

# Times of the output rows of the workload, for the power windows of the
# derivative's configurations
.PHONY: power-window power-row power-short
power-window:
	LANES=$(LANES) BUILD_DIR=$(BUILD)/power-window bash $(ROOT)/tests/power/run.sh

# Power averaged over a row period, beside the gather window's
power-row: $(FINAL_DEF) $(FINAL_GDS)
	cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run signoff/$(GRADE_NAME)_row.toml --only power \
	  -D flow=$(BUILD) --out $(ROOT)/build/signoff/$(GRADE_NAME)_row

# Power and drop in a gather window at the shortest row period
power-short: $(FINAL_DEF) $(FINAL_GDS)
	cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run signoff/$(GRADE_NAME)_short.toml --only power,ir \
	  -D flow=$(BUILD) --out $(ROOT)/build/signoff/$(GRADE_NAME)_short

# What CI runs of the two-lane derivative: its placed design with the
# floorplan check and the early sign-off, its extra testbench, and the lock
# and design checks of its configuration
.PHONY: ci-2lane
ci-2lane:
	$(MAKE) --no-print-directory GRADE=2lane place check-floorplan early
	bash $(ROOT)/tests/bench_2lane/run.sh
	cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run signoff/vse_2lane.toml --only lock,design --out $(ROOT)/build/signoff/function_2lane

# The test command of CI: model, unit tests, sign-off function checks and the flow
test:
	bash scripts/test.sh

# Whole sign-off
# The layout is rebuilt to GDS with its views, the sign-off command runs
# every check, and the project's own scripts follow. Each step runs even
# when an earlier one fails, and the target fails if any did.
signoff: $(FINAL_GDS) views $(if $(FROM_RTL),one-lane-netlists)
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: some step failed, see above"; fi; \
	exit $$status

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
# The run starts without this make's variables, which would otherwise reach
# the make commands of the planted faults and point them at this build.
signoff-command: $(if $(FROM_RTL),,$(BASE_DEF))
	cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-own:
	@status=0; \
	for check in $(if $(FROM_RTL),netlist-digests check-floorplan,base-check) scan-shift reset-sim clock-report layout-check hold-cells final-latency final-stage-balance $(if $(filter 1,$(CLOCK_GATING)),gate-setup equiv-units) lef-check liberty-check; do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "== $$check: PASS"; else echo "== $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

# Latency from the warped-disparity read to the output, on the RTL
final-latency:
	bash $(ROOT)/tests/latency/run.sh --lanes $(LANES) --clock-gating $(CLOCK_GATING)

# Stage balance on the routed design, timed at SS in the func mode with
# sign-off's extraction
# OpenSTA times it, not the router, whose timer read some cells' arcs up to
# 17 ps slower than sign-off and moved the port budgets by 33 ps. OpenSTA
# gave sign-off's slack on every endpoint.
STAGE_DIR = $(CHECKS_BUILD)/stage
final-stage-balance: $(call built,$(FINAL_NETLIST) $(FINAL_SPEF_SLOW))
	@mkdir -p $(STAGE_DIR)
	@echo "Timing the routed design at SS, which takes about two minutes"
	cd $(ROOT) && ENDPOINTS_LIBS='$(SS_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  ENDPOINTS_SPEF=$(abspath $(FINAL_SPEF_SLOW)) ENDPOINTS_SDC=$(FUNC_SDC) \
	  ENDPOINTS_REPORT=$(STAGE_DIR)/endpoints_ss.rpt \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/routed_endpoints.tcl > $(STAGE_DIR)/sta.log 2>&1 \
	  || { grep -E '^endpoints:|rror' $(STAGE_DIR)/sta.log; exit 1; }
	@grep -E '^endpoints:|^worst slack' $(STAGE_DIR)/sta.log
	tclsh $(ROOT)/scripts/stage_balance.tcl $(STAGE_DIR)/endpoints_ss.rpt $(STAGE_BAND)

# Setup slack at every clock gate's enable, from the endpoint report that
# make final-stage-balance writes (the routed design at SS with sign-off's
# extraction), so that one runs first
.PHONY: gate-setup
gate-setup: $(call built,$(FINAL_NETLIST))
	python3 $(ROOT)/scripts/gate_setup.py --report $(STAGE_DIR)/endpoints_ss.rpt --netlist $(FINAL_NETLIST)

# Sequential equivalence of each clock-gated unit with release 1.3's RTL,
# unit by unit, with every clock gate modelled as an enable
.PHONY: equiv-units
equiv-units:
	cd $(ROOT) && bash tests/equiv/run.sh --jobs 3

# Table of the register copies: fanout, slack placed and routed at SS with
# sign-off's extraction, and the chain of each copy
# CLONE_BEFORE and CLONE_PLACED_BEFORE name the same registers' slack on a
# layout without copies, routed and placed, from scripts/clone_slack.tcl
# with CLONE_ORIGINALS_ONLY set.
CLONE_DIR = $(CHECKS_BUILD)/clones
clone-table: $(call built,$(FINAL_NETLIST) $(FINAL_SPEF_SLOW) $(PLACED_CLONES))
	@mkdir -p $(CLONE_DIR)
	cd $(ROOT) && ENDPOINTS_LIBS='$(SS_LIBS) $(MACRO_LIBS)' ENDPOINTS_NETLIST=$(abspath $(FINAL_NETLIST)) \
	  ENDPOINTS_SPEF=$(abspath $(FINAL_SPEF_SLOW)) ENDPOINTS_SDC=$(FUNC_SDC) \
	  ENDPOINTS_REPORT=$(CLONE_DIR)/endpoints_ss.rpt ENDPOINTS_CLONE_RECORD=$(PLACED_CLONES) \
	  ENDPOINTS_CLONE_SLACK=$(CLONE_DIR)/routed_slack.txt \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/routed_endpoints.tcl > $(CLONE_DIR)/sta.log 2>&1 \
	  || { grep -E '^endpoints:|^Clone|rror' $(CLONE_DIR)/sta.log; exit 1; }
	python3 $(ROOT)/scripts/clone_table.py --record $(PLACED_CLONES) --placed $(ORFS_REPORTS)/3_clone_slack.txt \
	  --routed $(CLONE_DIR)/routed_slack.txt $(if $(CLONE_BEFORE),--before $(CLONE_BEFORE)) $(if $(CLONE_PLACED_BEFORE),--placed-before $(CLONE_PLACED_BEFORE)) \
	  --netlist $(FINAL_NETLIST) > $(CLONE_DIR)/clone_table.rst
	@echo "Clone table written to $(CLONE_DIR)/clone_table.rst"

endif
