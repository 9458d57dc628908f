# Last ECO stage on the routed database (func mode): a setup miss that ends in a slow
# transition on a long wire gets a buffer beside the wire's driver
#
# After the three ECO sessions (flow/eco.tcl) the partition missed setup by 0.047 ns at
# sign-off on one path of the cubic datapath: its last cell, an sg13g2_xnor2_1, drove 70 fF
# of wire to the capture register at 0.92 ns of slew, and the register's setup time grew to
# 0.54 ns with it. The kit has no larger XNOR, and the sessions' setup repair could not
# rebuffer on that path: it stops on another net of the path whose global route it cannot
# read (RSZ-0074), and falls back to sizing. Here every path that misses the margin on
# extracted parasitics is walked, and each net on it whose driver's output slew passes
# ECO_LAST_SLEW at the slow corner and that has a single load gets an sg13g2_buf_4 beside the
# driver, which then drives the wire. Only the new buffers move, and only the two nets of
# each are routed again. With no such net the input is copied unchanged.
#
# Reads ECO_INPUT and the parasitics that flow/eco_extract.tcl wrote for it (ECO_STEM), and
# writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set sdc_name 5_4_eco_func.sdc
set sdc [open $::env(RESULTS_DIR)/$sdc_name w]
puts $sdc "# Written by flow/eco_last.tcl: the sign-off constraints of mode func"
puts $sdc "source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc"
close $sdc
load_design $::env(ECO_INPUT) $sdc_name
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
foreach corner $::env(CORNERS) {
  set bound [expr {$corner eq "fast" ? "min" : "max"}]
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_${bound}.spef
}
# The port budgets' reference registers are picked on the extracted arrivals (flow/eco.tcl)
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]
set margin $::env(ECO_SETUP_MARGIN)
set slew_limit $::env(ECO_LAST_SLEW)
puts "eco last: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns on extracted parasitics"

# Nets to buffer: on each path that misses the margin, single-load nets whose driver's
# output slew passes the limit
set nets {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 1 && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
      puts [format "eco last: %s drives %s at %.3f ns of slew (path slack %.3f ns)" [get_full_name $pin] \
        [get_full_name $loads] [get_property $pin slew_max] [get_property $path slack]]
    }
  }
}
if {![llength $nets]} {
  utl::info FLW 920 "ECO last: no path below the setup margin ends in a slow single-load net, database passed through"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set touched {}
set added {}
foreach name $nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco last: net $name not found in the database"
  }
  set driver {}
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  set index [llength $added]
  set buffer [odb::dbInst_create $block $master eco_last_buffer_$index]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_last_net_$index]
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $load connect $output
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name eco_last_net_$index
  lappend added $buffer
}

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
utl::info FLW 921 "ECO last: [llength $added] buffers on [llength $nets] nets: $nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco_last_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco_last_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed]} {
  error "eco last: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
