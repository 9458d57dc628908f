# Views 0.2 ns optimistic at every pin of one port group, for compare_views to reject.
# Copies the views' table BAD_INPUT to BAD_OUTPUT with the BAD_CHECK slacks of the pins that
# match BAD_PORTS under each copy raised.
set ports $::env(BAD_PORTS)
set check $::env(BAD_CHECK)
set column [dict get {setup 3 hold 4} $check]
set input [open $::env(BAD_INPUT)]
set output [open $::env(BAD_OUTPUT) w]
set changed 0
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  set pin [lindex $fields 1]
  if {$kind eq "pin"} {
    set index $column
  } elseif {$kind eq "path" && [lindex $fields 2] eq $check} {
    set index 3
  } else {
    set index ""
  }
  if {$index ne "" && [string match "u_ch\[0-3\]/$ports" $pin] && [string is double -strict [lindex $fields $index]]} {
    lset fields $index [format %.4f [expr {[lindex $fields $index] + 0.2}]]
    incr changed
  }
  puts $output [join $fields \t]
}
close $input
close $output
if {$changed == 0} {
  error "no $ports pin with a $check slack in $::env(BAD_INPUT)"
}
