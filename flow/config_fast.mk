# Layout configuration of the faster speed grade rccb_fast: the base's
# configuration, with the grade's netlist, constraints and scripts in
# place of the base's where they differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(PROJECT_DIR)/build/fast/synth/rccb.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rccb_fast_flow.sdc
export REPAIR_SDC_FILE = $(PROJECT_DIR)/constraints/rccb_fast_flow.sdc
