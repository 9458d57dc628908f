# Partition chains broken for the scan flush to reject. BAD_FAULT selects the fault:
# "swap" trades the scan inputs of the flops at positions 100 and 300 of chain 1, so
# positions 100 to 299 close into a loop off every chain; "enable" ties the scan
# enable of the flop at position 450 of chain 2 low. Reads BAD_INPUT, writes BAD_OUTPUT.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Next flop on a chain, through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {index count} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while {[llength $flops] < $count} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      utl::error FLW 990 "Chain $index has only [llength $flops] flops."
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

switch $::env(BAD_FAULT) {
  swap {
    set flops [chain_flops 1 301]
    set first [[lindex $flops 100] findITerm SCD]
    set second [[lindex $flops 300] findITerm SCD]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
  }
  enable {
    set flop [lindex [chain_flops 2 451] 450]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_scan_tie]
    set low [odb::dbNet_create $block bad_scan_low]
    [$tie findITerm L_LO] connect $low
    [$flop findITerm SCE] disconnect
    [$flop findITerm SCE] connect $low
  }
  default {
    utl::error FLW 991 "Unknown fault $::env(BAD_FAULT)."
  }
}

write_db $::env(BAD_OUTPUT)
