# Buffers at the top's scan ports. Here most scan nets run from a block port straight to a
# partition pin up to 3.5 mm away, under case analysis in the functional constraints, so
# design repair does not buffer them. Each port gets a buffer beside it and, when its load
# lies farther than reach (um), a second one beside the load. The port keeps its own net:
# on an output the driver moves to the new net, since a port that moves to a new net
# leaves its name on the old one, and the netlist then joins the two.
proc top_scan_ports {reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set db [ord::get_db]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]} [$bterm getName] -> direction index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set box [$bterm getBBox]
    set port_x [expr {min(max([$box xCenter], [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
    set port_y [expr {min(max([$box yCenter], [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]

    # The far end: the loads of an input, the driver of an output
    set far_x $port_x
    set far_y $port_y
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found && abs($x - $port_x) + abs($y - $port_y) > abs($far_x - $port_x) + abs($far_y - $port_y)} {
        set far_x $x
        set far_y $y
      }
    }
    set far_x [expr {min(max($far_x, [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
    set far_y [expr {min(max($far_y, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
    set long [expr {abs($far_x - $port_x) + abs($far_y - $port_y) > $reach * $micron}]

    # Buffers from the port's end
    set places [list [list $port_x $port_y]]
    if {$long} {
      lappend places [list $far_x $far_y]
    }
    if {$direction eq "out"} {
      set places [lreverse $places]
    }

    # Move the far end's pins onto a new net and chain the buffers from it to the port's net
    set inner [odb::dbNet_create $block "scan_${direction}_inner_$index"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$direction eq "in"} {
      set from $net
      set last $inner
    } else {
      set from $inner
      set last $net
    }
    set stage 0
    foreach place $places {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "scan_${direction}_buffer_${index}_$stage"]
      if {$stage == [llength $places] - 1} {
        set to $last
      } else {
        set to [odb::dbNet_create $block "scan_${direction}_hop_${index}_$stage"]
      }
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $to
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
      set from $to
      incr stage
      incr count
    }
  }
  utl::info FLW 908 "Top scan port buffers: $count."
}
