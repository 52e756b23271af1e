# Goosefish-VSE build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/flow
LANES ?= 1

# Take the sources from design.json, so that synthesis reads what sign-off reads
ifndef RTL_FILES
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
endif
FUNC_SDC := $(ROOT)/constraints/vse_func.sdc
SDC_FILES := $(FUNC_SDC) $(ROOT)/constraints/vse_common.sdc

include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/views.mk

# The project's own sign-off checks read sign-off's extraction of each corner
SIGNOFF_OUT := $(ROOT)/build/signoff/vse
FINAL_SPEF_SLOW := $(SIGNOFF_OUT)/parasitics/SS.spef
FINAL_SPEF_FAST := $(SIGNOFF_OUT)/parasitics/FF.spef
include $(ROOT)/tools/checks.mk

.PHONY: synth floorplan place cts grt route eco final early signoff signoff-command signoff-own check-floorplan stage-balance equivalence count ci test

synth: $(NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_DB)

cts: $(CTS_DB)

grt: $(GRT_DB)

route: $(FILLED_DB)

eco: $(ECO_DB)

final: $(FINAL_DB)

early: $(PLACED_DEF)
	cd $(ROOT) && signoff run signoff/vse.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan: $(PLACED_DEF)
	python3 $(ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(ROOT)/flow/config.mk

stage-balance: $(PLACED_ENDPOINTS)
	tclsh $(ROOT)/scripts/stage_balance.tcl $(PLACED_ENDPOINTS)

equivalence: $(EQUIVALENCE_PASS)

# Print the cell counts of both lane settings
count: $(call synth-dir,1)/vse.v $(call synth-dir,2)/vse.v
	@for lanes in 1 2; do \
	  printf 'LANES=%s: %s cells\n' $$lanes \
	    "$$(awk '/ cells$$/ {print $$1; exit}' $(BUILD)/synth/lanes$$lanes/cells.txt)"; \
	done

# Everything that CI runs on a landing
ci: place equivalence check-floorplan early

# The test command of CI: model, unit tests, sign-off function checks and the flow
test:
	bash scripts/test.sh

# Whole sign-off
# The layout is rebuilt to GDS with its views, the sign-off command runs
# every check, and the project's own scripts follow. Each step runs even
# when an earlier one fails, and the target fails if any did.
signoff: $(FINAL_GDS) views
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: some step failed, see above"; fi; \
	exit $$status

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
signoff-command:
	cd $(ROOT) && signoff run signoff/vse.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-own:
	@status=0; \
	for check in scan-shift reset-sim clock-report layout-check hold-cells final-latency final-stage-balance; do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "== $$check: PASS"; else echo "== $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

# Latency from the warped-disparity read to the output, on the RTL
final-latency:
	bash $(ROOT)/tests/latency/run.sh

# Stage balance on the routed design with its extracted wires
final-stage-balance: $(FINAL_DB)
	tclsh $(ROOT)/scripts/stage_balance.tcl $(ORFS_REPORTS)/6_final_endpoints.rpt
