# Parasitics of one level at the slow, typical and fast corners, for its views and the hand-off
set level $::env(EXTRACT_NAME)
set output $::env(EXTRACT_DIR)
set slow $::env(EXTRACT_SLOW_CAP)
set fast $::env(EXTRACT_FAST_CAP)
file mkdir $output

# This session extracts, so it must never write the database: extraction reorders the
# stored wires, and a database written after it loses the router's minimum-area patches.
read_db $::env(EXTRACT_DATABASE)

# Cut resistances of the tech LEF
set lef [open $::env(EXTRACT_TECH_LEF)]
set layer ""
set cut 0
set cuts {}
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef

# The platform's set_layer_rc left a tenth of the LEF's resistance on the cut layers (2 ohm
# for Via1), and sign-off puts the LEF's back before it extracts. The routed vias of the
# current databases carry the LEF's own 20 ohm, so the files come out the same either way.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $cuts $name]} {
    error "the tech LEF gives no resistance for the cut layer $name"
  }
  puts "extract_corners: $name [$layer getResistance] ohm in the database, [dict get $cuts $name] ohm used"
  $layer setResistance [dict get $cuts $name]
}

# Typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RCX_RULES)
write_spef $output/${level}_typ.spef

# Slow and fast corners scale the capacitance and keep the wire resistance. Every call of
# adjust_rc scales the extracted values, not those of the call before (so with this OpenROAD),
# and the written ratio is checked to stop the run if that ever changes.
proc capacitance {} {
  set total 0.0
  foreach net [[ord::get_db_block] getNets] {
    set total [expr {$total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  }
  return $total
}
set nominal [capacitance]
foreach {corner factor} [list slow $slow fast $fast] {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set ratio [expr {[capacitance] / $nominal}]
  if {abs($ratio - $factor) > 1e-3} {
    error "adjust_rc $factor left the $corner capacitance at [format %.4f $ratio] of nominal"
  }
  write_spef $output/${level}_$corner.spef
  puts "extract_corners: $level $corner capacitance [format %.4f $ratio] of nominal"
}
