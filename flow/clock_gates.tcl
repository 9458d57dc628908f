# Clock gates against the free-running registers of their clock
#
# The tree builder builds each gated clock net as a tree of its own and does not balance it
# against the free branch, so a gate's registers can sit well ahead of the free ones. A
# gate's clock input is delayed, one buffer at a time, until the median arrival of its
# registers lies within 0.06 ns of the free registers' median. The median follows the bulk
# of a group where the middle of the earliest and latest arrival followed a few early
# registers. Both levels source these procedures after the tree is built; hook scripts are
# sourced inside a procedure, so the settings below are global.
set ::clock_gate_delay_master sg13g2_buf_4
set ::clock_gate_window 0.06
set ::clock_gate_most_delays 30

proc clock_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# One buffer of the given master at x, y (um) on input_net; returns its output net
proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {[clock_um $x] - $width}] [clock_um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

# One more buffer ahead of an input pin
proc clock_delay_input {name master_name iterm x y} {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [clock_buffer $name $master_name $x $y $net]
}

# Centre of an instance or pin, um
proc clock_location {object} {
  set box [$object getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# Pins reached from a net through buffers and inverters, as the timer names them
proc clock_fanout_pins {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        # The database escapes brackets in names, the timer does not
        lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc clock_median {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc clock_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  return [list $earliest $latest [expr {($earliest + $latest) / 2}]]
}

# Delays each gate of the list (database instances) until its registers' median arrival
# meets the median of the sinks that no gate of the list drives. sinks are the clock's
# register clock pins (timer pins). New buffers are named prefix_N and stacked 4 um above
# the gate; the next detailed placement legalises them. Returns the number of buffers.
proc clock_gates_balance {gates sinks prefix} {
  set gated {}
  foreach gate $gates {
    foreach name [clock_fanout_pins [[$gate findITerm GCLK] getNet]] {
      dict set gated $name [$gate getName]
    }
  }
  set free {}
  foreach pin $sinks {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  if {![llength $free]} {
    error "clock gates: no free sinks among [llength $sinks]"
  }
  set added 0
  foreach gate $gates {
    set behind {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      if {[dict exists $gated $name] && [dict get $gated $name] eq [$gate getName]} {
        lappend behind $pin
      }
    }
    if {![llength $behind]} {
      puts "clock gates: WARNING no registers found behind [$gate getName]"
      continue
    }
    lassign [clock_location $gate] gate_x gate_y
    set clock_input [$gate findITerm CLK]
    for {set count 0} {$count <= $::clock_gate_most_delays} {incr count} {
      estimate_parasitics -placement
      lassign [clock_spread $behind] gate_earliest gate_latest
      lassign [clock_spread $free] free_earliest free_latest
      set gate_median [clock_median $behind]
      set free_median [clock_median $free]
      puts [format "clock gates: %s, %d sinks %.3f to %.3f ns (median %.3f), %d free sinks %.3f to %.3f ns (median %.3f)" \
        [$gate getName] [llength $behind] $gate_earliest $gate_latest $gate_median [llength $free] \
        $free_earliest $free_latest $free_median]
      if {$free_median - $gate_median < $::clock_gate_window} {
        break
      }
      if {$count == $::clock_gate_most_delays} {
        error "clock gates: [$gate getName] still [format %.3f [expr {$free_median - $gate_median}]] ns early after $count buffers"
      }
      clock_delay_input ${prefix}_$added $::clock_gate_delay_master $clock_input $gate_x \
        [expr {$gate_y + 4 * ($count + 1)}]
      incr added
    }
  }
  puts "clock gates: $added delay buffers ahead of [llength $gates] gates"
  return $added
}
