ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth
ECO_RTL_SOURCES = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(RTL_SOURCES))
ECO_PATCH_FILE = $(PROJECT_DIR)/eco/rtl.patch

.PHONY: eco-synth eco-spare-synth eco-changes eco-changes-test eco-patch eco-equivalence eco-gates spare-need spare-plan

# patched copy of the RTL
$(ECO_SRC)/rtl.sha256: FORCE
	$(call update_checksums,$@,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) $(ECO_PATCH_FILE))

# a hunk that needs fuzz fails like a reject
$(ECO_SRC)/rtl.patched: $(ECO_SRC)/rtl.sha256
	rm -rf $(ECO_SRC)/rtl
	cp -r $(PROJECT_DIR)/rtl $(ECO_SRC)/rtl
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH_FILE) > $(ECO_SRC)/rtl_patch.log 2>&1 \
	  || { cat $(ECO_SRC)/rtl_patch.log; exit 1; }
	! grep -i "fuzz\|reject\|failed" $(ECO_SRC)/rtl_patch.log
	touch $@

eco-synth: $(ECO_SYNTH)/$(DESIGN_NAME).v

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/rtl.patched FORCE
	$(call update_checksums,$@,$(ECO_RTL_SOURCES) $(CONSTRAINTS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(ECO_RTL_SOURCES))

$(ECO_SYNTH)/$(DESIGN_NAME).v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/stages
	$(call synthesize,$(ECO_SYNTH),$(FLOW_SDC),$(ECO_RTL_SOURCES) $(SRAM_MODEL))

# The patched RTL mapped onto the spare masters only: the masters that the
# base's spare groups offer (flow/spares.tcl, scripts/spare_eco.py), the
# scan flop as its plain twin.
ECO_SPARE_SYNTH = $(ECO_DIR)/spare_synth
SPARE_SYNTH_MASTERS = sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_nand2_1 \
  sg13g2_nor2_1 sg13g2_inv_1 sg13g2_nand3_1 sg13g2_buf_4 sg13g2_dfrbpq_1 sg13g2_tiehi sg13g2_tielo

eco-spare-synth: $(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v

$(ECO_SPARE_SYNTH)/inputs.sha256: $(ECO_SRC)/rtl.patched FORCE
	$(call update_checksums,$@,$(ECO_RTL_SOURCES) $(CONSTRAINTS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(SPARE_SYNTH_MASTERS))

$(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v: $(ECO_SPARE_SYNTH)/inputs.sha256
	rm -rf $(ECO_SPARE_SYNTH)/stages
	$(call synthesize_spares,$(ECO_SPARE_SYNTH),$(FLOW_SDC),$(ECO_RTL_SOURCES) $(SRAM_MODEL),$(SPARE_SYNTH_MASTERS))

# changes against the expected list, the patch on the spare masters, and
# the spare that takes each of its cells and registers
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_EXPECTED = $(PROJECT_DIR)/eco/expected_changes.txt
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

eco-changes: $(ECO_DIR)/assign.json

$(ECO_DIR)/changes.sha256: $(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v $(FLOW_WORK)/final.def FORCE
	$(call update_checksums,$@,$(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v $(FLOW_WORK)/final.v \
	  $(FLOW_WORK)/final.def $(ECO_EXPECTED) $(PROJECT_DIR)/scripts/eco_changes.py $(PROJECT_DIR)/scripts/spare_eco.py)

$(ECO_DIR)/assign.json: $(ECO_DIR)/changes.sha256
	rm -f $@ $(ECO_DIR)/patch.json
	python3 $(PROJECT_DIR)/scripts/eco_changes.py $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v \
	  $(FLOW_WORK)/final.v $(ECO_EXPECTED) $(ECO_LIBERTY) --list $(ECO_DIR)/changes.txt --patch $(ECO_DIR)/patch.tcl \
	  --json $(ECO_DIR)/patch.json
	python3 $(PROJECT_DIR)/scripts/spare_eco.py assign $(ECO_DIR)/patch.json $(FLOW_WORK)/final.def $(FLOW_WORK)/final.v \
	  $(ECO_LIBERTY) --out $@.new --tcl $(ECO_DIR)/assign.tcl | tee $(ECO_DIR)/assign.log
	mv $@.new $@

# the trial's need: where each cell of the patch wants to stand on the routed
# base; eco/spare_need.txt is a copy of its output, from which
# flow/spare_plan.txt is made (make spare-plan)
spare-need: $(ECO_DIR)/assign.json
	python3 $(PROJECT_DIR)/scripts/spare_eco.py need $(ECO_DIR)/patch.json $(FLOW_WORK)/final.def $(FLOW_WORK)/final.v \
	  $(ECO_LIBERTY) --out $(ECO_DIR)/spare_need.txt

spare-plan:
	python3 $(PROJECT_DIR)/scripts/spare_eco.py plan $(PROJECT_DIR)/eco/spare_need.txt --out $(PROJECT_DIR)/flow/spare_plan.txt

# the metal-only change on the routed base
eco-patch: $(ECO_FLOW)/final.def

ECO_PATCH_SCRIPTS = $(LAYOUT_PARASITICS) $(addprefix $(PROJECT_DIR)/flow/,eco_metal.tcl export.tcl report_layout.tcl report_change.tcl)
# the changed registers by their output nets, the edge compare's stage first
ECO_CHANGE_REGISTERS = u_smoother.edge_q* u_smoother.step_q* u_smoother.weight_q* u_regs.edge_* u_xfer.xfer_edge_* u_xfer.edge_*

$(ECO_FLOW)/patch.sha256: $(ECO_DIR)/assign.json FORCE
	$(call update_checksums,$@,$(ECO_DIR)/changes.sha256 $(ECO_DIR)/patch.tcl $(ECO_DIR)/assign.tcl $(RESULTS)/6_final.odb \
	  $(ECO_PATCH_SCRIPTS))

$(ECO_FLOW)/patched.def: $(ECO_FLOW)/patch.sha256
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=$(RESULTS)/5_route.sdc ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_ASSIGN=$(ECO_DIR)/assign.tcl ECO_DB=$(ECO_RESULTS)/5_5_eco_metal.odb \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) \
	  REPORTS_DIR=$(ECO_FLOW) NUM_CORES=$(ROUTE_CORES) \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/eco_metal.tcl) > $(ECO_FLOW)/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_metal.log; exit 1; }
	@grep -E "^(spares used|base cells left|nets routed|antenna)" $(ECO_FLOW)/eco_metal.log
	$(call export_stage,$(ECO_RESULTS)/5_5_eco_metal.odb,$@,$(RESULTS)/5_route.sdc,extraction,$(ECO_FLOW)/patched_timing.rpt)
	STAGE_DB=$(ECO_RESULTS)/5_5_eco_metal.odb STAGE_SDC=$(RESULTS)/5_route.sdc STAGE_SPEF=$(ECO_FLOW)/patched_timing.spef \
	  STAGE_REPORT=$(ECO_FLOW)/change_timing.rpt SRAM_NAME=$(SRAM_NAME) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) CHANGE_REGISTERS="$(ECO_CHANGE_REGISTERS)" \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/report_change.tcl) > $(ECO_FLOW)/change_timing.log 2>&1 \
	  || { tail -5 $(ECO_FLOW)/change_timing.log; exit 1; }
	@head -6 $(ECO_FLOW)/change_timing.rpt

# final views and GDS
$(ECO_FLOW)/final.def: $(ECO_FLOW)/patched.def
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_RESULTS)/5_5_eco_metal.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(LAYOUT_ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_FLOW)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final.gds

