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

# Snapshot banks: Metal5 straps cross their upright Metal4 supplies and join TopMetal1.
# The core grid places no rail vias inside a macro grid's halo, and a rail that the halo's
# edge only touches loses its vias too: with a halo of 20 um the VDD rail of the last cell
# row south of the banks kept only the four vias west of them and dropped 31.6 mV (2.6%)
# at its east end (runs/). The halo's south edge therefore stands in the middle of the
# first row that the floorplan's placement blockage covers (20 um below the banks), so
# the last placed row keeps both rails' vias.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
set bank_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend bank_bottom [expr {[[$inst getBBox] yMin] / $micron}]
  }
}
if {[llength $bank_bottom] != 2 || [lindex $bank_bottom 0] != [lindex $bank_bottom 1]} {
  error "pdn: expected two snapshot banks on one row, found bottoms {$bank_bottom}"
}
set bank_bottom [lindex $bank_bottom 0]
set core_bottom [expr {[$core yMin] / $micron}]
set blocked_from [expr {$bank_bottom - 20.0}]
set last_rail [expr {$core_bottom + floor(($blocked_from - $core_bottom) / $row_height + 1e-6) * $row_height}]
set sram_halo_south [expr {$bank_bottom - ($last_rail + $row_height / 2.0)}]
puts [format "pdn: bank grid halo south %.2f um, last placed row's rail at %.2f um" $sram_halo_south $last_rail]
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo [list 20 $sram_halo_south 20 20]
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
