# The gated RTL against release 1.4's RTL (the frozen RTL with
# uhd/rtl.patch alone), with each clock gate taken as the enable of its
# registers and test_mode held low. The SRAMs are compared at their pins,
# where the gated write data differs in idle cycles, so the whole engine
# cannot prove and each unit is checked on its own. Jobs that cannot prove
# are recorded without failing the target, and the lockstep run covers them.
GATING_DIR = $(or $(realpath $(PROJECT_DIR)/build),$(PROJECT_DIR)/build)/uhd/gating_equivalence
GATING_RELEASE = $(GATING_DIR)/release/rtl
GATING_SUMMARY = $(GATING_DIR)/summary.txt
GATING_SRAM_MODEL = $(PLATFORM_DIR)/verilog/$(UHD_SRAM_NAME).v
GATING_PROVED = settings_xfer regs
GATING_OPEN = engine sram window recombine

# the wrong enable of uhd-gating-equivalence-test: the pixel shadows are
# clocked in reset alone and never load a new setting
GATING_BROKEN_FILE = rccb_settings_xfer.sv
GATING_BROKEN_FIND = .enable    (load_q | ~p_rst_n),
GATING_BROKEN_REPLACE = .enable    (~p_rst_n),

.PHONY: uhd-gating-equivalence uhd-gating-equivalence-test

$(GATING_DIR)/%: SRAM_NAME = $(UHD_SRAM_NAME)

# the sources of an RTL folder, in the order of RTL_SOURCES
gating_sources = $(patsubst $(PROJECT_DIR)/rtl/%,$(1)/%,$(RTL_SOURCES))

uhd-gating-equivalence: $(foreach job,$(GATING_PROVED) $(GATING_OPEN),$(GATING_DIR)/$(job)/check/status)
	@{ printf '%-14s %-8s %s\n' job expected verdict; \
	  for job in $(GATING_PROVED); do \
	    printf '%-14s %-8s %s\n' $$job proved "$$(cat $(GATING_DIR)/$$job/check/verdict)"; \
	  done; \
	  for job in $(GATING_OPEN); do \
	    printf '%-14s %-8s %s\n' $$job open "$$(cat $(GATING_DIR)/$$job/check/verdict)"; \
	  done; \
	  echo; \
	  echo "Open jobs do not fail the target, and the lockstep run (make uhd-lockstep) covers them."; \
	  echo "engine, sram: the SRAMs are compared at their pins. In idle cycles the gated write data"; \
	  echo "  holds where release 1.4's follows the request, and the gated capture register holds where"; \
	  echo "  release 1.4's takes the macro output in every cycle."; \
	  echo "window: win holds where release 1.4's shifts on in idle cycles."; \
	  echo "recombine: the outputs agree only from a reset on and while they are zero whenever out_valid"; \
	  echo "  is low, a relation that the search does not find."; \
	} > $(GATING_SUMMARY)
	@cat $(GATING_SUMMARY)
	@for job in $(GATING_PROVED); do \
	  [ "$$(cat $(GATING_DIR)/$$job/check/status)" = 0 ] || { echo "$$job: not proved"; exit 1; }; \
	done
	@for job in $(GATING_OPEN); do \
	  [ "$$(cat $(GATING_DIR)/$$job/check/status)" -le 2 ] || { echo "$$job: the job did not run"; exit 1; }; \
	done

# the broken copy must end not equivalent, exit status 1
uhd-gating-equivalence-test: $(GATING_DIR)/broken/check/status
	@[ "$$(cat $<)" = 1 ] || { echo "the wrong enable was not found"; exit 1; }
	@echo "the wrong enable was found"

$(GATING_DIR)/release/.copied: FORCE
	$(call lockstep_copy,$(@D),$(UHD_DIR)/rtl.patch)
	touch $@

$(GATING_DIR)/broken/.copied: $(UHD_COPY)/.patched FORCE
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -pr $(UHD_COPY)/rtl $(@D)/rtl
	$(LOCKSTEP_SCRIPT) mutate --find '$(GATING_BROKEN_FIND)' --replace '$(GATING_BROKEN_REPLACE)' \
	  $(UHD_COPY)/rtl/$(GATING_BROKEN_FILE) $(@D)/rtl/$(GATING_BROKEN_FILE)
	touch $@

# One unit: $(1) job, $(2) unit, $(3) folder of the gated RTL, $(4) clocks,
# $(5) reset from which the proof starts, $(6) wrapper that makes the top
# of the netlist, $(7) its module
define gating_unit
	rm -rf $(GATING_DIR)/$(1)/synth && mkdir -p $(GATING_DIR)/$(1)/synth
	$(call synthesize_unit,$(GATING_DIR)/$(1)/synth,$(or $(7),$(2)),$(call gating_sources,$(3)) $(6) $(GATING_SRAM_MODEL))
	$(call check_gating_equivalence,$(GATING_DIR)/$(1)/check,$(2),$(call gating_sources,$(GATING_RELEASE)) $(GATING_SRAM_MODEL),$(or $(7),$(2)),$(GATING_DIR)/$(1)/synth/$(or $(7),$(2)).v,$(GATING_DIR)/$(1)/synth/stages,$(4),$(5),test_mode,)
endef

# the flow's netlist of the whole engine, without the scan outputs
$(GATING_DIR)/engine/check/status: $(GATING_DIR)/release/.copied FORCE
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile uhd-synth
	$(call check_gating_equivalence,$(@D),rccb,$(call gating_sources,$(GATING_RELEASE)) $(GATING_SRAM_MODEL),rccb,$(UHD_BUILD_DIR)/synth/rccb.v,$(UHD_BUILD_DIR)/synth/stages,pix_clk hclk,,test_mode scan_en,scan_out)

$(GATING_DIR)/settings_xfer/check/status: $(GATING_DIR)/release/.copied $(UHD_COPY)/.patched FORCE
	$(call gating_unit,settings_xfer,rccb_settings_xfer,$(UHD_COPY)/rtl,hclk pix_clk)

$(GATING_DIR)/regs/check/status: $(GATING_DIR)/release/.copied $(UHD_COPY)/.patched FORCE
	$(call gating_unit,regs,rccb_regs,$(UHD_COPY)/rtl,hclk)

# The output register holds where release 1.4 loads zeros, which is the
# same only from a reset on and with out_valid a cycle after out_enable.
$(GATING_DIR)/recombine/check/status: $(GATING_DIR)/release/.copied $(UHD_COPY)/.patched FORCE
	$(call gating_unit,recombine,rccb_recombine,$(UHD_COPY)/rtl,clk,rst_n,$(UHD_DIR)/rccb_recombine_delayed_valid.sv,rccb_recombine_delayed_valid)

$(GATING_DIR)/window/check/status: $(GATING_DIR)/release/.copied $(UHD_COPY)/.patched FORCE
	$(call gating_unit,window,rccb_window,$(UHD_COPY)/rtl,clk)

$(GATING_DIR)/sram/check/status: $(GATING_DIR)/release/.copied $(UHD_COPY)/.patched FORCE
	$(call gating_unit,sram,rccb_sram,$(UHD_COPY)/rtl,clk)

$(GATING_DIR)/broken/check/status: $(GATING_DIR)/release/.copied $(GATING_DIR)/broken/.copied FORCE
	$(call gating_unit,broken,rccb_settings_xfer,$(GATING_DIR)/broken/rtl,hclk pix_clk)
