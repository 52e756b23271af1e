# Functional ECO steps
# Release 1.2 takes the routed layout of its base (see BASE_* in the
# Makefile) and changes only the cones of the registers whose next state
# the new RTL changes. Each step saves a database in the layout's results
# folder and runs again only when its inputs change in content.

ECO_DIR := $(BUILD)/eco
ECO_PROOF := $(ECO_DIR)/proof
# The checker refuses a path through a link, such as build/
ECO_PROOF_REAL = $(realpath $(ECO_DIR))/proof
ECO_CHANGED := $(ECO_DIR)/changed_registers.txt
ECO_ADDED_REGISTERS := $(ECO_DIR)/added_registers.txt
ECO_CONES := $(ECO_DIR)/cones.txt
ECO_SPEF_SLOW := $(ECO_DIR)/base_ss.spef
ECO_SPEF_FAST := $(ECO_DIR)/base_ff.spef
ECO_ENV = VSE_ECO_DIR=$(ECO_DIR) VSE_ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) VSE_ECO_SPEF_FAST=$(ECO_SPEF_FAST)

# Step 2: the changed registers
# The checker pairs registers by name, so each register that only the new
# netlist holds gets a partner in a copy of the release's netlist (see
# scripts/partner_registers.py). Every point that it finds different names
# a changed register, and a point left undecided fails the step.
$(ECO_DIR)/changed.sha: $(NETLIST) $(BASE_SYNTH) $(addprefix $(ROOT)/scripts/,partner_registers.py eco_changed.py) FORCE
	$(call write-stamp,$(EQCHECK) $(shell $(EQCHECK) --version))

$(ECO_CHANGED) $(ECO_ADDED_REGISTERS) &: $(ECO_DIR)/changed.sha
	@echo "Finding the registers whose next state changed against $(BASE_SYNTH)"
	rm -rf $(ECO_PROOF) && mkdir -p $(ECO_PROOF)/in
	python3 $(ROOT)/scripts/partner_registers.py --release $(BASE_SYNTH) --new $(NETLIST) \
	  --out $(ECO_PROOF_REAL)/in/release.v --added $(ECO_ADDED_REGISTERS)
	cp $(NETLIST) $(ECO_PROOF_REAL)/in/new.v
	{ echo "input_paths: ['in/release.v', 'in/new.v']"; \
	  echo "verilog_design1_top: vse"; \
	  echo "verilog_design2_top: vse"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "max_reported_differences: 1000"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(ECO_PROOF_REAL)/job.yaml
	cd $(ECO_PROOF_REAL) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	python3 $(ROOT)/scripts/eco_changed.py --report $(ECO_PROOF)/report.json --exit-code $$(cat $(ECO_PROOF)/exit_code) \
	  --added $(ECO_ADDED_REGISTERS) --out $(ECO_CHANGED)

.PHONY: eco-changed
eco-changed: $(ECO_CHANGED)

# The cones of the changed registers in the new netlist
$(ECO_CONES): $(ECO_CHANGED) $(ECO_ADDED_REGISTERS) $(NETLIST) $(ROOT)/scripts/eco_cones.py
	python3 $(ROOT)/scripts/eco_cones.py --netlist $(NETLIST) --changed $(ECO_CHANGED) --added $(ECO_ADDED_REGISTERS) \
	  --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' --lef '$(PLATFORM_DIR)/lef/fakeram*.lef' --out $@

# The base's routed database and constraints start the steps
$(ORFS_RESULTS)/eco_0_base.odb: $(BASE_DIR)/flow.done
	@mkdir -p $(@D)
	cp $(BASE_DB) $@
	cp $(BASE_RESULTS)/6_final.sdc $(ORFS_RESULTS)/eco_0_base.sdc

# Steps 3 to 6 in the router, each from the database of the step before
ECO_STEPS := eco_3_cones eco_4_place eco_5_scan eco_6_route
eco_3_cones_READS := eco_0_base 1_synth $(ECO_CONES) $(ROOT)/flow/eco_cones.tcl
eco_4_place_READS := eco_3_cones $(ROOT)/flow/eco_place.tcl
eco_5_scan_READS := eco_4_place $(ROOT)/flow/eco_scan.tcl
eco_6_route_READS := eco_5_scan $(ROOT)/flow/eco_route.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)

define eco-rules
$(ORFS_RESULTS)/$(1).sha: $(foreach input,$($(1)_READS),$(if $(findstring /,$(input)),$(input),$(ORFS_RESULTS)/$(input).odb)) $(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG)) FORCE
	$$(call write-stamp,$(LAYPNR) $(shell $(LAYPNR) -version) THREADS=$(THREADS) VSE_CLK_PERIOD=$(CLK_PERIOD))

