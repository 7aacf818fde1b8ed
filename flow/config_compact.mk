# Layout configuration of the compact derivative rccb_compact: the base's
# netlist and constraints in a smaller die, with its own outline, channels,
# pins and clock tree.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# no spare cells: the compact derivative stays as released
export SPARE_CELLS = 0

# floorplan
# The die may take 80 % of the base's (3,197,834 um2). 360 rows of 3.78 um
# give a core 1,360.80 um high and, with the base's 30.24 um margins, a die
# 1,421.28 um high, which leaves at most 2,249.97 um of width: 4,561 sites
# of 0.48 um (2,189.28 um) make the die 2,249.76 x 1,421.28 um,
# 3,197,539 um2, 1.583:1.
export CORE_AREA = 30.24 30.24 2219.52 1391.04
export DIE_AREA = 0 0 2249.76 1421.28
# channels from the top of each column, um: the one beside the pixel
# output and CR0/CR1 gets the most, the lowest (facing one SRAM) the rest
export CHANNEL_HEIGHTS = 133.0 156.0
# 104 pins between the SRAM columns, 620 um apart
export SOUTH_PIN_PITCH = 5.76
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_compact.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_compact.tcl

# clock tree: leaves of six loads at most, repeaters every 300 um, each
# SRAM clocked at a designed lead over its capture registers, then weak
# signal drivers sized up
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 300
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_sized.tcl
export SETUP_SLACK_MARGIN = 0.2
