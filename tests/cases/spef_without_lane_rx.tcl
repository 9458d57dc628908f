# A partition SPEF that lacks the lane receiver's nets, for flat timing to reject.
# Copies BAD_INPUT to BAD_OUTPUT without every D_NET whose name lies under u_lane_rx.
set input [open $::env(BAD_INPUT)]
set output [open $::env(BAD_OUTPUT) w]
set names {}
set dropped 0
set skipping 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  }
  if {[regexp {^\*D_NET (\S+)} $line -> net]} {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    set skipping [string match {u_lane_rx[/\\]*} $net]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$skipping && [string match {\*END*} $line]} {
    set skipping 0
  }
}
close $input
close $output
puts "left out $dropped nets under u_lane_rx"
if {!$dropped} {
  exit 1
}
