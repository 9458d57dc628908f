# Constraints of one level and mode for the hand-off, with the port budgets' reference
# registers written out. Run in openroad with SDC_LEVEL, SDC_MODE, SDC_DATABASE (the final
# database), SDC_CORNERS, SDC_LIBERTY_<corner>, SDC_PARASITICS (the folder of LEVEL_CORNER.spef)
# and SDC_WORK. SDC_OUTPUT names the hand-off file and SDC_EFFECTIVE the constraints as read.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Inputs
foreach name {SDC_LEVEL SDC_MODE SDC_DATABASE SDC_CORNERS SDC_PARASITICS SDC_WORK} {
  if {![info exists ::env($name)]} {
    fail "input: $name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corners $::env(SDC_CORNERS)
set constraints $project/constraints/$level.$mode.sdc
foreach corner $corners {
  if {![info exists ::env(SDC_LIBERTY_[string toupper $corner])]} {
    fail "input: SDC_LIBERTY_[string toupper $corner] is not set"
  }
}
set inputs [list $::env(SDC_DATABASE) $constraints]
foreach corner $corners {
  lappend inputs {*}$::env(SDC_LIBERTY_[string toupper $corner]) $::env(SDC_PARASITICS)/${level}_$corner.spef
}
foreach name $inputs {
  if {![file readable $name]} {
    fail "input: $name cannot be read"
  }
}
puts "Design $level, mode $mode, corners $corners"

# Budget variables
# Each 'set NAME [at_mean_arrival CLOCK]' is followed by a line that keeps its words, so
# that the words are exactly those that the constraints used.
set handle [open $constraints]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set budgets {}
set traced {}
foreach line $lines {
  lappend traced $line
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {[dict exists $budgets $name]} {
      fail "input: $constraints sets $name from at_mean_arrival twice"
    }
    if {[lsearch -regexp $lines "\\m${name}_reference\\M"] >= 0} {
      fail "input: $constraints already uses ${name}_reference, the name of the reference pin"
    }
    dict set budgets $name $clock
    lappend traced "set ::handoff_words($name) \$$name"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    fail "input: $constraints: unexpected use of the clock arrival library: $line"
  }
}
if {![dict size $budgets]} {
  fail "input: $constraints calls at_mean_arrival nowhere"
}
file mkdir $::env(SDC_WORK)
set traced_name $::env(SDC_WORK)/$level.$mode.traced.sdc
set handle [open $traced_name w]
puts $handle [join $traced "\n"]
close $handle

# Session on the final layout
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(SDC_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SDC_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_PARASITICS)/${level}_$corner.spef
}
set ::clock_tree_built 1
source $project/scripts/handoff_sdc_derates.tcl
read_sdc $traced_name
set_propagated_clock [all_clocks]

# Reference pins
set references {}
dict for {name clock} $budgets {
  if {![info exists ::handoff_words($name)]} {
    fail "evaluation: \$$name was not set while the constraints were read"
  }
  set words $::handoff_words($name)
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    fail "evaluation: at_mean_arrival $clock gave '$words', not a clock and a reference pin"
  }
  set pin [get_full_name [lindex $words 3]]
  if {[regexp {[{}\\]} $pin]} {
    fail "evaluation: the reference pin $pin cannot be written inside braces"
  }
  dict set references $name [list [lindex $words 1] $pin]
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival [lindex $words 1] $corner]
  }
  set vertex [lindex [[lindex $words 3] vertices] 0]
  set arrivals [dict get [::clock_arrival::at_vertex $vertex rise 1] [lindex $words 1]]
  foreach corner $corners {
    set mean [dict get $means $corner]
    set arrival [sta::time_sta_ui [dict get $arrivals $corner]]
    puts [format "reference %s %s %s: arrival %.3f ns, mean %.3f ns, %+.3f ns" \
      [lindex $words 1] $pin $corner $arrival $mean [expr {$arrival - $mean}]]
  }
}

# Constraints as read, for the hand-off check
if {[info exists ::env(SDC_EFFECTIVE)]} {
  write_sdc -no_timestamp -digits 4 $::env(SDC_EFFECTIVE)
  handoff_write_derates $::env(SDC_EFFECTIVE)
  puts "Effective constraints: $::env(SDC_EFFECTIVE)"
}
if {![info exists ::env(SDC_OUTPUT)]} {
  exit 0
}

# Hand-off text
# The file keeps the constraints' layout and comments. The library's source line gives way
# to the reference pins, and each budget variable to the words it stood for.
set written {}
set placed 0
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      fail "input: $constraints sources $file, which the hand-off does not hold"
    }
    lappend written "# Reference registers"
    lappend written "# The port budgets count from the clock at these registers, which the final layout"
    set names [string map {typ typical} $corners]
    if {[llength $names] > 1} {
      set names "[join [lrange $names 0 end-1] {, }] and [lindex $names end] corners"
    } else {
      set names "[lindex $names 0] corner"
    }
    lappend written "# clocks nearest the mean arrival of their clock at the $names."
    set placed 1
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> indent name]} {
    if {!$placed} {
      fail "input: $constraints calls at_mean_arrival before it sources the library"
    }
    lassign [dict get $references $name] clock pin
    lappend written "${indent}set ${name}_reference \[get_pins {$pin}\]"
    continue
  }
  dict for {name reference} $references {
    set line [string map [list "\{*\}\$$name" "-clock [lindex $reference 0] -reference_pin \$${name}_reference"] $line]
    if {[regexp "\\\$$name\\M" $line]} {
      fail "input: $constraints uses \$$name other than as {*}\$$name: $line"
    }
  }
  lappend written $line
}
foreach line $written {
  if {![string match "#*" [string trimleft $line]] && [regexp {(^|[\[;\{]\s*)source\s|at_mean_arrival} $line]} {
    fail "rewrite: the hand-off text still sources a file or calls at_mean_arrival: $line"
  }
}
set handle [open $::env(SDC_OUTPUT) w]
puts $handle [join $written "\n"]
close $handle
puts "Hand-off constraints: $::env(SDC_OUTPUT)"
