# A top whose spine tap for u_ch0 is an sg13g2_buf_1 that also drives u_ch1's core_clk, for
# flat timing to reject at the partition boundary. Reads BAD_INPUT, writes BAD_OUTPUT.
# An sg13g2_buf_1 in place of the tap alone is not enough: u_ch0's core_clk net holds about
# 0.21 pF at the slow corner, under the cell's 0.3 pF limit, and its transition of 1.3 ns
# stays under the kit's 2.507 ns. With the second partition on the same net the load passes
# 0.3 pF.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set net [[[$block findInst u_ch0] findITerm core_clk] getNet]
set tap ""
foreach pin [$net getITerms] {
  if {[$pin isOutputSignal]} {
    set tap [$pin getInst]
  }
}
if {$tap eq "" || ![string match spine_tap_u_ch0_* [$tap getName]] || [[$tap getMaster] getName] ne "sg13g2_buf_16"} {
  puts "u_ch0's core_clk is not driven by an sg13g2_buf_16 spine tap"
  exit 1
}
$tap swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

set pin [[$block findInst u_ch1] findITerm core_clk]
$pin disconnect
$pin connect $net
puts "[$tap getName]: sg13g2_buf_1 driving the core_clk of u_ch0 and u_ch1"
write_db $::env(BAD_OUTPUT)
