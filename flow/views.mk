VIEWS_DIR = $(BUILD_DIR)/views
REVISIONS = rccb rccb_eco rccb_fast rccb_compact rccb_uhd

# final layout and constraints of each revision
view_flow_rccb = $(FLOW_WORK)
view_results_rccb = $(RESULTS)
view_constraints_rccb = $(PROJECT_DIR)/constraints
view_flow_rccb_eco = $(BUILD_DIR)/eco/flow
view_results_rccb_eco = $(view_flow_rccb_eco)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
view_constraints_rccb_eco = $(PROJECT_DIR)/constraints
view_flow_rccb_fast = $(BUILD_DIR)/fast/flow
view_results_rccb_fast = $(view_flow_rccb_fast)/results/ihp-sg13g2/$(DESIGN_NAME)/base
view_constraints_rccb_fast = $(PROJECT_DIR)/constraints
# the compact form, on the base's netlist and constraints
view_flow_rccb_compact = $(BUILD_DIR)/compact/flow
view_results_rccb_compact = $(view_flow_rccb_compact)/results/ihp-sg13g2/$(DESIGN_NAME)/base
view_constraints_rccb_compact = $(PROJECT_DIR)/constraints
# the UHD derivative, on its patched netlist, the base's constraints and its
# own SRAM
view_flow_rccb_uhd = $(BUILD_DIR)/uhd/flow
view_results_rccb_uhd = $(view_flow_rccb_uhd)/results/ihp-sg13g2/$(DESIGN_NAME)/base
view_constraints_rccb_uhd = $(PROJECT_DIR)/constraints
view_sram_name_rccb_uhd = RM_IHPSG13_1P_1024x64_c2_bm_bist
# each mode's constraints: constraints/PREFIX_MODE.sdc
view_modes_rccb = rccb
view_modes_rccb_eco = rccb
view_modes_rccb_fast = rccb_fast
view_modes_rccb_compact = rccb
view_modes_rccb_uhd = rccb

