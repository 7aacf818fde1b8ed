export DESIGN_NAME = rccb
export DESIGN_NICKNAME = rccb
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist

# netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/build/synth/rccb.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rccb_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds
export CORNERS = slow fast
export NUM_CORES ?= 4

# floorplan
# The frozen netlist has 2,026,633 um2 of cells and SRAMs (1,501,024 um2 of
# them SRAM). At 54 % starting utilization the core takes 3.753 mm2, which at
# 1.6:1 is 405 rows of 3.78 um by 5107 sites of 0.48 um (2451.36 x 1530.90 um,
# 54.0 %). The die adds 30.24 um on each side, which keeps the core on both
# grids: 2511.84 x 1591.38 um, 3.997 mm2.
export CORE_AREA = 30.24 30.24 2481.60 1561.14
export DIE_AREA = 0 0 2511.84 1591.38
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Placement runs on to 5 % overflow, so that few cells stand over the SRAMs
# where legalization would have to move them far.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05
# Spare cells for metal-only ECOs, from the plan that the trial ECO sized
# (specification: spare cells), then the scan chains with the spare flops
# in them. The speed grade and the compact derivative clear SPARE_CELLS.
export SPARE_CELLS = 1
export SPARE_PLAN = $(FLOW_DIR)/spare_plan.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# detailed placement and repair
export HOLD_SLACK_MARGIN = 0.1
export PRE_RESIZE_TCL = $(FLOW_DIR)/sram_outputs.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
# The cells' fanout limit of 8 holds on clock nets too; leaves of six loads
# at most keep two places free on each for later changes.
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl
# Port budgets follow the built tree, so timing repair waits for the
# constraints to be read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export REPAIR_SDC_FILE = $(PROJECT_DIR)/constraints/rccb_flow.sdc

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# The repair after the clock tree leaves global routing with about 1.2 ns of
# setup slack and hold met at both corners, so no repair runs there. What
# the routed wires change is repaired by the ECO after detailed routing,
# against their extraction.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed routing and fill
# Decap cells break the Metal1 spacing rule next to some cells, so the rows
# are closed with plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
