# Antenna diodes at the SRAMs, put in ahead of global routing.
#
# The router's antenna checker reads an SRAM's input pins with the gate area and the internal
# ratio that the macro's LEF gives, but it does not add the macro's own wire to the ratio of the
# route that joins it, and it sees no driver behind an SRAM output. In the layout's GDS, where the
# metal and gates inside the macros are present, a net into an SRAM input can therefore be over
# the technology LEF's limit although check_antennas passes; and a gate that an SRAM drives is only
# joined to the SRAM's output driver through the metal that reaches that driver inside the macro.
# So every SRAM input pin gets an sg13g2_antennanp in the nearest free place outside the macro's
# edge at that pin, and every standard-cell input that an SRAM output drives gets one beside its
# cell. A diode protects a gate only from the metal layer that joins it upward, so each is put as
# near its pin as the free sites allow, and the distance is reported.
#
# The diodes at the macro pins stand in the macros' keep-out, which is made soft here, and are fixed,
# so that later legalization leaves them. The diodes at the gates stay movable. Both are put on a
# map of the free sites of every row that is built here from the placed cells, so no cell moves.
# The supplies are joined by the database's global connection rules.
#
# Sourced by flow/grt_pre.tcl, ahead of the repair on the global routes.

namespace eval evb_diodes {
  variable rows       ;# list of {index y_lo y_hi x_origin site_width sites orient}
  variable free       ;# row index -> sorted free site indices
}

proc evb_diodes::mark {by_y box array_name} {
  upvar $array_name occupied
  variable rows
  # the rows that the box covers: those whose lower edge lies in its height
  dict for {ylo indices} $by_y {
    if {$ylo >= [$box yMax]} continue
    foreach i $indices {
      lassign [lindex $rows $i] i ylo yhi x0 w n
      if {$yhi <= [$box yMin] || $ylo >= [$box yMax]} continue
      if {[$box xMax] <= $x0 || [$box xMin] >= $x0 + $n * $w} continue
      set first [expr {max(0, ([$box xMin] - $x0) / $w)}]
      set last [expr {min($n - 1, ([$box xMax] - $x0 - 1) / $w)}]
      for {set s $first} {$s <= $last} {incr s} {
        dict set occupied($i) $s 1
      }
    }
  }
}

proc evb_diodes::build_map {block} {
  variable rows
  variable free
  set rows {}
  array unset free
  set index 0
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $index [$box yMin] [$box yMax] [$box xMin] [$row getSpacing] [$row getSiteCount] [$row getOrient]]
    dict lappend by_y [$box yMin] $index
    set occupied($index) [dict create]
    incr index
  }
  # Standard cells cover one row, found by their lower edge; anything else is marked on every row
  # that it covers.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [dict exists $by_y [$box yMin]]} {
      foreach i [dict get $by_y [$box yMin]] {
        lassign [lindex $rows $i] i ylo yhi x0 w n
        if {[$box xMax] <= $x0 || [$box xMin] >= $x0 + $n * $w} continue
        set first [expr {max(0, ([$box xMin] - $x0) / $w)}]
        set last [expr {min($n - 1, ([$box xMax] - $x0 - 1) / $w)}]
        for {set s $first} {$s <= $last} {incr s} {
          dict set occupied($i) $s 1
        }
      }
    } else {
      mark $by_y $box occupied
    }
  }
  foreach row $rows {
    lassign $row i ylo yhi x0 w n
    set list {}
    for {set s 0} {$s < $n} {incr s} {
      if {![dict exists $occupied($i) $s]} { lappend list $s }
    }
    set free($i) $list
  }
}

# The free run of `need` sites in row i nearest to x (in database units), or {} when none.
proc evb_diodes::nearest_in_row {i x need} {
  variable free
  variable rows
  lassign [lindex $rows $i] i ylo yhi x0 w n
  set target [expr {($x - $x0) / $w}]
  set best {}
  set best_d {}
  set run_start -1
  set prev -2
  foreach s [concat $free($i) [list -10]] {
    if {$s != $prev + 1} {
      # a run of free sites ended at prev
      if {$run_start >= 0} {
        set lo $run_start
        set hi [expr {$prev - $need + 1}]
        if {$hi >= $lo} {
          set start [expr {max($lo, min($hi, $target - $need / 2))}]
          set d [expr {abs($start + $need / 2 - $target)}]
          if {$best_d eq "" || $d < $best_d} {
            set best $start
            set best_d $d
          }
        }
      }
      set run_start $s
    }
    set prev $s
  }
  return $best
}

