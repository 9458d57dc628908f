# Views of the partition for the top, one corner a session, as several loaded at once give
# the fast view the slow clock-to-output. ABSTRACT_STAGE is 3_place for early views: the
# placed netlist has no clock tree yet, so a trial tree is built in this session only, to
# give the views a clock latency near the one that the real tree will have. From 6_final
# the views come from the routed database and its parasitics at the view's own corner.
#
# The views come from the stage's constraints without set_driving_cell: write_timing_model
# counts the clock port's driving cell into every arc, and the top then reads a hold from
# the view that is better than flat timing gives. The top times its own drivers into the
# partition's pins.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
set mode $::env(ABSTRACT_MODE)
set corner $::env(CORNERS)
set project_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).[expr {$mode eq "shift" ? "shift" : "func"}].sdc

# Constraints: the flow's own in the functional mode, which leave scan_en free, or the
# shift mode's. write_sdc leaves out the derates, so the functional set takes them from the
# project's constraints.
if {$mode in {func latency}} {
  set source_sdc $::env(RESULTS_DIR)/$stage.sdc
} elseif {$mode eq "shift" && $stage eq "6_final"} {
  set source_sdc $project_sdc
} else {
  error "no $mode views from $stage"
}
set source_handle [open $source_sdc]
set source_lines [split [read $source_handle] "\n"]
close $source_handle
set project_handle [open $project_sdc]
set derates [lsearch -all -inline [split [read $project_handle] "\n"] "set_timing_derate *"]
close $project_handle
if {[llength $derates] != 4} {
  error "[llength $derates] set_timing_derate lines in $project_sdc, where early and late on cells and nets are expected"
}

set views_sdc_name ${stage}_views_${mode}_$corner.sdc
set views_sdc [open $::env(RESULTS_DIR)/$views_sdc_name w]
set dropped 0
set freed 0
foreach line $source_lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  if {[string match "set_timing_derate *" $line] || [string match "set_input_delay *" $line]} {
    continue
  }
  if {$mode eq "shift" && $line eq {set_case_analysis 1 [get_ports scan_en]}} {
    puts $views_sdc "# scan_en left free, so that the view gives its setup and hold"
    incr freed
    continue
  }
  puts $views_sdc $line
}
puts $views_sdc [join $derates "\n"]
close $views_sdc
if {$dropped == 0 || ($mode eq "shift" && $freed != 1)} {
  error "$dropped set_driving_cell and $freed scan_en lines in $source_sdc: the views' constraints are not what this script expects"
}
puts "views: $dropped set_driving_cell lines left out of $source_sdc, derates from $project_sdc"
load_design $stage.odb $views_sdc_name

if {$stage eq "3_place"} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Clock latency from each clock pin to the registers and SRAMs that it reaches, for the
# top's tree to balance against: earliest, latest and the middle of the two, in ns, late
# and at an ideal transition on the clock pins. It has a session of its own, because a
# timing update ahead of write_timing_model moves the models' clock-to-output arcs by up
# to 0.11 ns.
if {$mode eq "latency"} {
  set latency_file [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_${corner}_latency.tcl w]
  puts $latency_file "# Clock latency inside $::env(DESIGN_NAME) at the $corner corner, from $stage"
  foreach clock_port {core_clk lane_clk} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_port} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    if {![llength $arrivals]} {
      error "no sinks of $clock_port: the latency view cannot be written"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $latency_file [format "set latency(%s,%s) {%.4f %.4f %.4f %d}" $clock_port $corner \
      $earliest $latest [expr {($earliest + $latest) / 2}] [llength $arrivals]]
    puts [format "views: %s latency %.3f to %.3f ns over %d sinks at %s" $clock_port $earliest $latest \
      [llength $arrivals] $corner]
  }
  close $latency_file
  exit 0
}

# Models at a range of input transitions
# write_timing_model takes every arc at the transition set on the ports, so one model is
# written for each pair of clock and data transitions, and view_tables.py merges them into
# setup and hold tables over both and clock-to-output tables over the clock's. The ranges
# span what the top presents at the partition's pins at both corners.
#
# write_timing_model also leaves the derates out. The top derates the views' delay arcs
# itself but not their setup and hold arcs, so these are measured here with the derates,
# from the slack at each input with a zero input delay on each clock in turn, with paths to
# the other clocks cut. The input budgets are left out of this session's constraints for
# that reason. Without the derates these figures equal write_timing_model's to 0.01 ps.
set clock_slews {0.02 0.15 0.5}
set data_slews {0.02 0.15 0.4 0.8 1.2}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set clock_ports [get_ports $clock_names]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_ports $port
  }
}
puts "views: clocks at [join $clock_names {, }], [llength $data_ports] data inputs"

# The resets' checks stand under their set_max_delay bound, not a clock edge, and keep the
# model's values
set asynchronous [expr {$mode eq "func" ? {core_rst_n lane_rst_n} : {}}]

