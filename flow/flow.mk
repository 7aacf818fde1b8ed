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
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN_NAME)/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_MODEL = $(PLATFORM_DIR)/verilog/$(SRAM_NAME).v

# The speed grade runs this same flow with its own build folder, layout
# configuration, flow constraints and scripts (flow/grade_fast.mk).
FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
# Scripts of the grade's own, by the stage that first reads them.
GRADE_FLOORPLAN_SCRIPTS ?=
GRADE_PLACE_SCRIPTS ?=
GRADE_DETAIL_PLACE_SCRIPTS ?=
GRADE_CTS_SCRIPTS ?=
GRADE_GLOBAL_ROUTE_SCRIPTS ?=
GRADE_ECO_SCRIPTS ?=

RTL_SOURCES ?= $(PROJECT_DIR)/rtl/rccb_pkg.sv $(filter-out %/rccb_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
# what makes the sources first, where a form builds them (a patched copy)
SOURCE_PREREQUISITES ?=
CONSTRAINTS = $(sort $(wildcard $(PROJECT_DIR)/constraints/*.sdc))
FLOW_SDC ?= $(PROJECT_DIR)/constraints/rccb_flow.sdc
FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk geometry.tcl floorplan.tcl scan_swap.tcl pins.tcl \
  loop_region.tcl macro_place.tcl rows.tcl tracks.tcl fastroute.tcl pdn.tcl export.tcl) $(GRADE_FLOORPLAN_SCRIPTS)
PLACE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk spares.tcl spare_plan.txt scan_stitch.tcl export.tcl report_place.tcl) \
  $(GRADE_PLACE_SCRIPTS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place equivalence floorplan-check floorplan-check-test FORCE
.PHONY: detail_place cts global_route route eco final clock-tree-report equivalence-final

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

$(SYNTH_DIR)/inputs.sha256: $(SOURCE_PREREQUISITES) FORCE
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

# a grade may report utilization without a bound and compare its pins; the
# base counts its spare cells against twice the trial ECO's need
FLOORPLAN_CHECK_FLAGS ?= --spares $(PROJECT_DIR)/eco/spare_need.txt

floorplan-check: $(FLOW_WORK)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(FLOORPLAN_CHECK_FLAGS) $(FLOW_CONFIG) $< $(PLATFORM_LEFS)

floorplan-check-test:
	bash $(PROJECT_DIR)/tests/unit/check_floorplan_bad.sh

# Layout after global placement. Each stage keeps its database under
# RESULTS and a DEF, and a timing report, in FLOW_WORK. Routing takes 8
# threads, the other stages NUM_CORES.
ROUTE_CORES = 8
LAYOUT_ORFS = $(ORFS) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS)
STAGE_REPORT = $(call run_layout_script,$(PROJECT_DIR)/flow/report_layout.tcl)
DETAIL_PLACE_SCRIPTS = $(LAYOUT_PARASITICS) $(addprefix $(PROJECT_DIR)/flow/,config.mk sram_outputs.tcl place_repair.tcl export.tcl report_layout.tcl) $(GRADE_DETAIL_PLACE_SCRIPTS)
CTS_SCRIPTS = $(LAYOUT_PARASITICS) $(addprefix $(PROJECT_DIR)/flow/,cts_detach.tcl cts_repair.tcl size_drivers.tcl) $(FLOW_SDC) \
  $(GRADE_CTS_SCRIPTS)
GLOBAL_ROUTE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,fastroute.tcl) $(GRADE_GLOBAL_ROUTE_SCRIPTS)
ROUTE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk)

# $(1) stage database, $(2) DEF, $(3) SDC, $(4) parasitics, $(5) report
define export_stage
	STAGE_DB=$(1) STAGE_DEF=$(2) $(call run_layout_script,$(PROJECT_DIR)/flow/export.tcl) > $(basename $(2)).export.log
	STAGE_DB=$(1) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) STAGE_REPORT=$(5) SRAM_NAME=$(SRAM_NAME) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) \
	  $(STAGE_REPORT) > $(basename $(5)).log
	@head -9 $(5)
endef

detail_place: $(FLOW_WORK)/detail_placed.def

$(FLOW_WORK)/detail_place.sha256: $(FLOW_WORK)/placed.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/place.sha256 $(DETAIL_PLACE_SCRIPTS))

$(FLOW_WORK)/detail_placed.def: $(FLOW_WORK)/detail_place.sha256
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/[456]_*
	$(LAYOUT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_stage,$(RESULTS)/3_place.odb,$@,$(RESULTS)/3_place.sdc,placement,$(FLOW_WORK)/detail_place_timing.rpt)

cts: $(FLOW_WORK)/cts.def

$(FLOW_WORK)/cts.sha256: $(FLOW_WORK)/detail_placed.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/detail_place.sha256 $(CTS_SCRIPTS))

$(FLOW_WORK)/cts.def: $(FLOW_WORK)/cts.sha256
	rm -f $(RESULTS)/[456]_*
	$(LAYOUT_ORFS) do-4_1_cts do-4_cts
	$(call export_stage,$(RESULTS)/4_cts.odb,$@,$(RESULTS)/4_cts.sdc,placement,$(FLOW_WORK)/cts_timing.rpt)

global_route: $(FLOW_WORK)/global_routed.def

$(FLOW_WORK)/global_route.sha256: $(FLOW_WORK)/cts.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/cts.sha256 $(GLOBAL_ROUTE_SCRIPTS))

# overflow against the adjusted capacity, from the last incremental route
$(FLOW_WORK)/global_routed.def: $(FLOW_WORK)/global_route.sha256
	rm -f $(RESULTS)/[56]_* $(RESULTS)/route.guide
	$(LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt
	$(call export_stage,$(RESULTS)/5_1_grt.odb,$@,$(RESULTS)/5_1_grt.sdc,global_routing,$(FLOW_WORK)/global_route_timing.rpt)
	@grep -h "GRT-9010\|GRT-0116" $(FLOW_LOGS)/5_1_grt.log | tail -1 || echo "global route: no overflow reported"

route: $(FLOW_WORK)/routed.def

$(FLOW_WORK)/route.sha256: $(FLOW_WORK)/global_routed.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/global_route.sha256 $(ROUTE_SCRIPTS))

$(FLOW_WORK)/routed.def: $(FLOW_WORK)/route.sha256
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_stage,$(RESULTS)/5_route.odb,$@,$(RESULTS)/5_route.sdc,extraction,$(FLOW_WORK)/route_timing.rpt)

# timing ECO on the routed design, against extracted wires
eco: $(FLOW_WORK)/eco.def

ECO_SCRIPTS = $(LAYOUT_PARASITICS) $(addprefix $(PROJECT_DIR)/flow/,eco_hold.tcl size_drivers.tcl) $(GRADE_ECO_SCRIPTS)
# hold margin of the routed ECO's repair; a form may ask for more
ECO_HOLD_MARGIN ?= 0.05
# The base sizes weak drivers in the routed ECO as well; the speed grade
# clears this and the compact derivative sets it in its own variables.
ECO_DRIVER_SIZING ?= 1
export ECO_DRIVER_SIZING

$(FLOW_WORK)/eco.sha256: $(FLOW_WORK)/routed.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/route.sha256 $(ECO_SCRIPTS),hold margin $(ECO_HOLD_MARGIN) driver sizing $(ECO_DRIVER_SIZING))

$(FLOW_WORK)/eco.def: $(FLOW_WORK)/eco.sha256
	rm -f $(RESULTS)/5_4_* $(RESULTS)/6_*
	STAGE_DB=$(RESULTS)/5_route.odb STAGE_SPEF=$(FLOW_WORK)/route_timing.spef ECO_DB=$(RESULTS)/5_4_eco.odb STAGE_SDC=$(RESULTS)/5_route.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(ECO_FILL_CELLS)" REPORTS_DIR=$(FLOW_WORK) \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/eco_hold.tcl) > $(FLOW_WORK)/eco.log 2>&1 || { tail -20 $(FLOW_WORK)/eco.log; exit 1; }
	@grep -E "^(before|nets routed)" $(FLOW_WORK)/eco.log
	$(call export_stage,$(RESULTS)/5_4_eco.odb,$@,$(RESULTS)/5_route.sdc,extraction,$(FLOW_WORK)/eco_timing.rpt)

ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# the ECO's database takes the place of the density fill step, which this
# design does not use, and the flow writes the final views and the GDS
final: $(FLOW_WORK)/final.def

$(FLOW_WORK)/final.def: $(FLOW_WORK)/eco.def
	rm -f $(RESULTS)/6_*
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(LAYOUT_ORFS) NUM_CORES=$(ROUTE_CORES) do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(FLOW_WORK)/final.v
	cp $(RESULTS)/6_final.gds $(FLOW_WORK)/final.gds

# clock tree figures of the final layout against its extracted wires: insertion
# and skew per clock, leaf loads and free places, and each SRAM's lead
CLOCK_TREE_REPORT = $(FLOW_WORK)/clock_tree.txt
clock-tree-report: $(CLOCK_TREE_REPORT)

$(CLOCK_TREE_REPORT): $(FLOW_WORK)/final.def $(PROJECT_DIR)/flow/report_clock_tree.tcl
	STAGE_DB=$(RESULTS)/6_final.odb STAGE_SDC=$(RESULTS)/6_final.sdc STAGE_SPEF=$(FLOW_WORK)/eco_timing.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) STAGE_REPORT=$@.new \
	  $(call run_layout_script,$(PROJECT_DIR)/flow/report_clock_tree.tcl) > $(FLOW_WORK)/clock_tree.log 2>&1 \
	  || { tail -5 $(FLOW_WORK)/clock_tree.log; exit 1; }
	mv $@.new $@

# equivalence of the final netlist with the RTL
equivalence-final: $(EQUIVALENCE_DIR)/final/passed

$(EQUIVALENCE_DIR)/final/inputs.sha256: $(FLOW_WORK)/final.def FORCE
	$(call update_checksums,$@,$(FLOW_WORK)/final.v $(RTL_SOURCES) $(EQUIVALENCE_JOB) $(TOOLS_DIR)/tools.mk)

$(EQUIVALENCE_DIR)/final/passed: $(EQUIVALENCE_DIR)/final/inputs.sha256
	rm -f $@
	$(call check_equivalence,$(EQUIVALENCE_DIR)/final/job,$(FLOW_WORK)/final.v,$(RTL_SOURCES) $(SRAM_MODEL),$(SYNTH_DIR)/stages)
	touch $@

