# Strings of rebuffer cells: setup repair can chain dozens of rebuffer cells along one
# path, each driving the next, and then fail on that path. remove_rebuffer_strings takes
# out every rebuffer cell whose input another rebuffer cell drives, and repairs setup again
# without adding buffers. The first rebuffer cell of each string stays, since it carries
# the long wire.

proc rebuffer_strings {} {
  set strung {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} { continue }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { continue }
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        lappend strung [$inst getName]
        break
      }
    }
  }
  return $strung
}

proc remove_rebuffer_strings {} {
  set strung [rebuffer_strings]
  puts "rebuffer cells driven by another rebuffer cell: [llength $strung]"
  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[llength $strung] == 0} {
    return
  }
  estimate_parasitics -placement
  remove_buffers {*}$strung
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
  detailed_placement
  estimate_parasitics -placement
}
