# Metal5 across the macros: the share of each macro's height on which some grid shape (a stripe or a
# via stack's Metal5 pad) stands, since an east-west wire over a bank has only Metal5, and the nets
# that must cross each bank. EVB_ODB names the database.
read_db $::env(EVB_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Metal5 boxes of one special wire segment, vias included
proc metal5_boxes {segment} {
  if {![$segment isVia]} {
    if {[$segment getTechLayer] ne "NULL" && [[$segment getTechLayer] getName] eq "Metal5"} {
      return [list [list [$segment yMin] [$segment yMax] [$segment xMin] [$segment xMax]]]
    }
    return {}
  }
  set via [$segment getTechVia]
  if {$via eq "NULL"} {
    set via [$segment getBlockVia]
  }
  set x [expr {([$segment xMin] + [$segment xMax]) / 2}]
  set y [expr {([$segment yMin] + [$segment yMax]) / 2}]
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal5"} {
      lappend found [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $found
}

set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach segment [$wire getWires] {
      lappend shapes {*}[metal5_boxes $segment]
    }
  }
}

puts [format "%-38s %6s %9s %7s %10s %6s" macro orient height shapes blocked free]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set spans {}
  foreach shape $shapes {
    lassign $shape y0 y1 x0 x1
    if {$x1 < [$box xMin] || $x0 > [$box xMax] || $y1 < [$box yMin] || $y0 > [$box yMax]} {
      continue
    }
    lappend spans [list [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]]
  }

  # union of the blocked spans
  set blocked 0
  set start -1
  set end -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $end} {
      incr blocked [expr {max(0, $end - $start)}]
      set start $low
      set end $high
    } else {
      set end [expr {max($end, $high)}]
    }
  }
  incr blocked [expr {max(0, $end - $start)}]

  set height [$box getDY]
  puts [format "%-38s %6s %7.1fum %7d %8.1fum %5.0f%%" [$inst getName] [$inst getOrient] \
    [expr {$height / $units}] [llength $spans] [expr {$blocked / $units}] [expr {100.0 * ($height - $blocked) / $height}]]
}

# Demand: signal nets with pins on both sides of a bank and a box that overlaps its height
puts ""
puts [format "%-38s %8s" bank crossing]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set xs {}
        break
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend xs [[$bpin getBBox] xCenter]
        lappend ys [[$bpin getBBox] yCenter]
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    if {[tcl::mathfunc::min {*}$xs] < [$box xMin] && [tcl::mathfunc::max {*}$xs] > [$box xMax] &&
        [tcl::mathfunc::max {*}$ys] > [$box yMin] && [tcl::mathfunc::min {*}$ys] < [$box yMax]} {
      incr crossing
    }
  }
  puts [format "%-38s %8d" [$inst getName] $crossing]
}
