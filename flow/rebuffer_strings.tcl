# Strings of small repair buffers
# repair_timing strings buf_1 and buf_2 rebuffer cells in series on a side path, each driving only
# the next, and then stops on them. On run flow-56's global routes one such string of eight added
# 0.8 ns to the worst status gate enable. We take out every string of three or more. Strings of
# larger buffers drive long wires and stay: taking them out too cost 7 ns at the tree stage.
set block [ord::get_db_block]

proc evb_small_rebuffer {inst} {
  if {![string match rebuffer* [$inst getName]]} {
    return 0
  }
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

proc evb_small_rebuffer_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set upstream [[$net getFirstOutput] getInst]
  if {[evb_small_rebuffer $upstream]} {
    return $upstream
  }
  return ""
}

set string_cells [dict create]
foreach inst [$block getInsts] {
  if {![evb_small_rebuffer $inst]} continue
  set members [list $inst]
  set upstream [evb_small_rebuffer_driver $inst]
  while {$upstream ne "" && [llength $members] < 100} {
    lappend members $upstream
    set upstream [evb_small_rebuffer_driver $upstream]
  }
  if {[llength $members] >= 3} {
    foreach member $members {
      dict set string_cells [$member getName] 1
    }
  }
}

set names [dict keys $string_cells]
puts "rebuffer strings: [llength $names] buf_1 and buf_2 cells in strings of three or more"
# remove_buffers with no name strips every buffer, the clock tree too, so it runs only on a list
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
