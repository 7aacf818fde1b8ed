# Release 1.4's RTL and the gated RTL run side by side under the
# derivative's bench, every output compared on every edge of both clocks
# (uhd/rccb_lockstep.sv). The reference's modules and package are renamed so
# that both engines elaborate together; the kit's SRAM and clock gate models
# are shared.
LOCKSTEP_DIR = $(UHD_BUILD_DIR)/lockstep
# the reference's names in uhd/rccb_lockstep.sv carry this prefix
LOCKSTEP_PREFIX = rel14_
LOCKSTEP_MODULE = $(UHD_DIR)/rccb_lockstep.sv
LOCKSTEP_SCRIPT = python3 $(PROJECT_DIR)/scripts/lockstep.py
LOCKSTEP_DESIGN = $(UHD_DIR)/design.json
# tests side by side
LOCKSTEP_JOBS = 4
# further plusargs of every test, such as +seed=7 for other phases of hclk
LOCKSTEP_PLUSARGS ?=
PDK_ROOT ?= /opt/pdk
LOCKSTEP_MODELS = $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v $(PLATFORM_DIR)/verilog/$(UHD_SRAM_NAME).v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# the design's files lie here in uhd/design.json, relative to the project
LOCKSTEP_DESIGN_RTL = $(patsubst $(PROJECT_DIR)/%,%,$(UHD_COPY))/rtl
# the wrong enable of uhd-lockstep-test: the window is no longer clocked in
# the cycle of the last shift of a line, which breaks its last output pair
LOCKSTEP_BROKEN_FILE = rccb_window.sv
LOCKSTEP_BROKEN_FIND = .enable    (col_valid_q | shift_q),
LOCKSTEP_BROKEN_REPLACE = .enable    (col_valid_q),

.PHONY: uhd-lockstep uhd-lockstep-test

uhd-lockstep: $(LOCKSTEP_DIR)/reference/.copied $(LOCKSTEP_DIR)/gated/.copied
	$(call lockstep_run,$(LOCKSTEP_DIR)/run,$(LOCKSTEP_DIR)/gated/rtl)
	$(LOCKSTEP_SCRIPT) judge --expect pass $(LOCKSTEP_DIR)/run

uhd-lockstep-test: $(LOCKSTEP_DIR)/reference/.copied $(LOCKSTEP_DIR)/broken/.copied
	$(call lockstep_run,$(LOCKSTEP_DIR)/run_broken,$(LOCKSTEP_DIR)/broken/rtl)
	$(LOCKSTEP_SCRIPT) judge --expect mismatch $(LOCKSTEP_DIR)/run_broken

# $(1) folder, $(2) patches: the base's RTL, and the unit benches that the
# patches change too, with the patches applied as uhd-src applies them: a
# patch that needs fuzz or leaves a reject fails
define lockstep_copy
	rm -rf $(1) && mkdir -p $(1)
	cd $(PROJECT_DIR) && cp -p --parents rtl/* tests/unit/* $(1)/
	@for p in $(2); do \
	  log=$(1)/$$(basename $$p).log; \
	  echo "patch -p1 < $$p"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) -i $$p \
	    > $$log 2>&1 || { cat $$log; echo "$$(basename $$p) does not apply"; exit 1; }; \
	  if grep -Ei "fuzz|reject|fail|malformed|garbage|ignor" $$log; then echo "$$(basename $$p) does not apply cleanly"; exit 1; fi; \
	done
	@! find $(1) -name '*.rej' -o -name '*.orig' | grep .
endef

# release 1.4's RTL, renamed
$(LOCKSTEP_DIR)/reference/.copied: FORCE
	$(call lockstep_copy,$(@D),$(UHD_DIR)/rtl.patch)
	$(LOCKSTEP_SCRIPT) rename --prefix $(LOCKSTEP_PREFIX) $(@D)/rtl $(@D)/renamed
	touch $@

# the gated RTL, which must be the derivative's
$(LOCKSTEP_DIR)/gated/.copied: $(UHD_COPY)/.patched FORCE
	$(call lockstep_copy,$(@D),$(UHD_DIR)/rtl.patch $(UHD_DIR)/gating.patch)
	diff -r $(@D)/rtl $(UHD_COPY)/rtl
	touch $@

# the gated RTL with a wrong enable
$(LOCKSTEP_DIR)/broken/.copied: $(LOCKSTEP_DIR)/gated/.copied
	rm -rf $(@D) && mkdir -p $(@D)
	cp -pr $(<D)/rtl $(@D)/rtl
	$(LOCKSTEP_SCRIPT) mutate --find '$(LOCKSTEP_BROKEN_FIND)' --replace '$(LOCKSTEP_BROKEN_REPLACE)' \
	  $(<D)/rtl/$(LOCKSTEP_BROKEN_FILE) $(@D)/rtl/$(LOCKSTEP_BROKEN_FILE)
	touch $@

# $(1) run folder, $(2) folder of the gated RTL: the lists of the run from
# the design's bench, its file list, then each test, $(LOCKSTEP_JOBS) at a
# time, each leaving its log and exit status
define lockstep_run
	rm -rf $(1) && mkdir -p $(1)
	$(LOCKSTEP_SCRIPT) check-ports --gated $(2)/rccb.sv --reference $(LOCKSTEP_DIR)/reference/renamed/rccb.sv \
	  --prefix $(LOCKSTEP_PREFIX) --lockstep $(LOCKSTEP_MODULE)
	cd $(PROJECT_DIR) && $(LOCKSTEP_SCRIPT) bench --design $(LOCKSTEP_DESIGN) --from $(LOCKSTEP_DESIGN_RTL) --to $(2) \
	  --reference-rtl $(LOCKSTEP_DIR)/reference/renamed --lockstep $(LOCKSTEP_MODULE) --out $(1)
	$(call rtl_file_list,$(1)/files.f,$(LOCKSTEP_MODELS),$(1)/include.txt,$(1)/defines.txt,$(1)/sources.txt)
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile -j $(LOCKSTEP_JOBS) LOCKSTEP_RUN=$(1) \
	  $$(sed 's|.*|$(1)/&.status|' $(1)/tests.txt)
endef

# one test of a run; the judgment reads its log and status afterwards
ifdef LOCKSTEP_RUN
$(LOCKSTEP_RUN)/%.status:
	@echo "lockstep: test $*"
	@cd $(PROJECT_DIR) && $(call simulate_rtl,$(LOCKSTEP_RUN)/$*.log,$(LOCKSTEP_RUN)/files.f,$$(cat $(LOCKSTEP_RUN)/top.txt),$$(cat $(LOCKSTEP_RUN)/timescale.txt),+test=$* $(LOCKSTEP_PLUSARGS)); \
	  echo $$? > $@
endif
