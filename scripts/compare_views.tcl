# The top timed on the partition's Liberty views against flat timing, at the partition's ports

# COMPARE_STEP: views or flat, one sta session a mode and corner, then table in tclsh
set step $::env(COMPARE_STEP)
set project [file normalize [file join [file dirname [info script]] ..]]
set modes {func shift}
set corners {slow typ fast}

# Partition ports, in the groups that the table reports
set functional_groups {
  {fwd_* input}
  {fb_* input}
  {resp_* input}
  {dn_in_* input}
  {up_in_* input}
  {dsk_* input}
  {dac_* output}
  {slot_* output}
  {dn_out_* output}
  {up_out_* output}
  {dsk_* output}
}
# Shift times the scan ports and every functional group as well. The scan flops keep the
# check at their data pins with scan_en high, and the top's shift constraints budget the
# data ports.
set port_groups [dict create func $functional_groups shift [list {scan_in* input} {scan_out* output} {*}$functional_groups]]
set copies {u_ch0 u_ch1 u_ch2 u_ch3}
set checks {setup hold}

# Tolerance in ns, views less flat: optimistic at most 30 ps, pessimistic at most 200 ps
set optimistic_limit 0.030
set pessimistic_limit 0.200

proc fail_input {message} {
  puts "FAIL input: $message"
  exit 2
}

