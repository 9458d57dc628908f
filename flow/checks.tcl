# Flow checks after global placement; any finding stops the flow

proc flow_check_setup {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    utl::error FLW 930 "check_setup is not clean."
  }
}

# The SDC is read again so that a name matching nothing shows as a warning here
proc flow_check_sdc {} {
  sta::redirect_string_begin
  source $::env(FLOW_SDC)
  set text [string trim [sta::redirect_string_end]]
  if {[regexp {WARNING STA|Error} $text]} {
    puts $text
    utl::error FLW 931 "The constraints name objects that do not exist."
  }
}

proc flow_check_macros {orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 932 "Macro $name is not fixed ([$inst getPlacementStatus])."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 933 "Macro $name lies outside the core."
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
      utl::error FLW 934 "Macro $name is off the manufacturing grid."
    }
    if {[dict exists $orientation [[$inst getMaster] getName]] && [$inst getOrient] ne [dict get $orientation [[$inst getMaster] getName]]} {
      utl::error FLW 935 "Macro $name is in orientation [$inst getOrient]."
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        utl::error FLW 936 "Macros $name and [$other getName] overlap."
      }
    }
    lappend macros $inst
  }
}

proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 937 "$open supply pins are unconnected."
  }
}

# Every shape of both supplies reaches the pins; before legal placement only the
# macros and the grid itself are judged.
proc flow_check_grid {{stage placed}} {
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

proc flow_checks {{orientation {}}} {
  flow_check_sdc
  flow_check_setup
  flow_check_macros $orientation
  flow_check_supplies
  utl::info FLW 939 "Flow checks passed."
}
