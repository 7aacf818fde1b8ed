# Revision rccb_eco: a patched copy of the frozen base, with its unit
# benches and its sign-off bench. The base files stay as they are; the copy
# is build/eco/src, made from the base's rtl/, tb/, tests/unit/ and
# tests/cases/ with eco/rtl.patch and then eco/tb.patch applied.
#
# The variables here start with ECO_COPY or ECO_BENCH, apart from the names
# that flow/eco.mk gives (ECO_DIR, ECO_SRC and the rest), which makes its own
# patched rtl/ in the same folder for the ECO's synthesis.
ECO_BENCH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_COPY_BUILD = $(BUILD_DIR)/eco
ECO_COPY = $(ECO_COPY_BUILD)/src
ECO_COPY_PATCHES = $(ECO_BENCH_DIR)/rtl.patch $(ECO_BENCH_DIR)/tb.patch
ECO_COPY_DIRS = rtl tb tests/unit tests/cases
ECO_COPY_TOPS = rtl tb tests
ECO_COPY_FILES = $(sort $(foreach dir,$(ECO_COPY_DIRS),$(wildcard $(PROJECT_DIR)/$(dir)/*)))
ECO_BENCH_CONFIG = signoff/rccb_eco.toml
# further options of the sign-off command, such as -j 4
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-src eco-unit eco-bench eco-same-output

eco-src: $(ECO_COPY)/.patched

$(ECO_COPY_BUILD)/src.sha256: FORCE
	$(call update_checksums,$@,$(ECO_COPY_FILES) $(ECO_COPY_PATCHES) $(ECO_BENCH_DIR)/eco.mk,$(ECO_COPY_DIRS))

# Built beside the copy and moved into place folder by folder, so that the
# stamps of flow/eco.mk stay. A patch that needs fuzz or leaves a reject
# fails the copy, and a failed copy leaves none; a hunk found at an offset is
# only told. The model's check file is written again by the patched second
# implementation, and its base cases must come out as the base has them.
$(ECO_COPY)/.patched: $(ECO_COPY_BUILD)/src.sha256
	rm -rf $(ECO_COPY).new $(ECO_COPY)/.patched $(addprefix $(ECO_COPY)/,$(ECO_COPY_TOPS))
	mkdir -p $(ECO_COPY).new
	cd $(PROJECT_DIR) && cp -p --parents $(patsubst $(PROJECT_DIR)/%,%,$(ECO_COPY_FILES)) $(ECO_COPY).new/
	@for p in $(ECO_COPY_PATCHES); do \
	  log=$(ECO_COPY_BUILD)/$$(basename $$p).log; \
	  echo "patch -p1 < $$p"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_COPY).new -i $$p \
	    > $$log 2>&1 || { cat $$log; echo "$$(basename $$p) does not apply"; exit 1; }; \
	  if grep -Ei "fuzz|reject|fail|malformed|garbage|ignor" $$log; then echo "$$(basename $$p) does not apply cleanly"; exit 1; fi; \
	  grep -i "offset" $$log || true; \
	done
	@! find $(ECO_COPY).new -name '*.rej' -o -name '*.orig' | grep .
	cd $(ECO_COPY).new/tests/cases && python3 make_model_check.py
	@tail -n +2 $(PROJECT_DIR)/tests/cases/model_check.hex > $(ECO_COPY_BUILD)/base_cases.hex
	@tail -n +2 $(ECO_COPY).new/tests/cases/model_check.hex | head -n $$(wc -l < $(ECO_COPY_BUILD)/base_cases.hex) \
	  | cmp -s - $(ECO_COPY_BUILD)/base_cases.hex || { echo "model_check.hex: the base cases changed"; exit 1; }
	mkdir -p $(ECO_COPY)
	mv $(addprefix $(ECO_COPY).new/,$(ECO_COPY_TOPS)) $(ECO_COPY)/
	rmdir $(ECO_COPY).new
	touch $@

# flow/eco.mk copies and patches rtl/ into the same folder; it waits for this
# copy, so that the two never write there at once
$(ECO_COPY)/rtl.patched: | $(ECO_COPY)/.patched

# every unit bench on the patched copy, by the base's rules in tests/unit/unit.mk
eco-unit: eco-src
	$(MAKE) --no-print-directory -f $(ECO_COPY)/tests/unit/unit.mk unit PROJECT_DIR=$(ECO_COPY) BUILD_DIR=$(ECO_COPY_BUILD)

# lock, design and the testbench on the patched RTL, with mutants and coverage
eco-bench: eco-src
	signoff run $(ECO_BENCH_CONFIG) $(ECO_SIGNOFF_FLAGS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD_DIR)/signoff/eco_bench

# the patched copy with the stop disabled against the base, bit for bit on
# the pixel and register outputs of the named runs (not part of make test)
ECO_SAME_RUNS ?= workload frames sofrace
eco-same-output: eco-src
	cd $(PROJECT_DIR) && bash eco/same_output.sh $(ECO_COPY_BUILD)/same $(ECO_SAME_RUNS)
