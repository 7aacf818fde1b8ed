source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates from the layer values alone put 0.22 pF on a 20 um net into an
# SRAM, where extraction finds 0.01 pF, so hold repair left those paths
# bare. With the extraction rules read, estimates follow them.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
