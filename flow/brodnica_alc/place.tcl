# brodnica_alc after global placement: stitch the top's own chains, then the flow checks
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

# The partition's views carry both modes' arcs, and check_setup lists a partition pin for
# the checks against the other mode's clock, however well this mode times it. Such a pin
# passes when it is held constant or has a slack in this mode.
proc flow_check_setup {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set kept {}
  set excused 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(u_ch[0-3]/\S+)$} $line -> name]} {
      set pin [get_pins $name]
      set slacks [list [get_property $pin slack_max] [get_property $pin slack_min]]
      if {[sta::pin_sim_logic_value $pin] in {0 1} || [lsearch -not $slacks INF] >= 0} {
        incr excused
        continue
      }
    }
    lappend kept $line
  }
  set findings [lsearch -all -inline -regexp $kept {^\s+\S}]
  utl::info FLW 940 "check_setup: $excused partition pins timed or constant in this mode."
  if {[llength $findings]} {
    puts [join $kept "\n"]
    utl::error FLW 930 "check_setup is not clean."
  }
}
source $::env(BLOCK_DIR)/scan_ports.tcl

# Chains 16 to 19 hold the top's own flops, all in the core domain
scan_stitch {{16 core_clk} {17 core_clk} {18 core_clk} {19 core_clk}} 120.0
top_scan_ports 300.0
scan_mode_tree 300.0
estimate_parasitics -placement

# Long nets from partition outputs
# The partition is signed off with 20 fF on each output, where its port buffers are
# sg13g2_buf_2. A top net running to the strip gave u_ch3/dsk_mark 0.21 pF, and on such a
# load the views' clock-to-output arcs read 0.030 ns faster than flat timing. Each output net
# longer than 200 um gets a buffer just outside the partition's edge, beside the pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "alc_channel"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [[$other getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xCenter]
      lappend ys [[$bterm getBBox] yCenter]
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    if {$length <= 200.0} {
      continue
    }
    # The nearest edge, since a pin's shape lies just inside the outline
    lassign [$iterm getAvgXY] found x y
    set step [expr {6 * $micron}]
    set edges [list [list [expr {$x - [$box xMin]}] x [expr {[$box xMin] - $step}]] \
      [list [expr {[$box xMax] - $x}] x [expr {[$box xMax] + $step}]] \
      [list [expr {$y - [$box yMin]}] y [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] y [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance axis value
    set $axis $value
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] partition_out_buffer_$buffered]
    set stub [odb::dbNet_create $block partition_out_$buffered]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
utl::info FLW 941 "$buffered partition outputs with nets over 200 um buffered at the pin."

# Port buffers came in with global placement
global_connect

flow_checks {RM_IHPSG13_1P_256x64_c2_bm_bist R0 alc_channel R0}
