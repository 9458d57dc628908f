# Scan clock spine and balance, after the core clock spine
#
# The flow leaves scan_clk on a buffered signal net, since its constraints are functional.
# At release 1.1 that net brought the southern partitions' pins 0.45 ns after the northern
# ones, the partitions' registers took scan_clk up to 1.14 ns after the top's reference
# register at the slow corner, and fwd3_iq[0] missed its shift hold budget into u_ch3 by
# 0.28 ns. Here scan_clk gets a spine of its own, built as the core clock's and 5 um north
# of it, from a root beside the port that also drives the clock mux's scan input. The mux
# input is then delayed until the mean of the top's registers meets the mean of the
# partitions' registers. No functional clock passes through any of these buffers.
#
# The step frees scan_clk, selects it at the mux and makes it a clock for its own
# measurements, and sets the functional constraints back afterwards.

source $::env(PARTITION_VIEWS)/alc_channel_shift_slow_insertion.tcl
if {![info exists latency_mean(scan_clk,slow,late,rise)]} {
  error "scan clock: no mean scan_clk latency in the partition's shift views"
}
set ::scan_inside_rows [lsort -real -index 0 $latency_mean(scan_clk,slow,late,rise)]

# Linear in the pin's transition between the rows around it, extended beyond them
proc scan_inside_mean {slew} {
  set rows $::scan_inside_rows
  set index 0
  while {$index < [llength $rows] - 2 && $slew > [lindex $rows $index+1 0]} {
    incr index
  }
  lassign [lrange $rows $index $index+1] low high
  set weight [expr {($slew - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
  return [expr {[lindex $low 1] + $weight * ([lindex $high 1] - [lindex $low 1])}]
}

unset_case_analysis [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

set block [ord::get_db_block]
set ::copies {u_ch0 u_ch1 u_ch2 u_ch3}
set ::scan_top_sinks {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^u_ch[0-3]/} [get_full_name $pin]]} {
    lappend ::scan_top_sinks $pin
  }
}

# Arrival and transition at each partition's scan_clk pin, and the mean arrival of its
# registers from the views
proc scan_partitions {} {
  set rows {}
  foreach copy $::copies {
    set pin [get_pins $copy/scan_clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lappend rows [list $copy $arrival $slew [expr {$arrival + [scan_inside_mean $slew]}]]
  }
  return $rows
}

proc scan_top_mean {} {
  set total 0.0
  foreach pin $::scan_top_sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $::scan_top_sinks]}]
}

proc scan_report {round} {
  set rows [scan_partitions]
  puts [format "scan clock: round %d, pins %s ns, partition means %s ns, top mean %.3f ns" $round \
    [join [lmap row $rows {format %.3f [lindex $row 1]}] " "] \
    [join [lmap row $rows {format %.3f [lindex $row 3]}] " "] [scan_top_mean]]
  return $rows
}

# Spine: the port feeds a root beside it, which drives the mux and the spine. The flow's
# buffers on the port are then removed.
set scan_port [$block findBTerm scan_clk]
set scan_port_net [$scan_port getNet]
set scan_mux [$block findInst u_core_clock_mux/u_mux]
set scan_mux_iterm [$scan_mux findITerm A1]
set scan_pins [lmap copy $::copies {[$block findInst $copy] findITerm scan_clk}]
foreach iterm [list $scan_mux_iterm {*}$scan_pins {*}[$scan_port_net getITerms]] {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
lassign [clock_location $scan_port] scan_port_x scan_port_y
set scan_port_y [expr {min($scan_port_y, [[$block getCoreArea] yMax] / $micron - 5.0)}]
set scan_root_net [clock_buffer scan_spine_root_0 $::spine_master $scan_port_x $scan_port_y $scan_port_net]
$scan_mux_iterm connect $scan_root_net
puts "scan clock: [spine_prune] buffers of the flow's scan_clk net removed"

set scan_taps [lmap iterm $scan_pins {lindex [clock_location $iterm] 1}]
lassign $scan_taps y0 y1 y2 y3
set scan_root_y [expr {($y1 + $y2) / 2}]
set scan_trunk [spine_run scan_spine_root [list $scan_port_x $scan_port_y] [list $spine_x $scan_root_y] \
  $scan_root_net horizontal]
set scan_north [spine_run scan_spine_north [list $spine_x $scan_root_y] [list $spine_x [expr {($y0 + $y1) / 2}]] \
  $scan_trunk]
set scan_south [spine_run scan_spine_south [list $spine_x $scan_root_y] [list $spine_x [expr {($y2 + $y3) / 2}]] \
  $scan_trunk]
foreach iterm $scan_pins pin_y $scan_taps parent [list $scan_north $scan_north $scan_south $scan_south] \
    copy $::copies {
  set from [list $spine_x [expr {$parent eq $scan_north ? ($y0 + $y1) / 2 : ($y2 + $y3) / 2}]]
  $iterm connect [spine_run scan_spine_tap_$copy $from [list $spine_x $pin_y] $parent]
}

# The top's registers against the partitions' mean, at the slow corner. Whichever side is
# early gets one more buffer at a time: ahead of the mux's scan input for the top, ahead of
# the spine for the partitions.
set scan_spine_iterm [[$block findInst scan_spine_root_1] findITerm A]
lassign [clock_location $scan_mux] mux_x mux_y
lassign [clock_location [$scan_spine_iterm getInst]] spine_root_x spine_root_y
# A round that crosses over keeps its buffer only if that leaves the two means closer.
set delays 0
set previous_sign 0
set previous_short 0.0
set last_iterm ""
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set rows [scan_report $round]
  set partition_mean [expr {[::tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]] / [llength $rows]}]
  set short [expr {$partition_mean - [scan_top_mean]}]
  set sign [expr {$short > 0 ? 1 : -1}]
  if {abs($short) < 0.04} {
    break
  }
  if {$previous_sign != 0 && $sign != $previous_sign} {
    if {abs($previous_short) < abs($short)} {
      set output [$last_iterm getNet]
      set buffer [$output getFirstDriverInst]
      set net [[$buffer findITerm A] getNet]
      $last_iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $last_iterm connect $net
      incr delays -1
      set short $previous_short
      puts [format "scan clock: last buffer taken out again, %.3f ns" $short]
    }
    break
  }
  set previous_sign $sign
  set previous_short $short
  set last_iterm [expr {$sign > 0 ? $scan_mux_iterm : $scan_spine_iterm}]
  lassign [expr {$sign > 0 ? [list $mux_x $mux_y] : [list $spine_root_x $spine_root_y]}] x y
  clock_delay_input scan_delay_$delays $::delay_master $last_iterm $x [expr {$y - 4 * ($delays + 1)}]
  incr delays
}
puts [format "scan clock: %d delay buffers, %.3f ns between the partitions' mean and the top's" $delays $short]

# The functional constraints again
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
global_connect
