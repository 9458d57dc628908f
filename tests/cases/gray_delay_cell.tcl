# A partition with three delay cells on bit 1 of the write pointer, between its register
# and the first synchronizer stage, for the Gray-bus report to reject. Reads BAD_INPUT,
# writes BAD_OUTPUT.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_rx/u_buffer/u_wr_pointer_sync/stage1_q\\?\[1\\?\]} [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  puts "no first stage for bit 1 of the write pointer"
  exit 1
}
set pin [$stage findITerm D]
set net [$pin getNet]
lassign [$stage getLocation] x y
set micron [$block getDbUnitsPerMicron]

$pin disconnect
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block $master gray_delay_$index]
  $cell setLocation [expr {$x + ($index + 1) * 4 * $micron}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block gray_delay_net_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net

write_db $::env(BAD_OUTPUT)
