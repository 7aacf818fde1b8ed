# the compact derivative's outline as configured; the DEF under check has a
# wider die, which the check must find in the DEF itself
include $(dir $(lastword $(MAKEFILE_LIST)))floorplan_bad.mk
export CORE_AREA = 30.24 30.24 2219.52 1391.04
export DIE_AREA = 0 0 2249.76 1421.28
export MAX_ROUTING_LAYER = Metal5
