# A hand-off SDC read with the kit's Liberty and the hand-off folder alone, and the constraints
# as read written out for comparison with the project's. Run in sta with SDC_LEVEL, SDC_FILE,
# SDC_NETLIST, SDC_SPEF, SDC_LIBERTY and SDC_EFFECTIVE.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {SDC_LEVEL SDC_FILE SDC_NETLIST SDC_SPEF SDC_LIBERTY SDC_EFFECTIVE} {
  if {![info exists ::env($name)]} {
    fail "input: $name is not set"
  }
}
set level $::env(SDC_LEVEL)
set sdc $::env(SDC_FILE)
foreach name [list $sdc $::env(SDC_NETLIST) $::env(SDC_SPEF) {*}$::env(SDC_LIBERTY)] {
  if {![file readable $name]} {
    fail "input: $name cannot be read"
  }
}

# Nothing sourced or loaded
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
set outside 0
foreach line [split $text "\n"] {
  incr number
  if {[string match "#*" [string trimleft $line]]} {
    continue
  }
  if {[regexp {(?:^|[\[;\{])\s*(source|load|package)\s} $line -> command]} {
    puts "FAIL alone: [file tail $sdc]:$number $command: [string trim $line]"
    incr outside
  }
}
if {$outside} {
  fail "alone: [file tail $sdc] reads $outside files or packages from outside the hand-off"
}

# Session
foreach library $::env(SDC_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design $level
read_spef $::env(SDC_SPEF)

# Every warning and error of the read counts
source [file join [file dirname [info script]] handoff_sdc_derates.tcl]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  fail "read: [file tail $sdc]: $error"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
  fail "read: [file tail $sdc]: $warnings warnings or errors"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[llength [info commands $command]]} {
    fail "alone: [file tail $sdc] defines $command"
  }
}

# Constraints as read
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_EFFECTIVE)
handoff_write_derates $::env(SDC_EFFECTIVE)
puts "handoff_sdc_alone: [file tail $sdc] read in sta with [llength $::env(SDC_LIBERTY)] Liberty files,\
  [file tail $::env(SDC_NETLIST)] and [file tail $::env(SDC_SPEF)]"
