VIEWS_DIR = $(BUILD_DIR)/views
REVISIONS = rccb rccb_eco rccb_fast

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
# each mode's constraints: constraints/PREFIX_MODE.sdc
view_modes_rccb = rccb
view_modes_rccb_eco = rccb
view_modes_rccb_fast = rccb_fast

# Corners are named by the cells' views. The SRAM has no view at -40 C, so
# its -55 C view stands in at the fast corner.
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_sram_slow_1p08V_125C = slow_1p08V_125C
view_sram_typ_1p20V_25C = typ_1p20V_25C
view_sram_fast_1p32V_m40C = fast_1p32V_m55C
view_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_$(view_sram_$(1)).lib

# The extraction rules are nominal only, which serves the typical corner.
# The slow and fast corners take its capacitance times 1.12 and 0.88.
VIEW_SLOW_CAPACITANCE = 1.12
VIEW_FAST_CAPACITANCE = 0.88

VIEW_MODES = func shift

VIEW_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,views.mk views_extract.tcl views_sdc.tcl views_model.tcl views_check.tcl) \
  $(addprefix $(PROJECT_DIR)/scripts/,spef_scale.py pin_table.py scan_chains.py) $(CONSTRAINTS)

.PHONY: views views-base views-eco views-fast views-test views-scripts-test

views: $(foreach revision,$(REVISIONS),$(VIEWS_DIR)/$(revision)/checked)
views-base: $(VIEWS_DIR)/rccb/checked
views-eco: $(VIEWS_DIR)/rccb_eco/checked
views-fast: $(VIEWS_DIR)/rccb_fast/checked

# The ECO revision and the speed grade have no rule here: their views wait
# for their final layouts, which make signoff builds.
view_inputs = $(view_flow_$(1))/final.def $(view_flow_$(1))/final.v $(view_flow_$(1))/final.gds $(view_results_$(1))/6_final.odb
$(VIEWS_DIR)/rccb/checked: $(call view_inputs,rccb)
$(VIEWS_DIR)/rccb_eco/checked: $(call view_inputs,rccb_eco)
$(VIEWS_DIR)/rccb_fast/checked: $(call view_inputs,rccb_fast)

# every view: $(1) folder, $(2) revision
view_files = $(addprefix $(1)/,$(2).gds $(2).lef $(2).v $(2)_pins.csv $(2)_supply.csv $(2)_scan_chains.txt \
  clock_to_output.csv $(foreach corner,$(VIEW_CORNERS),lib/$(2)_$(corner).lib spef/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),sdc/$(2)_$(mode).sdc))

check_view_files = (for view in $(call view_files,$(1),$(2)); do \
  test -s $$view || { echo "missing or empty view: $$view"; exit 1; }; done)

# a layout script with its log: $(1) script, $(2) log, $(3) environment
view_session = $(3) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAME=$(SRAM_NAME) \
  $(call run_layout_script,$(PROJECT_DIR)/flow/$(1)) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(1) revision, $(2) mode
write_view_sdc = $(call view_session,views_sdc.tcl,$(VIEWS_DIR)/$(1)/work/sdc_$(2).log,\
  VIEW_DB=$(view_results_$(1))/6_final.odb VIEW_MODE_SDC=$(view_constraints_$(1))/$(view_modes_$(1))_$(2).sdc \
  VIEW_SDC=$(VIEWS_DIR)/$(1)/sdc/$(1)_$(2).sdc \
  VIEW_SCENES="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(call view_liberty,$(corner)) $(VIEWS_DIR)/$(1)/spef/$(1)_$(corner).spef})")

# $(1) revision, $(2) corner
write_view_model = $(call view_session,views_model.tcl,$(VIEWS_DIR)/$(1)/work/model_$(2).log,\
  VIEW_DB=$(view_results_$(1))/6_final.odb VIEW_LIBERTY="$(call view_liberty,$(2))" \
  VIEW_SPEF=$(VIEWS_DIR)/$(1)/spef/$(1)_$(2).spef VIEW_SDC=$(VIEWS_DIR)/$(1)/work/model.sdc \
  VIEW_LIBRARY=$(1)_$(2) VIEW_CELL=$(DESIGN_NAME) VIEW_MODEL=$(VIEWS_DIR)/$(1)/lib/$(1)_$(2).lib)

# $(1) folder, $(2) revision, $(3) log
check_view_models = $(call view_session,views_check.tcl,$(3),\
  VIEW_LEF=$(1)/$(2).lef VIEW_CELL=$(DESIGN_NAME) VIEW_REPORT_DIR=$(1)/work \
  VIEW_CLOCK_TO_OUTPUT=$(1)/clock_to_output.csv \
  VIEW_MODELS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(1)/lib/$(2)_$(corner).lib)")

