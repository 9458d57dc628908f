# Functional ECO on the release's routed top. The cones of the changed registers
# (eco/cone.py) replace their old cones: new cells are placed with every other cell locked,
# the dead gates are swept, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_0_release.odb 5_0_release.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONE)

# Each net's pins, to find the nets that changed
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      lappend items "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the release's database has no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# A cone net of cone.py: a new net, a register's output, a net of the top, or a constant
set tie_count 0
proc cone_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_eco_$pin"]
        $iterm connect $net
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the release's database has no net $name"
      }
    }
    const {
      set master [expr {$name eq "0" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
      set tie_pin [expr {$name eq "0" ? "L_LO" : "L_HI"}]
      set tie_name "u_adapt/eco_tie_[incr ::tie_count]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $tie_name]
      set net [odb::dbNet_create $block "u_adapt/eco_tie_net_$::tie_count"]
      [$tie findITerm $tie_pin] connect $net
      lappend ::new_insts $tie
      set ::is_new($tie_name) 1
    }
    default {
      error "eco: unknown cone reference $reference"
    }
  }
  return $net
}

set before_pins [net_pins]
array set was_there {}
foreach inst [$block getInsts] {
  set was_there([$inst getName]) 1
}

# The global router follows every change from here on, so that it routes the new and
# changed nets in the end; filler cells make room for the new cells first
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental

# New cones
set new_insts {}
array set is_new {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
  set is_new($name) 1
}
set anchor [find_inst [lindex $eco_targets 0 0]]
foreach cell $eco_cells inst [lrange $new_insts 0 end] {
  foreach pin [lindex $cell 2] {
    [find_iterm $inst [lindex $pin 0]] connect [cone_net [lindex $pin 1]]
  }
}

# Changed registers take their new cones; the old ones are kept for the sweep
set old_nets {}
foreach target $eco_targets {
  lassign $target name pin reference
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  $iterm connect [cone_net $reference]
}

# Dead gates: combinational cells whose outputs no longer reach a pin or a port. Registers,
# clock gates, ties and physical cells stay.
set kept_masters {^sg13g2_(s?df|dl[hl]|s?lgcp|antenna|fill|decap|tie)}
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[regexp $kept_masters [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial] && $input ni $old_nets} {
      lappend old_nets $input
    }
  }
  # Diodes on the dead net go with it
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 920 "ECO: [llength $new_insts] cells added for [llength $eco_targets] register pins, [llength $removed] dead cells removed"

# Start places: each new cell at the mean of the cells it connects, repeated so that cells
# deep in a cone settle between their placed neighbours
foreach inst $new_insts {
  $inst setLocation {*}[$anchor getLocation]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

# Legalised with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# The cones come from synthesis at minimum size and without fanout buffers. They are
# repaired as the flow repairs a placed netlist, on placement estimates, while every cell
# that was there before and every net that reaches no new cell is held.
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {[info exists is_new([[$iterm getInst] getName])]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin 0.3 -verbose
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed lose their wires and are routed again
set touched {}
dict for {name items} [net_pins] {
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $items} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
global_route -end_incremental
utl::info FLW 921 "ECO: [llength $touched] nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_function_unrouted.odb
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The change in figures, for the record
set added {}
foreach inst [$block getInsts] {
  if {![info exists was_there([$inst getName])] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
set summary [open $::env(REPORTS_DIR)/5_eco_function.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_in_cones [llength $new_insts]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_rerouted [llength $touched]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $summary "added [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
foreach name $removed {
  puts $summary "removed $name"
}
close $summary

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file copy -force $::env(RESULTS_DIR)/5_0_release.sdc $::env(RESULTS_DIR)/5_3_fillcell.sdc