set prefix [expr {$mode eq "func" ? "" : "_$mode"}]
set library $::env(DESIGN_NAME)$prefix
set parts $::env(VIEWS_DIR)/parts
file mkdir $parts
set models {}
set checks_name $parts/${library}_${corner}_checks.tsv
set checks [open $checks_name w]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    set model $parts/${library}_${corner}_${clock_slew}_$data_slew.lib
    write_timing_model -scene $corner -library_name $library $model
    lappend models $model

    foreach clock [all_clocks] {
      set others [lsearch -all -inline -not -exact [all_clocks] $clock]
      if {[llength $others]} {
        set_false_path -from $clock -to $others
      }
      set_input_delay 0 -clock $clock $data_ports
      foreach port $data_ports {
        set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          get_property $port $property
        }]
        puts $checks [join [list $clock_slew $data_slew [get_name $clock] [get_property $clock period] \
          [get_full_name $port] {*}$slacks] \t]
      }
      unset_input_delay -clock $clock $data_ports
      if {[llength $others]} {
        unset_path_exceptions -from $clock -to $others
      }
    }
  }
}
close $checks

# Clock insertion inside the partition for the block's clock tree arcs: rows of
# {transition earliest latest sinks} by side and edge, with the derates, each edge counted
# from the same edge at the clock pin
set insertion_file [open $::env(VIEWS_DIR)/${library}_${corner}_insertion.tcl w]
puts $insertion_file "# Clock insertion inside $::env(DESIGN_NAME) in $mode mode at the $corner corner, from $stage"
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  set port [get_full_name $source]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name $clock] in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend sinks $pin
    }
  }
  set rows {}
  set means {}
  foreach clock_slew {0.02 0.15 0.5 1.0} {
    set_input_transition $clock_slew [get_ports $port]
    foreach side {early late} property {min max} {
      foreach edge {rise fall} {
        set start [get_property $source arrival_${property}_$edge]
        set arrivals [lmap pin $sinks {expr {[get_property $pin arrival_${property}_$edge] - $start}}]
        dict lappend rows $side,$edge [format "%s %.4f %.4f %d" $clock_slew \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        dict lappend means $side,$edge [format "%s %.4f" $clock_slew \
          [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
      }
    }
  }
  dict for {key value} $rows {
    puts $insertion_file [list set latency($port,$corner,$key) $value]
  }

  # Mean over the sinks, which the top's scan clock step balances against
  dict for {key value} $means {
    puts $insertion_file [list set latency_mean($port,$corner,$key) $value]
  }
}
close $insertion_file

# Load of the core_clk pin for the top's tap buffer
# A Liberty pin gives its net's whole capacitance as one lumped load, and behind core_clk
# lies about 945 um of wire to the clock mux. The wire's resistance hides part of that
# capacitance from the driver, and the lumped load also slows the transition that the
# partition's arcs are read at. With the whole capacitance, the top's tap buffer
# (sg13g2_buf_16, flow/brodnica_alc/spine.tcl) brings the clock to the partition's
# registers later than it does through the wire, by a few hundredths of a ns at the slow
# corner. The registers' mean arrival is therefore measured here twice: with the tap
# buffer driving the pin through the wire (set_driving_cell, whose delay the timer counts
# beyond the cell's unloaded delay), and at a range of ideal transitions on the pin.
# view_tables.py then gives the pin the capacitance at which the tap buffer's delay into
# a lumped load, with the arrival at the transition that it makes, equals the arrival
# through the wire. The pin's capacitance serves only this delay: the net's whole
# capacitance stays in the partition's own sign-off.
proc tap_means {sinks fall_edge} {
  set means {}
  foreach edge {rise fall} offset [list 0 $fall_edge] {
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [get_property $pin arrival_max_$edge] - $offset}]
    }
    lappend means [format %.5f [expr {$total / [llength $sinks]}]]
  }
  return $means
}
set tap_cell sg13g2_buf_16
set tap_slew 0.15
set tap_name $parts/${library}_${corner}_tap.tsv
set tap [open $tap_name w]
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {$port ne "core_clk"} {
    continue
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name $clock] in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach slew {0.02 0.05 0.1 0.15 0.2 0.3 0.5} {
    set_input_transition $slew [get_ports $port]
    puts $tap [join [list $port ideal $slew {*}[tap_means $sinks $fall_edge]] \t]
  }
  set_driving_cell -lib_cell $tap_cell -pin X -input_transition_rise $tap_slew -input_transition_fall $tap_slew \
    [get_ports $port]
  puts $tap [join [list $port driven $tap_slew {*}[tap_means $sinks $fall_edge]] \t]
}
close $tap
set tap_liberty [lsearch -inline $::env([string toupper $corner]_LIB_FILES) *sg13g2_stdcell_*]

exec python3 $::env(PROJECT_DIR)/flow/view_tables.py --clock-slews [join $clock_slews ,] \
  --data-slews [join $data_slews ,] --checks $checks_name --asynchronous [join $asynchronous ,] \
  --tap $tap_name --tap-cell $tap_cell --tap-liberty $tap_liberty \
  --output $::env(VIEWS_DIR)/${library}[expr {$mode eq "func" ? "_func" : ""}]_$corner.lib {*}$models >@ stdout
file delete -force {*}$models $checks_name $tap_name

# Abstract, which the functional views carry for both modes
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
