# Core clock spine down the west channel, after the flow's tree
#
# Every partition's core_clk pin hangs on a spine of equal branches: the port feeds a
# root at mid-height, the root splits up and down to points midway between two
# partitions' pins, and each of those splits again to a tap in the west channel beside
# one partition's pin, halfway up its west edge. Every pin so sees the same stage count
# and wire length. The top's own registers and
# the snapshot banks stay on the flow's tree behind the clock mux, and that tree is then
# delayed at its root until its sinks sit at the middle of the partitions' sinks, spine
# plus the latency that the partition's views give.

# Hook scripts are sourced inside a procedure, so the settings that the procedures
# below read are global
set ::spine_master sg13g2_buf_16
set ::delay_master sg13g2_buf_4
# Longest spine wire between two buffers, um
set ::spine_step 450.0

source $::env(FLOW_DIR)/clock_gates.tcl

# Buffers from one point to another, one leg after the other, evenly spaced at most
# spine_step apart, the last one at the far point; returns the last output net
proc spine_run {name from to input_net {first vertical}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::spine_step - 1e-6)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set vertical [expr {abs($y1 - $y0)}]
    set horizontal [expr {abs($x1 - $x0)}]
    set y_sign [expr {$y1 > $y0 ? 1 : -1}]
    set x_sign [expr {$x1 > $x0 ? 1 : -1}]
    if {$first eq "vertical" && $along <= $vertical} {
      set x $x0
      set y [expr {$y0 + $y_sign * $along}]
    } elseif {$first eq "vertical"} {
      set x [expr {$x0 + $x_sign * ($along - $vertical)}]
      set y $y1
    } elseif {$along <= $horizontal} {
      set x [expr {$x0 + $x_sign * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + $y_sign * ($along - $horizontal)}]
    }
    set net [clock_buffer ${name}_$index $::spine_master $x $y $net]
  }
  puts [format "spine: %s, %.0f um in %d stages" $name $length $count]
  return $net
}

# Remove buffers and inverters that drive nothing, from the leaves up, once the
# partitions and the clock mux have left the flow's tree on the port
proc spine_prune {} {
  set removed 0
  while 1 {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend idle $inst
      } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set net [$output getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

set block [ord::get_db_block]
set port [$block findBTerm core_clk]
set port_net [$port getNet]

# Partitions, north to south, and their clock pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "alc_channel"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "spine: [llength $partitions] partitions found, 4 expected"
}
set partitions [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}
}}} $partitions]

set micron [expr {double([$block getDbUnitsPerMicron])}]
set west_edge [expr {[[$block getCoreArea] xMin] / $micron}]
set partition_west [expr {[[[lindex $partitions 0] getBBox] xMin] / $micron}]
set spine_x [expr {($west_edge + $partition_west) / 2}]
set taps {}
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  lappend taps [list $inst $pin [lindex [clock_location $pin] 1]]
}

# The port feeds one buffer beside it, which drives the spine and the clock mux. The
# flow's tree on the port, built for the partitions' pins, is then removed.
set mux [$block findInst u_core_clock_mux/u_mux]
if {$mux eq "NULL"} {
  error "spine: no clock mux u_core_clock_mux/u_mux"
}
set mux_iterm [$mux findITerm A0]
$mux_iterm disconnect
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
lassign [clock_location $port] port_x port_y
set port_y [expr {min($port_y, [[$block getCoreArea] yMax] / $micron - 5.0)}]
set root_net [clock_buffer spine_root_0 $::spine_master $port_x $port_y $port_net]
$mux_iterm connect $root_net
puts "spine: [spine_prune] buffers of the flow's tree on the port removed"

# Root at mid-height, splits midway between pairs, taps beside each partition
lassign [lmap tap $taps {lindex $tap 2}] y0 y1 y2 y3
set root_y [expr {($y1 + $y2) / 2}]
# The run to the root goes west along the strip first, then down the channel
set port_net_root [spine_run spine_root [list $port_x $port_y] [list $spine_x $root_y] $root_net \
  horizontal]
set north_net [spine_run spine_north [list $spine_x $root_y] [list $spine_x [expr {($y0 + $y1) / 2}]] \
  $port_net_root]
set south_net [spine_run spine_south [list $spine_x $root_y] [list $spine_x [expr {($y2 + $y3) / 2}]] \
  $port_net_root]
foreach tap $taps parent [list $north_net $north_net $south_net $south_net] {
  lassign $tap inst pin pin_y
  set from [list $spine_x [expr {$parent eq $north_net ? ($y0 + $y1) / 2 : ($y2 + $y3) / 2}]]
  set net [spine_run spine_tap_[$inst getName] $from [list $spine_x $pin_y] $parent]
  $pin connect $net
}

# Clock pins of the core clock's sinks at the top
proc spine_top_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_ch[0-3]/} [get_full_name $pin]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "core_clk"} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The clock gate's registers and snapshot banks sat 0.4 to 0.55 ns ahead of the rest of
# the top's tree, so the gate's clock input is delayed until the two groups' medians meet
# (clock_gates.tcl).
set top_sinks [spine_top_sinks]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && ![string match u_ch* [$inst getName]]} {
    lappend gates $inst
  }
}
clock_gates_balance $gates $top_sinks spine_gate_delay

# The top's own tree and the partitions' sinks meet at their middles at the slow corner.
# Whichever side is early gets one more buffer at a time: ahead of the clock mux for the
# top's own tree, ahead of the spine for the partitions.
source $::env(PARTITION_VIEWS)/alc_channel_slow_latency.tcl
lassign $latency(core_clk,slow) inside_earliest inside_latest inside_middle
lassign [clock_location $mux] mux_x mux_y
set spine_iterm [[$block findInst spine_root_1] findITerm A]
lassign [clock_location [$spine_iterm getInst]] spine_root_x spine_root_y
set delays 0
set previous_sign 0
for {set round 0} {$round < 60} {incr round} {
  estimate_parasitics -placement
  set pins [lmap name {u_ch0 u_ch1 u_ch2 u_ch3} {get_property [get_pins $name/core_clk] arrival_max_rise}]
  set partition_middle [expr {[tcl::mathfunc::max {*}$pins] + $inside_middle}]
  lassign [clock_spread $top_sinks] top_earliest top_latest top_middle
  set short [expr {$partition_middle - $top_middle}]
  puts [format "spine: round %d, pins %s ns, partition sinks %.3f to %.3f, top sinks %.3f to %.3f" \
    $round [join [lmap value $pins {format %.3f $value}] " "] \
    [expr {[tcl::mathfunc::min {*}$pins] + $inside_earliest}] \
    [expr {[tcl::mathfunc::max {*}$pins] + $inside_latest}] $top_earliest $top_latest]
  set sign [expr {$short > 0 ? 1 : -1}]
  if {abs($short) < 0.04 || ($previous_sign != 0 && $sign != $previous_sign)} {
    break
  }
  set previous_sign $sign
  if {$sign > 0} {
    clock_delay_input spine_delay_$delays $::delay_master $mux_iterm $mux_x [expr {$mux_y + 4 * ($delays + 1)}]
  } else {
    clock_delay_input spine_delay_$delays $::delay_master $spine_iterm $spine_root_x [expr {$spine_root_y - 4 * ($delays + 1)}]
  }
  incr delays
}
puts [format "spine: %d delay buffers, %.3f ns left between the two middles" $delays $short]
global_connect
