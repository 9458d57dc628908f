# A Gray-bus table in which bit 2 of the partition's write pointer has its early arrival
# 1.2 ns before the pointer's latest late arrival, its late arrival and delay unchanged, for
# the report to mark as a failure. Reads BAD_INPUT, writes BAD_OUTPUT.
set input [open $::env(BAD_INPUT)]
set lines [split [string trimright [read $input] \n] \n]
close $input

set latest ""
set target ""
foreach line $lines {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {bit alone write}} {
    continue
  }
  if {[lindex $fields 3] == 2} {
    set target $fields
  }
  if {$latest eq "" || [lindex $fields 5] > $latest} {
    set latest [lindex $fields 5]
  }
}
if {$target eq ""} {
  puts "no write pointer bits of the partition alone in $::env(BAD_INPUT)"
  exit 1
}

set arrival [format %.4f [expr {$latest - 1.2}]]
set early [lreplace $target 6 6 $arrival]
set output [open $::env(BAD_OUTPUT) w]
foreach line $lines {
  puts $output [expr {[split $line \t] eq $target ? [join $early \t] : $line}]
}
close $output
puts "alone write bit 2 early arrival moved from [lindex $target 6] ns to $arrival ns"
