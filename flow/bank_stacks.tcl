# Bank via stacks: every eighth supply strap of a turned bank keeps its stack
#
# The grid's TopMetal1 stripes meet each of a bank's Metal4 straps, and each meeting is a via stack
# with a Metal5 pad. The straps stand 5.6 um apart, so the pads leave only 2.8 um gaps, and half of
# every bank's height is closed to the Metal5 wires that must cross it (run flow-14). The straps of
# one supply are joined inside the macro, so a stack on a few of its straps feeds it.
#
# Each kept row of pads closes about eight Metal5 tracks over the whole bank, since Metal5 is the
# only signal layer there. The VDD and VSS pads stand in different columns, so a VDD row and a VSS
# row that share one gcell row leave fewer straight tracks than the global router counts, and the
# detailed router then jogs across its neighbours (225 Metal5 shorts, run flow-47). The VSS rows
# are therefore kept halfway between the VDD rows, at least one gcell row away from them, and
# every eighth strap keeps its stack, which gives back the tracks that the rows close.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept_every 8
set kept_phase [dict create VDD 0 VSS 4]
# closest kept VDD and VSS rows of one bank, in um: a gcell row plus a pad
set least_row_distance 10.0

# the stacks' cut layers
set stack_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below eq "NULL" || $above eq "NULL"} continue
  if {[$below getName] in {Metal4 Metal5} && [$above getName] in {Metal5 TopMetal1}} {
    lappend stack_layers [$layer getName]
  }
}
if {[llength $stack_layers] != 2} {
  utl::error FLW 820 "Expected the two cut layers from Metal4 to TopMetal1, found: $stack_layers"
}

proc via_cut_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

set removed 0
set remaining 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set box [$bank getBBox]

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # stacks over this bank, by strap (the height of the stack's centre)
    set straps [dict create]
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {![$sbox isVia]} continue
        if {[via_cut_layer $sbox] ni $stack_layers} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        dict lappend straps $y $sbox
      }
    }

    set index 0
    set kept_rows($net_name) {}
    foreach y [lsort -integer [dict keys $straps]] {
      if {($index - [dict get $kept_phase $net_name]) % $kept_every == 0} {
        lappend kept_rows($net_name) $y
        incr remaining [llength [dict get $straps $y]]
      } else {
        foreach sbox [dict get $straps $y] {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
      incr index
    }
    puts [format "Grid: %s %s, %d straps with stacks, %d kept" [$bank getName] $net_name \
      [dict size $straps] [llength $kept_rows($net_name)]]
  }

  set closest ""
  foreach vdd_y $kept_rows(VDD) {
    foreach vss_y $kept_rows(VSS) {
      set distance [expr {abs($vdd_y - $vss_y) / double($dbu)}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
    }
  }
  if {$closest eq "" || $closest < $least_row_distance} {
    utl::error FLW 821 "[$bank getName]: kept VDD and VSS stack rows stand $closest um apart"
  }
  puts [format "Grid: %s, closest kept VDD and VSS rows %.2f um apart" [$bank getName] $closest]
}
puts "Grid: $removed via shapes removed from the bank stacks, $remaining kept"
