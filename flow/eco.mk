ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth
ECO_RTL_SOURCES = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(RTL_SOURCES))
ECO_PATCH_FILE = $(PROJECT_DIR)/eco/rtl.patch

.PHONY: eco-synth eco-changes eco-changes-test eco-patch eco-equivalence eco-gates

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

# changes against the expected list, and the patch
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_EXPECTED = $(PROJECT_DIR)/eco/expected_changes.txt
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

eco-changes: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/changes.sha256: $(ECO_SYNTH)/$(DESIGN_NAME).v $(FLOW_WORK)/final.def FORCE
	$(call update_checksums,$@,$(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SYNTH)/$(DESIGN_NAME).v $(FLOW_WORK)/final.v \
	  $(ECO_EXPECTED) $(PROJECT_DIR)/scripts/eco_changes.py)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/changes.sha256
	rm -f $@
	python3 $(PROJECT_DIR)/scripts/eco_changes.py $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SYNTH)/$(DESIGN_NAME).v \
	  $(FLOW_WORK)/final.v $(ECO_EXPECTED) $(ECO_LIBERTY) --list $(ECO_DIR)/changes.txt --patch $@

# patch on the routed base
eco-patch: $(ECO_FLOW)/final.def

ECO_PATCH_SCRIPTS = $(LAYOUT_PARASITICS) $(addprefix $(PROJECT_DIR)/flow/,eco_patch.tcl export.tcl report_layout.tcl)

$(ECO_FLOW)/patch.sha256: $(ECO_DIR)/patch.tcl FORCE
	$(call update_checksums,$@,$(ECO_DIR)/changes.sha256 $(ECO_DIR)/patch.tcl $(RESULTS)/6_final.odb $(ECO_PATCH_SCRIPTS))

$(ECO_FLOW)/patched.def: $(ECO_FLOW)/patch.sha256
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=$(RESULTS)/5_route.sdc ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_DB=$(ECO_RESULTS)/5_5_eco_patch.odb ECO_PLACES=$(ECO_FLOW)/base_places.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) \
	  REPORTS_DIR=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/eco_patch.tcl) > $(ECO_FLOW)/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_patch.log; exit 1; }
	@grep -E "^(cells removed|new cells|nets routed|antenna)" $(ECO_FLOW)/eco_patch.log
	$(call export_stage,$(ECO_RESULTS)/5_5_eco_patch.odb,$@,$(RESULTS)/5_route.sdc,extraction,$(ECO_FLOW)/patched_timing.rpt)

# repair of the changed paths
ECO_REPAIR_SCRIPTS = $(LAYOUT_PARASITICS) $(addprefix $(PROJECT_DIR)/flow/,eco_repair.tcl export.tcl report_layout.tcl)
ECO_MOVED_LIMIT_PCT = 2
# Sign-off took 0.25 ns off the flow's setup slack on the base, so the new
# paths are repaired with a margin.
ECO_SETUP_MARGIN = 0.5
ECO_HOLD_MARGIN = 0.05

$(ECO_FLOW)/repair.sha256: $(ECO_FLOW)/patched.def FORCE
	$(call update_checksums,$@,$(ECO_FLOW)/patch.sha256 $(ECO_REPAIR_SCRIPTS),$(ECO_MOVED_LIMIT_PCT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_FLOW)/repaired.def: $(ECO_FLOW)/repair.sha256
	rm -f $(ECO_RESULTS)/5_6_* $(ECO_RESULTS)/6_*
	STAGE_DB=$(ECO_RESULTS)/5_5_eco_patch.odb STAGE_SPEF=$(ECO_FLOW)/patched_timing.spef STAGE_SDC=$(RESULTS)/5_route.sdc \
	  ECO_DB=$(ECO_RESULTS)/5_6_eco_repair.odb ECO_PLACES=$(ECO_FLOW)/base_places.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(ECO_FILL_CELLS)" MOVED_LIMIT_PCT=$(ECO_MOVED_LIMIT_PCT) \
	  REPORTS_DIR=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/eco_repair.tcl) > $(ECO_FLOW)/eco_repair.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_repair.log; exit 1; }
	@grep -E "^(before|after|nets|antenna|against)" $(ECO_FLOW)/eco_repair.log
	$(call export_stage,$(ECO_RESULTS)/5_6_eco_repair.odb,$@,$(RESULTS)/5_route.sdc,extraction,$(ECO_FLOW)/eco_timing.rpt)

# final views and GDS
$(ECO_FLOW)/final.def: $(ECO_FLOW)/repaired.def
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_RESULTS)/5_6_eco_repair.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(LAYOUT_ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_FLOW)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final.gds

# final netlist against the patched RTL
ECO_EQUIVALENCE_DIR = $(or $(realpath $(BUILD_DIR)),$(BUILD_DIR))/eco/equivalence

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed

$(ECO_EQUIVALENCE_DIR)/inputs.sha256: $(ECO_FLOW)/final.def FORCE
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
eco-changes-test: $(ECO_SYNTH)/$(DESIGN_NAME).v $(FLOW_WORK)/final.def
	rm -rf $(ECO_DIR)/changes_bad && mkdir -p $(ECO_DIR)/changes_bad
	! python3 $(PROJECT_DIR)/scripts/eco_changes.py $(SYNTH_DIR)/$(DESIGN_NAME).v $(ECO_SYNTH)/$(DESIGN_NAME).v \
	  $(FLOW_WORK)/final.v $(PROJECT_DIR)/tests/cases/eco_expected_bad.txt $(ECO_LIBERTY) \
	  --list $(ECO_DIR)/changes_bad/changes.txt --patch $(ECO_DIR)/changes_bad/patch.tcl > $(ECO_DIR)/changes_bad/run.log
	grep -q "^FAIL cone changed, not expected: ahb_hrdata\[8\]" $(ECO_DIR)/changes_bad/run.log
	grep -q "^FAIL register missing: u_regs.edge_mask_q" $(ECO_DIR)/changes_bad/run.log
	! test -e $(ECO_DIR)/changes_bad/patch.tcl
	@echo "change list fails on a wrong expected set, as it should"
