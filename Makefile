PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR = $(PROJECT_DIR)/build
SIGNOFF_CONFIG = signoff/rccb.toml

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/flow/eco.mk
include $(PROJECT_DIR)/tests/unit/unit.mk
include $(PROJECT_DIR)/tests/gates/gates.mk
include $(PROJECT_DIR)/flow/views.mk
include $(PROJECT_DIR)/eco/eco.mk
include $(PROJECT_DIR)/flow/grade_fast.mk
include $(PROJECT_DIR)/flow/grade_compact.mk
include $(PROJECT_DIR)/uhd/uhd.mk

.PHONY: all test ci bench early signoff release release-eco release-fast release-compact release-uhd picture picture-final \
  picture-spares gates-placed

all: place

# The test command of the README, and what continuous integration runs. The
# unit benches and the sign-off benches of the base, the ECO revision and
# the UHD derivative run side by side; each flow runs alone, because the
# stock flow's stages must not.
test ci:
	$(MAKE) --no-print-directory -j 4 unit eco-unit uhd-unit
	$(MAKE) --no-print-directory -j 3 bench eco-bench uhd-bench
	$(MAKE) --no-print-directory place equivalence early floorplan-check floorplan-check-test gates-placed \
	  layout-targets-test views-scripts-test
	$(MAKE) --no-print-directory fast-place fast-early fast-floorplan-check
	$(MAKE) --no-print-directory compact-place compact-early compact-floorplan-check size-drivers-test
	$(MAKE) --no-print-directory uhd-place uhd-early uhd-floorplan-check uhd-equivalence uhd-lockstep uhd-lockstep-test \
	  uhd-gate-duty power-split-test uhd-gating-equivalence uhd-gating-equivalence-test

# lock, design and the testbench on the RTL, with mutants and coverage
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff/bench

# constraints and taps on the placed design
early: $(FLOW_WORK)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/placed.def --out $(BUILD_DIR)/signoff/early

