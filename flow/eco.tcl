# ECO on the routed database, one mode a session (ECO_MODE = func or shift): the last setup,
# hold and design-rule misses of that mode are repaired on extracted parasitics, only new
# and resized cells move, and only the nets whose pins changed are routed again. Reads
# ECO_INPUT and the parasitics that flow/eco_extract.tcl wrote for it, and writes
# ECO_OUTPUT. With no miss the input file is copied unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "eco: ECO_MODE is $mode, not func or shift"
}
# The session reads the sign-off constraints of its mode alone, not the flow's: a small
# file in the results folder sources them, as the flow's loader reads its SDC from there
set sdc_name 5_4_eco_${mode}.sdc
set sdc [open $::env(RESULTS_DIR)/$sdc_name w]
puts $sdc "# Written by flow/eco.tcl: the sign-off constraints of mode $mode"
puts $sdc "source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).${mode}.sdc"
close $sdc
load_design $::env(ECO_INPUT) $sdc_name
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Extracted parasitics: slow with the larger capacitance, fast with the smaller
proc eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set bound [expr {$corner eq "fast" ? "min" : "max"}]
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_${bound}.spef
  }
  puts "eco $::env(ECO_STEM), worst of the corners $::env(CORNERS):"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Each net's pins with their cells, masters and places, to find the nets that changed
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

eco_read_parasitics

# The port budgets' reference registers are picked again on the extracted arrivals, as
# sign-off picks them. Picked on the arrivals without wire at load, they read the
# partition's chain inputs 0.18 ns easier than sign-off did.
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).${mode}.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The ECO acts only on a real miss of the extracted figures, and then repairs to its margins
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Shift has 40 ns of setup to spare, so its setup is not repaired here
set misses [expr {$worst_hold < 0 || $electrical > 0}]
if {$mode eq "func" && $worst_setup < 0} {
  set misses 1
}
if {!$misses} {
  utl::info FLW 910 [format "ECO %s: nothing to repair (setup %.3f ns, hold %.3f ns, %d slew or capacitance misses), database passed through" \
    $mode $worst_setup $worst_hold $electrical]
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}
utl::info FLW 914 [format "ECO %s: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses, repaired to margins of %.3f and %.3f ns" \
  $mode $worst_setup $worst_hold $electrical $setup_margin $hold_margin]

set before_pins [eco_net_pins]
set before_masters [eco_masters]

# Repairs with the level's routing layers and capacity (route.tcl)
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
repair_design -cap_margin 20 -verbose
# ECO_SETUP_MOVES can keep setup repair to moves that leave every net's pins as they are.
# A pin swap or a new buffer changes a net whose extracted parasitics are then dropped, and
# the repair judges it without wire: at the top a pin swap read 0.12 ns of gain that the
# routed layout did not give.
# On the partition's second func session the setup repair stopped in its rebuffering, which
# could not build a tree from a net's global route (RSZ-0074), and routing every net
# globally again did not clear it. The repair then runs once more with sizing alone: with
# only buffer moves left out, its pin swaps on ch_id[0]'s cone read as met and the routed
# layout missed setup by 0.056 ns at sign-off. A session that does not meet the error is
# unchanged.
if {$mode eq "func"} {
  set setup_repair [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$::env(ECO_SETUP_MOVES)]
  if {[catch $setup_repair message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    utl::warn FLW 915 "ECO $mode: setup repair stopped in rebuffering ($message), repaired again without buffer moves"
    {*}$setup_repair -skip_pin_swap -skip_buffering -skip_gate_cloning
  }
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move: every other cell is locked while they are legalised
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets go, so that the router lays them again
set touched {}
dict for {name items} [eco_net_pins] {
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $items} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_masters [$inst getName]]} {
    incr added
  }
}
utl::info FLW 911 "ECO $mode: [llength $touched] nets to route again, $added cells added."
global_route -end_incremental

if {[llength $touched]} {
  # DRT-1010 (a non-orthogonal wire) came on untouched nets while the ECO extracted in
  # this session. Should it come again, the router names every such net before it stops,
  # so their wires are taken away and the routing is started again.
  set rerouted {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set found {}
    foreach {line escaped} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      set name [string map {\\ {}} $escaped]
      if {$name ni $found} {
        lappend found $name
      }
    }
    if {![llength $found] || $attempt == 3} {
      error "eco: detailed routing stopped on attempt $attempt: $message"
    }
    global_route -start_incremental
    foreach name $found {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: DRT-1010 names net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
    global_route -end_incremental
    utl::warn FLW 912 "ECO $mode: DRT-1010 on [llength $found] nets, their wires taken away: $found"
  }
  utl::info FLW 913 "ECO $mode: [llength $rerouted] untouched nets routed again for DRT-1010"
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1
  }
  check_antennas
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
