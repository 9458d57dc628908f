# Partition utilization and the top's channel widths, from a placed or final database

set level $::env(OUTLINE_LEVEL)
if {![file readable $::env(OUTLINE_ODB)]} {
  puts "FAIL database: $::env(OUTLINE_ODB) cannot be read"
  exit 2
}
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "Outline of $level from $::env(OUTLINE_ODB)"

proc um {value} {
  return [expr {$value / $::micron}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc report {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

if {$level eq "alc_channel"} {
  # Utilization
  # Standard cells are every cell but the SRAMs and the fill cells, so logic, flops, clock
  # tree, repair buffers, tie cells and any decap or antenna cells count. The SRAMs come
  # off the core by their outline, without halo or keep-out.
  puts "Limit: utilization at most 52% (the specification's target)"
  puts "Counted: standard cells (every cell but the SRAMs and fill cells) and the SRAMs' outlines over the core area, as the outline was derived"
  set cell_area 0.0
  set cell_count 0
  set fill_area 0.0
  set fill_count 0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $box]}]
      lappend macros "[$inst getName] [format %.0f [area $box]] um2"
    } elseif {[$master isFiller]} {
      set fill_area [expr {$fill_area + [area $box]}]
      incr fill_count
    } else {
      set cell_area [expr {$cell_area + [area $box]}]
      incr cell_count
    }
  }
  set core_area [area $core]
  puts [format "Core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
  puts [format "SRAMs %.0f um2: %s" $macro_area [join $macros ", "]]
  puts [format "Standard cells %d, %.0f um2; fill cells left out: %d, %.0f um2" $cell_count $cell_area $fill_count $fill_area]
  if {![llength $macros] || $cell_count == 0} {
    puts "FAIL utilization: no SRAMs or no standard cells found, cannot measure"
    exit 2
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  report [expr {$utilization <= 52.0}] [format "utilization %.1f%% (limit 52%%)" $utilization]
  puts [format "Note: standard cells over the core less the SRAMs give %.1f%%" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
} else {
  # Channels
  # Each channel is measured between the placed boxes of the partitions, or between a
  # partition and the block's outline.
  puts "Limit: every channel at most 30 um wide (the specification's target)"
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "alc_channel"} {
      lappend partitions [list [[$inst getBBox] yMax] [$inst getName] [$inst getBBox]]
    }
  }
  if {[llength $partitions] != 4} {
    puts "FAIL channels: [llength $partitions] alc_channel instances found, not 4"
    exit 2
  }
  set partitions [lsort -integer -decreasing -index 0 $partitions]

  set channels {}
  foreach entry $partitions {
    lassign $entry top name box
    lappend channels "west of $name" [um [expr {[$box xMin] - [$die xMin]}]]
    lappend channels "east of $name" [um [expr {[$die xMax] - [$box xMax]}]]
  }
  for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $partitions $index] top upper upper_box
    lassign [lindex $partitions [expr {$index + 1}]] top lower lower_box
    lappend channels "$upper to $lower" [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  }
  lassign [lindex $partitions end] top name box
  lappend channels "south of $name" [um [expr {[$box yMin] - [$die yMin]}]]

  foreach {channel width} $channels {
    report [expr {$width > 0.0 && $width <= 30.0}] [format "channel %-14s %7.2f um" $channel $width]
  }
}

puts "check_outline $level: [expr {$failures ? "failed: $failures" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