$(ORFS_RESULTS)/$(1).odb: $(ORFS_RESULTS)/$(1).sha
	@echo "Running ECO step $(1)"
	rm -f $$@
	cd $(ROOT) && $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_$(word 3,$(subst _, ,$(1))).tcl RUN_LOG_NAME_STEM=$(1) $(ECO_ENV)
	test -f $$@
endef
$(foreach step,$(ECO_STEPS),$(eval $(call eco-rules,$(step))))

# Sign-off's extraction of the base without the nets that the ECO touched,
# which the timing steps estimate instead
ECO_TOUCHED := $(ECO_DIR)/touched_cones.txt $(ECO_DIR)/touched_scan.txt
$(ECO_TOUCHED): $(ORFS_RESULTS)/eco_5_scan.odb
$(ECO_SPEF_SLOW): $(BASE_SPEF_SLOW) $(ORFS_RESULTS)/eco_5_scan.odb $(ROOT)/scripts/spef_filter.py
	python3 $(ROOT)/scripts/spef_filter.py --spef $< $(addprefix --exclude ,$(ECO_TOUCHED)) --out $@
$(ECO_SPEF_FAST): $(BASE_SPEF_FAST) $(ORFS_RESULTS)/eco_5_scan.odb $(ROOT)/scripts/spef_filter.py
	python3 $(ROOT)/scripts/spef_filter.py --spef $< $(addprefix --exclude ,$(ECO_TOUCHED)) --out $@

# Trial timing of the patched cones, placed, tapped and stitched but not
# routed, at SS and FF
ECO_TRIAL := $(ORFS_REPORTS)/eco_5_trial.txt
.PHONY: eco-trial
eco-trial: $(ECO_TRIAL)
$(ECO_TRIAL): $(ORFS_RESULTS)/eco_5_scan.odb $(ROOT)/flow/eco_timing.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
	cd $(ROOT) && $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_5_trial \
	  $(ECO_ENV) VSE_ECO_DB=eco_5_scan.odb VSE_ECO_REPORT=$@
	test -f $@

# Stage 8 and the other changed registers before the ECO, on the base with
# its whole extraction, and after it, with the routed wires of the nets that
# the ECO touched extracted by the flow's rules
ECO_BEFORE := $(ORFS_REPORTS)/eco_0_timing.txt
ECO_AFTER := $(ORFS_REPORTS)/eco_6_timing.txt
.PHONY: eco-timing
eco-timing: $(ECO_TRIAL) $(ECO_BEFORE) $(ECO_AFTER)
$(ECO_BEFORE): $(ORFS_RESULTS)/eco_0_base.odb $(ROOT)/flow/eco_timing.tcl $(BASE_SPEF_SLOW) $(BASE_SPEF_FAST) $(ECO_CHANGED)
	cd $(ROOT) && $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_0_timing \
	  VSE_ECO_DIR=$(ECO_DIR) VSE_ECO_SPEF_SLOW=$(BASE_SPEF_SLOW) VSE_ECO_SPEF_FAST=$(BASE_SPEF_FAST) \
	  VSE_ECO_DB=eco_0_base.odb VSE_ECO_REPORT=$@
	test -f $@
$(ECO_AFTER): $(ORFS_RESULTS)/eco_6_route.odb $(ROOT)/flow/eco_timing.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
	cd $(ROOT) && $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_6_timing \
	  $(ECO_ENV) VSE_ECO_ROUTED=1 VSE_ECO_DB=eco_6_route.odb VSE_ECO_REPORT=$@
	test -f $@

ifdef FROM_RTL
# A layout placed and routed from the RTL (the two-lane derivative): the
# timing ECO's database goes to the final steps, and the checks read the
# layout's own tree and route
HOLD_CTS_DB := $(ORFS_RESULTS)/4_1_cts.odb
CORRELATION_DB := $(ORFS_RESULTS)/5_route.odb

$(ORFS_RESULTS)/5_route.odb: $(ECO_DB)
	cp $< $@
	cp $(ORFS_RESULTS)/5_4_eco.sdc $(ORFS_RESULTS)/5_route.sdc
else
# The checks of the final layout that read the clock tree's or the routed
# database read the base's tree and the ECO's route
HOLD_CTS_DB := $(BASE_RESULTS)/4_1_cts.odb
CORRELATION_DB := $(ORFS_RESULTS)/5_route.odb

# The routed ECO takes the place of the stock flow's route for the final steps
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/eco_6_route.odb
	cp $< $@
	cp $(ORFS_RESULTS)/eco_0_base.sdc $(ORFS_RESULTS)/5_route.sdc
endif
