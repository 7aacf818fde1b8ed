PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR = $(PROJECT_DIR)/build
SIGNOFF_CONFIG = signoff/rccb.toml

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/tests/unit/unit.mk

.PHONY: all test ci bench early signoff picture

all: place

# the test command of the README, and what continuous integration runs
test ci: unit bench place equivalence early floorplan-check floorplan-check-test

# lock, design and the testbench on the RTL, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/bench

# constraints and taps on the placed design
early: $(FLOW_WORK)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/placed.def --out $(BUILD_DIR)/signoff/early

# picture of the placed layout; doc/images/placed.png is a copy of its output
picture: $(FLOW_WORK)/placed.def
	PICTURE_DEF=$(FLOW_WORK)/placed.def PICTURE_PNG=$(BUILD_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/layout_picture.tcl > $(BUILD_DIR)/picture.log 2>&1