$(VIEWS_DIR)/%/checked: $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR)/$* && mkdir -p $(addprefix $(VIEWS_DIR)/$*/,lib spef sdc work)
	cp $(view_flow_$*)/final.gds $(VIEWS_DIR)/$*/$*.gds
	cp $(view_flow_$*)/final.v $(VIEWS_DIR)/$*/$*.v

	@echo "$*: abstract and extraction"
	$(call view_session,views_extract.tcl,$(VIEWS_DIR)/$*/work/extract.log,\
	  VIEW_DB=$(view_results_$*)/6_final.odb VIEW_LEF=$(VIEWS_DIR)/$*/$*.lef \
	  VIEW_SPEF=$(VIEWS_DIR)/$*/spef/$*_typ_1p20V_25C.spef)
	python3 $(PROJECT_DIR)/scripts/spef_scale.py $(VIEWS_DIR)/$*/spef/$*_typ_1p20V_25C.spef \
	  $(VIEWS_DIR)/$*/spef/$*_slow_1p08V_125C.spef $(VIEW_SLOW_CAPACITANCE)
	python3 $(PROJECT_DIR)/scripts/spef_scale.py $(VIEWS_DIR)/$*/spef/$*_typ_1p20V_25C.spef \
	  $(VIEWS_DIR)/$*/spef/$*_fast_1p32V_m40C.spef $(VIEW_FAST_CAPACITANCE)

	@echo "$*: constraints of each mode"
	$(call write_view_sdc,$*,func)
	$(call write_view_sdc,$*,shift)

	@echo "$*: timing models, one session a corner"
	grep -v "^set_driving_cell" $(VIEWS_DIR)/$*/sdc/$*_func.sdc > $(VIEWS_DIR)/$*/work/model.sdc
	$(call write_view_model,$*,slow_1p08V_125C)
	$(call write_view_model,$*,typ_1p20V_25C)
	$(call write_view_model,$*,fast_1p32V_m40C)

	@echo "$*: pins and scan chains"
	python3 $(PROJECT_DIR)/scripts/pin_table.py $(view_flow_$*)/final.def \
	  $(VIEWS_DIR)/$*/$*_pins.csv $(VIEWS_DIR)/$*/$*_supply.csv
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $(view_flow_$*)/final.v $(VIEWS_DIR)/$*/work/chains.args \
	  > $(VIEWS_DIR)/$*/$*_scan_chains.txt || { cat $(VIEWS_DIR)/$*/$*_scan_chains.txt; exit 1; }

	@echo "$*: models read back"
	$(call check_view_models,$(VIEWS_DIR)/$*,$*,$(VIEWS_DIR)/$*/work/check.log)
	@grep -E "arc sets|read back" $(VIEWS_DIR)/$*/work/check.log
	@$(call check_view_files,$(VIEWS_DIR)/$*,$*)
	@cat $(VIEWS_DIR)/$*/clock_to_output.csv
	touch $@

# The checks fail on a view left empty, on a fast model that carries the
# slow corner's delays and on a model cut short. Each bad copy links to the
# base revision's views and replaces one file. The check writes its reports
# into a work folder of the copy's own, never through a link.
VIEWS_BAD = $(VIEWS_DIR)/bad

# $(1) folder of the copy
link_views = rm -rf $(1) && mkdir -p $(VIEWS_BAD) && cp -rs $(VIEWS_DIR)/rccb $(1) && \
  rm -rf $(1)/work $(1)/clock_to_output.csv && mkdir $(1)/work

views-test: $(VIEWS_DIR)/rccb/checked views-scripts-test
	rm -rf $(VIEWS_BAD)
	$(call link_views,$(VIEWS_BAD)/empty)
	rm $(VIEWS_BAD)/empty/rccb.lef && touch $(VIEWS_BAD)/empty/rccb.lef
	! $(call check_view_files,$(VIEWS_BAD)/empty,rccb) > $(VIEWS_BAD)/empty.log
	grep -q "missing or empty view: .*/empty/rccb.lef" $(VIEWS_BAD)/empty.log

	$(call link_views,$(VIEWS_BAD)/slow_as_fast)
	rm $(VIEWS_BAD)/slow_as_fast/lib/rccb_fast_1p32V_m40C.lib
	sed "s/^library (rccb_slow_1p08V_125C)/library (rccb_fast_1p32V_m40C)/" $(VIEWS_DIR)/rccb/lib/rccb_slow_1p08V_125C.lib \
	  > $(VIEWS_BAD)/slow_as_fast/lib/rccb_fast_1p32V_m40C.lib
	! $(call check_view_models,$(VIEWS_BAD)/slow_as_fast,rccb,$(VIEWS_BAD)/slow_as_fast.log)
	grep -q "FAIL clock-to-output of out_valid does not fall from corner to corner" $(VIEWS_BAD)/slow_as_fast.log

	$(call link_views,$(VIEWS_BAD)/cut)
	rm $(VIEWS_BAD)/cut/lib/rccb_typ_1p20V_25C.lib
	head -c 300000 $(VIEWS_DIR)/rccb/lib/rccb_typ_1p20V_25C.lib > $(VIEWS_BAD)/cut/lib/rccb_typ_1p20V_25C.lib
	! $(call check_view_models,$(VIEWS_BAD)/cut,rccb,$(VIEWS_BAD)/cut.log)
	grep -q "rccb_typ_1p20V_25C.lib line [0-9]*, syntax error" $(VIEWS_BAD)/cut.log
	@echo "view checks fail on an empty view, a fast model with slow delays and a cut model, as they should"

# the pin table and the SPEF scaling on bad and small inputs
views-scripts-test:
	bash $(PROJECT_DIR)/tests/unit/view_scripts_test.sh
