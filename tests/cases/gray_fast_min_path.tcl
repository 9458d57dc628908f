# A partition in which every write pointer bit passes three delay cells before its first
# synchronizer stage, and bit 1 keeps its direct path beside them through an AND gate. The
# late arrivals stay together, while bit 1's min path skips the delay cells, so only the
# early side takes the pointer's spread over its limit. Reads BAD_INPUT, writes BAD_OUTPUT.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set micron [$block getDbUnitsPerMicron]

set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_rx/u_buffer/u_wr_pointer_sync/stage1_q\\?\[(\d)\\?\]} [$inst getName] -> bit]} {
    dict set stages $bit $inst
  }
}
if {[dict size $stages] != 5} {
  puts "[dict size $stages] first stages of the write pointer, not 5"
  exit 1
}

dict for {bit stage} $stages {
  set pin [$stage findITerm D]
  set source [$pin getNet]
  set net $source
  lassign [$stage getLocation] x y
  $pin disconnect
  for {set index 0} {$index < 3} {incr index} {
    set cell [odb::dbInst_create $block $delay_master gray_delay_${bit}_$index]
    $cell setLocation [expr {$x + ($index + 1) * 4 * $micron}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block gray_delay_net_${bit}_$index]
    [$cell findITerm X] connect $net
  }

  # Direct path beside the delay cells
  if {$bit == 1} {
    set gate [odb::dbInst_create $block $gate_master gray_bypass]
    $gate setLocation [expr {$x + 16 * $micron}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $net
    set net [odb::dbNet_create $block gray_bypass_net]
    [$gate findITerm X] connect $net
  }
  $pin connect $net
}

write_db $::env(BAD_OUTPUT)
