# Delay and bit-to-bit spread of the elastic buffers' Gray pointers in sta, one corner a session

set ::env(TIMING_MODE) func
set ::design_level $::env(GRAY_LEVEL)
set ::flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set delay_limit 6.0
set spread_limit 1.0
puts "Limits (the specification's): each Gray bit at most $delay_limit ns from its launch register's clock"
puts "pin to its first synchronizer stage, and a spread of at most $spread_limit ns between the bits of one pointer"
puts "A bit's delay runs from the launch register's clock pin to the stage's D pin on its max path with"
puts "the late derate, without clock latency. Its late arrival at the D pin is the later of rise and fall"
puts "on the max path with the late derate, and its early arrival the earlier of rise and fall on the min"
puts "path with the early derate, both with the launch register's clock latency. A pointer's spread is"
puts "its latest late arrival less its earliest early arrival, the window in which its bits can change,"
puts "after the max- and min-delay bounds of Sequential Circuits (S. P. Mohanty, Digital CMOS VLSI"
puts "Design), sections \"Max-Delay: Flip-Flops\", \"Min-Delay: Flip-Flops\" and \"Skew: Flip-Flops\"."

# The buffers: the partition alone, or each copy in the flat top
set buffers [expr {$flat ? {u_ch0/ u_ch1/ u_ch2/ u_ch3/} : {{}}}]
set pointers {
  write u_wr_pointer_sync
  read u_rd_pointer_sync
}

# Min paths to the first stages
# The constraints take the hold check off these D pins, the partition's by pin and the flat
# session's by cell, and find_timing_paths finds no min path under a false path. This
# session lifts those exceptions, because it reads arrivals only and never a hold slack.
set first_stages [get_pins -quiet [lmap prefix $buffers {
  string cat $prefix u_lane_rx/u_buffer/u_*_pointer_sync/stage1_q*/D
}]]
if {[llength $first_stages]} {
  unset_path_exceptions -hold -to $first_stages
  unset_path_exceptions -hold -to [get_cells -of_objects $first_stages]
}

# Arrival of one path to a bit's D pin, and its launch register's clock pin
# The launch register is taken from the path rather than by name, because synthesis
# merges the top Gray bit with the binary count's register.
proc bit_path {pin path_delay transition} {
  set ends [find_timing_paths -${transition}_to $pin -path_delay $path_delay -unconstrained]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  foreach point [[$end path] pins] {
    if {[get_property $point is_register_clock]} {
      return [list $arrival $point]
    }
  }
  return [list $arrival ""]
}

set failures 0
set unmeasured 0
set table_rows {}
puts ""
puts "Registers under u_lane_rx/u_buffer of each copy"
puts [format "%-7s %-6s %3s %9s %9s %9s  %-30s %s" copy pointer bit delay late early launch "first stage"]
foreach prefix $buffers {
  set copy [expr {$prefix eq "" ? "alone" : [string trimright $prefix /]}]
  dict for {pointer sync} $pointers {
    set stages [get_pins -quiet ${prefix}u_lane_rx/u_buffer/$sync/stage1_q*/D]
    if {[llength $stages] != 5} {
      puts "FAIL $copy $pointer: [llength $stages] first-stage D pins found, not 5"
      lappend table_rows [list unmeasured $copy $pointer "[llength $stages] first-stage D pins"]
      incr unmeasured
      continue
    }

    # Each bit's max and min paths at both transitions
    set late_arrivals {}
    set early_arrivals {}
    set worst_delay 0.0
    foreach entry [lsort -dictionary -index 0 [lmap pin $stages {list [get_full_name $pin] $pin}]] {
      lassign $entry stage stage_pin
      regexp {stage1_q\[(\d+)\]} $stage -> bit
      set problem ""
      set late ""
      set early ""
      set delay ""
      foreach {path_delay transition} {max rise max fall min rise min fall} {
        lassign [bit_path $stage_pin $path_delay $transition] arrival launch
        if {$arrival eq ""} {
          set problem "no $path_delay path to $stage ($transition)"
          break
        }
        if {$launch eq ""} {
          set problem "the $path_delay path to $stage ($transition) starts at no register"
          break
        }
        if {$path_delay eq "min"} {
          set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
          continue
        }
        set bit_delay [expr {$arrival - [get_property $launch arrival_max_rise]}]
        set delay [expr {$delay eq "" ? $bit_delay : max($delay, $bit_delay)}]
        if {$late eq "" || $arrival > $late} {
          set late $arrival
          set late_launch $launch
        }
      }
      if {$problem ne ""} {
        puts "FAIL $copy $pointer bit $bit: $problem"
        lappend table_rows [list unmeasured $copy $pointer "bit $bit: $problem"]
        incr unmeasured
        continue
      }
      set worst_delay [expr {max($worst_delay, $delay)}]
      lappend late_arrivals $late
      lappend early_arrivals $early
      set within [list "${prefix}u_lane_rx/u_buffer/" ""]
      set launch_name [string map $within [file dirname [get_full_name $late_launch]]]
      set stage_name [string map $within [file dirname $stage]]
      puts [format "%-7s %-6s %3d %9.3f %9.3f %9.3f  %-30s %s" \
        $copy $pointer $bit $delay $late $early $launch_name $stage_name]
      lappend table_rows [list bit $copy $pointer $bit [format %.4f $delay] [format %.4f $late] \
        [format %.4f $early] $launch_name $stage_name]
    }
    if {[llength $late_arrivals] != 5} {
      continue
    }

    set spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]
    set met [expr {$worst_delay <= $delay_limit && $spread <= $spread_limit}]
    if {!$met} {
      incr failures
    }
    puts [format "%s %s %s %s: worst bit %.3f ns (limit %.1f), spread %.3f ns (limit %.1f)" \
      [expr {$met ? "PASS" : "FAIL"}] $copy $pointer $corner $worst_delay $delay_limit $spread $spread_limit]
  }
}

# Table for the Gray-bus report
# The report recomputes every figure from the bit rows, and the closing row tells it that
# the session got this far.
if {[info exists ::env(GRAY_TABLE)]} {
  set table [open $::env(GRAY_TABLE) w]
  puts $table [join [list meta level $::design_level] \t]
  puts $table [join [list meta corner $corner] \t]
  puts $table [join [list meta mode func] \t]
  puts $table [join [list meta parasitics $::env(PARASITICS)] \t]
  foreach name $inputs {
    puts $table [join [list meta input $name $::env($name)] \t]
  }
  puts $table [join [list meta limit delay $delay_limit] \t]
  puts $table [join [list meta limit spread $spread_limit] \t]
  foreach row $table_rows {
    puts $table [join $row \t]
  }
  puts $table end
  close $table
}

if {$unmeasured} {
  puts "gray_bus $::design_level $corner: pointers or bits that could not be measured: $unmeasured"
  exit 2
}
puts "gray_bus $::design_level $corner: [expr {$failures ? "pointers over a limit: $failures" : "every pointer within its limits"}]"
exit [expr {$failures ? 1 : 0}]
