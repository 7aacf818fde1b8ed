UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
UNIT_BUILD = $(BUILD_DIR)/unit
UNIT_BENCHES = $(sort $(basename $(notdir $(wildcard $(UNIT_DIR)/rccb_*_tb.sv))))
UNIT_RTL = $(PROJECT_DIR)/rtl/rccb_pkg.sv $(filter-out %/rccb_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
UNIT_MODELS = $(UNIT_DIR)/rccb_smooth_loop_ref.sv
UNIT_FLAGS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

.PHONY: unit

unit: $(addprefix $(UNIT_BUILD)/,$(addsuffix /passed,$(UNIT_BENCHES)))
	@echo "unit benches: $(words $(UNIT_BENCHES)) passed, 0 failed"

# each bench is built with every RTL file and run once; a bench passes on
# exit code 0 with a closing line that counts no failure
$(UNIT_BUILD)/%/passed: $(UNIT_DIR)/%.sv $(UNIT_RTL) $(UNIT_MODELS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	verilator $(UNIT_FLAGS) --top-module $* -Mdir $(@D)/obj $(UNIT_RTL) $(UNIT_MODELS) $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/V$* > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	@grep -Eq '^([A-Za-z_0-9]+: )?[0-9]+ passed, 0 failed' $(@D)/run.log || { echo "$*: no passing summary"; tail -5 $(@D)/run.log; exit 1; }
	@grep -E '^([A-Za-z_0-9]+: )?[0-9]+ passed, [0-9]+ failed' $(@D)/run.log | tail -1 | sed 's/^/$*: /'
	@touch $@

# driver sizing on the placed layout, and its refusal without each part of
# the timing data that it reads
.PHONY: size-drivers-test

size-drivers-test: $(FLOW_WORK)/placed.def
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_SDC=$(RESULTS)/2_floorplan.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_NAME=$(SRAM_NAME) LAYER_PARASITICS_FILE=$(LAYOUT_PARASITICS) HOLD_SLACK_MARGIN=0.1 \
	  bash $(UNIT_DIR)/size_drivers_test.sh "$(call run_layout_script,$(UNIT_DIR)/size_drivers_case.tcl)" $(BUILD_DIR)/size_drivers
