# The UHD derivative rccb_uhd: the engine for 3,840-pixel lines with ten
# 1024x64 SRAMs. Its RTL and bench are the frozen files with uhd/rtl.patch and
# then uhd/tb.patch applied to a copy in build/uhd/src; the base's files stay
# as they are. 'make uhd-TARGET' makes TARGET of the derivative in build/uhd
# with its own sources, SRAM and layout configuration, for example
# uhd-synth, uhd-place or uhd-final.
UHD_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
UHD_BUILD_DIR ?= $(PROJECT_DIR)/build/uhd
UHD_COPY = $(UHD_BUILD_DIR)/src
UHD_PATCHES = $(UHD_DIR)/rtl.patch $(UHD_DIR)/gating.patch $(UHD_DIR)/tb.patch
UHD_COPY_DIRS = rtl tb tests/unit tests/cases
UHD_COPY_TOPS = rtl tb tests
UHD_COPY_FILES = $(sort $(foreach dir,$(UHD_COPY_DIRS),$(wildcard $(PROJECT_DIR)/$(dir)/*)))
UHD_SIGNOFF_CONFIG = signoff/rccb_uhd.toml
UHD_SRAM_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist
UHD_RTL_SOURCES = $(patsubst $(PROJECT_DIR)/%,$(UHD_COPY)/%,$(RTL_SOURCES))
# further options of the sign-off command, such as -j 4
UHD_SIGNOFF_FLAGS ?=

.PHONY: uhd-src uhd-unit uhd-bench

uhd-src: $(UHD_COPY)/.patched

$(UHD_BUILD_DIR)/src.sha256: FORCE
	$(call update_checksums,$@,$(UHD_COPY_FILES) $(UHD_PATCHES) $(UHD_DIR)/uhd.mk,$(UHD_COPY_DIRS))

# Built beside the copy and moved into place, so that a failed copy leaves
# none. A patch that needs fuzz or leaves a reject fails; a hunk found at an
# offset is only told. The model's check file is written again by the
# generator in the copy.
$(UHD_COPY)/.patched: $(UHD_BUILD_DIR)/src.sha256
	rm -rf $(UHD_COPY).new $(UHD_COPY)
	mkdir -p $(UHD_COPY).new
	cd $(PROJECT_DIR) && cp -p --parents $(patsubst $(PROJECT_DIR)/%,%,$(UHD_COPY_FILES)) $(UHD_COPY).new/
	@for p in $(UHD_PATCHES); do \
	  log=$(UHD_BUILD_DIR)/$$(basename $$p).log; \
	  echo "patch -p1 < $$p"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(UHD_COPY).new -i $$p \
	    > $$log 2>&1 || { cat $$log; echo "$$(basename $$p) does not apply"; exit 1; }; \
	  if grep -Ei "fuzz|reject|fail|malformed|garbage|ignor" $$log; then echo "$$(basename $$p) does not apply cleanly"; exit 1; fi; \
	  grep -i "offset" $$log || true; \
	done
	@! find $(UHD_COPY).new -name '*.rej' -o -name '*.orig' | grep .
	cd $(UHD_COPY).new/tests/cases && python3 make_model_check.py
	mv $(UHD_COPY).new $(UHD_COPY)
	touch $@

# every unit bench on the patched copy, by the base's rules
uhd-unit: uhd-src
	$(MAKE) --no-print-directory -f $(UHD_COPY)/tests/unit/unit.mk unit PROJECT_DIR=$(UHD_COPY) BUILD_DIR=$(UHD_BUILD_DIR)

# lock, design and the testbench on the patched RTL, with mutants and coverage
uhd-bench: uhd-src
	signoff run $(UHD_SIGNOFF_CONFIG) $(UHD_SIGNOFF_FLAGS) --only lock,design,bench,mutants,coverage \
	  --out $(PROJECT_DIR)/build/signoff/uhd_bench

# the flow of the derivative, in its own build folder
UHD_FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config_uhd.mk
UHD_VARIABLES = BUILD_DIR=$(UHD_BUILD_DIR) \
  SYNTH_DIR=$(UHD_BUILD_DIR)/synth \
  RTL_SOURCES="$(UHD_RTL_SOURCES)" \
  SOURCE_PREREQUISITES=$(UHD_COPY)/.patched \
  SRAM_NAME=$(UHD_SRAM_NAME) \
  FLOW_CONFIG=$(UHD_FLOW_CONFIG) \
  SIGNOFF_CONFIG=$(UHD_SIGNOFF_CONFIG) \
  FLOORPLAN_CHECK_FLAGS="--target uhd --pin-order-from $(PROJECT_DIR)/build/flow/placed.def" \
  GRADE_FLOORPLAN_SCRIPTS="$(UHD_FLOW_CONFIG) $(PROJECT_DIR)/flow/macro_place_compact.tcl" \
  GRADE_PLACE_SCRIPTS="$(addprefix $(PROJECT_DIR)/flow/,place_compact.tcl place_uhd.tcl)" \
  GRADE_CTS_SCRIPTS="$(addprefix $(PROJECT_DIR)/flow/,cts_repair_fast.tcl cts_repair_sized.tcl cts_repair_uhd.tcl size_drivers.tcl)" \
  GRADE_ECO_SCRIPTS="$(PROJECT_DIR)/flow/size_drivers.tcl" \
  ECO_DRIVER_SIZING=1 \
  ECO_HOLD_MARGIN=0.1

uhd-%:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(UHD_VARIABLES) $*
include $(UHD_DIR)/lockstep.mk
include $(UHD_DIR)/power.mk
include $(UHD_DIR)/equivalence.mk
