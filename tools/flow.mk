# Tool commands of the flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8

# Platform cells barred everywhere, plus the flip-flops without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*

SS_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib

# Rewrite a stamp only when the sums of its inputs or its settings change,
# so that make reruns a step for a change in content alone
define write-stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@D)/$(@F) changed"; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: FORCE
FORCE:

# Synthesis
# One folder for each LANES value, with the netlist, reports, register
# record, synchronizer list and the stages that guide equivalence.
synth-dir = $(BUILD)/synth/lanes$(1)

define synth-rules
$(call synth-dir,$(1))/inputs.sha: $(RTL_FILES) $(ROOT)/tools/synth.tcl $(SDC_FILES) FORCE
	$$(call write-stamp,LANES=$(1) VSE_CLK_PERIOD=$(CLK_PERIOD) $(if $(filter 2,$(1)),VSE_LANE_MARGIN=$(LANE_MARGIN)) $(if $(filter 1,$(CLOCK_GATING)),VSE_CLOCK_GATING=1) $(DONT_USE) $(GATESYN) $(shell $(GATESYN) --version))

$(call synth-dir,$(1))/vse.v: $(call synth-dir,$(1))/inputs.sha
	@echo "Synthesizing vse with LANES=$(1)"
	printf '%s\n' $(RTL_FILES) > $(call synth-dir,$(1))/sources.f
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' VSE_LANE_MARGIN=$(LANE_MARGIN) VSE_CLOCK_GATING=$(CLOCK_GATING) \
	  $(GATESYN) tools/synth.tcl $(call synth-dir,$(1))/sources.f $(1) $(FUNC_SDC) $(call synth-dir,$(1)) \
	  > $(call synth-dir,$(1))/synth.log 2>&1 || { tail -20 $(call synth-dir,$(1))/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(call synth-dir,$(1))/synth.log
endef
$(foreach lanes,1 2,$(eval $(call synth-rules,$(lanes))))

SYNTH_DIR := $(call synth-dir,$(LANES))
NETLIST := $(SYNTH_DIR)/vse.v
SYNCHRONIZERS := $(SYNTH_DIR)/synchronizers.txt

# Layout through detailed placement
# Each step of the stock flow runs on its own, and only once the files it
# reads have changed in content.
# Registers that the crossing entries name, which register cloning leaves
# alone; the file changes only when those names do
CROSSING_REGISTERS := $(BUILD)/crossing_registers.txt
$(CROSSING_REGISTERS): $(ROOT)/$(SIGNOFF_CONFIG) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import sys, tomllib; entries = tomllib.load(open(sys.argv[1], "rb")).get("crossing", []); \
	  print("\n".join(sorted({name for entry in entries for key in ("from", "to") for name in entry.get(key, [])})))' \
	  $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Crossing registers changed"; fi

ORFS_WORK := $(BUILD)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/vse/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/vse/base
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)' \
  VSE_ROOT=$(ROOT) VSE_NETLIST=$(NETLIST) VSE_SYNCHRONIZERS=$(SYNCHRONIZERS) \
  VSE_CROSSING_REGISTERS=$(CROSSING_REGISTERS) VSE_CLONE_BAND=$(STAGE_BAND)


1_synth_READS := $(NETLIST) $(SYNCHRONIZERS) $(SDC_FILES)
2_1_floorplan_READS := 1_synth $(addprefix $(ROOT)/flow/,dont_use.tcl columns.tcl floorplan.tcl io_pins.tcl scan_swap.tcl)
2_2_floorplan_macro_READS := 2_1_floorplan $(addprefix $(ROOT)/flow/,columns.tcl macro_place.tcl)
2_3_floorplan_tapcell_READS := 2_2_floorplan_macro $(ROOT)/flow/tapcell.tcl
2_4_floorplan_pdn_READS := 2_3_floorplan_tapcell $(addprefix $(ROOT)/flow/,columns.tcl pdn.tcl pdn_check.tcl)
3_1_place_gp_skip_io_READS := 2_4_floorplan_pdn
3_2_place_iop_READS := 3_1_place_gp_skip_io
3_3_place_gp_READS := 3_2_place_iop $(addprefix $(ROOT)/flow/,global_place_post.tcl clone_registers.tcl scan_stitch.tcl) $(CROSSING_REGISTERS)
3_4_place_resized_READS := 3_3_place_gp
3_5_place_dp_READS := 3_4_place_resized $(ROOT)/flow/place_report.tcl $(ROOT)/scripts/clone_slack.tcl
4_1_cts_READS := 3_5_place_dp $(addprefix $(ROOT)/flow/,cts_pre.tcl cts_post.tcl scan_hold.tcl scan_order.tcl stage_margin.tcl) $(SDC_FILES)
5_1_grt_READS := 4_1_cts $(addprefix $(ROOT)/flow/,grt_pre.tcl grt_post.tcl stage_margin.tcl)
5_2_route_READS := 5_1_grt
5_3_fillcell_READS := 5_2_route
1_synth_RUN := do-yosys do-1_synth
2_4_floorplan_pdn_RUN := do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
3_5_place_dp_RUN := do-3_5_place_dp do-3_place do-3_place.sdc
4_1_cts_RUN := do-4_1_cts do-4_cts
5_1_grt_RUN := do-5_1_grt

# A bare step name among the inputs stands for that step's database
define layout-rules
$(ORFS_RESULTS)/$(1).sha: $(foreach input,$($(1)_READS),$(if $(findstring /,$(input)),$(input),$(ORFS_RESULTS)/$(input).odb)) $(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG)) FORCE
	$$(call write-stamp,$(LAYPNR) $(shell $(LAYPNR) -version) THREADS=$(THREADS) $(DONT_USE) VSE_CLK_PERIOD=$(CLK_PERIOD) VSE_CLONE_BAND=$(STAGE_BAND))

