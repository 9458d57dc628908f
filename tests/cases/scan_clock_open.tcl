# A top whose scan_clk port drives nothing, for the clock insertion check to report that it
# cannot measure scan_clk in shift mode. Reads BAD_INPUT, writes BAD_OUTPUT.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm scan_clk] getNet]
set loads [$net getITerms]
if {![llength $loads]} {
  error "scan_clk drives nothing already"
}
foreach load $loads {
  $load disconnect
}
puts "scan_clk: [llength $loads] loads disconnected"
write_db $::env(BAD_OUTPUT)
