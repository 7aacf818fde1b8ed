PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

DESIGN_NAME = rccb
NUM_CORES ?= 4
# OpenROAD-flow-scripts, where the machine installs them
export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR = $(PROJECT_DIR)/build
SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_WORK = $(BUILD_DIR)/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_NAME)/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_MODEL = $(PLATFORM_DIR)/verilog/$(SRAM_NAME).v

RTL_SOURCES ?= $(PROJECT_DIR)/rtl/rccb_pkg.sv $(filter-out %/rccb_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard $(PROJECT_DIR)/constraints/*.sdc))
FLOW_SDC = $(PROJECT_DIR)/constraints/rccb_flow.sdc
FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk geometry.tcl floorplan.tcl scan_swap.tcl pins.tcl \
  loop_region.tcl macro_place.tcl rows.tcl tracks.tcl fastroute.tcl pdn.tcl export.tcl)
PLACE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk scan_stitch.tcl export.tcl report_place.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place equivalence floorplan-check floorplan-check-test FORCE

FORCE:

# Each stage keeps a list of its inputs' checksums, rewritten only when the
# content differs, so that a stage reruns on a real change and not on a
# new timestamp: $(1) list file, $(2) files, $(3) further text to include
define update_checksums
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call update_checksums,$@,$(RTL_SOURCES) $(CONSTRAINTS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(RTL_SOURCES))

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_SOURCES) $(SRAM_MODEL))
	$(call count_units,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_SOURCES) $(SRAM_MODEL))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

floorplan: $(RESULTS)/2_floorplan.def

$(FLOW_WORK)/floorplan.sha256: $(SYNTH_DIR)/$(DESIGN_NAME).v FORCE
	$(call update_checksums,$@,$(SYNTH_DIR)/$(DESIGN_NAME).v $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.def: $(FLOW_WORK)/floorplan.sha256
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_SDC)' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	STAGE_DB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(call run_layout_script,$(PROJECT_DIR)/flow/export.tcl)

place: $(FLOW_WORK)/placed.def

$(FLOW_WORK)/place.sha256: $(RESULTS)/2_floorplan.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/floorplan.sha256 $(PLACE_SCRIPTS))

$(FLOW_WORK)/placed.def: $(FLOW_WORK)/place.sha256
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_DEF=$@ STAGE_NETLIST=$(FLOW_WORK)/placed.v \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/export.tcl)
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_REPORT=$(FLOW_WORK)/place_timing.rpt SDC_FILE=$(FLOW_SDC) \
	  SRAM_NAME=$(SRAM_NAME) $(call run_layout_script,$(PROJECT_DIR)/flow/report_place.tcl) > $(FLOW_WORK)/place_timing.log
	@head -9 $(FLOW_WORK)/place_timing.rpt

# the checker refuses paths through a link, and build may be one
EQUIVALENCE_DIR = $(or $(realpath $(BUILD_DIR)),$(BUILD_DIR))/equivalence

equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/inputs.sha256: $(FLOW_WORK)/placed.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/placed.v $(RTL_SOURCES) $(EQUIVALENCE_JOB) $(TOOLS_DIR)/tools.mk)

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(call check_equivalence,$(EQUIVALENCE_DIR)/job,$(FLOW_WORK)/placed.v,$(RTL_SOURCES) $(SRAM_MODEL),$(SYNTH_DIR)/stages)
	touch $@

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef

floorplan-check: $(FLOW_WORK)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/flow/config.mk $< $(PLATFORM_LEFS)

floorplan-check-test:
	bash $(PROJECT_DIR)/tests/unit/check_floorplan_bad.sh
