# Clock insertion delay and skew across brodnica_alc and its partitions in sta, one corner a session

set ::env(TIMING_MODE) func
set ::flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set limits {
  core_clk {5.1 0.7}
  lane_clk0 {2.0 0.5}
  lane_clk1 {2.0 0.5}
  lane_clk2 {2.0 0.5}
  lane_clk3 {2.0 0.5}
}
puts "Limits (the specification's): core_clk insertion at most 5.1 ns and skew at most 0.7 ns,"
puts "each lane clock insertion at most 2.0 ns and skew at most 0.5 ns"
puts "Sinks are every flop and SRAM clock pin, without the clock gates. A sink's figure is the late"
puts "arrival of the rising edge from the clock port, with the constraints' 5% derate, and the skew"
puts "is the latest less the earliest."

# Sinks of each clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

# Where a sink lies: a partition copy, or the top's own logic
proc region {name} {
  if {[regexp {^(u_ch[0-3])/} $name -> copy]} {
    return $copy
  }
  return top
}

set failures 0
set unmeasured 0
puts ""
puts [format "%-10s %-6s %-6s %6s %9s %9s %9s  %s" clock corner region sinks earliest latest skew latest_sink]
dict for {name limit} $limits {
  lassign $limit insertion_limit skew_limit
  set clock [get_clocks -quiet $name]
  if {![llength $clock] || ![get_property $clock is_propagated]} {
    puts "FAIL $name $corner: not a propagated clock, cannot measure"
    incr unmeasured
    continue
  }
  if {![dict exists $sinks $name]} {
    puts "FAIL $name $corner: no sinks found"
    incr unmeasured
    continue
  }

  set by_region {}
  foreach pin [dict get $sinks $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL $name $corner: no arrival at [get_full_name $pin]"
      incr unmeasured
      continue
    }
    dict lappend by_region [region [get_full_name $pin]] [list $arrival [get_full_name $pin]]
  }

  set all {}
  foreach region [lsort [dict keys $by_region]] {
    set sorted [lsort -real -index 0 [dict get $by_region $region]]
    lappend all {*}$sorted
    set earliest [lindex $sorted 0 0]
    set latest [lindex $sorted end 0]
    puts [format "%-10s %-6s %-6s %6d %9.3f %9.3f %9.3f  %s" $name $corner $region [llength $sorted] \
      $earliest $latest [expr {$latest - $earliest}] [lindex $sorted end 1]]
  }
  if {![llength $all]} {
    continue
  }
  set all [lsort -real -index 0 $all]
  set earliest [lindex $all 0 0]
  set latest [lindex $all end 0]
  set skew [expr {$latest - $earliest}]
  if {$earliest <= 0.0} {
    puts "FAIL $name $corner: a sink sees the clock at ${earliest} ns, so the tree is not propagated there"
    incr unmeasured
    continue
  }
  set met [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  if {!$met} {
    incr failures
  }
  puts [format "%-10s %-6s %-6s %6d %9.3f %9.3f %9.3f  %s" $name $corner all [llength $all] \
    $earliest $latest $skew [lindex $all end 1]]
  puts [format "%s %s %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), earliest sink %s" \
    [expr {$met ? "PASS" : "FAIL"}] $name $corner $latest $insertion_limit $skew $skew_limit [lindex $all 0 1]]
}

if {$unmeasured} {
  puts "clock_insertion $corner: clocks that could not be measured: $unmeasured"
  exit 2
}
puts "clock_insertion $corner: [expr {$failures ? "clocks over a limit: $failures" : "every clock within its limits"}]"
if {$failures && [info exists ::env(CHECK)] && $::env(CHECK) eq "1"} {
  exit 1
}