proc evb_diodes::take {i start need} {
  variable free
  set keep {}
  foreach s $free($i) {
    if {$s < $start || $s >= $start + $need} { lappend keep $s }
  }
  set free($i) $keep
}

# Rows ordered by the distance of their middle from y, only those for which `accept` holds.
proc evb_diodes::rows_near {y accept} {
  variable rows
  set scored {}
  foreach row $rows {
    lassign $row i ylo yhi
    if {![apply $accept $ylo $yhi]} continue
    lappend scored [list [expr {abs(($ylo + $yhi) / 2 - $y)}] $i]
  }
  return [lmap pair [lsort -integer -index 0 $scored] {lindex $pair 1}]
}

# Place one diode on net `net` near point x y, searching the rows that `accept` allows, nearest
# first, within `reach` database units; returns the distance, or -1 when no place was found.
proc evb_diodes::place {block master name net x y accept reach status} {
  variable rows
  set w [[$master getSite] getWidth]
  set need [expr {int(ceil(double([$master getWidth]) / $w))}]
  set best {}
  foreach i [rows_near $y $accept] {
    lassign [lindex $rows $i] i ylo yhi x0 sw
    set dy [expr {abs(($ylo + $yhi) / 2 - $y)}]
    if {$dy > $reach} break
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set start [nearest_in_row $i $x $need]
    if {$start eq ""} continue
    set px [expr {$x0 + $start * $sw}]
    set d [expr {$dy + abs($px + [$master getWidth] / 2 - $x)}]
    if {$d > $reach} continue
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $i $start $px $ylo]
    }
  }
  if {$best eq ""} { return -1 }
  lassign $best d i start px py
  take $i $start $need
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [lindex [lindex $rows $i] 6]
  $inst setLocation $px $py
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $net
  return $d
}

proc evb_diodes::insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    puts "macro_diodes: ERROR the kit has no sg13g2_antennanp"
    exit 1
  }
  # The macros' keep-out becomes soft: global placement is over, and the detailed placer counts a
  # cell in a hard blockage as outside its rows.
  set softened 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      $blockage setSoft
      incr softened
    }
  }
  build_map $block
  set reach [expr {60 * $dbu}]
  set count 0
  set pin_diodes 0
  set gate_diodes 0
  set missed {}
  set far 0
  set worst 0
  set worst_pin none
  set seen_gates [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        # the pin's centre, and the rows on the far side of the macro edge that it lies on
        set pbox [$iterm getBBox]
        set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        set edges [list [expr {$y - [$mbox yMin]}] bottom [expr {[$mbox yMax] - $y}] top \
          [expr {$x - [$mbox xMin]}] left [expr {[$mbox xMax] - $x}] right]
        set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        switch $edge {
          bottom { set accept [list {ylo yhi} "expr {\$yhi <= [$mbox yMin]}"] }
          top    { set accept [list {ylo yhi} "expr {\$ylo >= [$mbox yMax]}"] }
          default { set accept {{ylo yhi} {expr 1}} }
        }
        set name "macro_diode_[incr count]"
        set d [place $block $master $name $net $x $y $accept $reach FIRM]
        if {$d < 0} {
          lappend missed "[$macro getName]/[[$iterm getMTerm] getName]"
          continue
        }
        incr pin_diodes
        if {$d > $worst} {
          set worst $d
          set worst_pin "[$macro getName]/[[$iterm getMTerm] getName]"
        }
        if {$d > 10 * $dbu} { incr far }
      } elseif {$type eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
          set key "[$inst getName]/[[$sink getMTerm] getName]"
          if {[dict exists $seen_gates $key]} continue
          dict set seen_gates $key 1
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set name "macro_diode_[incr count]"
          set d [place $block $master $name $net $x $y {{ylo yhi} {expr 1}} $reach PLACED]
          if {$d < 0} {
            lappend missed $key
            continue
          }
          incr gate_diodes
          if {$d > $worst} {
            set worst $d
            set worst_pin $key
          }
          if {$d > 10 * $dbu} { incr far }
        }
      }
    }
  }
  global_connect
  puts [format "macro_diodes: %d keep-out blockages made soft; %d diodes at SRAM input pins, %d at gates that SRAMs drive; %d over 10 um from their pin, farthest %.1f um (%s)" \
    $softened $pin_diodes $gate_diodes $far [expr {double($worst) / $dbu}] $worst_pin]
  if {[llength $missed] > 0} {
    puts "macro_diodes: ERROR no free place within 60 um for [llength $missed] diodes: [lrange $missed 0 19]"
    exit 1
  }
}

evb_diodes::insert
