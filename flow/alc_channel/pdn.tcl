# alc_channel power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells: Metal1 rails under vertical TopMetal1 straps, which are the partition's supply
# pins. Metal5 runs parallel to the rails and would block their via stacks, so it carries
# straps only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supplies run upright on Metal4, so horizontal Metal5 straps cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -halo {20 20 20 20}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
