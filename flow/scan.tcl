# Scan insertion by location, shared by both levels

# Swap every flop for its scan twin and tie its enable to scan_en. On this kit
# scan_replace must run before the power grid exists.
proc scan_swap {} {
  set block [ord::get_db_block]
  scan_replace
  set enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    [$inst findITerm SCE] connect $enable
    incr count
  }
  utl::info FLW 901 "Scan flops swapped in: $count."
}

# The functional clock port behind a clock pin, through gates, buffers and the
# scan clock mux (whose A0 input carries the functional clock).
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The flop that a synchronizer's first stage feeds, found by connectivity because
# synthesis names the second stage after the module's output
proc scan_second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Order flops along vertical stripes, up one and down the next, and keep each
# synchronizer's first stage directly ahead of its second.
proc scan_order {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $stripe)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]

  set follows {}
  set leads {}
  foreach inst $insts {
    if {[string match *stage1_q* [$inst getName]]} {
      set second [scan_second_stage $inst]
      if {$second ne ""} {
        dict set follows $second $inst
        dict set leads $inst $second
      }
    }
  }
  set placed {}
  set order {}
  foreach entry $sorted {
    set inst [lindex $entry 2]
    if {[dict exists $placed $inst] || [dict exists $follows $inst]} {
      continue
    }
    lappend order $inst
    dict set placed $inst 1
    if {[dict exists $leads $inst]} {
      lappend order [dict get $leads $inst]
      dict set placed [dict get $leads $inst] 1
    }
  }
  return $order
}

# Connect one chain: scan_in[index] -> SCD ... Q -> scan_out[index]. The RTL ties
# scan_out low, so the port moves onto the last Q net and a tie left idle goes.
proc scan_connect {index insts} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_bterm getNet]
  $out_bterm connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  if {[string match *stage1_q* [[lindex $insts end] getName]]} {
    utl::error FLW 902 "Chain $index ends on a synchronizer's first stage."
  }
}

# Stitch chains by location. chains is a list of {index clock_port}; the flops of
# one clock port are shared out evenly over its chains.
proc scan_stitch {chains stripe} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    dict lappend domains $port $inst
  }

  set wanted {}
  foreach chain $chains {
    lassign $chain index port
    dict lappend wanted $port $index
  }
  foreach port [dict keys $domains] {
    if {![dict exists $wanted $port]} {
      utl::error FLW 903 "[llength [dict get $domains $port]] scan flops are clocked from '$port', which has no chain."
    }
  }

  dict for {port indices} $wanted {
    if {![dict exists $domains $port]} {
      utl::error FLW 904 "No scan flops are clocked from $port."
    }
    set order [scan_order [dict get $domains $port] [expr {int($stripe * [$block getDbUnitsPerMicron])}]]
    set count [llength $order]
    set chains_here [llength $indices]
    set start 0
    for {set k 0} {$k < $chains_here} {incr k} {
      set end [expr {($count * ($k + 1)) / $chains_here}]
      set members [lrange $order $start [expr {$end - 1}]]
      if {[string match *stage1_q* [[lindex $members end] getName]]} {
        incr end
        set members [lrange $order $start [expr {$end - 1}]]
      }
      scan_connect [lindex $indices $k] $members
      utl::info FLW 905 "Chain [lindex $indices $k] ($port): [llength $members] flops."
      set start $end
    }
  }
}

# A buffer at every scan port. The ports must not meet logic directly, and the flow's port
# buffering skips scan_in, which the functional constraints hold by case analysis. The
# buffers are made in the database, as insert_buffer crashes on this hierarchical netlist.
proc scan_port_buffers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]} [$bterm getName] -> direction index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "scan_${direction}_buffer_$index"]
    set inner [odb::dbNet_create $block "scan_${direction}_inner_$index"]
    if {$direction eq "in"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 906 "Scan port buffers: $count."
}

# scan_mode is held by case analysis in the functional constraints, so neither the port
# buffering nor design repair touches it, and it crosses the whole level. It gets a buffer
# at the port and one beside each load farther than reach (um) from it.
proc scan_mode_tree {reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set db [ord::get_db]
  set bterm [$block findBTerm scan_mode]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {min(max([$box xCenter], [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
  set port_y [expr {min(max([$box yCenter], [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]

  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_mode_root]
  set trunk [odb::dbNet_create $block scan_mode_trunk]
  set loads [$net getITerms]
  [$root findITerm A] connect $net
  [$root findITerm X] connect $trunk
  $root setLocation $port_x $port_y
  $root setPlacementStatus PLACED

  set leaves 0
  foreach iterm $loads {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {abs($x - $port_x) + abs($y - $port_y) <= $reach * $micron} {
      $iterm connect $trunk
      continue
    }
    set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_mode_leaf_$leaves]
    set branch [odb::dbNet_create $block scan_mode_branch_$leaves]
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm X] connect $branch
    $iterm connect $branch
    set x [expr {min(max($x, [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr leaves
  }
  utl::info FLW 907 "scan_mode: a port buffer and $leaves leaf buffers."
}