# final netlist against the patched RTL
ECO_EQUIVALENCE_DIR = $(or $(realpath $(BUILD_DIR)),$(BUILD_DIR))/eco/equivalence

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed

$(ECO_EQUIVALENCE_DIR)/inputs.sha256: $(ECO_FLOW)/final.def $(ECO_SYNTH)/$(DESIGN_NAME).v FORCE
	$(call update_checksums,$@,$(ECO_FLOW)/final.v $(ECO_RTL_SOURCES) $(EQUIVALENCE_JOB) $(TOOLS_DIR)/tools.mk)

$(ECO_EQUIVALENCE_DIR)/passed: $(ECO_EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(call check_equivalence,$(ECO_EQUIVALENCE_DIR)/job,$(ECO_FLOW)/final.v,$(ECO_RTL_SOURCES) $(SRAM_MODEL),$(ECO_SYNTH)/stages)
	touch $@

# scan shift and four-state reset on the final netlist
eco-gates: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory scan-shift reset-x GATES_NETLIST=$(ECO_FLOW)/final.v GATES_BUILD=$(ECO_DIR)/gates

# the change list fails on an expected set without ahb_hrdata[8] and with a
# register that the revision lacks
eco-changes-test: $(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v $(FLOW_WORK)/final.def
	rm -rf $(ECO_DIR)/changes_bad && mkdir -p $(ECO_DIR)/changes_bad
	! python3 $(PROJECT_DIR)/scripts/eco_changes.py $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SPARE_SYNTH)/$(DESIGN_NAME).v \
	  $(FLOW_WORK)/final.v $(PROJECT_DIR)/tests/cases/eco_expected_bad.txt $(ECO_LIBERTY) \
	  --list $(ECO_DIR)/changes_bad/changes.txt --patch $(ECO_DIR)/changes_bad/patch.tcl > $(ECO_DIR)/changes_bad/run.log
	grep -q "^FAIL cone changed, not expected: ahb_hrdata\[8\]" $(ECO_DIR)/changes_bad/run.log
	grep -q "^FAIL register missing: u_regs.edge_mask_q" $(ECO_DIR)/changes_bad/run.log
	! test -e $(ECO_DIR)/changes_bad/patch.tcl
	@echo "change list fails on a wrong expected set, as it should"