# Tables: meta, pin and path rows, closed by end
proc read_table {path} {
  if {![file readable $path]} {
    fail_input "$path cannot be read"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set table [dict create meta {} pins {} paths {}]
  set ended 0
  set number 0
  foreach line $lines {
    incr number
    set fields [split $line \t]
    if {$ended} {
      fail_input "$path:$number: line after the closing row"
    }
    switch -- [lindex $fields 0]/[llength $fields] {
      end/1 {
        set ended 1
      }
      meta/3 {
        dict set table meta [lindex $fields 1] [lindex $fields 2]
      }
      pin/5 {
        lassign $fields - pin group setup hold
        foreach slack [list $setup $hold] {
          if {$slack ne "-" && ![string is double -strict $slack]} {
            fail_input "$path:$number: slack '$slack' is not a number"
          }
        }
        dict set table pins $pin [list $group $setup $hold]
      }
      path/6 {
        lassign $fields - pin check slack start end
        dict set table paths $pin,$check [list $slack $start $end]
      }
      default {
        fail_input "$path:$number: unparsed line '$line'"
      }
    }
  }
  if {!$ended} {
    fail_input "$path: no closing row, so its session stopped before it finished"
  }
  return $table
}

# Rows of one group and check: the worst pin on each side, and the worst of the pins that
# only one side times
proc row_pins {views flat group check} {
  set index [expr {$check eq "setup" ? 1 : 2}]
  set worst [dict create views {} flat {} one_side {}]
  foreach pin [lsort -dictionary -unique [concat [dict keys $views] [dict keys $flat]]] {
    set slacks {}
    foreach {side table} [list views $views flat $flat] {
      if {[dict exists $table $pin]} {
        if {[lindex [dict get $table $pin] 0] ne $group} {
          continue
        }
        lappend slacks [lindex [dict get $table $pin] $index]
      } else {
        lappend slacks -
      }
    }
    if {[llength $slacks] != 2} {
      continue
    }
    lassign $slacks views_slack flat_slack
    if {$views_slack eq "-" && $flat_slack eq "-"} {
      continue
    }
    if {$views_slack eq "-" || $flat_slack eq "-"} {
      set slack [expr {$views_slack eq "-" ? $flat_slack : $views_slack}]
      set candidates [list one_side $slack]
    } else {
      set candidates [list views $views_slack flat $flat_slack]
    }
    foreach {side slack} $candidates {
      set best [dict get $worst $side]
      if {$best eq "" || $slack < [lindex $best 1]} {
        dict set worst $side [list $pin $slack]
      }
    }
  }
  set pins {}
  foreach side {flat views one_side} {
    set best [dict get $worst $side]
    if {$best ne "" && [lindex $best 0] ni $pins} {
      lappend pins [lindex $best 0]
    }
  }
  return $pins
}

proc group_name {group} {
  lassign $group pattern direction
  return "$pattern [expr {$direction eq "input" ? "in" : "out"}]"
}

proc slack_text {slack} {
  if {$slack eq "-"} {
    return -
  }
  return [format %.3f $slack]
}

proc meta_value {table name path} {
  if {![dict exists $table meta $name]} {
    fail_input "$path has no $name row"
  }
  return [dict get $table meta $name]
}

proc timed_in_group {pins group index} {
  dict for {pin entry} $pins {
    if {[lindex $entry 0] eq $group && [lindex $entry $index] ne "-"} {
      return 1
    }
  }
  return 0
}

# Comparison table of both modes at every corner, from the session tables
if {$step eq "table"} {
  set rows {}
  set coverage {}
  set inputs {}
  foreach mode $modes {
    foreach corner $corners {
      set tables {}
      foreach side {views flat} {
        set path $::env(COMPARE_DIR)/$side.$mode.$corner.tsv
        set table [read_table $path]
        set held "[meta_value $table mode $path] [meta_value $table corner $path]"
        if {$held ne "$mode $corner"} {
          fail_input "$path holds $held, not $mode $corner"
        }
        dict for {name value} [dict get $table meta] {
          if {$name ni {side mode corner}} {
            dict lappend inputs "$name in $mode at $corner" $value
          }
        }
        dict set tables $side $table
      }
      set views [dict get $tables views]
      set flat [dict get $tables flat]
      if {[dict size [dict get $views pins]] == 0 || [dict size [dict get $flat pins]] == 0} {
        fail_input "no partition pins measured in $mode mode at the $corner corner"
      }
      set first [llength $rows]
      foreach group [dict get $::port_groups $mode] {
        foreach check $::checks {
          set index [expr {$check eq "setup" ? 1 : 2}]
          set label "$mode $corner [group_name $group] $check"
          if {![timed_in_group [dict get $views pins] [group_name $group] $index]} {
            lappend coverage "FAIL coverage $label: no timed path on the views"
          }
          if {![timed_in_group [dict get $flat pins] [group_name $group] $index]} {
            lappend coverage "FAIL coverage $label: no timed path in flat timing"
          }
          foreach pin [row_pins [dict get $views pins] [dict get $flat pins] [group_name $group] $check] {
            set views_slack -
            set flat_slack -
            if {[dict exists $views pins $pin]} {
              set views_slack [lindex [dict get $views pins $pin] $index]
            }
            if {[dict exists $flat pins $pin]} {
              set flat_slack [lindex [dict get $flat pins $pin] $index]
            }
            set source [expr {$flat_slack ne "-" ? $flat : $views}]
            if {![dict exists $source paths $pin,$check]} {
              fail_input "no $check path through $pin in $mode mode at the $corner corner"
            }
            lassign [dict get $source paths $pin,$check] - start end
            if {$flat_slack eq "-"} {
              set end "$end (views)"
            }
            set difference [expr {$views_slack eq "-" || $flat_slack eq "-" ? "-" : $views_slack - $flat_slack}]
            lappend rows [list $mode $corner [group_name $group] $pin $check $views_slack $flat_slack $difference \
              $start $end]
          }
        }
      }
      if {[llength $rows] == $first} {
        fail_input "no rows in $mode mode at the $corner corner"
      }
    }
  }
  dict for {name values} $inputs {
    set values [lsort -unique $values]
    dict set inputs $name $values
    if {![string match "views_liberty *" $name] && [llength $values] != 1} {
      fail_input "the sessions read different $name: $values"
    }
  }

  # Printed table
  puts "Slack in ns on the partition's views, in flat timing, and views less flat"
  puts [format "%-5s %-6s %-12s %-22s %-5s %8s %8s %8s  %s" mode corner ports pin check views flat difference \
    "start / end (flat)"]
  foreach row $rows {
    lassign $row mode corner group pin check views_slack flat_slack difference start end
    puts [format "%-5s %-6s %-12s %-22s %-5s %8s %8s %8s  %s / %s" $mode $corner $group $pin $check \
      [slack_text $views_slack] [slack_text $flat_slack] [slack_text $difference] $start $end]
  }

  # Tolerance on every row; a pin that only one side times cannot be compared
  set misses $coverage
  foreach row $rows {
    lassign $row mode corner group pin check views_slack flat_slack difference
    set label "$mode $corner $group $pin $check"
    if {$difference eq "-"} {
      lappend misses "FAIL tolerance $label: timed only [expr {$views_slack eq "-" ? "flat" : "on the views"}]"
    } elseif {$difference > $::optimistic_limit} {
      lappend misses [format "FAIL tolerance %s: views optimistic by %.3f ns, over %.3f" $label $difference \
        $::optimistic_limit]
    } elseif {$difference < -$::pessimistic_limit} {
      lappend misses [format "FAIL tolerance %s: views pessimistic by %.3f ns, over %.3f" $label [expr {-$difference}] \
        $::pessimistic_limit]
    }
  }

  foreach mode $modes {
    foreach corner $corners {
      foreach check $::checks {
        set differences {}
        foreach row $rows {
          lassign $row row_mode row_corner - - row_check - - difference
          if {"$row_mode $row_corner $row_check" eq "$mode $corner $check" && $difference ne "-"} {
            lappend differences $difference
          }
        }
        if {[llength $differences]} {
          puts [format "compare_views %s %s %s: views less flat from %.3f to %.3f ns over %d paths" $mode $corner \
            $check [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [llength $differences]]
        } else {
          puts "compare_views $mode $corner $check: no path timed on both sides"
        }
      }
    }
  }

  # Document form
  set commit [exec git -C $project rev-parse --short HEAD]
  set rst [open $::env(COMPARE_RST) w]
  puts $rst "Top timing on the partition views against flat timing"
  puts $rst "======================================================"
  puts $rst ""
  puts $rst "The top is timed with each partition copy replaced by the partition's Liberty view. Each"
  puts $rst "row compares that slack with flat timing, in which the partition's own netlist and"
  puts $rst "parasitics stand in every copy, on the worst path through one group of partition ports."
  puts $rst "A group gets a row for its worst pin in flat timing and, where it differs, one for its"
  puts $rst "worst pin on the views. The difference is the views' slack less the flat slack, so a"
  puts $rst "positive difference means that the views are optimistic. The path's start and end are"
  puts $rst "the flat ones, and slacks are in ns. Both modes are compared at the slow (1.08 V, 125 C),"
  puts $rst "typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, and in shift mode the groups"
  puts $rst "also hold the scan ports. Every group must have a timed path on both sides, and a row"
  puts $rst [format "passes when the views are optimistic by at most %.0f ps and pessimistic by at most %.0f ps." \
    [expr {$::optimistic_limit * 1000}] [expr {$::pessimistic_limit * 1000}]]
  puts $rst ""
  if {[llength $misses]} {
    puts $rst "Rows outside the tolerance:"
    puts $rst ""
    foreach miss $misses {
      puts $rst "- [regsub {^FAIL (tolerance|coverage) } $miss ""]"
    }
  } else {
    puts $rst "Every row is within the tolerance."
  }
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst "   :widths: 6 6 10 14 6 20 20 6 6 6"
  puts $rst ""
  puts $rst "   * - Mode\n     - Corner\n     - Ports\n     - Pin\n     - Check\n     - Start\n     - End\n     - Views"
  puts $rst "     - Flat\n     - Difference"
  foreach row $rows {
    lassign $row mode corner group pin check views_slack flat_slack difference start end
    puts $rst "   * - $mode\n     - $corner\n     - ``$group``\n     - ``$pin``\n     - $check\n     - ``$start``"
    puts $rst "     - ``$end``\n     - [slack_text $views_slack]\n     - [slack_text $flat_slack]"
    puts $rst "     - [slack_text $difference]"
  }
  puts $rst ""
  puts $rst "Run"
  puts $rst "---"
  puts $rst ""
  puts $rst "Written by ``make compare-views`` from commit ``$commit`` on\
    [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC."
  foreach name {PARTITION_ODB TOP_ODB} {
    if {[info exists ::env($name)] && [file tail $::env($name)] ne "6_final.odb"} {
      puts $rst "The [expr {$name eq "TOP_ODB" ? "top" : "partition"}] database is not the final one, so\
        its figures are estimates."
    }
  }
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst "   :widths: 30 70"
  puts $rst ""
  puts $rst "   * - Input\n     - File"
  foreach {name label} {PARTITION_ODB "partition database" TOP_ODB "top database"} {
    if {[info exists ::env($name)]} {
      puts $rst "   * - $label\n     - ``$::env($name)``"
    }
  }
  dict for {name values} $inputs {
    puts $rst "   * - [string map {_ " "} $name]\n     - [join [lmap value $values {string cat `` $value ``}] ", "]"
  }
  close $rst
  puts "compare_views: [llength $rows] rows, written to $::env(COMPARE_RST)"
  foreach miss $misses {
    puts $miss
  }
  if {[llength $misses]} {
    puts [format "compare_views: %d of %d rows outside the tolerance, %d group checks without a path on one side\
      (optimistic %.3f, pessimistic %.3f ns)" [expr {[llength $misses] - [llength $coverage]}] [llength $rows] \
      [llength $coverage] $::optimistic_limit $::pessimistic_limit]
    exit 1
  }
  puts [format "PASS compare_views: every row within the tolerance (optimistic %.3f, pessimistic %.3f ns)" \
    $::optimistic_limit $::pessimistic_limit]
  exit 0
}

# Design: the top on the views, or flat
if {$step ni {views flat}} {
  fail_input "COMPARE_STEP is '$step', not views, flat or table"
}
foreach {name values} [list TIMING_MODE $modes TIMING_CORNER $corners] {
  if {![info exists ::env($name)] || $::env($name) ni $values} {
    fail_input "$name is [expr {[info exists ::env($name)] ? "'$::env($name)'" : "not set"}], not one of $values"
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$step eq "views"} {
  set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set ::env(VIEWS_LIBERTY) $::env(COMPARE_VIEWS)/alc_channel_$corner.lib
  set inputs {TOP_NETLIST TOP_SPEF VIEWS_LIBERTY}
  foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail_input "$name [expr {[info exists ::env($name)] ? $::env($name) : {is not set}}] cannot be read"
    }
    puts "$name $::env($name)"
  }

  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $kit/sg13g2_stdcell_$stdcell_corner.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $::env(TOP_NETLIST)
  link_design brodnica_alc

  # Every leaf linked, and every copy to the view
  set unlinked {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $inst]
    }
  }
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {![llength $cell] || ![$cell is_leaf] || [$cell liberty_cell] eq "NULL"
        || [get_name [$cell liberty_cell]] ne "alc_channel"} {
      lappend unlinked $copy
    }
  }
  if {[llength $unlinked]} {
    puts "FAIL link: [llength $unlinked] instances without a Liberty cell, such as [lrange $unlinked 0 4]"
    exit 2
  }
  puts "Linked: [llength [get_cells *]] instances, [join $copies ", "] on the view"

  # The port budgets take their reference from the clock arrivals, so the parasitics are read
  # ahead of the constraints and again after them, as in flat timing. FLAT_SDC names its
  # reference registers and is read ahead of a single reading of the parasitics.
  set constraints $project/constraints/brodnica_alc.$mode.sdc
  if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set constraints $::env(FLAT_SDC)
  }
  if {![file readable $constraints]} {
    fail_input "constraints $constraints cannot be read"
  }
  puts "Constraints: $constraints"
  if {$constraints eq "$project/constraints/brodnica_alc.$mode.sdc"} {
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
  }
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)

  # Annotation of every driven net with a load
  source [file join [file dirname [info script]] annotation.tcl]
  if {[catch {unannotated_drivers} result]} {
    puts "FAIL annotation: $result"
    exit 2
  }
  set missing [lindex $result 0]
  if {[llength $missing]} {
    puts "FAIL annotation: [llength $missing] driven nets without parasitics, such as [lrange $missing 0 4]"
    exit 2
  }
  puts "Annotated: every driven net with a load"
} else {
  set ::design_level brodnica_alc
  set ::flat_design_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# Slack through a partition pin
# A view's pin is a leaf pin and carries the slack itself. In flat timing the partition pin
# is hierarchical, so the slack is taken at the leaf loads on the far side of it from the
# net's driver, which every path through the pin reaches. The driver itself would also see
# the partition's internal paths.
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "-"}]
}