$(ORFS_RESULTS)/$(1).odb: $(ORFS_RESULTS)/$(1).sha
	@echo "Running layout step $(1)"
	cd $(ROOT) && $(ORFS) $(or $($(1)_RUN),do-$(1))
endef
$(foreach step,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell,$(eval $(call layout-rules,$(step))))

CTS_DB := $(ORFS_RESULTS)/4_1_cts.odb
GRT_DB := $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_DB := $(ORFS_RESULTS)/5_2_route.odb
FILLED_DB := $(ORFS_RESULTS)/5_3_fillcell.odb
# Timing ECO on the routed and filled design of the stock flow (make eco),
# then the final report and the GDS merge of the functional ECO's layout
ECO_DB := $(ORFS_RESULTS)/5_4_eco.odb
FINAL_DB := $(ORFS_RESULTS)/6_final.odb
FINAL_DEF := $(ORFS_RESULTS)/6_final.def
FINAL_NETLIST := $(ORFS_RESULTS)/6_final.v
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds

$(ORFS_RESULTS)/5_4_eco.sha: $(FILLED_DB) $(ROOT)/flow/eco.tcl $(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG)) FORCE
	$(call write-stamp,$(LAYPNR) $(shell $(LAYPNR) -version) THREADS=$(THREADS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) VSE_CLK_PERIOD=$(CLK_PERIOD))

$(ECO_DB): $(ORFS_RESULTS)/5_4_eco.sha
	@echo "Running layout step 5_4_eco"
	rm -f $@
	cd $(ROOT) && $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(ECO_SPEF_DIR))
	test -f $@

# The final steps read 5_route.odb, which the functional ECO writes (tools/eco.mk)
$(ORFS_RESULTS)/6_final.sha: $(ORFS_RESULTS)/5_route.odb $(ROOT)/flow/final_pre.tcl $(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG)) FORCE
	$(call write-stamp,$(LAYPNR) $(shell $(LAYPNR) -version) THREADS=$(THREADS) VSE_CLK_PERIOD=$(CLK_PERIOD))

$(FINAL_DB): $(ORFS_RESULTS)/6_final.sha
	@echo "Running layout steps 6_report and gds"
	rm -f $@
	cd $(ROOT) && $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -f $@
	cd $(ROOT) && $(ORFS) do-gds
	test -f $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS): $(FINAL_DB)

FLOORPLAN_DB := $(ORFS_RESULTS)/2_4_floorplan_pdn.odb
PLACED_DB := $(ORFS_RESULTS)/3_5_place_dp.odb
PLACED_DEF := $(ORFS_RESULTS)/3_place.def
PLACED_NETLIST := $(ORFS_RESULTS)/3_place.v
PLACED_ENDPOINTS := $(ORFS_REPORTS)/3_place_endpoints.rpt
PLACED_CLONES := $(ORFS_REPORTS)/3_clones.txt
$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_ENDPOINTS) $(PLACED_CLONES): $(PLACED_DB)

# Equivalence of the placed netlist with the RTL
# The scan outputs leave the reference and the netlist copy, scan_en is
# held at 0, and both clocks are listed. The checker refuses links and
# inputs in its working folder, so it runs in the real folder with its
# inputs one level below.
# The checker finds no relation for a register and its copies (INCONCLUSIVE
# in modes settled, replace and reset), so each copy is merged into its
# original first. scripts/merge_clones.py merges only a copy whose cell and
# D, CLK and SE sources are its original's, which then holds the
# original's state from the first clock edge on.
EQUIVALENCE_PASS := $(BUILD)/equivalence/pass
EQ_DIR = $(realpath $(BUILD))/equivalence
$(EQUIVALENCE_PASS): $(PLACED_NETLIST) $(RTL_FILES) $(ROOT)/scripts/merge_clones.py
	@mkdir -p $(BUILD)/equivalence/in
	@echo "Writing the reference from the RTL"
	$(GATESYN) ref --top vse -G LANES=$(LANES) $(if $(filter 1,$(CLOCK_GATING)),-G CLOCK_GATING=1) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 $(ROOT)/scripts/merge_clones.py --netlist $(PLACED_NETLIST) --out $(EQ_DIR)/merged.v
	perl -0777 -pe 's{^(module vse \(.*?\);)}{ my $$h = $$1; $$h =~ s/\s*\bscan_out\b,?//; $$h =~ s/,(\s*\);)$$/$$1/; $$h }mse;' \
	  -e 's/^(\s*)output (\[15:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(EQ_DIR)/merged.v > $(EQ_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: vse"; \
	  echo "verilog_design2_top: vse"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(SYNTH_DIR))/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	@echo "Proving the placed netlist, with its register copies merged, equal to the RTL"
	rm -f $@
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
	touch $@

# Cell count by unit
# A second synthesis keeps the module borders, optimising across them, and
# sums the cells of each instance (about 1.5% more cells than the flat run).
UNITS_DIR := $(BUILD)/synth/units$(LANES)
.PHONY: count-units
count-units:
	@mkdir -p $(UNITS_DIR)
	printf '%s\n' $(RTL_FILES) > $(UNITS_DIR)/sources.f
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' VSE_CLK_PERIOD=$(CLK_PERIOD) VSE_CLOCK_GATING=$(CLOCK_GATING) \
	  $(GATESYN) tools/count_units.tcl $(UNITS_DIR)/sources.f $(LANES) $(FUNC_SDC) $(UNITS_DIR) \
	  > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	python3 $(ROOT)/scripts/unit_cells.py --report $(UNITS_DIR)/units.txt --netlist $(UNITS_DIR)/vse_units.v --depth 3 \
	  | tee $(UNITS_DIR)/units_by_instance.txt
