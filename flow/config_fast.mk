# Layout configuration of the faster speed grade rccb_fast: the base's
# configuration, with the grade's netlist, constraints and scripts in
# place of the base's where they differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# no spare cells: the speed grade stays as released
export SPARE_CELLS = 0

export VERILOG_FILES = $(PROJECT_DIR)/build/fast/synth/rccb.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rccb_fast_flow.sdc
export REPAIR_SDC_FILE = $(PROJECT_DIR)/constraints/rccb_fast_flow.sdc

# clock tree: leaves of six loads at most, so that two of the cells' eight
# places stay free on each; repeaters on the trunk every 300 um rather than
# 150, for less insertion delay and so less of the 5 % variation on the
# branches that two registers do not share
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 300
# the tree script, then weak drivers sized on met paths, as in the base
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_sized.tcl
# setup is repaired to this margin, for the sign-off corner's 1.12 times
# the wire capacitance that the flow's estimate leaves out
export SETUP_SLACK_MARGIN = 0.2
