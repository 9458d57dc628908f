# Views 0.2 ns optimistic for setup at every resp_* pin, for compare_views to reject.
# Copies the views' table BAD_INPUT to BAD_OUTPUT with those pins' setup slacks raised.
set input [open $::env(BAD_INPUT)]
set output [open $::env(BAD_OUTPUT) w]
set changed 0
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  set pin [lindex $fields 1]
  if {[string match {u_ch[0-3]/resp_*} $pin] && ([lindex $fields 0] eq "pin"
      || ([lindex $fields 0] eq "path" && [lindex $fields 2] eq "setup"))
      && [string is double -strict [lindex $fields 3]]} {
    lset fields 3 [format %.4f [expr {[lindex $fields 3] + 0.2}]]
    incr changed
  }
  puts $output [join $fields \t]
}
close $input
close $output
if {$changed == 0} {
  error "no resp_* pin in $::env(BAD_INPUT)"
}
