# Timing model and abstract of the top from its final database, one corner and mode a session
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(HANDOFF_RESULTS)
set output $::env(HANDOFF_LEVEL_DIR)
set corner $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
file mkdir $output $::env(HANDOFF_WORK)

# Constraints without set_driving_cell. write_timing_model would count the driving cell into
# every arc, and the chip times its own drivers into the block's pins. The shift model also
# leaves scan_en free, because write_timing_model gives a constant port no arcs.
if {$mode eq "func"} {
  set source_name $results/6_final.sdc
  set left_out {{set_driving_cell *}}
} else {
  set source_name $::env(HANDOFF_SHIFT_SDC)
  set left_out {{set_driving_cell *} {set_case_analysis 1 \[get_ports scan_en\]}}
}
set source_sdc [open $source_name]
set views_sdc_name $::env(HANDOFF_WORK)/$::env(DESIGN_NAME)_${mode}_views.sdc
set views_sdc [open $views_sdc_name w]
set dropped {}
foreach line [split [read $source_sdc] "\n"] {
  set pattern ""
  foreach candidate $left_out {
    if {[string match $candidate $line]} {
      set pattern $candidate
    }
  }
  if {$pattern ne ""} {
    dict lappend dropped $pattern $line
    continue
  }
  puts $views_sdc $line
}
close $source_sdc
close $views_sdc
foreach pattern $left_out {
  if {![dict exists $dropped $pattern]} {
    error "no '$pattern' in $source_name: the constraints are not what this script expects"
  }
  puts "handoff: [llength [dict get $dropped $pattern]] '$pattern' lines left out of $source_name"
}

