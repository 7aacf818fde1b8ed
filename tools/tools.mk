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

# one unit synthesized on its own, for area and without constraints:
# $(1) output folder, $(2) top, $(3) sources
synthesize_unit = SRAM_NAME=$(SRAM_NAME) NUM_CORES=$(NUM_CORES) $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth_unit.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1
EQUIVALENCE_GATING_JOB = $(TOOLS_DIR)/eqcheck_gating.yaml

# Equivalence of a netlist with clock gates against RTL without them, each
# library clock gate standing for the enable of its registers, in folder
# $(1) (a real path): $(2) top of the RTL, $(3) its sources, $(4) top of
# the netlist, $(5) netlist, $(6) its stages of synthesis, $(7) clocks,
# $(8) reset input, active low, from which the proof starts (empty: from
# any power-up), $(9) inputs held at 0, $(10) outputs left out of both.
# An input held at 0 is a constant of the job where the RTL has the port,
# and is tied low in a copy of the netlist where it has none. The call
# does not fail on a difference: the exit status goes to $(1)/status, and
# the verdict with the first differing point to $(1)/verdict.
define check_gating_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS_EXE) ref --top $(2) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(addprefix --remove-port ,$(10)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/reference.log 2>&1
	cp $(5) $(1)/in/netlist.v
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(1)/in/
	cp -r $(6) $(1)/in/stages
	@for port in $(10); do \
	  sed -i -e "1,/);/{s/\b$$port, *//;s/, *$$port)/)/}" -e "s/^\( *\)output \(.*\)\b$$port;/\1wire \2$$port;/" $(1)/in/netlist.v; \
	  ! grep -q "output .*\b$$port;" $(1)/in/netlist.v || { echo "$$port is still an output of the netlist"; exit 1; }; \
	done
	@constants=""; \
	for port in $(9); do \
	  if grep -q "^ *input $$port;" $(1)/in/ref.v; then \
	    constants="$$constants, $$port: 0"; \
	  elif grep -q "^ *input $$port;" $(1)/in/netlist.v; then \
	    echo "$$port: tied low in the netlist"; \
	    sed -i -e "1,/);/{s/\b$$port, *//;s/, *$$port)/)/}" \
	      -e "s/^\( *\)input $$port;/\1wire $$port;\n\1sg13g2_tielo tie_$$port (.L_LO($$port));/" $(1)/in/netlist.v; \
	  fi; \
	done; \
	golden_x=free; \
	if grep -Eq "^(x|undriven|full_case|parallel_case) " $(1)/in/ref.findings; then golden_x=dont_care; fi; \
	{ sed 's/@REFERENCE_TOP@/$(2)/; s/@CANDIDATE_TOP@/$(4)/; s/@SRAM@/$(SRAM_NAME)/' $(EQUIVALENCE_GATING_JOB); \
	  echo "clock: [$$(echo $(7) | sed 's/ /, /g')]"; \
	  echo "golden_x: $$golden_x"; \
	  if [ -n "$(strip $(8))" ]; then \
	    printf 'mode: reset\nreset: {%s: 0}\nreset_cycles: 1\n' $(8); \
	  else \
	    echo "mode: replace"; \
	  fi; \
	  if [ $(words $(7)) -gt 1 ]; then echo "control_rule: off"; fi; \
	  if [ -n "$$constants" ]; then echo "constants: {$${constants#, }}"; fi; \
	} > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; echo $$? > status
	@verdict=$$(sed -n 's/.*Verdict: \([A-Z-]* (exit [0-9])\)\(: \([a-z]*-[a-z-]*\)\)\{0,1\}.*/\1 \3/p' $(1)/run.log); \
	point=$$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' $(1)/run.log | head -1); \
	echo "$${verdict:-no verdict (exit $$(cat $(1)/status))}" | sed "s/ *$$/$${point:+ at $$point}/" > $(1)/verdict; \
	cat $(1)/verdict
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
