# Derates on library cells, instances and nets as the constraints set them. write_sdc leaves
# them out, so the hand-off SDC check records them here and adds them to the written file.
set ::handoff_derates {}
foreach kind {cell inst net} {
  rename ::sta::set_timing_derate_${kind}_cmd ::sta::handoff_derate_${kind}_cmd
  proc ::sta::set_timing_derate_${kind}_cmd {object args} \
    "handoff_record_derate $kind \$object {*}\$args; ::sta::handoff_derate_${kind}_cmd \$object {*}\$args"
}

proc handoff_record_derate {kind object type data_clock edge side derate} {
  switch $kind {
    cell {
      set target "get_lib_cells {[[$object liberty_library] name]/[$object name]}"
    }
    inst {
      set target "get_cells {[get_full_name $object]}"
    }
    net {
      set target "get_nets {[get_full_name $object]}"
    }
  }
  set options [list -[dict get {min early max late} $side] -$type -[dict get {data data clk clock} $data_clock]]
  if {$edge ne "rise_fall"} {
    lappend options -$edge
  }
  lappend ::handoff_derates "set_timing_derate [join $options] $derate \[$target\]"
}

# A library cell read at several corners is one cell to the constraints
proc handoff_write_derates {file} {
  set handle [open $file a]
  puts $handle "# Derates on library cells, instances and nets"
  foreach line [lsort -unique $::handoff_derates] {
    puts $handle $line
  }
  close $handle
}
