# Registers that the tree builder hung on an upper tree buffer, and clock buffers over the fanout
# limit, after the tree and its taps. The builder left two registers on level-8 buffers 480 and
# 630 um away, behind 200 ps of edge at the typical corner (hdr_evn[18] had 151 ps routed in run
# flow-54, against sign-off's 150), and the reg_clk root buffer with 16 loads and one core_clk leaf
# with 9, against the kit's fanout limit of 8, which sign-off holds on clock nets too.
set block [ord::get_db_block]
set fanout_limit 8

proc evb_clock_buffer_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc evb_clock_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers $inst
  }
  return $buffers
}

proc evb_input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Each such register moves to the nearest leaf buffer of its tree that has room and is nearer than
# its own driver, so that it is clocked at the leaves' depth like its neighbours.
set leaves {}
foreach inst [evb_clock_buffers $block] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaves $root $inst
  }
}
set rehung 0
foreach inst [evb_clock_buffers $block] {
  if {![regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$inst getName] -> root] || ![dict exists $leaves $root]} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  foreach sink [evb_clock_buffer_sinks $inst] {
    lassign $sink iterm x y
    if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set best ""
    set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    foreach leaf [dict get $leaves $root] {
      if {[evb_input_count [[$leaf findITerm X] getNet]] >= $fanout_limit} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr rehung
    puts "clock_leaves: [[$iterm getInst] getName] moved from [$inst getName] to [$best getName],\
      [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
  }
}

# Fanout: a buffer whose parent net has room gets a copy beside it, which takes the sinks on the far
# side of its longer span. Otherwise each extra sink moves to the nearest sibling with room, which
# sits at the same depth of the tree.
set copies 0
set moved 0
foreach inst [evb_clock_buffers $block] {
  set sinks [evb_clock_buffer_sinks $inst]
  set count [llength $sinks]
  if {$count <= $fanout_limit} {
    continue
  }
  set parent [[$inst findITerm A] getNet]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  if {[evb_input_count $parent] < $fanout_limit} {
    set far [lrange $sorted [expr {$count / 2}] end]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
    [$copy findITerm A] connect $parent
    set net [odb::dbNet_create $block "[[[$inst findITerm X] getNet] getName]_copy"]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    incr copies
    puts "clock_leaves: [$inst getName] had $count sinks, [llength $far] moved to a copy"
    continue
  }
  set siblings {}
  foreach iterm [$parent getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $inst && [string match sg13g2_buf_* [[$other getMaster] getName]]} {
      lappend siblings $other
    }
  }
  foreach sink [lrange $sorted $fanout_limit end] {
    lassign $sink iterm x y
    set best ""
    set best_distance 0
    foreach other $siblings {
      if {[evb_input_count [[$other findITerm X] getNet]] >= $fanout_limit} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock_leaves: no sibling of [$inst getName] has room for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr moved
    puts "clock_leaves: [[$iterm getInst] getName] moved from [$inst getName] to [$best getName]"
  }
}
puts "clock_leaves: $rehung registers moved to leaves, $copies buffer copies, $moved sinks moved to siblings"
