# The compact derivative rccb_compact: the base's netlist at the base's
# clocks in a die of at most 80 % of the base's. 'make compact-TARGET' makes
# TARGET in build/compact with its own layout configuration, for example
# compact-place, compact-final or compact-early.
COMPACT_BUILD_DIR = $(PROJECT_DIR)/build/compact
COMPACT_SIGNOFF_CONFIG = signoff/rccb_compact.toml
COMPACT_VARIABLES = BUILD_DIR=$(COMPACT_BUILD_DIR) \
  SYNTH_DIR=$(PROJECT_DIR)/build/synth \
  FLOW_CONFIG=$(PROJECT_DIR)/flow/config_compact.mk \
  SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
  FLOORPLAN_CHECK_FLAGS="--target compact --pin-order-from $(PROJECT_DIR)/build/flow/placed.def" \
  GRADE_FLOORPLAN_SCRIPTS="$(addprefix $(PROJECT_DIR)/flow/,config_compact.mk macro_place_compact.tcl)" \
  GRADE_PLACE_SCRIPTS="$(PROJECT_DIR)/flow/place_compact.tcl" \
  GRADE_CTS_SCRIPTS="$(addprefix $(PROJECT_DIR)/flow/,cts_repair_fast.tcl cts_repair_sized.tcl size_drivers.tcl)" \
  GRADE_ECO_SCRIPTS="$(PROJECT_DIR)/flow/size_drivers.tcl" \
  ECO_DRIVER_SIZING=1 \
  ECO_HOLD_MARGIN=0.1

compact-%:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(COMPACT_VARIABLES) $*
