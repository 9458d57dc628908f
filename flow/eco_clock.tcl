# Clock transition at the top's sinks, on the routed database (func mode)
#
# The clock tree stage upsizes tree buffers until their output slew, estimated on placement
# parasitics, is within 0.15 ns at the slow corner (flow/clock_leaves.tcl). Routed, one
# branch of the top's tree (clkbuf_4_11__f_clk_regs, an sg13g2_buf_8) carries about 1 mm of
# wire east to two channel registers beside u_ch0's pins, which hang on it directly beside a
# leaf buffer, and sign-off read 161.8 ps at those two clock pins at the typical corner
# against the specification's 150 ps; every other sink was at least 20 ps inside the limit.
# Here every register and SRAM clock pin of the level (not the partitions' pins) is read at
# the slow corner on extracted parasitics, and the sinks of one net whose slew passes
# ECO_CLOCK_SLEW are moved behind an sg13g2_buf_4 placed among them, which the net then
# drives in their place. Only the new buffers move, and only the nets that they split are
# routed again. With no such sink the input is copied unchanged.
#
# Reads ECO_INPUT and the parasitics that flow/eco_extract.tcl wrote for it (ECO_STEM), and
# writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set sdc_name 5_4_eco_func.sdc
set sdc [open $::env(RESULTS_DIR)/$sdc_name w]
puts $sdc "# Written by flow/eco_clock.tcl: the sign-off constraints of mode func"
puts $sdc "source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc"
close $sdc
load_design $::env(ECO_INPUT) $sdc_name
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
foreach corner $::env(CORNERS) {
  set bound [expr {$corner eq "fast" ? "min" : "max"}]
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_${bound}.spef
}
source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]
set slew_limit $::env(ECO_CLOCK_SLEW)

# Sinks over the limit, grouped by the net that drives them
set groups [dict create]
set checked 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "alc_channel"} {
    continue
  }
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
  }
  if {$slew > $slew_limit} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net [get_full_name $pin]
    puts [format "eco clock: %s at %.3f ns on %s" [get_full_name $pin] $slew $net]
  }
}
if {!$checked} {
  error "eco clock: no register clock pin found"
}
puts [format "eco clock: %d clock pins, worst slew %.3f ns at the slow corner (limit %.3f ns)" \
  $checked $worst $slew_limit]
if {![dict size $groups]} {
  utl::info FLW 950 "ECO clock: no clock pin over [format %.3f $slew_limit] ns, database passed through"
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
dict for {name pins} $groups {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco clock: net $name not found in the database"
  }
  set index [llength $added]
  set buffer [odb::dbInst_create $block $master eco_clock_buffer_$index]
  set output [odb::dbNet_create $block eco_clock_net_$index]
  $output setSigType CLOCK
  set xs {}
  set ys {}
  foreach pin $pins {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} {
      error "eco clock: pin $pin not found in the database"
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name eco_clock_net_$index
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
utl::info FLW 951 "ECO clock: [llength $added] buffers on [dict size $groups] nets: [dict keys $groups]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco_clock_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco_clock_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed]} {
  error "eco clock: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
