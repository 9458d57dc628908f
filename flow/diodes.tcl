# Antenna diodes at the edges that check_antennas cannot see into, on the routed database
#
# check_antennas judges a net by what the database holds. Of a macro it sees only its LEF, and
# neither the partition's abstract nor the kit's SRAM views state the gate area behind an
# input pin or the metal inside the macro. A net that crosses a macro's edge can therefore
# break the technology LEF's cumulative ratio in the GDS, where the macro's metal and gates
# are drawn, while check_antennas passes it; and a router that moves the wire moves the fault
# to another net. So every gate on such a net gets an sg13g2_antennanp beside it, whatever
# its route, and the diode joins the net through the short wire to its neighbour:
#   - each input port of this level (the partition is a hardened block at the top, and the
#     top one in the chip): a diode beside the port's pin, and one beside each gate that the
#     port's net drives;
#   - each input pin of an SRAM;
#   - at the top, each gate driven by an output of a partition.
# The diodes are placed at their gate or pin, and only they move in legalization. Every net
# that gains one is routed again in full, then repair_antennas and check_antennas run as in
# the ECO stages. The stage runs after the last timing ECO, and the func session after it
# resizes cells but adds no buffer for setup (Makefile), so that no later buffer takes a
# gate's place on such a net. The diodes' distance from their gate or pin is printed.
#
# Reads ECO_INPUT, writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "diodes: sg13g2_antennanp not found"
}
set diode_width [$master getWidth]
set diode_height [$master getHeight]
set core [$block getCoreArea]

proc is_supply {type} {
  return [expr {$type eq "POWER" || $type eq "GROUND"}]
}
proc is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] in {INPUT INOUT} && ![is_supply [$mterm getSigType]]}]
}
proc is_sram {inst} {
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}
proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq "alc_channel"}]
}
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Targets: a key for each gate or pin, with its net, where the diode starts, and what for
set targets [dict create]
proc add_target {key net x y kind {gate NULL}} {
  if {![dict exists $::targets $key]} {
    dict set ::targets $key [list $net $x $y $kind $gate]
  }
}
# A gate of a standard cell: the diode starts just east of the cell
proc add_gate {iterm kind} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp" || ![is_input $iterm]} {
    return
  }
  set box [$inst getBBox]
  add_target [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet] [$box xMax] [$box yMin] $kind $inst
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [is_supply [$bterm getSigType]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr ports
  lassign [box_center [$bterm getBBox]] x y
  add_target port:[$bterm getName] $net $x $y port
  foreach iterm [$net getITerms] {
    add_gate $iterm port_gate
  }
}
set srams 0
set partitions 0
foreach inst [$block getInsts] {
  if {[is_sram $inst]} {
    incr srams
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_input $iterm]} {
        continue
      }
      lassign [box_center [$iterm getBBox]] x y
      add_target [$inst getName]/[[$iterm getMTerm] getName] $net $x $y sram
    }
  } elseif {[is_partition $inst]} {
    incr partitions
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      foreach load [$net getITerms] {
        add_gate $load partition_load
      }
    }
  }
}
if {!$ports} {
  error "diodes: no input port found"
}

