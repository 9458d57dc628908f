# brodnica_alc floorplan: partitions, snapshot banks, pins, scan flops

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Partitions stacked north to south, u_ch0 on top, with channels between and beside them
# The channels stay a little under 30 um, because place_macro may still move a partition
# by a fraction of a track to align its pins.
set channel 29.5
set partition_height 0
set partition_width 0
foreach index {3 2 1 0} {
  set inst [$block findInst u_ch$index]
  set master [$inst getMaster]
  set partition_width [expr {[$master getWidth] / double($micron)}]
  set partition_height [expr {[$master getHeight] / double($micron)}]
  set x [pins_snap [expr {($die_width - $partition_width) / 2}] 0.48]
  set y [pins_snap [expr {$channel + (3 - $index) * ($partition_height + $channel)}] 0.42]
  place_macro -macro_name u_ch$index -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# The channels between and below the partitions carry only the chain hops, so their rows
# stay only where they cross the west and east channels. Rows between the partitions would
# sit under short TopMetal1 stubs between the partitions' blockages, which the grid cannot
# feed.
set bands {}
set previous_top [$core yMin]
foreach index {3 2 1 0} {
  set box [[$block findInst u_ch$index] getBBox]
  lappend bands [list $previous_top [$box yMin]]
  set previous_top [$box yMax]
  set partition_left [$box xMin]
  set partition_right [$box xMax]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band $bands {
    lassign $band band_bottom band_top
    if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_left [$box xMin]
    set x_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($partition_left - $x_left) / $site_width}]
    set east_start [expr {$x_right - (($x_right - $partition_right) / $site_width) * $site_width}]
    set east_sites [expr {($x_right - $east_start) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $x_left $y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    break
  }
}

# Snapshot banks side by side along the north edge, pins facing south into the engine;
# the west end of the strip stays free for the clock, reset and scan pins
set halo 20.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($micron)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($micron)}]
# The banks stand 4 um apart: each bank's nBuLay reaches its edge, and the kit's rules
# want 3.2 um of PWell between nBuLay regions on different nets (NBL.c); abutted at
# 0.32 um they failed NBL.c, NBL.d and NW.b1 at sign-off.
set bank_gap 4.0
set x [expr {floor($core_right - [llength $banks] * $bank_width - ([llength $banks] - 1) * $bank_gap - 1.0)}]
set y [expr {floor($core_top - $bank_height)}]
foreach inst $banks {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $bank_width + $bank_gap}]
}
set bank_left [expr {[[[lindex $banks 0] getBBox] xMin] / double($micron)}]
create_blockage -region [list [expr {$bank_left - $halo}] [expr {$y - $halo}] $core_right $core_top]

# North edge, west end: clocks, reset and test
set x 20.16
foreach name {core_clk scan_clk core_rst_n scan_mode scan_en} {
  pins_place [list $name] north $x 0
  set x [expr {$x + 9.6}]
}
for {set index 0} {$index < 20} {incr index} {
  pins_place [list "scan_in\[$index\]" "scan_out\[$index\]"] north $x 2.4
  set x [expr {$x + 9.6}]
}

# West and east edges: each port level with the partition pin that it feeds
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(fwd|dac|fb|lane_clk|lane_rst_n)[0-3]} $name]} {
    continue
  }
  set edge [expr {[string match fwd* $name] ? "west" : "east"}]
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match u_ch* [[$iterm getInst] getName]]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    utl::error FLW 921 "Port $name reaches no partition pin."
  }
  lassign [$partition_pin getAvgXY] found px py
  pins_place [list $name] $edge [expr {$py / double($micron)}] 0
}

# East channel's north end
# Every partition's deskew wires turn into the east channel here, beside the first
# partition's deskew pins. Cells placed in this stretch left no room for those wires, and
# global routing overflowed there. No block port needs it, so it is kept free of cells
# from just above the first channel's east ports to the strip.
set first_box [[$block findInst u_ch0] getBBox]
set highest_port 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(dac|fb|lane_clk|lane_rst_n)0} [$bterm getName]]} {
    set highest_port [expr {max($highest_port, [[$bterm getBBox] yMax])}]
  }
}
create_blockage -region [list [expr {[$first_box xMax] / double($micron)}] \
  [expr {$highest_port / double($micron) + 20.0}] $core_right \
  [expr {[$first_box yMax] / double($micron) + 29.5}]]

# Scan flops before the power grid, then the constraints that name flops
scan_swap
source $::env(FLOW_SDC)
