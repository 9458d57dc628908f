# brodnica_alc power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells in the strip and the channels: Metal1 rails under a TopMetal1 and TopMetal2 mesh,
# both in VDD and VSS pairs. The TopMetal2 straps are the block's supply pins and cross
# every partition. The TopMetal1 straps stop at the partitions' blockages, so their pitch
# puts one pair in the middle of the west channel and one in the east channel, where they
# run the whole height. The TopMetal2 pitch puts one pair in the middle of every channel
# between partitions, which keeps those rows fed as well.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set lowest [[$block findInst u_ch3] getBBox]
set next [[$block findInst u_ch2] getBBox]
set highest [[$block findInst u_ch0] getBBox]

set west_middle [expr {([$core xMin] + [$lowest xMin]) / 2.0 / $micron}]
set east_middle [expr {([$lowest xMax] + [$core xMax]) / 2.0 / $micron}]
set vertical_pitch [expr {round(($east_middle - $west_middle) / 24.0 * 100) / 100.0}]
set vertical_offset [expr {$west_middle - [$core xMin] / $micron - 4.2}]

set partition_pitch [expr {([$highest yMin] - [$lowest yMin]) / 3.0 / $micron}]
set horizontal_pitch [expr {round($partition_pitch / 12.0 * 100) / 100.0}]
set channel_middle [expr {([$lowest yMax] + [$next yMin]) / 2.0 / $micron}]
set horizontal_offset [expr {fmod($channel_middle - [$core yMin] / $micron - 4.2, $horizontal_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $vertical_pitch -offset $vertical_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 4.0 -pitch $horizontal_pitch -offset $horizontal_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 straps are their supply pins, joined from TopMetal2 above
define_pdn_grid -name partition -macro -cells {alc_channel} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Snapshot banks: Metal5 straps cross their upright Metal4 supplies and join TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -halo {20 20 20 20}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
