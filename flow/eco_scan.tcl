# Lane tree against the core tree in shift mode, on the routed database
#
# In shift mode scan_clk drives both of the partition's trees through its clock muxes. Once
# the gated groups of the core clock were delayed to meet its free registers
# (flow/clock_gates.tcl), the core tree's registers sat near 3.5 ns at the slow corner and
# the lane tree's near 2.2 ns, and sign-off found 25 of the 580 registers on port paths more
# than 1.2 ns (3% of the shift period) before their mean, the lane capture registers at
# 1.298 ns. The lane clock mux's scan input is delayed here, one sg13g2_buf_4 at a time,
# until every register on a port path lies within ECO_SCAN_WINDOW of their mean at the slow
# corner. The functional clocks do not pass that input. The hold repair of shift paths
# follows in a session of flow/eco.tcl.
#
# Reads ECO_INPUT and the parasitics that flow/eco_extract.tcl wrote for it (ECO_STEM), and
# writes ECO_OUTPUT. Where every register is within the window the input is copied unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set sdc_name 5_4_eco_shift.sdc
set sdc [open $::env(RESULTS_DIR)/$sdc_name w]
puts $sdc "# Written by flow/eco_scan.tcl: the sign-off constraints of mode shift"
puts $sdc "source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).shift.sdc"
close $sdc
load_design $::env(ECO_INPUT) $sdc_name
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
foreach corner $::env(CORNERS) {
  set bound [expr {$corner eq "fast" ? "min" : "max"}]
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_${bound}.spef
}
source $::env(FLOW_DIR)/clock_gates.tcl
set window $::env(ECO_SCAN_WINDOW)
set block [ord::get_db_block]
set mux [$block findInst u_lane_clock_mux/u_mux]
if {$mux eq "NULL"} {
  error "eco scan: no lane clock mux u_lane_clock_mux/u_mux"
}

# Registers on port paths: reached from an input, or reaching an output, through logic
# alone, traced in the netlist. The inputs that the shift constraints hold by case analysis,
# and the clocks, lead nowhere in this mode.
set held {scan_mode scan_en core_rst_n lane_rst_n core_clk lane_clk scan_clk}
# Registers and latches end a trace; macros end it too and are not counted, nor are clock gates
proc eco_scan_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}
proc eco_scan_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}
set registers {}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $held && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_scan_sequential $inst]} {
      if {[eco_scan_register $inst]} {
        dict set registers [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_scan_sequential $inst]} {
      if {[eco_scan_register $inst]} {
        dict set registers [$inst getName] 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend nets [$input getNet]
      }
    }
  }
}
set clock_pins {}
foreach name [dict keys $registers] {
  set pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
  if {$pin ne ""} {
    lappend clock_pins $pin
  }
}
if {![llength $clock_pins]} {
  error "eco scan: no registers found on port paths"
}

# Worst distance from the mean at the slow corner, and whether the worst register is early
proc eco_scan_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0
  set worst_pin ""
  set worst_arrival 0
  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $pin
      set worst_arrival $arrival
    }
  }
  return [list $mean $worst $worst_pin $worst_arrival]
}

# The incremental global route starts before the first buffer, so that it routes the new nets
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
lassign [clock_location $mux] mux_x mux_y
set scan_input [$mux findITerm A1]
set original_net [$scan_input getNet]
set added 0
for {set round 0} {$round <= 12} {incr round} {
  lassign [eco_scan_spread $clock_pins] mean worst worst_pin worst_arrival
  puts [format "eco scan: round %d, %d registers on port paths, mean %.3f ns, worst %s at %.3f ns (%.3f from the mean)" \
    $round [llength $clock_pins] $mean [get_full_name $worst_pin] $worst_arrival $worst]
  if {$worst <= $window || $worst_arrival > $mean} {
    break
  }
  if {$round == 12} {
    error "eco scan: still [format %.3f $worst] ns from the mean after $added buffers"
  }
  clock_delay_input eco_scan_delay_$added sg13g2_buf_4 $scan_input $mux_x [expr {$mux_y + 4 * ($added + 1)}]
  incr added
  # The new nets have no extracted parasitics: they are a few um long beside the mux
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set bound [expr {$corner eq "fast" ? "min" : "max"}]
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_${bound}.spef
  }
}
if {$worst > $window} {
  error "eco scan: the worst register, [get_full_name $worst_pin], is late by [format %.3f $worst] ns, which delay at the lane mux cannot mend"
}
if {!$added} {
  utl::info FLW 930 "ECO scan: every register on a port path within $window ns of the mean, database passed through"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}
utl::info FLW 931 "ECO scan: $added buffers ahead of the lane clock mux's scan input"

# Only the new buffers move, and only their nets and the scan net they leave are routed
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_scan_delay_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[$original_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$original_net getWire]
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco_scan_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_8_eco_scan_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed]} {
  error "eco scan: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
