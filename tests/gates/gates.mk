GATES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GATES_BUILD = $(BUILD_DIR)/gates
PDK_ROOT ?= /opt/pdk
GATE_MODELS = $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v $(PLATFORM_DIR)/verilog/$(SRAM_NAME).v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the netlist under test: the placed one in the test command, the final one
# at sign-off
GATES_NETLIST ?= $(FLOW_WORK)/final.v

.PHONY: scan-shift scan-shift-test reset-x reset-x-test

# $(1) folder, $(2) bench, $(3) netlist
define gate_file_list
	mkdir -p $(1)
	{ echo $(2); echo $(3); for model in $(GATE_MODELS); do echo "-v $$model"; done; } > $(1)/files.f
endef

# every chain traced in the netlist, then a stream shifted through each
scan-shift: $(GATES_NETLIST)
	rm -rf $(GATES_BUILD)/scan && mkdir -p $(GATES_BUILD)/scan
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $< $(GATES_BUILD)/scan/chains.args
	$(call gate_file_list,$(GATES_BUILD)/scan,$(PROJECT_DIR)/tests/scan/rccb_scan_tb.sv,$<)
	$(call simulate_netlist,$(GATES_BUILD)/scan/sim.log,$(GATES_BUILD)/scan/files.f,rccb_scan_tb,$(GATES_BUILD)/scan/chains.args) || { tail -20 $(GATES_BUILD)/scan/sim.log; exit 1; }
	@grep -A1 "^chain 8:" $(GATES_BUILD)/scan/sim.log | tail -2
	@test "$$(tail -1 $(GATES_BUILD)/scan/sim.log)" = "SCAN PASS" || { echo "scan shift: no SCAN PASS"; exit 1; }

# a chain with one flop bypassed fails both the trace and the shift
scan-shift-test: $(GATES_NETLIST)
	rm -rf $(GATES_BUILD)/scan_bad && mkdir -p $(GATES_BUILD)/scan_bad
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $< $(GATES_BUILD)/scan_bad/chains.args
	python3 $(PROJECT_DIR)/tests/scan/break_chain.py $< $(GATES_BUILD)/scan_bad/netlist.v
	! python3 $(PROJECT_DIR)/scripts/scan_chains.py $(GATES_BUILD)/scan_bad/netlist.v $(GATES_BUILD)/scan_bad/broken.args > $(GATES_BUILD)/scan_bad/trace.log
	grep -q "^FAIL chain 0" $(GATES_BUILD)/scan_bad/trace.log
	$(call gate_file_list,$(GATES_BUILD)/scan_bad,$(PROJECT_DIR)/tests/scan/rccb_scan_tb.sv,$(GATES_BUILD)/scan_bad/netlist.v)
	! $(call simulate_netlist,$(GATES_BUILD)/scan_bad/sim.log,$(GATES_BUILD)/scan_bad/files.f,rccb_scan_tb,$(GATES_BUILD)/scan_bad/chains.args)
	grep -q "^SCAN FAIL" $(GATES_BUILD)/scan_bad/sim.log
	@echo "scan checks fail on a bypassed flop, as they should"

# control outputs known from reset on, in four states
reset-x: $(GATES_NETLIST)
	rm -rf $(GATES_BUILD)/reset_x && mkdir -p $(GATES_BUILD)/reset_x
	$(call gate_file_list,$(GATES_BUILD)/reset_x,$(PROJECT_DIR)/tests/gates/rccb_reset_x_tb.sv,$<)
	$(call simulate_netlist,$(GATES_BUILD)/reset_x/sim.log,$(GATES_BUILD)/reset_x/files.f,rccb_reset_x_tb,/dev/null) || { tail -20 $(GATES_BUILD)/reset_x/sim.log; exit 1; }
	@test "$$(tail -1 $(GATES_BUILD)/reset_x/sim.log)" = "RESET X PASS" || { echo "reset four-state: no RESET X PASS"; exit 1; }
	@echo "reset four-state: control outputs known"

# the same bench fails where out_valid has lost its driver
reset-x-test: $(GATES_NETLIST)
	rm -rf $(GATES_BUILD)/reset_x_bad && mkdir -p $(GATES_BUILD)/reset_x_bad
	python3 $(PROJECT_DIR)/tests/gates/cut_output.py $< $(GATES_BUILD)/reset_x_bad/netlist.v
	$(call gate_file_list,$(GATES_BUILD)/reset_x_bad,$(PROJECT_DIR)/tests/gates/rccb_reset_x_tb.sv,$(GATES_BUILD)/reset_x_bad/netlist.v)
	! $(call simulate_netlist,$(GATES_BUILD)/reset_x_bad/sim.log,$(GATES_BUILD)/reset_x_bad/files.f,rccb_reset_x_tb,/dev/null)
	grep -q "^RESET X FAIL" $(GATES_BUILD)/reset_x_bad/sim.log
	@echo "reset four-state bench fails on an undriven out_valid, as it should"

