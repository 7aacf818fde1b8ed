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

.PHONY: all test ci bench early signoff picture picture-final gates-placed

all: place

# The test command of the README, and what continuous integration runs. The
# unit benches and the two sign-off benches of each revision run side by
# side; the flow runs alone, because the stock flow's stages must not.
test ci:
	$(MAKE) --no-print-directory -j 4 unit eco-unit
	$(MAKE) --no-print-directory -j 2 bench eco-bench
	$(MAKE) --no-print-directory place equivalence early floorplan-check floorplan-check-test gates-placed \
	  layout-targets-test views-scripts-test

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

# Both revisions from one command: the base's layout, then the ECO on it.
# The two sign-off runs go side by side, each with its own log, and the
# target fails if either fails.
SIGNOFF_ECO_CONFIG = signoff/rccb_eco.toml
SIGNOFF_ECO_OUT = $(BUILD_DIR)/signoff/eco

signoff: $(FLOW_WORK)/final.def
	$(MAKE) --no-print-directory scan-shift reset-x GATES_NETLIST=$(FLOW_WORK)/final.v
	$(MAKE) --no-print-directory eco-src eco-changes-test eco-patch eco-equivalence eco-gates
	mkdir -p $(BUILD_DIR)/signoff
	{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(BUILD_DIR)/signoff/full.log 2>&1; \
	  echo $$? > $(BUILD_DIR)/signoff/full.status; } & \
	{ signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT) > $(BUILD_DIR)/signoff/eco.log 2>&1; \
	  echo $$? > $(BUILD_DIR)/signoff/eco.status; } & \
	wait
	cat $(BUILD_DIR)/signoff/full.log $(BUILD_DIR)/signoff/eco.log
	test "$$(cat $(BUILD_DIR)/signoff/full.status)" = 0 && test "$$(cat $(BUILD_DIR)/signoff/eco.status)" = 0
	python3 $(PROJECT_DIR)/scripts/layout_targets.py $(FLOW_LOGS)/2_1_floorplan.log \
	  $(SIGNOFF_OUT) $(BUILD_DIR)/signoff/layout_targets.txt
	python3 $(PROJECT_DIR)/scripts/layout_targets.py $(FLOW_LOGS)/2_1_floorplan.log \
	  $(SIGNOFF_ECO_OUT) $(BUILD_DIR)/signoff/layout_targets_eco.txt

# picture of the routed layout; doc/images/routed.png is a copy of its output
picture-final: $(FLOW_WORK)/final.def
	PICTURE_DEF=$(FLOW_WORK)/final.def PICTURE_PNG=$(BUILD_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/layout_picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1
