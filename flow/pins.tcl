# Pin placement by edge, shared by both levels

proc pins_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Port names that match any of the patterns, in dictionary order
proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place pins on one edge from start (x along north and south, y along east and
# west) in steps of step um: Metal2 on the north and south edges, Metal3 on the
# east and west edges.
proc pins_place {names edge start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($micron)}]
  set height [expr {[$die yMax] / double($micron)}]
  set at $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 920 "No port $name."
    }
    switch $edge {
      north { set layer Metal2; set location [list $at [expr {$height - 0.4}]]; set size {0.20 0.80} }
      south { set layer Metal2; set location [list $at 0.4]; set size {0.20 0.80} }
      east { set layer Metal3; set location [list [expr {$width - 0.4}] $at]; set size {0.80 0.20} }
      west { set layer Metal3; set location [list 0.4 $at]; set size {0.80 0.20} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}
