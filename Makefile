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

.PHONY: synth floorplan place cts grt route eco final early check-floorplan stage-balance equivalence count ci test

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