# picture of the placed layout; doc/images/placed.png is a copy of its output
picture: $(FLOW_WORK)/placed.def
	PICTURE_DEF=$(FLOW_WORK)/placed.def PICTURE_PNG=$(BUILD_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/layout_picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# scan shift and the four-state reset run on the placed netlist, each also
# seen to fail on a broken copy
gates-placed: $(FLOW_WORK)/placed.def
	$(MAKE) --no-print-directory scan-shift scan-shift-test reset-x reset-x-test GATES_NETLIST=$(FLOW_WORK)/placed.v

# the whole sign-off on the routed design, with the project's own checks:
# scan shift and the four-state reset run on the final netlist, and the
# layout targets that the command does not judge
SIGNOFF_OUT = $(BUILD_DIR)/signoff/full
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

# All five from one command: the base's layout, then the ECO revision on it,
# the speed grade and the two derivatives beside it, each with its own
# checks; then the sign-off runs, each with its own log, in two waves that
# fit the machine's 47 GB: the base, the ECO revision and the speed grade
# (about 40 GB together), then the compact and the UHD derivatives. The
# target fails if any part fails.
SIGNOFF_ECO_CONFIG = signoff/rccb_eco.toml
SIGNOFF_ECO_OUT = $(BUILD_DIR)/signoff/eco
SIGNOFF_FAST_OUT = $(BUILD_DIR)/signoff/fast
SIGNOFF_COMPACT_OUT = $(BUILD_DIR)/signoff/compact
SIGNOFF_UHD_OUT = $(BUILD_DIR)/signoff/uhd
FAST_LAYOUT = $(BUILD_DIR)/fast/flow
COMPACT_LAYOUT = $(BUILD_DIR)/compact/flow
UHD_LAYOUT = $(BUILD_DIR)/uhd/flow

# $(1) name of the part, $(2) command; its log and exit status go to build/signoff
define side_by_side
	{ $(2) > $(BUILD_DIR)/signoff/$(1).log 2>&1; echo $$? > $(BUILD_DIR)/signoff/$(1).status; }
endef
side_by_side_passed = test "$$(cat $(BUILD_DIR)/signoff/$(1).status)" = 0

signoff: $(FLOW_WORK)/final.def
	$(MAKE) --no-print-directory scan-shift reset-x floorplan-check clock-tree-report GATES_NETLIST=$(FLOW_WORK)/final.v
	mkdir -p $(BUILD_DIR)/signoff
	$(call side_by_side,eco_layout,$(MAKE) --no-print-directory eco-src eco-changes-test eco-patch eco-equivalence eco-gates) & \
	$(call side_by_side,fast_layout,$(MAKE) --no-print-directory fast-final fast-floorplan-check fast-clock-tree-report \
	  fast-equivalence-final fast-scan-shift fast-reset-x) & \
	$(call side_by_side,compact_layout,$(MAKE) --no-print-directory compact-final compact-floorplan-check \
	  compact-clock-tree-report compact-equivalence-final compact-scan-shift compact-reset-x) & \
	$(call side_by_side,uhd_layout,$(MAKE) --no-print-directory uhd-final uhd-floorplan-check \
	  uhd-clock-tree-report uhd-equivalence-final uhd-scan-shift uhd-reset-x) & \
	wait
	cat $(BUILD_DIR)/signoff/eco_layout.log $(BUILD_DIR)/signoff/fast_layout.log $(BUILD_DIR)/signoff/compact_layout.log \
	  $(BUILD_DIR)/signoff/uhd_layout.log
	$(call side_by_side_passed,eco_layout) && $(call side_by_side_passed,fast_layout) \
	  && $(call side_by_side_passed,compact_layout) && $(call side_by_side_passed,uhd_layout)
	$(call side_by_side,full,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)) & \
	$(call side_by_side,eco,signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT)) & \
	$(call side_by_side,fast,signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FAST_OUT)) & \
	wait
	$(call side_by_side,compact,signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_COMPACT_OUT)) & \
	$(call side_by_side,uhd,signoff run $(UHD_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_UHD_OUT)) & \
	wait
	cat $(BUILD_DIR)/signoff/full.log $(BUILD_DIR)/signoff/eco.log $(BUILD_DIR)/signoff/fast.log $(BUILD_DIR)/signoff/compact.log \
	  $(BUILD_DIR)/signoff/uhd.log
	$(call side_by_side_passed,full) && $(call side_by_side_passed,eco) && $(call side_by_side_passed,fast) \
	  && $(call side_by_side_passed,compact) && $(call side_by_side_passed,uhd)
	python3 $(PROJECT_DIR)/scripts/layout_targets.py $(FLOW_LOGS)/2_1_floorplan.log \
	  $(SIGNOFF_OUT) $(BUILD_DIR)/signoff/layout_targets.txt
	python3 $(PROJECT_DIR)/scripts/layout_targets.py $(FLOW_LOGS)/2_1_floorplan.log \
	  $(SIGNOFF_ECO_OUT) $(BUILD_DIR)/signoff/layout_targets_eco.txt
	python3 $(PROJECT_DIR)/scripts/layout_targets.py --grade --clock-tree $(FAST_LAYOUT)/clock_tree.txt \
	  $(FAST_LAYOUT)/logs/ihp-sg13g2/$(DESIGN_NAME)/base/2_1_floorplan.log \
	  $(SIGNOFF_FAST_OUT) $(BUILD_DIR)/signoff/layout_targets_fast.txt
	python3 $(PROJECT_DIR)/scripts/layout_targets.py --target compact --clock-tree $(COMPACT_LAYOUT)/clock_tree.txt \
	  $(COMPACT_LAYOUT)/logs/ihp-sg13g2/$(DESIGN_NAME)/base/2_1_floorplan.log \
	  $(SIGNOFF_COMPACT_OUT) $(BUILD_DIR)/signoff/layout_targets_compact.txt
	python3 $(PROJECT_DIR)/scripts/layout_targets.py --target uhd --clock-tree $(UHD_LAYOUT)/clock_tree.txt \
	  $(UHD_LAYOUT)/logs/ihp-sg13g2/$(DESIGN_NAME)/base/2_1_floorplan.log \
	  $(SIGNOFF_UHD_OUT) $(BUILD_DIR)/signoff/layout_targets_uhd.txt
	$(MAKE) --no-print-directory uhd-power-split

# the release bars on each form's layout
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/release

release-eco:
	signoff run $(SIGNOFF_ECO_CONFIG) --release --out $(BUILD_DIR)/signoff/release_eco

release-fast:
	signoff run $(FAST_SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/release_fast

release-compact:
	signoff run $(COMPACT_SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/release_compact

release-uhd:
	signoff run $(UHD_SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/release_uhd

# the spare cells' places by kind of group, those that the metal-only ECO
# used in black; doc/images/spares.png is a copy of its output
picture-spares: $(ECO_FLOW)/final.def
	$${PYTHON_EXE:-python3} $(PROJECT_DIR)/scripts/spare_picture.py $(ECO_FLOW)/final.def \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef \
	  --used $(ECO_FLOW)/eco_metal_used.txt --out $(BUILD_DIR)/spares.png

# picture of the routed layout; doc/images/routed.png is a copy of its output
picture-final: $(FLOW_WORK)/final.def
	PICTURE_DEF=$(FLOW_WORK)/final.def PICTURE_PNG=$(BUILD_DIR)/routed.png SRAM_NAME=$(SRAM_NAME) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/layout_picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1
