# Drivers of loaded nets without parasitics
# A driver without parasitics counts only when its net has a load. Unused SRAM outputs,
# the clock tree's dummy loads and open partition outputs drive nothing and stay
# unannotated.

proc drives_load {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load] && ![$pin is_hierarchical]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

# Returns the unannotated drivers that have a load, and the count of those without one
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count"
  }
  set missing {}
  set loadless 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    if {[drives_load $driver]} {
      lappend missing $name
    } else {
      incr loadless
    }
  }
  return [list $missing $loadless]
}
