# Clock insertion delay and skew across brodnica_alc and its partitions in sta, one mode and corner a session

set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "FAIL input: CLOCK_MODE $mode is neither func nor shift"
  exit 2
}
set ::env(TIMING_MODE) $mode
set ::flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The specification sets no limit on scan_clk, so its figures carry none
if {$mode eq "func"} {
  set limits {
    core_clk {5.1 0.7}
    lane_clk0 {2.0 0.5}
    lane_clk1 {2.0 0.5}
    lane_clk2 {2.0 0.5}
    lane_clk3 {2.0 0.5}
  }
  puts "Limits (the specification's): core_clk insertion at most 5.1 ns and skew at most 0.7 ns,"
  puts "each lane clock insertion at most 2.0 ns and skew at most 0.5 ns"
} else {
  set limits {
    scan_clk {}
  }
  puts "Limits: none for scan_clk in the specification, so its figures are reported without a verdict"
}
puts "Sinks are every flop and SRAM clock pin, without the clock gates. A sink's figure is the"
puts "late arrival of the rising edge from the clock port, with the constraints' 5% derate, and the"
puts "skew is the latest less the earliest. Each arrival line gives the earliest and latest sink for"
puts "one side (early or late, each with its derate) and one edge (rise or fall), counted from that"
puts "edge at the clock port, which the constraints' sg13g2_buf_2 drives."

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

  # Every sink at both sides and both edges
  set port [get_property $clock sources]
  set by_region {}
  set arrivals {}
  set complete 1
  foreach pin [dict get $sinks $name] {
    set pin_name [get_full_name $pin]
    foreach side {early late} property {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${property}_$edge]
        set start [get_property $port arrival_${property}_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $start]} {
          puts "FAIL $name $corner: no $side $edge arrival at $pin_name or at its port"
          set complete 0
          continue
        }
        dict lappend arrivals "$side $edge" [expr {$arrival - $start}]
      }
    }
    if {$complete} {
      dict lappend by_region [region $pin_name] [list [get_property $pin arrival_max_rise] $pin_name]
    }
  }
  if {!$complete} {
    incr unmeasured
    continue
  }

  # Offset of each partition copy's registers from the top's own, mean against mean, which
  # the top's port budgets count from
  set means {}
  foreach region [lsort [dict keys $by_region]] {
    set values [lmap row [dict get $by_region $region] {lindex $row 0}]
    dict set means $region [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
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
  set all [lsort -real -index 0 $all]
  set earliest [lindex $all 0 0]
  set latest [lindex $all end 0]
  set skew [expr {$latest - $earliest}]
  if {$earliest <= 0.0} {
    puts "FAIL $name $corner: a sink sees the clock at ${earliest} ns, so the tree is not propagated there"
    incr unmeasured
    continue
  }
  puts [format "%-10s %-6s %-6s %6d %9.3f %9.3f %9.3f  %s" $name $corner all [llength $all] \
    $earliest $latest $skew [lindex $all end 1]]
  if {[dict exists $means top]} {
    dict for {region mean} $means {
      if {$region ne "top"} {
        puts [format "offset %s %s %s %s: registers' mean %.3f ns, the top's %.3f ns, offset %+.3f ns" $name $mode \
          $corner $region $mean [dict get $means top] [expr {$mean - [dict get $means top]}]]
      }
    }
  }

  # The lines that the hand-off check reads
  foreach key {{early rise} {early fall} {late rise} {late fall}} {
    set values [dict get $arrivals $key]
    puts [format "arrival %s %s %s %s earliest %.4f latest %.4f sinks %d" $name $mode $corner $key \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }

  if {![llength $limit]} {
    puts [format "%s %s: insertion %.3f ns, skew %.3f ns, earliest sink %s" \
      $name $corner $latest $skew [lindex $all 0 1]]
    continue
  }
  lassign $limit insertion_limit skew_limit
  set met [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  if {!$met} {
    incr failures
  }
  puts [format "%s %s %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), earliest sink %s" \
    [expr {$met ? "PASS" : "FAIL"}] $name $corner $latest $insertion_limit $skew $skew_limit [lindex $all 0 1]]
}

set session [expr {$mode eq "func" ? $corner : "$mode $corner"}]
if {$unmeasured} {
  puts "clock_insertion $session: clocks that could not be measured: $unmeasured"
  exit 2
}
if {$mode eq "shift"} {
  puts "clock_insertion $session: every clock measured"
} else {
  puts "clock_insertion $session: [expr {$failures ? "clocks over a limit: $failures" : "every clock within its limits"}]"
}
if {$failures && [info exists ::env(CHECK)] && $::env(CHECK) eq "1"} {
  exit 1
}
