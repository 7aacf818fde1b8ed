# The faster speed grade rccb_fast: the frozen RTL at a pixel clock of
# 135 MHz on the base's outline and pins. It runs the project's flow in a
# build folder of its own, with its own layout configuration, constraints
# and scripts: 'make fast-TARGET' makes TARGET of the grade, for example
# fast-place, fast-final or fast-early.
FAST_BUILD_DIR = $(PROJECT_DIR)/build/fast
FAST_SIGNOFF_CONFIG = signoff/rccb_fast.toml
FAST_VARIABLES = BUILD_DIR=$(FAST_BUILD_DIR) \
  FLOW_CONFIG=$(PROJECT_DIR)/flow/config_fast.mk \
  FLOW_SDC=$(PROJECT_DIR)/constraints/rccb_fast_flow.sdc \
  SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) \
  GRADE_FLOORPLAN_SCRIPTS="$(PROJECT_DIR)/flow/config_fast.mk" \
  GRADE_CTS_SCRIPTS="$(addprefix $(PROJECT_DIR)/flow/,cts_repair_fast.tcl cts_repair_sized.tcl size_drivers.tcl)" \
  GRADE_ECO_SCRIPTS="$(PROJECT_DIR)/flow/size_drivers.tcl" \
  FLOORPLAN_CHECK_FLAGS="--report-utilization --pins-from $(PROJECT_DIR)/build/flow/placed.def" \
  ECO_DRIVER_SIZING=1

fast-%:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile $(FAST_VARIABLES) $*
