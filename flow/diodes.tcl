# Antenna diodes at the edges that check_antennas cannot see into, on the routed database
#
# check_antennas judges a net by what the database holds. Of a macro it sees only its LEF, and
# neither the partition's abstract nor the kit's SRAM views state the gate area behind an
# input pin or the metal inside the macro. A net that crosses a macro's edge can therefore
# break the technology LEF's cumulative ratio in the GDS, where the macro's metal and gates
# are drawn, while check_antennas passes it; and a router that moves the wire moves the fault
# to another net. So every gate on such a net gets an sg13g2_antennanp beside it, whatever
# its route, and the diode joins the net through the short wire to its neighbour:
#   - each input port of this level (the partition is a hardened block at the top, and the
#     top one in the chip): a diode beside the port's pin, and one beside each gate that the
#     port's net drives;
#   - each input pin of an SRAM;
#   - at the top, each gate driven by an output of a partition.
# The diodes are placed at their gate or pin, and only they move in legalization. Every net
# that gains one is routed again in full, then repair_antennas and check_antennas run as in
# the ECO stages. The stage runs once, after the last timing ECO, so that no later buffer
# takes a gate's place on such a net. The diodes' distance from their gate or pin is printed.
#
# Reads ECO_INPUT, writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "diodes: sg13g2_antennanp not found"
}
set diode_width [$master getWidth]
set diode_height [$master getHeight]
set core [$block getCoreArea]

proc is_supply {type} {
  return [expr {$type eq "POWER" || $type eq "GROUND"}]
}
proc is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] in {INPUT INOUT} && ![is_supply [$mterm getSigType]]}]
}
proc is_sram {inst} {
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}
proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq "alc_channel"}]
}
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Targets: a key for each gate or pin, with its net, where the diode starts, and what for
set targets [dict create]
proc add_target {key net x y kind} {
  if {![dict exists $::targets $key]} {
    dict set ::targets $key [list $net $x $y $kind]
  }
}
# A gate of a standard cell: the diode starts at the cell's own location
proc add_gate {iterm kind} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp" || ![is_input $iterm]} {
    return
  }
  lassign [$inst getLocation] x y
  add_target [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet] $x $y $kind
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [is_supply [$bterm getSigType]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr ports
  lassign [box_center [$bterm getBBox]] x y
  add_target port:[$bterm getName] $net $x $y port
  foreach iterm [$net getITerms] {
    add_gate $iterm port_gate
  }
}
set srams 0
set partitions 0
foreach inst [$block getInsts] {
  if {[is_sram $inst]} {
    incr srams
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_input $iterm]} {
        continue
      }
      lassign [box_center [$iterm getBBox]] x y
      add_target [$inst getName]/[[$iterm getMTerm] getName] $net $x $y sram
    }
  } elseif {[is_partition $inst]} {
    incr partitions
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      foreach load [$net getITerms] {
        add_gate $load partition_load
      }
    }
  }
}
if {!$ports} {
  error "diodes: no input port found"
}

# A diode for each target, started at its gate or pin inside the core; a start on a macro
# is left to legalization, which moves it to the nearest free site
source $::env(BLOCK_DIR)/route.tcl
remove_fillers
global_route -start_incremental
set added {}
set starts [dict create]
set nets [dict create]
set counts [dict create]
dict for {key target} $targets {
  lassign $target net x y kind
  set x [expr {max([$core xMin], min($x, [$core xMax] - $diode_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $diode_height))}]
  set diode [odb::dbInst_create $block $master antenna_edge_[llength $added]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set starts $diode [list $x $y $key]
  dict set nets [$net getName] $net
  dict incr counts $kind
  lappend added $diode
}
utl::info FLW 960 "Edge diodes: [llength $added] on [dict size $nets] nets ($counts), at $ports input\
  ports, $srams SRAMs and $partitions partitions"

# Only the diodes move
set moving [dict create]
foreach diode $added {
  dict set moving $diode 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# How far legalization moved each diode from where it started
set far 0
set worst 0.0
set worst_key ""
dict for {diode start} $starts {
  lassign $start x0 y0 key
  lassign [$diode getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($micron)}]
  if {$moved > $worst} {
    set worst $moved
    set worst_key $key
  }
  if {$moved > 25.0} {
    incr far
  }
}
utl::info FLW 961 [format "Edge diodes: %d moved more than 25 um from their start, the farthest %.1f um (%s)" \
  $far $worst $worst_key]

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_diodes_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_9_diodes_drc.rpt -verbose 1
}
check_antennas
if {![design_is_routed]} {
  error "diodes: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
