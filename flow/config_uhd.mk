# Layout configuration of the UHD derivative rccb_uhd: the patched netlist
# with ten 1024x64 SRAMs, in the base's arrangement of two columns of five
# strips, with channels of its own and the compact derivative's scripts
# for channels, pins and tree.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SRAM_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist
export VERILOG_FILES = $(PROJECT_DIR)/build/uhd/synth/rccb.v

# no spare cells
export SPARE_CELLS = 0

# floorplan
# Five strips of 336.46 um and two stacked pairs take 1,686.1 um of a
# column. Channels of 98.24 um (W1, E1), 132.26 um (W2, E2) and 75.60 um
# (W3, E3) once the strips are snapped to the rows are the least that
# routed (specification: UHD derivative, outline), so 529 rows of 3.78 um
# give a core 1,999.62 um high and a die 2,060.10 um high. At 1.56:1, 6,569
# sites of 0.48 um give a core 3,153.12 um wide and a die 3,213.60 x
# 2,060.10 um (6,620,337 um2).
export CORE_AREA = 30.24 30.24 3183.36 2029.86
export DIE_AREA = 0 0 3213.60 2060.10
export CHANNEL_HEIGHTS = 96.0 130.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_compact.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_uhd.tcl

# clock tree: leaves of six loads at most, repeaters every 300 um, each
# SRAM clocked at a designed lead over its capture registers, then weak
# signal drivers sized up
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 300
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_uhd.tcl
export SETUP_SLACK_MARGIN = 0.2
