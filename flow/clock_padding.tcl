# Room beside clock gates and clock tree buffers. Every descriptor gate sits at its registers'
# centroid, which is near the middle of the descriptor array for all of them, so the gates, the
# upper levels of their trees and the hold buffers filled one 50 by 100 um spot to 97% and the
# router could not reach their pins (run flow-32). Two sites each side spread them at legalization.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend padded $inst
      break
    }
  }
}
# by database instance, since the names of the descriptors' cells hold escaped brackets that
# get_cells reads as patterns
foreach inst $padded {
  dpl::set_padding_inst $inst 2 2
}
puts "clock_padding: [llength $padded] clock gates and tree buffers padded"
