# Revision rccb_eco: a patched copy of the frozen base, with its unit
# benches and its sign-off bench. The base files stay as they are; the copy
# is build/eco/src, made from the base's rtl/, tb/, tests/unit/ and
# tests/cases/ with eco/rtl.patch and then eco/tb.patch applied.
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_COPIED_DIRS = rtl tb tests/unit tests/cases
ECO_COPIED = $(sort $(foreach dir,$(ECO_COPIED_DIRS),$(wildcard $(PROJECT_DIR)/$(dir)/*)))
ECO_SIGNOFF_CONFIG = signoff/rccb_eco.toml
# further options of the sign-off command, such as -j 4
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-src eco-unit eco-bench eco-same-output

eco-src: $(ECO_SRC)/.patched

$(ECO_BUILD)/src.sha256: FORCE
	$(call update_checksums,$@,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_DIR)/eco.mk,$(ECO_COPIED_DIRS))

# Built beside the copy and moved into place whole. A patch that needs fuzz
# or leaves a reject fails the copy; a hunk found at an offset is only told.
# The model's check file is written again by the patched second
# implementation, and its base cases must come out as the base has them.
$(ECO_SRC)/.patched: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cd $(PROJECT_DIR) && cp -p --parents $(patsubst $(PROJECT_DIR)/%,%,$(ECO_COPIED)) $(ECO_SRC).new/
	@for p in $(ECO_PATCHES); do \
	  log=$(ECO_BUILD)/$$(basename $$p).log; \
	  echo "patch -p1 < $$p"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC).new -i $$p \
	    > $$log 2>&1 || { cat $$log; echo "$$(basename $$p) does not apply"; exit 1; }; \
	  if grep -Ei "fuzz|reject|fail|malformed|garbage|ignor" $$log; then echo "$$(basename $$p) does not apply cleanly"; exit 1; fi; \
	  grep -i "offset" $$log || true; \
	done
	@! find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep .
	cd $(ECO_SRC).new/tests/cases && python3 make_model_check.py
	@tail -n +2 $(PROJECT_DIR)/tests/cases/model_check.hex > $(ECO_BUILD)/base_cases.hex
	@tail -n +2 $(ECO_SRC).new/tests/cases/model_check.hex | head -n $$(wc -l < $(ECO_BUILD)/base_cases.hex) \
	  | cmp -s - $(ECO_BUILD)/base_cases.hex || { echo "model_check.hex: the base cases changed"; exit 1; }
	touch $(ECO_SRC).new/.patched
	mv $(ECO_SRC).new $(ECO_SRC)

# every unit bench on the patched copy, by the base's rules in tests/unit/unit.mk
eco-unit: eco-src
	$(MAKE) --no-print-directory -f $(ECO_SRC)/tests/unit/unit.mk unit PROJECT_DIR=$(ECO_SRC) BUILD_DIR=$(ECO_BUILD)

# lock, design and the testbench on the patched RTL, with mutants and coverage
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD_DIR)/signoff/eco_bench

# the patched copy with the stop disabled against the base, bit for bit on
# the pixel and register outputs of the named runs (not part of make test)
ECO_SAME_RUNS ?= workload frames sofrace
eco-same-output: eco-src
	cd $(PROJECT_DIR) && bash eco/same_output.sh $(ECO_BUILD)/same $(ECO_SAME_RUNS)