# The shift models take constraints of their own, with scan_en free, from
# constraints/models/PREFIX_shift.sdc. These stay out of constraints/ itself
# because every SDC there is an input of synthesis and of the floorplan, and
# a new one would send every layout through the flow again.
view_model_constraints = $(view_constraints_$(1))/models/$(view_modes_$(1))_shift.sdc
VIEW_MODEL_CONSTRAINTS = $(sort $(wildcard $(PROJECT_DIR)/constraints/models/*.sdc))

# Corners are named by the cells' views. The SRAM has no view at -40 C, so
# its -55 C view stands in at the fast corner.
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_sram_slow_1p08V_125C = slow_1p08V_125C
view_sram_typ_1p20V_25C = typ_1p20V_25C
view_sram_fast_1p32V_m40C = fast_1p32V_m55C
# the SRAM of revision $(1), the base's unless it names another
view_sram_name = $(or $(view_sram_name_$(1)),$(SRAM_NAME))
# $(1) corner, $(2) revision
view_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_DIR)/lib/$(call view_sram_name,$(2))_$(view_sram_$(1)).lib

# The extraction rules are nominal only, which serves the typical corner.
# The slow and fast corners take its capacitance times 1.12 and 0.88.
VIEW_SLOW_CAPACITANCE = 1.12
VIEW_FAST_CAPACITANCE = 0.88

VIEW_MODES = func shift

VIEW_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,views.mk views_extract.tcl views_sdc.tcl views_model.tcl views_check.tcl) \
  $(addprefix $(PROJECT_DIR)/scripts/,spef_scale.py pin_table.py scan_chains.py) $(CONSTRAINTS) $(VIEW_MODEL_CONSTRAINTS)

.PHONY: views views-base views-eco views-fast views-compact views-uhd views-test views-scripts-test

views: $(foreach revision,$(REVISIONS),$(VIEWS_DIR)/$(revision)/checked)
views-base: $(VIEWS_DIR)/rccb/checked
views-eco: $(VIEWS_DIR)/rccb_eco/checked
views-fast: $(VIEWS_DIR)/rccb_fast/checked
views-compact: $(VIEWS_DIR)/rccb_compact/checked
views-uhd: $(VIEWS_DIR)/rccb_uhd/checked

# The ECO revision, the speed grade and the derivatives have no rule here:
# their views wait for their final layouts, which make signoff builds.
view_inputs = $(view_flow_$(1))/final.def $(view_flow_$(1))/final.v $(view_flow_$(1))/final.gds $(view_results_$(1))/6_final.odb
$(VIEWS_DIR)/rccb/checked: $(call view_inputs,rccb)
$(VIEWS_DIR)/rccb_eco/checked: $(call view_inputs,rccb_eco)
$(VIEWS_DIR)/rccb_fast/checked: $(call view_inputs,rccb_fast)
$(VIEWS_DIR)/rccb_compact/checked: $(call view_inputs,rccb_compact)
$(VIEWS_DIR)/rccb_uhd/checked: $(call view_inputs,rccb_uhd)

# every view: $(1) folder, $(2) revision
view_files = $(addprefix $(1)/,$(2).gds $(2).lef $(2).v $(2)_pins.csv $(2)_supply.csv $(2)_scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),spef/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),sdc/$(2)_$(mode).sdc clock_to_output_$(mode).csv \
    $(foreach corner,$(VIEW_CORNERS),lib/$(2)_$(mode)_$(corner).lib)))

check_view_files = (for view in $(call view_files,$(1),$(2)); do \
  test -s $$view || { echo "missing or empty view: $$view"; exit 1; }; done)

# a layout script with its log: $(1) script, $(2) log, $(3) environment,
# which may name another SRAM
view_session = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) $(3) \
  $(call run_layout_script,$(PROJECT_DIR)/flow/$(1)) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# flat constraints: $(1) revision, $(2) constraints, $(3) flat file, $(4) log
write_view_sdc = $(call view_session,views_sdc.tcl,$(4),\
  VIEW_DB=$(view_results_$(1))/6_final.odb VIEW_MODE_SDC=$(2) VIEW_SDC=$(3) \
  SRAM_NAME=$(call view_sram_name,$(1)) \
  VIEW_SCENES="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(call view_liberty,$(corner),$(1)) $(VIEWS_DIR)/$(1)/spef/$(1)_$(corner).spef})")

# The library takes the model's file name.
# $(1) revision, $(2) corner, $(3) constraints, $(4) model, $(5) log
write_view_model = $(call view_session,views_model.tcl,$(5),\
  VIEW_DB=$(view_results_$(1))/6_final.odb VIEW_LIBERTY="$(call view_liberty,$(2),$(1))" SRAM_NAME=$(call view_sram_name,$(1)) \
  VIEW_SPEF=$(VIEWS_DIR)/$(1)/spef/$(1)_$(2).spef VIEW_SDC=$(3) \
  VIEW_LIBRARY=$(basename $(notdir $(4))) VIEW_CELL=$(DESIGN_NAME) VIEW_MODEL=$(strip $(4)))

# $(1) revision, $(2) mode, $(3) corner
write_mode_model = $(call write_view_model,$(1),$(3),$(VIEWS_DIR)/$(1)/work/model_$(2).sdc,\
  $(VIEWS_DIR)/$(1)/lib/$(1)_$(2)_$(3).lib,$(VIEWS_DIR)/$(1)/work/model_$(2)_$(3).log)

# $(1) folder, $(2) revision, $(3) mode, $(4) log
check_view_models = $(call view_session,views_check.tcl,$(4),\
  VIEW_LEF=$(1)/$(2).lef VIEW_CELL=$(DESIGN_NAME) VIEW_MODE=$(3) VIEW_REPORT_DIR=$(1)/work \
  VIEW_CLOCK_TO_OUTPUT=$(1)/clock_to_output_$(3).csv \
  VIEW_MODELS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(1)/lib/$(2)_$(3)_$(corner).lib)")

$(VIEWS_DIR)/%/checked: $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR)/$* && mkdir -p $(addprefix $(VIEWS_DIR)/$*/,lib spef sdc work)
	cp $(view_flow_$*)/final.gds $(VIEWS_DIR)/$*/$*.gds
	cp $(view_flow_$*)/final.v $(VIEWS_DIR)/$*/$*.v

	@echo "$*: abstract and extraction"
	$(call view_session,views_extract.tcl,$(VIEWS_DIR)/$*/work/extract.log,\
	  SRAM_NAME=$(call view_sram_name,$*) VIEW_DB=$(view_results_$*)/6_final.odb VIEW_LEF=$(VIEWS_DIR)/$*/$*.lef \
	  VIEW_SPEF=$(VIEWS_DIR)/$*/spef/$*_typ_1p20V_25C.spef)
	python3 $(PROJECT_DIR)/scripts/spef_scale.py $(VIEWS_DIR)/$*/spef/$*_typ_1p20V_25C.spef \
	  $(VIEWS_DIR)/$*/spef/$*_slow_1p08V_125C.spef $(VIEW_SLOW_CAPACITANCE)
	python3 $(PROJECT_DIR)/scripts/spef_scale.py $(VIEWS_DIR)/$*/spef/$*_typ_1p20V_25C.spef \
	  $(VIEWS_DIR)/$*/spef/$*_fast_1p32V_m40C.spef $(VIEW_FAST_CAPACITANCE)

	@echo "$*: constraints of each mode"
	$(call write_view_sdc,$*,$(view_constraints_$*)/$(view_modes_$*)_func.sdc,$(VIEWS_DIR)/$*/sdc/$*_func.sdc,\
	  $(VIEWS_DIR)/$*/work/sdc_func.log)
	$(call write_view_sdc,$*,$(view_constraints_$*)/$(view_modes_$*)_shift.sdc,$(VIEWS_DIR)/$*/sdc/$*_shift.sdc,\
	  $(VIEWS_DIR)/$*/work/sdc_shift.log)

	@echo "$*: timing models, one session a mode and corner"
	$(call write_view_sdc,$*,$(call view_model_constraints,$*),$(VIEWS_DIR)/$*/work/model_shift_flat.sdc,\
	  $(VIEWS_DIR)/$*/work/sdc_model_shift.log)
	grep -v "^set_driving_cell" $(VIEWS_DIR)/$*/sdc/$*_func.sdc > $(VIEWS_DIR)/$*/work/model_func.sdc
	grep -v "^set_driving_cell" $(VIEWS_DIR)/$*/work/model_shift_flat.sdc > $(VIEWS_DIR)/$*/work/model_shift.sdc
	$(call write_mode_model,$*,func,slow_1p08V_125C)
	$(call write_mode_model,$*,func,typ_1p20V_25C)
	$(call write_mode_model,$*,func,fast_1p32V_m40C)
	$(call write_mode_model,$*,shift,slow_1p08V_125C)
	$(call write_mode_model,$*,shift,typ_1p20V_25C)
	$(call write_mode_model,$*,shift,fast_1p32V_m40C)

	@echo "$*: pins and scan chains"
	python3 $(PROJECT_DIR)/scripts/pin_table.py $(view_flow_$*)/final.def \
	  $(VIEWS_DIR)/$*/$*_pins.csv $(VIEWS_DIR)/$*/$*_supply.csv
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $(view_flow_$*)/final.v $(VIEWS_DIR)/$*/work/chains.args \
	  > $(VIEWS_DIR)/$*/$*_scan_chains.txt || { cat $(VIEWS_DIR)/$*/$*_scan_chains.txt; exit 1; }

	@echo "$*: models read back"
	$(call check_view_models,$(VIEWS_DIR)/$*,$*,func,$(VIEWS_DIR)/$*/work/check_func.log)
	$(call check_view_models,$(VIEWS_DIR)/$*,$*,shift,$(VIEWS_DIR)/$*/work/check_shift.log)
	@grep -hE "arc sets|read back" $(VIEWS_DIR)/$*/work/check_func.log $(VIEWS_DIR)/$*/work/check_shift.log
	@$(call check_view_files,$(VIEWS_DIR)/$*,$*)
	@head -n 20 $(VIEWS_DIR)/$*/clock_to_output_func.csv $(VIEWS_DIR)/$*/clock_to_output_shift.csv
	touch $@

# The checks fail on a view left empty, on a fast model that carries the
# slow corner's delays, on a model cut short and on a shift model written
# from the sign-off shift constraints, which hold scan_en. Each bad copy
# links to the base revision's views and replaces one file. The check writes
# its reports into a work folder of the copy's own, never through a link.
VIEWS_BAD = $(VIEWS_DIR)/bad

# $(1) folder of the copy
link_views = rm -rf $(1) && mkdir -p $(VIEWS_BAD) && cp -rs $(VIEWS_DIR)/rccb $(1) && \
  rm -rf $(1)/work $(1)/clock_to_output_*.csv && mkdir $(1)/work

views-test: $(VIEWS_DIR)/rccb/checked views-scripts-test
	rm -rf $(VIEWS_BAD)
	$(call link_views,$(VIEWS_BAD)/empty)
	rm $(VIEWS_BAD)/empty/rccb.lef && touch $(VIEWS_BAD)/empty/rccb.lef
	! $(call check_view_files,$(VIEWS_BAD)/empty,rccb) > $(VIEWS_BAD)/empty.log
	grep -q "missing or empty view: .*/empty/rccb.lef" $(VIEWS_BAD)/empty.log

	$(call link_views,$(VIEWS_BAD)/slow_as_fast)
	rm $(VIEWS_BAD)/slow_as_fast/lib/rccb_func_fast_1p32V_m40C.lib
	sed "s/^library (rccb_func_slow_1p08V_125C)/library (rccb_func_fast_1p32V_m40C)/" \
	  $(VIEWS_DIR)/rccb/lib/rccb_func_slow_1p08V_125C.lib > $(VIEWS_BAD)/slow_as_fast/lib/rccb_func_fast_1p32V_m40C.lib
	! $(call check_view_models,$(VIEWS_BAD)/slow_as_fast,rccb,func,$(VIEWS_BAD)/slow_as_fast.log)
	grep -q "FAIL clock-to-output of out_valid does not fall from corner to corner" $(VIEWS_BAD)/slow_as_fast.log

	$(call link_views,$(VIEWS_BAD)/cut)
	rm $(VIEWS_BAD)/cut/lib/rccb_func_typ_1p20V_25C.lib
	head -c 300000 $(VIEWS_DIR)/rccb/lib/rccb_func_typ_1p20V_25C.lib > $(VIEWS_BAD)/cut/lib/rccb_func_typ_1p20V_25C.lib
	! $(call check_view_models,$(VIEWS_BAD)/cut,rccb,func,$(VIEWS_BAD)/cut.log)
	grep -q "rccb_func_typ_1p20V_25C.lib line [0-9]*, syntax error" $(VIEWS_BAD)/cut.log

	$(call link_views,$(VIEWS_BAD)/scan_en_held)
	rm $(VIEWS_BAD)/scan_en_held/lib/rccb_shift_slow_1p08V_125C.lib
	grep -v "^set_driving_cell" $(VIEWS_DIR)/rccb/sdc/rccb_shift.sdc > $(VIEWS_BAD)/scan_en_held/work/model_shift.sdc
	$(call write_view_model,rccb,slow_1p08V_125C,$(VIEWS_BAD)/scan_en_held/work/model_shift.sdc,\
	  $(VIEWS_BAD)/scan_en_held/lib/rccb_shift_slow_1p08V_125C.lib,$(VIEWS_BAD)/scan_en_held/work/model.log)
	! $(call check_view_models,$(VIEWS_BAD)/scan_en_held,rccb,shift,$(VIEWS_BAD)/scan_en_held.log)
	grep -q "FAIL slow_1p08V_125C: no arc on scan_en" $(VIEWS_BAD)/scan_en_held.log
	@echo "view checks fail on an empty view, a fast model with slow delays, a cut model and a shift model" \
	  "without scan_en arcs, as they should"

# the pin table and the SPEF scaling on bad and small inputs
views-scripts-test:
	bash $(PROJECT_DIR)/tests/unit/view_scripts_test.sh