# the layout target script fails on a starting utilization of 61 %, an
# outline of 1.26:1 and a run without timing by corner, for the compact
# derivative on a die of 2300 x 1421.28 um, and for the UHD derivative on a
# die of 3300 x 2060.10 um
.PHONY: layout-targets-test
layout-targets-test:
	rm -rf $(GATES_BUILD)/layout_targets_bad && mkdir -p $(GATES_BUILD)/layout_targets_bad/timing
	cp $(PROJECT_DIR)/tests/cases/layout_targets_bad.json $(GATES_BUILD)/layout_targets_bad/report.json
	! python3 $(PROJECT_DIR)/scripts/layout_targets.py $(PROJECT_DIR)/tests/cases/layout_targets_bad.log \
	  $(GATES_BUILD)/layout_targets_bad $(GATES_BUILD)/layout_targets_bad/out.txt > $(GATES_BUILD)/layout_targets_bad/run.log
	grep -q "FAIL starting utilization" $(GATES_BUILD)/layout_targets_bad/run.log
	grep -q "FAIL outline ratio" $(GATES_BUILD)/layout_targets_bad/run.log
	grep -q "FAIL sign-off run has no timing" $(GATES_BUILD)/layout_targets_bad/run.log
	! python3 $(PROJECT_DIR)/scripts/layout_targets.py --grade --clock-tree $(PROJECT_DIR)/tests/cases/clock_tree_bad.txt \
	  $(PROJECT_DIR)/tests/cases/layout_targets_bad.log $(GATES_BUILD)/layout_targets_bad \
	  $(GATES_BUILD)/layout_targets_bad/out_grade.txt > $(GATES_BUILD)/layout_targets_bad/run_grade.log
	! grep -q "FAIL starting utilization" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL u_sram_cd0_lead_capture_ns 0.300 ns is less than 0.45 ns" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL the clock tree report gives 2 SRAM leads" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL a pix_clk leaf carries more than 6 loads" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL the clock tree report has no hclk_free_leaf_places" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL unread line in .*clock_tree_bad.txt" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL a leaf below clock gate u_sram_cd0_u_capture_gate carries more than 6 loads" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL the enable of clock gate u_sram_cd0_u_capture_gate misses its setup by 0.120 ns" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL the clock tree report has no gate_u_sram_cd1_u_capture_gate_enable_slack_ns" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	grep -q "FAIL u_sram_cd0 takes its clock from below its capture registers' gate" $(GATES_BUILD)/layout_targets_bad/run_grade.log
	mkdir -p $(GATES_BUILD)/layout_targets_bad/compact
	cp $(PROJECT_DIR)/tests/cases/layout_targets_bad_compact.json $(GATES_BUILD)/layout_targets_bad/compact/report.json
	! python3 $(PROJECT_DIR)/scripts/layout_targets.py --target compact --clock-tree $(PROJECT_DIR)/tests/cases/clock_tree_bad.txt \
	  $(PROJECT_DIR)/tests/cases/layout_targets_bad.log $(GATES_BUILD)/layout_targets_bad/compact \
	  $(GATES_BUILD)/layout_targets_bad/compact/out.txt > $(GATES_BUILD)/layout_targets_bad/compact/run.log
	grep -q "FAIL die area 3268944 um2 is more than 3197834 um2" $(GATES_BUILD)/layout_targets_bad/compact/run.log
	grep -qF "FAIL starting utilization 61.2 % lies outside (67.0, 69.0)" $(GATES_BUILD)/layout_targets_bad/compact/run.log
	! grep -q "FAIL outline ratio" $(GATES_BUILD)/layout_targets_bad/compact/run.log
	grep -q "FAIL a pix_clk leaf carries more than 6 loads" $(GATES_BUILD)/layout_targets_bad/compact/run.log
	mkdir -p $(GATES_BUILD)/layout_targets_bad/uhd
	cp $(PROJECT_DIR)/tests/cases/layout_targets_bad_uhd.json $(GATES_BUILD)/layout_targets_bad/uhd/report.json
	! python3 $(PROJECT_DIR)/scripts/layout_targets.py --target uhd --clock-tree $(PROJECT_DIR)/tests/cases/clock_tree_bad.txt \
	  $(PROJECT_DIR)/tests/cases/layout_targets_bad.log \
	  $(GATES_BUILD)/layout_targets_bad/uhd $(GATES_BUILD)/layout_targets_bad/uhd/out.txt > $(GATES_BUILD)/layout_targets_bad/uhd/run.log
	grep -q "FAIL die area 6798330 um2 is more than 6620700 um2" $(GATES_BUILD)/layout_targets_bad/uhd/run.log
	grep -q "FAIL 1 of the 10 SRAMs have their capture registers behind a clock gate" $(GATES_BUILD)/layout_targets_bad/uhd/run.log
	grep -qF "FAIL starting utilization 61.2 % lies outside (49.2, 51.2)" $(GATES_BUILD)/layout_targets_bad/uhd/run.log
	@echo "layout target script fails on a bad outline, report and clock tree, as it should"
