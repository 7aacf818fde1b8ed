# a grade's configuration for the floorplan check's bad-input test: it
# includes the bad base case, overrides one setting and has an include that
# the check cannot follow
include $(dir $(lastword $(MAKEFILE_LIST)))floorplan_bad.mk
-include $(PROJECT_DIR)/flow/elsewhere.mk
export MAX_ROUTING_LAYER = Metal5
