TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
EQUIVALENCE_JOB = $(TOOLS_DIR)/eqcheck.yaml

# synthesis: $(1) output folder, $(2) constraints, $(3) sources
synthesize = SRAM_NAME=$(SRAM_NAME) NUM_CORES=$(NUM_CORES) $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# synthesis onto the spare cells' masters alone, for a metal-only ECO:
# $(1) output folder, $(2) constraints, $(3) sources, $(4) masters
synthesize_spares = SYNTH_SPARE_MASTERS="$(4)" $(call synthesize,$(1),$(2),$(3))

# cell count by unit: $(1) output folder, $(2) constraints, $(3) sources
count_units = SRAM_NAME=$(SRAM_NAME) SYNTH_BY_UNIT=1 NUM_CORES=$(NUM_CORES) $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(1)/synth_units.log 2>&1

# a layout script in batch, with its arguments in the environment: $(1) script
run_layout_script = $(LAYOUT_EXE) -exit $(1)

# wire values for the stages after global placement, in place of the
# platform's setRC.tcl
LAYOUT_PARASITICS = $(TOOLS_DIR)/parasitics.tcl

# Equivalence of the last netlist of the flow with the RTL, in folder $(1)
# (a real path, as the checker refuses links), for netlist $(2), sources $(3)
# and the stages of synthesis $(4); the job names the form's SRAM. The scan outputs leave both designs and
# scan_en is held at 0. The reference has an x from the RTL, hence
# golden_x: dont_care in the job.
define check_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS_EXE) ref --top $(DESIGN_NAME) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/reference.log 2>&1
	sed -z 's/,\n    scan_out);/);/; s/\n output \[8:0\] scan_out;/\n wire [8:0] scan_out;/' $(2) > $(1)/in/netlist.v
	! grep -q "output .*scan_out" $(1)/in/netlist.v
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(1)/in/
	cp -r $(4) $(1)/in/stages
	sed 's/RM_IHPSG13_1P_512x64_c2_bm_bist/$(SRAM_NAME)/' $(TOOLS_DIR)/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; status=$$?; grep "Verdict" run.log; exit $$status
endef

# four-state simulation of a gate-level netlist with the kit's cell models,
# without delays: $(1) log, $(2) file list, $(3) top, $(4) plusargs file or
# /dev/null. Exit status 1 on $$error.
SIMULATION_EXE ?= poppy
simulate_netlist = $(SIMULATION_EXE) sim -f $(2) --top $(3) -nospecify --threads 4 $$(cat $(4)) > $(1) 2>&1

# four-state simulation of RTL under a bench, with the kit's models and
# without delays, as for netlists: $(1) log, $(2) file list (rtl_file_list),
# $(3) top, $(4) timescale of files that set none, $(5) plusargs. Relative
# paths of the list and of the bench are read from the current folder.
# Exit status 1 on $$error. Two threads, as several runs go side by side.
simulate_rtl = $(SIMULATION_EXE) sim -f $(2) --top $(3) --timescale $(4) -nospecify --threads 2 $(5) > $(1) 2>&1

# the file list of simulate_rtl: $(1) list, $(2) kit models, whose modules
# are never tops, $(3) file of include folders, $(4) file of defines
# (NAME=VALUE), $(5) file of sources in order; one a line in each file
define rtl_file_list
	{ for model in $(2); do echo "-v $$model"; done; sed 's/^/-I/' $(3); sed "s/.*/'-D&'/" $(4); cat $(5); } > $(1)
endef

# the programs this project drives, with their versions
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS_EXE) $(LAYOUT_EXE) $(EQUIVALENCE_EXE) $(SIMULATION_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done
	@$(SYNTHESIS_EXE) --version | head -1
	@$(LAYOUT_EXE) -version | head -1
	@$(EQUIVALENCE_EXE) --version | head -1
	@$(SIMULATION_EXE) --version | head -1
