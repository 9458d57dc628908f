# A top whose lane_clk2 reaches u_ch2 through four delay cells, for the clock insertion
# check to reject. Reads BAD_INPUT, writes BAD_OUTPUT.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pin [[$block findInst u_ch2] findITerm lane_clk]
set net [$pin getNet]
set micron [$block getDbUnitsPerMicron]
set box [[$block findInst u_ch2] getBBox]
set x [expr {[$box xMax] + 2 * $micron}]
set y [expr {[$box yMax] - 20 * $micron}]

$pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $master slow_lane_clock_$index]
  $cell setLocation $x [expr {$y - $index * 4 * $micron}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block slow_lane_clock_net_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net

write_db $::env(BAD_OUTPUT)
