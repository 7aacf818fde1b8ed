# the UHD derivative's outline as configured; the DEF under check has a
# wider die, which the check must find in the DEF itself
include $(dir $(lastword $(MAKEFILE_LIST)))floorplan_bad.mk
export CORE_AREA = 30.24 30.24 3183.36 2029.86
export DIE_AREA = 0 0 3213.60 2060.10
export MAX_ROUTING_LAYER = Metal5
