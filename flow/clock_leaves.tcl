# Last stages of the clock trees
#
# A sg13g2_buf_2 on a long cluster of eight sinks gives them more than 0.15 ns of clock slew
# at the slow corner, which comes to 0.1 to 0.18 ns at the typical corner, where sign-off
# allows 0.15 ns. The same holds for the last stage of a gated group's tree, which is not
# named as a leaf (seven of the marker word's registers read 158 ps), and for a tree stage
# that drives leaf buffers and registers at once over a long net: at the top, a
# sg13g2_buf_4 that one pass had already upsized drove 0.14 pF of wire over 530 um to two
# registers at 0.27 ns (slow, estimated), and sign-off read 182 ps at the typical corner.
# Every tree buffer whose output slew passes 0.15 ns at the slow corner takes the next
# size, in rounds until none does or the largest size is reached.
set_propagated_clock [all_clocks]
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16}
set buffers [get_cells -quiet clkbuf_*]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach buffer $buffers {
    if {[get_property [get_pins -of_objects $buffer -filter "direction==output"] slew_max] <= 0.15} {
      continue
    }
    set master [get_property $buffer ref_name]
    if {[dict exists $next_size $master]} {
      replace_cell $buffer [dict get $next_size $master]
      incr changed
    }
  }
  incr upsized $changed
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
set over [llength [lmap buffer $buffers {expr {[get_property [get_pins -of_objects $buffer \
  -filter "direction==output"] slew_max] > 0.15 ? $buffer : [continue]}}]]
puts "clock buffers: $upsized upsizes of [llength $buffers] buffers in $round rounds, $over still over 0.15 ns"