# A diode for each target, started at its gate or pin inside the core; a start on a macro
# is left to legalization, which moves it to the nearest free site
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
set added {}
set starts [dict create]
set gates [dict create]
set nets [dict create]
set counts [dict create]
dict for {key target} $targets {
  lassign $target net x y kind gate
  set x [expr {max([$core xMin], min($x, [$core xMax] - $diode_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $diode_height))}]
  set diode [odb::dbInst_create $block $master antenna_edge_[llength $added]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set starts $diode [list $x $y $key]
  if {$gate ne "NULL"} {
    dict set gates $diode $gate
  }
  dict set nets [$net getName] $net
  dict incr counts $kind
  lappend added $diode
}
utl::info FLW 960 "Edge diodes: [llength $added] on [dict size $nets] nets ($counts), at $ports input\
  ports, $srams SRAMs and $partitions partitions"

# Legalization in which only the given cells move
proc legalize {movable} {
  set moving [dict create]
  foreach inst $movable {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Gap between two cells' outlines, x and y added, in um
proc gap {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  set dx [expr {max(0, max([$p xMin] - [$q xMax], [$q xMin] - [$p xMax]))}]
  set dy [expr {max(0, max([$p yMin] - [$q yMax], [$q yMin] - [$p yMax]))}]
  return [expr {($dx + $dy) / double($::micron)}]
}
set beside 4.0

# First only the diodes move. Where a diode then lands more than BESIDE um from its gate, or
# more than 10 um from a port pin's start, as it does among the hold buffers that crowd a
# partition's chain pins, a gap of the diode's width is opened beside the gate (east, then
# west, then in the two rows above and below) or at the pin's start: the logic cells between
# the spot and the nearest free sites of the row each move by at most the diode's width.
# Clock tree cells, macros (with their halos) and placement blockages do not move or take a
# cell; the nets of every cell that moved, a register's clock net too, are routed again.
legalize $added
# A cell of a clock tree: one that drives a clock net
proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
set row_cells [dict create]
set walls {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend walls [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  dict lappend row_cells [$box yMin] $inst
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The row whose lower edge is y and that spans x
proc row_at {y x} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}
# Cells and walls of the row at y that meet [x0, x1], sorted by their west edge
proc row_items {y x0 x1} {
  set items {}
  if {[dict exists $::row_cells $y]} {
    foreach inst [lsort -unique [dict get $::row_cells $y]] {
      set box [$inst getBBox]
      if {[$box yMin] == $y && [$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend items [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  foreach wall $::walls {
    lassign $wall wx0 wy0 wx1 wy1
    if {$wy0 < $y + $::diode_height && $wy1 > $y && $wx1 > $x0 && $wx0 < $x1} {
      lappend items [list $wx0 $wx1 WALL]
    }
  }
  return [lsort -integer -index 0 $items]
}
proc movable_cell {inst} {
  return [expr {$inst ne "WALL" && [$inst getPlacementStatus] eq "PLACED" && ![clocked $inst]}]
}
# Moves that free [p, p + w) of the row at y by pushing cells east, or {} if none can
set reach 250
proc push_east {row p w} {
  set box [$row getBBox]
  set y [$box yMin]
  set limit [expr {min([$box xMax], $p + $::reach * $w)}]
  set req [expr {$p + $w}]
  if {$req > $limit} {
    return {}
  }
  set moves {}
  foreach item [row_items $y [expr {$p - 1}] $limit] {
    lassign $item x0 x1 inst
    if {$x1 <= $p} {
      continue
    }
    if {$x0 < $p} {
      return {}
    }
    if {$x0 >= $req} {
      return [list ok $moves]
    }
    if {![movable_cell $inst]} {
      return {}
    }
    set shift [expr {$req - $x0}]
    lappend moves [list $inst $shift]
    set req [expr {$x1 + $shift}]
    if {$req > $limit} {
      return {}
    }
  }
  if {$req <= $limit} {
    return [list ok $moves]
  }
  return {}
}
# Moves that free [p - w, p) of the row at y by pushing cells west, or {} if none can
proc push_west {row p w} {
  set box [$row getBBox]
  set y [$box yMin]
  set limit [expr {max([$box xMin], $p - $::reach * $w)}]
  set req [expr {$p - $w}]
  if {$req < $limit} {
    return {}
  }
  set moves {}
  foreach item [lsort -integer -decreasing -index 1 [row_items $y $limit [expr {$p + 1}]]] {
    lassign $item x0 x1 inst
    if {$x0 >= $p} {
      continue
    }
    if {$x1 > $p} {
      return {}
    }
    if {$x1 <= $req} {
      return [list ok $moves]
    }
    if {![movable_cell $inst]} {
      return {}
    }
    set shift [expr {$x1 - $req}]
    lappend moves [list $inst [expr {-$shift}]]
    set req [expr {$x0 - $shift}]
    if {$req < $limit} {
      return {}
    }
  }
  if {$req >= $limit} {
    return [list ok $moves]
  }
  return {}
}
# Opens a gap for the diode in the row at y, east of xe or west of xw, and puts it there
proc open_gap {diode y xe xw} {
  set w $::diode_width
  foreach {side x} [list east $xe west $xw] {
    set row [row_at $y $x]
    if {$row eq "NULL"} {
      continue
    }
    set result [expr {$side eq "east" ? [push_east $row $x $w] : [push_west $row $x $w]}]
    if {![llength $result]} {
      continue
    }
    foreach move [lindex $result 1] {
      lassign $move inst shift
      lassign [$inst getLocation] ix iy
      $inst setLocation [expr {$ix + $shift}] $iy
      dict set ::shifted $inst 1
    }
    $diode setOrient [$row getOrient]
    $diode setLocation [expr {$side eq "east" ? $x : $x - $w}] $y
    dict lappend ::row_cells $y $diode
    return 1
  }
  return 0
}
# The west and east edges of the cell, or both at the site west of x, in the row at y
proc edges_at {y x} {
  set row [row_at $y $x]
  if {$row eq "NULL"} {
    return {}
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  foreach item [row_items $y $x [expr {$x + 1}]] {
    lassign $item x0 x1 inst
    if {$x0 < $x && $x < $x1} {
      return [list $x1 $x0]
    }
  }
  return [list $x $x]
}

# The nearest free stretch of WIDTH in the rows within ROWS of y, as {y x}, or {}
proc nearest_gap {y x width rows} {
  set best {}
  set best_distance 0
  for {set k [expr {-$rows}]} {$k <= $rows} {incr k} {
    set row_y [expr {$y + $k * $::diode_height}]
    foreach row [$::block getRows] {
      set box [$row getBBox]
      if {[$box yMin] != $row_y} {
        continue
      }
      set site [[$row getSite] getWidth]
      set edge [$box xMin]
      foreach item [concat [row_items $row_y [$box xMin] [$box xMax]] [list [list [$box xMax] [$box xMax] END]]] {
        lassign $item x0 x1 inst
        set start [expr {[$box xMin] + (($edge - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x0 - $start >= $width} {
          set at [expr {max($start, min($x, $x0 - $width))}]
          set at [expr {[$box xMin] + (($at - [$box xMin]) / $site) * $site}]
          if {$at < $start} {
            set at $start
          }
          set distance [expr {abs($at - $x) + abs($row_y - $y)}]
          if {![llength $best] || $distance < $best_distance} {
            set best [list $row_y $at [$row getOrient]]
            set best_distance $distance
          }
        }
        set edge [expr {max($edge, $x1)}]
      }
    }
  }
  return $best
}

set shifted [dict create]
set opened 0
set carried {}
set carry_limit 40.0
set unopened {}
set unopened_pins 0
dict for {diode start} $starts {
  if {[dict exists $gates $diode]} {
    set gate [dict get $gates $diode]
    if {[gap $diode $gate] <= $beside} {
      continue
    }
    set box [$gate getBBox]
    set done 0
    foreach rows {0 1 -1 2 -2} {
      if {[open_gap $diode [expr {[$box yMin] + $rows * $diode_height}] [$box xMax] [$box xMin]]} {
        set done 1
        break
      }
    }
  } else {
    lassign $start x0 y0 key
    if {![string match port:* $key]} {
      continue
    }
    lassign [$diode getLocation] x y
    if {(abs($x - $x0) + abs($y - $y0)) / double($micron) <= 10.0} {
      continue
    }
    set done 0
    set row_y [expr {[$core yMin] + (($y0 - [$core yMin]) / $diode_height) * $diode_height}]
    foreach rows {0 1 -1 2 -2} {
      set edges [edges_at [expr {$row_y + $rows * $diode_height}] $x0]
      if {[llength $edges] && [open_gap $diode [expr {$row_y + $rows * $diode_height}] {*}$edges]} {
        set done 1
        break
      }
    }
  }
  if {!$done && [dict exists $gates $diode] && [movable_cell $gate]} {
    # No room beside the gate: the gate moves with its diode to the nearest stretch where
    # both fit, if that is within CARRY_LIMIT um, so that they still join through their own
    # short wire; a farther move would cost its path too much wire
    set spot [nearest_gap [$box yMin] [$box xMin] [expr {[$box getDX] + $diode_width}] 8]
    if {[llength $spot]} {
      lassign $spot y x orient
      set moved [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($micron)}]
    }
    if {[llength $spot] && $moved <= $carry_limit} {
      $gate setOrient $orient
      $gate setLocation $x $y
      $diode setOrient $orient
      $diode setLocation [expr {$x + [$box getDX]}] $y
      dict lappend row_cells $y $gate
      dict lappend row_cells $y $diode
      dict set shifted $gate 1
      lappend carried [format "%s %.1f um" [$gate getName] $moved]
      set done 1
    }
  }
  if {$done} {
    incr opened
  } elseif {[dict exists $gates $diode]} {
    lappend unopened [lindex $start 2]
  } else {
    incr unopened_pins
  }
}
foreach inst [dict keys $shifted] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![is_supply [$net getSigType]]} {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 962 "Edge diodes: $opened placed again in a gap opened beside their gate or pin, [dict size $shifted]\
  cells moved by at most [format %.2f [expr {$diode_width / double($micron)}]] um; no gap for\
  $unopened_pins ports' diodes and [llength $unopened] gates' diodes: [lrange $unopened 0 9]"
utl::info FLW 964 "Edge diodes: [llength $carried] gates moved with their diode: $carried"
if {[llength $unopened]} {
  utl::warn FLW 965 "Edge diodes: no place beside [llength $unopened] gates, whose diodes stay where\
    legalization put them: $unopened"
}
# The diodes only, checked and legalized where a gap was not legal
legalize $added
check_placement -verbose

# How far each diode is from its gate, or legalization moved it from its start
set still 0
set worst_gap 0.0
set worst_gate ""
dict for {diode gate} $gates {
  set g [gap $diode $gate]
  if {$g > $worst_gap} {
    set worst_gap $g
    set worst_gate [dict get $starts $diode]
  }
  if {$g > $beside} {
    incr still
  }
}
utl::info FLW 961 [format "Edge diodes: %d of %d gates' diodes more than %.1f um from their gate, the\
  farthest %.2f um (%s)" $still [dict size $gates] $beside $worst_gap [lindex $worst_gate 2]]
set far_pins 0
set worst 0.0
set worst_key ""
dict for {diode start} $starts {
  if {[dict exists $gates $diode]} {
    continue
  }
  lassign $start x0 y0 key
  lassign [$diode getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($micron)}]
  if {$moved > $worst} {
    set worst $moved
    set worst_key $key
  }
  if {$moved > 25.0} {
    incr far_pins
  }
}
utl::info FLW 963 [format "Edge diodes: %d of the ports' and SRAM pins' diodes more than 25 um from their\
  start, the farthest %.1f um (%s)" $far_pins $worst $worst_key]

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_diodes_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_9_diodes_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed]} {
  error "diodes: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