# The partition's view, which carries both modes. One corner a session: with several loaded,
# the fast model got the slow clock-to-output.
set partition_views $::env(PARTITION_VIEWS)
set view_name [expr {$mode eq "func" ? "alc_channel_$corner" : "alc_channel_shift_$corner"}]
set partition_lib $partition_views/alc_channel_$corner.lib
set lib_key [string toupper $corner]_LIB_FILES
set ::env($lib_key) [lmap file $::env($lib_key) {
  expr {[file tail $file] eq "alc_channel_$corner.lib" ? $partition_lib : $file}
}]
if {$partition_lib ni $::env($lib_key) || ![file readable $partition_lib]} {
  error "the partition's view $partition_lib is not among the $corner libraries or cannot be read"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# read_liberty.tcl unsets the global corner that its loop used
set corner $::env(CORNERS)

# Parasitics before the constraints, whose at_mean_arrival picks its register from the clock
# arrivals, and again after them, as a set_load is timed wrongly until the SPEF is read again
read_db $results/6_final.odb
set spef $output/$::env(DESIGN_NAME)_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_sdc_name
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set library [expr {$mode eq "func" ? $::env(DESIGN_NAME) : "$::env(DESIGN_NAME)_shift"}]
set liberty $output/${library}_$corner.lib
write_timing_model -scene $corner -library_name $library -cell_name $::env(DESIGN_NAME) $liberty

# Clock tree arcs
# write_timing_model takes each partition's clock pin for a sink, so its arcs leave out the
# partitions' own trees, and it sets the derate aside. We write the arcs again from the
# earliest early and the latest late arrival, derate included, over the top's own sinks and
# the partitions' sinks. A partition sink is its pin's arrival plus the latency from the
# views, read at the pin's transition. The driving cells come back for this, so that the arcs
# count from an edge at the port as sign-off times it, through the constraints' driver.
foreach line [dict get $dropped {set_driving_cell *}] {
  eval $line
}

# Latency rows {transition earliest latest sinks}, linear between the two rows around slew.
# Beyond the rows the nearest two are extended, as a timer extends a Liberty table.
proc latency_at {rows slew column} {
  set rows [lsort -real -index 0 $rows]
  if {[llength $rows] < 2} {
    error "latency needs rows at two transitions at least, not $rows"
  }
  if {$slew < [lindex $rows 0 0] || $slew > [lindex $rows end 0]} {
    puts "handoff: transition $slew ns beyond the latency rows $rows, extended"
  }
  set index 0
  while {$index < [llength $rows] - 2 && $slew > [lindex $rows $index+1 0]} {
    incr index
  }
  lassign [lrange $rows $index $index+1] low high
  set weight [expr {($slew - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
  return [expr {[lindex $low $column] + $weight * ([lindex $high $column] - [lindex $low $column])}]
}

# Sinks of each clock
set latency_file $partition_views/${view_name}_insertion.tcl
if {![file readable $latency_file]} {
  error "no partition latency file $latency_file"
}
source $latency_file
set partitions [get_cells -filter "ref_name == alc_channel" *]
if {![llength $partitions]} {
  error "no alc_channel instance in the top"
}
set arcs {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_property $clock sources]
  set port [get_full_name $source]

  set own {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "alc_channel" && $name in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend own $pin
    }
  }
  set entries {}
  foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
      if {$name in [lmap c [get_property $pin clocks] {get_name $c}]} {
        lappend entries $pin
      }
    }
  }

  foreach side {early late} property {min max} {
    set pick [expr {$side eq "early" ? "min" : "max"}]
    foreach edge {rise fall} {
      set start [get_property $source arrival_${property}_$edge]
      set arrivals [lmap pin $own {expr {[get_property $pin arrival_${property}_$edge] - $start}}]
      foreach pin $entries {
        set key [regsub {^.*/} [get_full_name $pin] ""],$corner,$side,$edge
        if {![info exists latency($key)]} {
          error "no latency($key) in $latency_file"
        }
        set slew [get_property $pin slew_${property}_$edge]
        set inside [latency_at $latency($key) $slew [expr {$side eq "early" ? 1 : 2}]]
        lappend arrivals [expr {[get_property $pin arrival_${property}_$edge] - $start + $inside}]
      }
      if {![llength $arrivals]} {
        error "$name reaches no sink"
      }
      dict set arcs $port $pick $edge [tcl::mathfunc::$pick {*}$arrivals]
    }
  }
  puts [format "handoff: %s %s, %d own sinks and %d partition pins, min rise %.3f fall %.3f, max rise %.3f fall %.3f ns" \
    $name $corner [llength $own] [llength $entries] [dict get $arcs $port min rise] \
    [dict get $arcs $port min fall] [dict get $arcs $port max rise] [dict get $arcs $port max fall]]
}

# The model's clock pins with its own clock tree arcs replaced
set handle [open $liberty]
set lines [split [read $handle] "\n"]
close $handle
set edited {}
set pin ""
set depth 0
set group {}
foreach line $lines {
  if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $arcs $name]} {
    set pin $name
    set pin_depth $depth
  }
  set opened [regexp -all {\{} $line]
  set closed [regexp -all {\}} $line]
  if {$pin ne "" && $depth == $pin_depth + 1 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
  } elseif {$pin ne "" && $depth + $opened - $closed == $pin_depth} {
    foreach pick {min max} {
      lappend edited "      timing() {" "        timing_sense : positive_unate;" \
        "        timing_type : ${pick}_clock_tree_path;"
      foreach edge {rise fall} {
        lappend edited "        cell_$edge\(scalar) {" \
          [format "          values(\"%.5f\");" [dict get $arcs $pin $pick $edge]] "        }"
      }
      lappend edited "      }"
    }
    lappend edited $line
    dict unset arcs $pin
    set pin ""
  } else {
    lappend edited $line
  }
  set depth [expr {$depth + $opened - $closed}]
  if {[llength $group] && $depth == $pin_depth + 1} {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
      lappend edited {*}$group
    }
    set group {}
  }
}
if {[dict size $arcs]} {
  error "no pin group for [dict keys $arcs] in $liberty"
}
set handle [open $liberty w]
puts -nonewline $handle [join $edited "\n"]
close $handle

# Abstract, with every layer that the level uses blocked over its whole extent
if {[env_var_equals HANDOFF_LEF 1]} {
  write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
}
