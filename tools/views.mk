# Hand-off views of the block

VIEWS_RESULTS ?= $(ORFS_RESULTS)
VIEWS_STEM ?= 6_final
VIEWS_THREADS ?= $(THREADS)
VIEWS := $(abspath $(BUILD))/views
VIEWS_WORK := $(abspath $(BUILD))/views-work
VIEWS_DB := $(VIEWS_RESULTS)/$(VIEWS_STEM).odb
VIEWS_DEF := $(VIEWS_RESULTS)/$(VIEWS_STEM).def

# Keep the clocks ideal on a database from before the clock tree
VIEWS_CLOCK_TREE := $(if $(filter 1_% 2_% 3_%,$(VIEWS_STEM)),0,1)

# Libraries and SPEF candidates of each corner
# The row buffers have a typical view only, which serves both corners. The
# routed block takes sign-off's extraction of each corner, an earlier
# database the flow's own where it wrote one.
FF_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SS_LIBS))
VIEWS_LIBS_ss := $(SS_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_ff := $(FF_LIBS) $(MACRO_LIBS)
ifeq ($(VIEWS_STEM),6_final)
VIEWS_SPEF_ss := $(FINAL_SPEF_SLOW)
VIEWS_SPEF_ff := $(FINAL_SPEF_FAST)
VIEWS_SPEF_NEEDED_ss := $(FINAL_SPEF_SLOW)
VIEWS_SPEF_NEEDED_ff := $(FINAL_SPEF_FAST)
else
VIEWS_SPEF_ss := $(VIEWS_RESULTS)/$(VIEWS_STEM)_slow.spef $(VIEWS_RESULTS)/$(VIEWS_STEM).spef
VIEWS_SPEF_ff := $(VIEWS_RESULTS)/$(VIEWS_STEM)_fast.spef $(VIEWS_RESULTS)/$(VIEWS_STEM).spef
VIEWS_SPEF_NEEDED_ss := $(wildcard $(VIEWS_SPEF_ss))
VIEWS_SPEF_NEEDED_ff := $(wildcard $(VIEWS_SPEF_ff))
endif

VIEWS_MODES := vse_func vse_shift vse_common
VIEWS_FILES := $(addprefix $(VIEWS)/,vse.lef vse_ss.lib vse_ff.lib vse.v vse.gds $(addsuffix .sdc,$(VIEWS_MODES)))

# The layout sessions run in the work folder, where the constraints'
# relative source lines find the copies without driving cells.
VIEWS_ENV = cd $(VIEWS_WORK) && env VIEWS_DB=$(abspath $(VIEWS_DB)) PLATFORM_DIR=$(PLATFORM_DIR)
VIEWS_LAYPNR = $(LAYPNR) -threads $(VIEWS_THREADS) -no_init -exit

.PHONY: views
views: $(VIEWS)/vse_views.txt

# Abstract, reserved bands and netlist
$(VIEWS_WORK)/vse_raw.lef $(VIEWS_WORK)/m7_bands.txt $(VIEWS_WORK)/vse.v &: $(VIEWS_DB) $(ROOT)/flow/abstract.tcl
	@echo "Writing the abstract and netlist of $(VIEWS_DB)"
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_RAW_LEF=vse_raw.lef VIEWS_BANDS=m7_bands.txt VIEWS_NETLIST=vse.v \
	  $(VIEWS_LAYPNR) $(ROOT)/flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep -E '^(Reserved|Netlist)' $(VIEWS_WORK)/abstract.log

# Open M7 over the bands and check the result before it is handed off
$(VIEWS)/vse.lef: $(VIEWS_WORK)/vse_raw.lef $(VIEWS_WORK)/m7_bands.txt $(VIEWS_DEF) \
  $(ROOT)/scripts/lef_m7.py $(ROOT)/scripts/check_lef.py
	@mkdir -p $(VIEWS)
	python3 $(ROOT)/scripts/lef_m7.py --lef $(VIEWS_WORK)/vse_raw.lef --bands $(VIEWS_WORK)/m7_bands.txt \
	  --out $(VIEWS_WORK)/vse.lef
	python3 $(ROOT)/scripts/check_lef.py --lef $(VIEWS_WORK)/vse.lef --bands $(VIEWS_WORK)/m7_bands.txt \
	  --def $(VIEWS_DEF)
	cp $(VIEWS_WORK)/vse.lef $@

$(VIEWS)/vse.v: $(VIEWS_WORK)/vse.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Constraints without driving cells for the timing models
# write_timing_model counts an input's driving cell into every arc from
# that input, the clock port included, so the top would see it twice.
$(VIEWS_WORK)/constraints/%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

# Timing model of each corner, each in a session of its own
define views-corner
$(VIEWS)/vse_$(1).lib: $(VIEWS_DB) $(VIEWS_SPEF_NEEDED_$(1)) $(ROOT)/flow/timing_model.tcl \
  $(VIEWS_WORK)/constraints/vse_func.sdc $(VIEWS_WORK)/constraints/vse_common.sdc
	@echo "Writing the $(1) timing model of $(VIEWS_DB)"
	@mkdir -p $(VIEWS)
	$(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_LIBS='$(VIEWS_LIBS_$(1))' VIEWS_SPEF='$(VIEWS_SPEF_$(1))' \
	  VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) VIEWS_SDC=constraints/vse_func.sdc VIEWS_LIB=vse_$(1).lib \
	  $(VIEWS_LAYPNR) $(ROOT)/flow/timing_model.tcl > $(VIEWS_WORK)/timing_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$(1).log; exit 1; }
	@grep -E '^(Parasitics|worst slack)' $(VIEWS_WORK)/timing_$(1).log
	cp $(VIEWS_WORK)/vse_$(1).lib $$@
endef
$(foreach corner,ss ff,$(eval $(call views-corner,$(corner))))

$(VIEWS)/vse.gds: $(VIEWS_RESULTS)/$(VIEWS_STEM).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# SPEF of each corner where the flow wrote one, and the list of files
$(VIEWS)/vse_views.txt: $(VIEWS_FILES) $(VIEWS_DB) $(VIEWS_SPEF_NEEDED_ss) $(VIEWS_SPEF_NEEDED_ff)
	@rm -f $(VIEWS)/*.spef
	@set -e; \
	slow=$(firstword $(VIEWS_SPEF_ss)); fast=$(firstword $(VIEWS_SPEF_ff)); \
	if [ -f $$slow ] && [ -f $$fast ]; then \
	  cp $$slow $(VIEWS)/vse_ss.spef; cp $$fast $(VIEWS)/vse_ff.spef; echo "SPEF of both corners copied"; \
	elif [ -f $(VIEWS_RESULTS)/$(VIEWS_STEM).spef ]; then \
	  cp $(VIEWS_RESULTS)/$(VIEWS_STEM).spef $(VIEWS)/vse.spef; echo "SPEF of the one extraction copied"; \
	else \
	  echo "No SPEF from the flow, none handed off"; \
	fi
	@{ echo "# vse views from $(VIEWS_DB)"; \
	  grep -h '^Parasitics' $(VIEWS_WORK)/timing_ss.log $(VIEWS_WORK)/timing_ff.log | sed 's/^/# /'; \
	  cd $(VIEWS) && sha256sum $(sort $(notdir $(VIEWS_FILES))) $$(ls *.spef 2>/dev/null); } > $@.new
	@mv $@.new $@
	@echo "Views of vse in $(VIEWS):"
	@cat $@
