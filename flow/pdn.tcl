add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {VDD!}
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {VDDARRAY!}
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {VSS!}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal5 across the core and TopMetal1 as the block's supply pins;
# TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 runs along the rails, so each strap lies on a rail of its own net:
# VDD rails are an odd number of rows above the core edge, VSS rails an even
# number, and a pitch of 18 rows with the pair 9 rows apart keeps that.
# Otherwise a strap would cut the vias between the other net's rails and
# TopMetal1. At 1.36 um the straps stay under the width of 1.4 um from
# which a via into them needs two cuts.
add_pdn_stripe -grid core -layer Metal5 -width 1.36 -pitch 68.04 -spacing 32.66 -offset 3.78
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 5.0

# A strap meets its rail along the whole length of the core. In one via
# array the Metal2 to Metal4 landings would close every vertical track
# there, so the cuts stand apart, 4.8 um on each layer.
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8 Metal4 4.8}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Each SRAM has its supplies on Metal4 stripes, VDD! along the edge with the
# pins and VDDARRAY! over the array, so a Metal5 strap every 20 um crosses
# both kinds.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
