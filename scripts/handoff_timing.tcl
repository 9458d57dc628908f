# The block timed on its own hand-off files, as chip integration reads them, in one mode and
# corner. Run in sta with TIMING_LEVEL, TIMING_PARTITION, TIMING_MODE, TIMING_CORNER,
# TIMING_NETLIST, TIMING_SPEF, TIMING_SDC and TIMING_LIBERTY (the kit's, the SRAMs' and the
# partition's models of the corner).
proc fail_input {message} {
  puts "FAIL input: $message"
  exit 2
}

# Inputs
foreach name {TIMING_LEVEL TIMING_PARTITION TIMING_MODE TIMING_CORNER TIMING_NETLIST TIMING_SPEF TIMING_SDC TIMING_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_input "$name is not set"
  }
}
set level $::env(TIMING_LEVEL)
set partition $::env(TIMING_PARTITION)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc $::env(TIMING_SDC)
foreach name [list $::env(TIMING_NETLIST) $::env(TIMING_SPEF) $sdc {*}$::env(TIMING_LIBERTY)] {
  if {![file readable $name]} {
    fail_input "$name cannot be read"
  }
}
puts "Design $level, mode $mode, corner $corner"
foreach name [list {*}$::env(TIMING_LIBERTY) $::env(TIMING_NETLIST) $::env(TIMING_SPEF) $sdc] {
  puts "Reads $name"
}

# Libraries and netlist
foreach library $::env(TIMING_LIBERTY) {
  if {[catch {read_liberty $library} error]} {
    fail_input "read_liberty $library: $error"
  }
}
if {[catch {read_verilog $::env(TIMING_NETLIST)} error] || [catch {link_design $level} error]} {
  fail_input "netlist [file tail $::env(TIMING_NETLIST)]: $error"
}

# Every leaf linked to a Liberty cell, the partition copies to the partition's model
set unlinked {}
set copies {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  } elseif {[$cell name] eq $partition} {
    lappend copies $inst
  }
}
if {[llength $unlinked]} {
  fail_input "[llength $unlinked] instances without a Liberty cell, such as [join [lrange $unlinked 0 4] {, }]"
}
if {![llength $copies]} {
  fail_input "no instance of $level is linked to a Liberty model of $partition"
}
puts "Partition copies: [lmap inst $copies {get_full_name $inst}]"

# Constraints
# The hand-off SDC sets no clock latency. Its budgets count from a register's clock on the
# routed tree, which the SPEF holds, so every clock is propagated after it is read.
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*set_clock_latency\s(?!.*-source)} $text]} {
  fail_input "[file tail $sdc] sets an ideal clock latency, which this check would replace by the routed tree"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  fail_input "read_sdc [file tail $sdc]: $error"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
  fail_input "read_sdc [file tail $sdc]: $warnings warnings or errors"
}
if {![llength [all_clocks]]} {
  fail_input "[file tail $sdc] defines no clock"
}
set_propagated_clock [all_clocks]
puts "Propagated clocks: [lmap clock [all_clocks] {get_name $clock}]"

# Parasitics
if {[catch {read_spef $::env(TIMING_SPEF)} error]} {
  fail_input "read_spef [file tail $::env(TIMING_SPEF)]: $error"
}

# Annotation
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} result]} {
  fail_input $result
}
lassign $result missing loadless
if {[llength $missing]} {
  fail_input "[llength $missing] driven nets without parasitics from [file tail $::env(TIMING_SPEF)], such as [join [lrange $missing 0 4] {, }]"
}
puts "Annotated: every driven net ($loadless drivers without a load left out)"

# Partition inputs that must be timed
# Every data input of a copy with a setup, hold, recovery or removal arc in the partition's
# model, unless the mode holds it constant. A model that lacks the arcs of the mode's clock
# leaves such inputs untimed, and they are reported here rather than passed.
set check_roles {setup hold recovery removal}
set arcs {}
set clock_pins {}
set clock_roles {}
foreach inst $copies {
  set copy [get_full_name $inst]
  foreach arc_set [[$inst liberty_cell] timing_arc_sets] {
    if {[$arc_set role] ni $check_roles} {
      continue
    }
    set clock_port [[$arc_set from] name]
    dict set clock_pins $copy/$clock_port {}
    dict set clock_roles $copy/$clock_port [$arc_set role] 1
    dict set arcs $copy/[[$arc_set to] name] $clock_port 1
  }
}

