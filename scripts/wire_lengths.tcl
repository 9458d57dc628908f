# Routed length of every signal net on each layer, from a routed database, for the fit of
# extracted wire capacitance against length (scripts/fit_wire_cap.py).
#   ODB=build/.../6_final.odb CSV=out.csv openroad -no_init -exit scripts/wire_lengths.tcl
# Each line: net name, via count, then LAYER=length in database units, space-separated.
# Decoder codes (odb::dbWireDecoder): 0 to 2 start a path, 4 and 5 are points, 6 and 7 vias,
# 12 ends the wire.
read_db $::env(ODB)
set out [open $::env(CSV) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set w [$net getWire]
  if {$w eq "NULL"} continue
  set d [odb::dbWireDecoder]
  $d begin $w
  set len [dict create]
  set prev {}
  set vias 0
  while {1} {
    set op [$d next]
    if {$op == 12} break
    if {$op == 4 || $op == 5} {
      set p [$d getPoint]
      set l [[$d getLayer] getName]
      if {$prev ne "" && ([lindex $prev 2] eq $l || [lindex $prev 2] eq "*")} {
        dict incr len $l [expr {abs([lindex $p 0]-[lindex $prev 0]) + abs([lindex $p 1]-[lindex $prev 1])}]
      }
      set prev [list [lindex $p 0] [lindex $p 1] $l]
    } elseif {$op == 6 || $op == 7} {
      incr vias
      if {$prev ne ""} { lset prev 2 "*" }
    } elseif {$op <= 2} { set prev {} }
  }
  set items {}
  dict for {k v} $len { lappend items "$k=$v" }
  puts $out "[$net getName],$vias,[join $items ;]"
}
close $out
