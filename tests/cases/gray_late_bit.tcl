# A Gray-bus table in which bit 3 of u_ch2's write pointer has its late arrival 1.2 ns
# after the latest late arrival of the pointer's other bits, for the report to mark as a
# failure. Reads BAD_INPUT, writes BAD_OUTPUT.
set input [open $::env(BAD_INPUT)]
set lines [split [string trimright [read $input] \n] \n]
close $input

set latest ""
set target ""
foreach line $lines {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {bit u_ch2 write}} {
    continue
  }
  if {[lindex $fields 3] == 3} {
    set target $fields
  } elseif {$latest eq "" || [lindex $fields 5] > $latest} {
    set latest [lindex $fields 5]
  }
}
if {$target eq "" || $latest eq ""} {
  puts "no write pointer bits of u_ch2 in $::env(BAD_INPUT)"
  exit 1
}

set arrival [expr {$latest + 1.2}]
set shift [expr {$arrival - [lindex $target 5]}]
set late [lreplace $target 4 5 [format %.4f [expr {[lindex $target 4] + $shift}]] [format %.4f $arrival]]
set output [open $::env(BAD_OUTPUT) w]
foreach line $lines {
  puts $output [expr {[split $line \t] eq $target ? [join $late \t] : $line}]
}
close $output
puts "u_ch2 write bit 3 late arrival moved from [lindex $target 5] ns to [format %.4f $arrival] ns"
