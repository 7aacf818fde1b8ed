# Power of the UHD derivative: the enable duty of each clock gate on the
# workload, and the sign-off power split by group, unit and register bank.
UHD_DUTY_DIR = $(UHD_BUILD_DIR)/gate_duty
UHD_DUTY_FILE = $(UHD_DUTY_DIR)/gate_duty.txt
UHD_DUTY_SOURCES = $(UHD_DIR)/rccb_gate_duty.sv $(UHD_COPY)/tests/unit/rccb_gate_cell.sv \
  $(PLATFORM_DIR)/verilog/$(UHD_SRAM_NAME).v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UHD_DUTY_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

# The layout to split: by default the derivative's last sign-off run, or a
# folder with its instances.tsv, final.v and report.json (POWER_LAYOUT). A
# figures file of an earlier layout (POWER_BEFORE) adds a comparison.
POWER_LAYOUT ?=
POWER_NAME ?= uhd
POWER_TITLE ?= the UHD derivative
POWER_BEFORE ?=
POWER_BEFORE_TITLE ?= the earlier layout
POWER_SPLIT_DIR = $(UHD_BUILD_DIR)/power_split
POWER_INSTANCES = $(if $(POWER_LAYOUT),$(POWER_LAYOUT)/instances.tsv,$(SIGNOFF_UHD_OUT)/power/instances.tsv)
POWER_NETLIST = $(if $(POWER_LAYOUT),$(POWER_LAYOUT)/final.v,$(UHD_LAYOUT)/final.v)
POWER_REPORT = $(if $(POWER_LAYOUT),$(POWER_LAYOUT)/report.json,$(SIGNOFF_UHD_OUT)/report.json)

.PHONY: uhd-gate-duty uhd-power-split power-split-test

# The design's bench runs its workload with the duty counters bound in,
# from the project's root as the sign-off bench does, and must still pass.
uhd-gate-duty: $(UHD_DUTY_FILE)
	@grep "^FIGURE cycles" $(UHD_DUTY_DIR)/run.log
	@cat $<

$(UHD_DUTY_FILE): $(UHD_COPY)/.patched $(UHD_DUTY_SOURCES) $(UHD_DIR)/design.json $(UHD_DIR)/bench_args.py
	rm -rf $(UHD_DUTY_DIR) && mkdir -p $(UHD_DUTY_DIR)
	python3 $(UHD_DIR)/bench_args.py $(UHD_DIR)/design.json test=workload $(UHD_DUTY_DIR)/build.f $(UHD_DUTY_DIR)/run.args
	cd $(PROJECT_DIR) && verilator $(UHD_DUTY_FLAGS) -f $(UHD_DUTY_DIR)/build.f $(UHD_DUTY_SOURCES) \
	  -Mdir $(UHD_DUTY_DIR)/obj > $(UHD_DUTY_DIR)/build.log 2>&1 || { tail -20 $(UHD_DUTY_DIR)/build.log; exit 1; }
	cd $(PROJECT_DIR) && $(UHD_DUTY_DIR)/obj/Vrccb_tb $$(cat $(UHD_DUTY_DIR)/run.args) +gate_duty=$@.new \
	  > $(UHD_DUTY_DIR)/run.log 2>&1 || { tail -20 $(UHD_DUTY_DIR)/run.log; exit 1; }
	@grep -qx "BENCH PASS" $(UHD_DUTY_DIR)/run.log && ! grep -q "BENCH FAIL" $(UHD_DUTY_DIR)/run.log \
	  || { echo "workload: no BENCH PASS"; exit 1; }
	mv $@.new $@

uhd-power-split: $(UHD_DUTY_FILE)
	mkdir -p $(POWER_SPLIT_DIR)
	python3 $(PROJECT_DIR)/scripts/power_split.py $(POWER_INSTANCES) $(POWER_NETLIST) --report $(POWER_REPORT) \
	  --duty $(UHD_DUTY_FILE) --title "$(POWER_TITLE)" \
	  $(if $(POWER_BEFORE),--compare $(POWER_BEFORE) --compare-title "$(POWER_BEFORE_TITLE)") \
	  --rst $(POWER_SPLIT_DIR)/$(POWER_NAME).rst --figures $(POWER_SPLIT_DIR)/$(POWER_NAME).txt

# The split of a small netlist passes, and each broken copy of it fails
# with its own message: a missing netlist, an unread line in
# instances.tsv, a register clocked from a data input, and instances that
# miss the report's total.
POWER_CASES = $(PROJECT_DIR)/tests/cases
POWER_TEST_DIR = $(POWER_SPLIT_DIR)/test
power_split_case = python3 $(PROJECT_DIR)/scripts/power_split.py $(1) $(2) --report $(POWER_CASES)/power_small.json \
  --duty $(POWER_CASES)/power_small_duty.txt --rst $(POWER_TEST_DIR)/$(3).rst --figures $(POWER_TEST_DIR)/$(3).txt \
  > $(POWER_TEST_DIR)/$(3).log 2>&1

power-split-test:
	rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)
	$(call power_split_case,$(POWER_CASES)/power_small.tsv,$(POWER_CASES)/power_small.v,good) \
	  || { cat $(POWER_TEST_DIR)/good.log; exit 1; }
	grep -qx "bank.u_unit.din_q@u_unit.u_write_gate.width 2" $(POWER_TEST_DIR)/good.txt
	! $(call power_split_case,$(POWER_CASES)/power_small.tsv,$(POWER_TEST_DIR)/none.v,missing)
	grep -q "FAIL missing file: .*none.v" $(POWER_TEST_DIR)/missing.log
	{ cat $(POWER_CASES)/power_small.tsv; printf 'u_unit.extra\tsg13g2_buf_1\t1e-06\n'; } > $(POWER_TEST_DIR)/unread.tsv
	! $(call power_split_case,$(POWER_TEST_DIR)/unread.tsv,$(POWER_CASES)/power_small.v,unread)
	grep -q "FAIL .*unread.tsv:15: unread line" $(POWER_TEST_DIR)/unread.log
	sed '0,/\.CLK(gated_clk)/s//.CLK(in_valid)/' $(POWER_CASES)/power_small.v > $(POWER_TEST_DIR)/untraced.v
	! $(call power_split_case,$(POWER_CASES)/power_small.tsv,$(POWER_TEST_DIR)/untraced.v,untraced)
	grep -q "FAIL 1 registers have no clock traced .* such as u_unit.din_q\[0\]" $(POWER_TEST_DIR)/untraced.log
	awk -F'\t' -v OFS='\t' '$$1 == "u_sram.u_mem" { $$3 = 0.001; $$6 = 0.00100101 } 1' \
	  $(POWER_CASES)/power_small.tsv > $(POWER_TEST_DIR)/short.tsv
	! $(call power_split_case,$(POWER_TEST_DIR)/short.tsv,$(POWER_CASES)/power_small.v,short)
	grep -q "FAIL the instances add up to 1.399 mW, the report gives 2.399 mW" $(POWER_TEST_DIR)/short.log
	@echo "power split: the small case passes, and a missing file, an unread line, an untraced register and a short total fail"
