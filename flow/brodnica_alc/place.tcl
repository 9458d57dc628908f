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

# Port buffers came in with global placement
global_connect

flow_checks {RM_IHPSG13_1P_256x64_c2_bm_bist R0 alc_channel R0}