# An endpoint without a path has a slack of INF, which Tcl also reads as a number
proc finite_slack {slack} {
  if {[string is double -strict $slack] && abs($slack) < 1e29} {
    return $slack
  }
  return 1e30
}

set timed {}
set untimed {}
set constant 0
dict for {name related} $arcs {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail_input "the netlist has no pin $name, which the model of $partition times"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
    continue
  }
  set setup [finite_slack [get_property $pin slack_max]]
  set hold [finite_slack [get_property $pin slack_min]]
  if {$setup < 1e29 || $hold < 1e29} {
    lappend timed [list $name $setup $hold]
  } else {
    lappend untimed "$name ([join [dict keys $related] {, }])"
  }
}

# Clock pins of the copies, the clocks that reach them and the arcs against them
set bare_clocks {}
foreach name [dict keys $clock_pins] {
  dict set clock_pins $name [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
}
foreach inst $copies {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      continue
    }
    set absent {}
    foreach role {setup hold} {
      if {![dict exists $clock_roles $name $role]} {
        lappend absent $role
      }
    }
    if {[llength $absent]} {
      lappend bare_clocks "$name ([join $clocks {, }], without [join $absent { and }] arcs)"
    }
  }
}
puts [format "Clock pins of the copies in %s mode:" $mode]
dict for {name clocks} $clock_pins {
  puts [format "  %-20s %s" $name [expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}]]
}

# Every endpoint that sta finds unconstrained, outside the copies
# sta also counts a copy's input as unconstrained when one of its check arcs is against a clock
# pin that carries no clock in this mode, as every input of a model with both modes' arcs is.
# The copies' inputs are therefore judged above by their slack.
set copy_names [lmap inst $copies {get_full_name $inst}]
set outside {}
set counted 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    incr counted
    if {[file dirname $name] ni $copy_names} {
      lappend outside $name
    }
  }
}
puts "Unconstrained endpoints as sta counts them: $counted, of which [llength $outside] outside the copies"
puts "Partition inputs with check arcs: [expr {[llength $timed] + [llength $untimed]}] not constant,\
  [llength $timed] timed, [llength $untimed] untimed, $constant held constant"

set unmet 0
if {[llength $bare_clocks]} {
  puts "FAIL input: [llength $bare_clocks] clock pins of the copies carry a clock of $mode mode but lack\
    setup or hold arcs against them in the model of $partition, such as [join [lrange $bare_clocks 0 3] {, }]"
  incr unmet
}
if {[llength $untimed]} {
  puts "FAIL input: [llength $untimed] data inputs of the copies with check arcs in the model of $partition\
    are not timed in $mode mode, such as [join [lrange $untimed 0 3] {, }]"
  incr unmet
}
if {[llength $outside]} {
  puts "FAIL input: [llength $outside] unconstrained endpoints outside the copies in $mode mode,\
    such as [join [lrange $outside 0 4] {, }]"
  incr unmet
}
if {!$unmet && ![llength $timed]} {
  puts "FAIL input: no input of the copies is timed in $mode mode"
  incr unmet
}
if {$unmet} {
  exit 2
}

# Worst path of each group
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3

# Worst hold endpoints at the copies' inputs
set timed [lsort -real -index 2 $timed]
proc slack_text {slack} {
  if {$slack < 1e29} {
    return [format %.3f $slack]
  }
  return none
}
set negative 0
foreach row $timed {
  if {[lindex $row 2] < 0.0} {
    incr negative
  }
}
puts "Partition inputs with negative hold slack: $negative"
puts [format "%-28s %9s %9s" "partition input" hold setup]
foreach row [lrange $timed 0 9] {
  lassign $row name setup hold
  puts [format "%-28s %9s %9s" $name [slack_text $hold] [slack_text $setup]]
}
lassign [lindex $timed 0] worst_pin - partition_hold
if {$partition_hold < 1e29} {
  report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded -digits 3
}

# Summary
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failures 0
foreach {side wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns < 0.0} {
    set violations [sta::endpoint_violation_count [dict get {setup max hold min} $side]]
    puts [format "FAIL %s %s %s: worst slack %.3f ns, %d endpoints negative" $side $mode $corner $wns $violations]
    incr failures
  }
}
puts [format "handoff_timing %s %s %s setup_wns=%s hold_wns=%s partition_pin_hold_wns=%s at %s %s" \
  $level $mode $corner [slack_text $setup_wns] [slack_text $hold_wns] [slack_text $partition_hold] $worst_pin \
  [expr {$failures ? "FAIL" : "PASS"}]]
if {$failures} {
  exit 1
}