proc boundary_slack {pin side} {
  if {![$pin is_hierarchical]} {
    return [pin_slack $pin $side]
  }
  set copy [lindex [split [get_full_name $pin] /] 0]
  set inside {}
  set outside {}
  set driver_inside ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[$leaf is_hierarchical]} {
      continue
    }
    set within [string match $copy/* [get_full_name $leaf]]
    if {[$leaf is_driver]} {
      set driver_inside $within
    }
    if {[$leaf is_load]} {
      lappend [expr {$within ? "inside" : "outside"}] $leaf
    }
  }
  $pins finish
  if {$driver_inside eq ""} {
    return -
  }
  set worst -
  foreach leaf [expr {$driver_inside ? $outside : $inside}] {
    set slack [pin_slack $leaf $side]
    if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_path {pin check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -through $pin -path_delay $side -sort_by_slack]
  if {![llength $ends] && ![$pin is_hierarchical]} {
    set ends [find_timing_paths -to $pin -path_delay $side -sort_by_slack]
  }
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  return [list [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

# Slack of every partition pin in the groups
set groups [dict get $port_groups $mode]
set measured {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    set direction [get_property $pin direction]
    foreach group $groups {
      lassign $group pattern group_direction
      if {[string match $pattern $port] && $direction eq $group_direction} {
        set slacks [list [boundary_slack $pin max] [boundary_slack $pin min]]
        dict set measured [get_full_name $pin] [list [group_name $group] {*}[lmap slack $slacks {
          expr {$slack eq "-" ? "-" : [format %.4f $slack]}
        }]]
        break
      }
    }
  }
}
if {![dict size $measured]} {
  puts "FAIL: no partition pin of the port groups found"
  exit 2
}
puts "Measured [dict size $measured] partition pins"

# Late transition of the core clock at each copy, as the views read it
if {$step eq "views" && $mode eq "func"} {
  foreach copy $copies {
    set pin [get_pins $copy/core_clk]
    set transitions {}
    foreach edge {rise fall} {
      set transition [get_property $pin slew_max_$edge]
      if {![string is double -strict $transition]} {
        puts "FAIL: no $edge transition at $copy/core_clk"
        exit 2
      }
      lappend transitions [format %.4f $transition]
    }
    puts "TAP views $mode $corner $copy/core_clk transition_rise=[lindex $transitions 0]\
      transition_fall=[lindex $transitions 1]"
  }
}

# Paths: on the views through every timed pin, in flat timing through the rows' pins
set traced {}
if {$step eq "views"} {
  dict for {pin entry} $measured {
    foreach check $checks slack [lrange $entry 1 2] {
      if {$slack ne "-"} {
        lappend traced [list $pin $check]
      }
    }
  }
} else {
  set views [read_table $::env(COMPARE_VIEWS_TABLE)]
  set held "[meta_value $views mode $::env(COMPARE_VIEWS_TABLE)] [meta_value $views corner $::env(COMPARE_VIEWS_TABLE)]"
  if {$held ne "$mode $corner"} {
    fail_input "$::env(COMPARE_VIEWS_TABLE) holds $held, not $mode $corner"
  }
  foreach group $groups {
    foreach check $checks {
      foreach pin [row_pins [dict get $views pins] $measured [group_name $group] $check] {
        if {[dict exists $measured $pin] && [lindex [dict get $measured $pin] [expr {$check eq "setup" ? 1 : 2}]] ne "-"} {
          lappend traced [list $pin $check]
        }
      }
    }
  }
}
set paths {}
foreach entry $traced {
  lassign $entry pin check
  set path [worst_path [get_pins $pin] $check]
  if {$path eq ""} {
    puts "FAIL: no $check path through $pin, which has a slack"
    exit 2
  }
  dict set paths $pin,$check $path
}
puts "Traced [dict size $paths] paths"

# Table of this session
set table [open $::env(COMPARE_TABLE) w]
puts $table [join [list meta side $step] \t]
puts $table [join [list meta mode $mode] \t]
puts $table [join [list meta corner $corner] \t]
puts $table [join [list meta parasitics $::env(PARASITICS)] \t]
puts $table [join [list meta constraints $constraints] \t]
foreach name $inputs {
  puts $table [join [list meta [string tolower $name] $::env($name)] \t]
}
dict for {pin entry} $measured {
  puts $table [join [list pin $pin {*}$entry] \t]
}
dict for {key path} $paths {
  puts $table [join [list path {*}[split $key ,] {*}$path] \t]
}
puts $table end
close $table
puts "compare_views $step $mode $corner: [dict size $measured] pins, [dict size $paths] paths"
