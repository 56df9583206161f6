# Cell swaps on the routed block, at the slow corner on the block's own extraction: the clock
# divider's flop one drive up, and the driver of every pin over its slew or capacitance limit one
# drive up, in up to three rounds. Then legalization, and the nets of every swapped or moved cell lose
# their wires, so that the router's next session routes them again from their guides.
# On run flow-63 the divider's sdfrbpq_1 drove 216 fF to the clock mux 880 um away (1.25 ns), and
# reg_clk reached the register block 1.4 ns after core_clk reached the track stage, so four scan
# hops between them missed hold at the slow corner.
# The extraction rewrites the wires in the database, and the router then refuses its own slanted
# jogs at the ports ([ERROR DRT-1010]), so the swaps are found in one session (EVB_STEP find) and
# made on the database as routed in another (EVB_STEP apply).
# Before them, at the fast corner in a session of its own (EVB_STEP hold), each SRAM input that
# misses hold, or meets it by less than 20 ps, gets its net's driver one drive down; the slow
# session makes those swaps first and takes back any that leaves the pin less than 0.5 ns of setup
# slack. On run flow-65 one SRAM data input missed hold by 4.5 ps at sign-off's fast corner,
# behind a buf_4.
#   EVB_STEP                  hold, find or apply
#   EVB_ODB_IN, EVB_ODB_OUT   routed database in and out (apply)
#   EVB_SWAPS                 the list of swaps, one "instance master" a line; the hold step writes
#                             EVB_SWAPS.hold
#   EVB_RCX_RULES             extraction rules (hold, find)
#   EVB_SDC_FILE              functional constraints (hold, find)
read_db $::env(EVB_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

if {$::env(EVB_STEP) eq "apply"} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
  }

  set list [open $::env(EVB_SWAPS)]
  set swapped 0
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} {
      continue
    }
    set cut [string last " " $line]
    set name [string range $line 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    set master [$db findMaster [string range $line [expr {$cut + 1}] end]]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "route_swaps: cannot swap '$line'"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $list
  puts "route_swaps: $swapped cells swapped"

  # A hard blockage 3 um wide round every macro, where no cell may stand. The SRAMs' NWell reaches
  # their edge (0.225 um past it on the pin side) and is unconnected in the layout that sign-off's
  # rule decks read, and a cell's NWell reaches 0.24 um past its sides and 0.39 um past its top, so
  # a cell nearer a macro than about 2.3 um breaks NW.b1 (1.8 um of PWell between NWells of
  # different nets). The global routing stage makes the macros' wider keep-out soft for the SRAM
  # diodes, and on run flow-65 the diodes, three buffers and the fillers that stood against the
  # macros gave 1,407 NW.b1 markers. Cells in the band, the fixed SRAM diodes among them, are moved
  # out by the legalization below, and the diodes are fixed again after it.
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(3.0 * $dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend bands [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
    }
  }
  # the standard cells that stand in a band
  proc evb_in_bands {block bands} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach b $bands {
        lassign $b x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend found $inst
          break
        }
      }
    }
    return $found
  }
  remove_fillers
  set refix {}
  set inside [evb_in_bands $block $bands]
  set in_band [llength $inside]
  foreach inst $inside {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend refix $inst
    }
  }
  foreach b $bands {
    odb::dbBlockage_create $block {*}$b
  }
  puts "route_swaps: $in_band cells within 3 um of a macro, [llength $refix] of them fixed diodes"

  # legalization with the fillers lifted, then the touched nets lose their wires
  detailed_placement
  foreach inst $refix {
    $inst setPlacementStatus FIRM
  }
  check_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $touched} {
        continue
      }
      lappend touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "route_swaps: [llength $touched] nets to route again"
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  check_placement
  set left [llength [evb_in_bands $block $bands]]
  if {$left > 0} {
    error "route_swaps: $left cells, fillers included, still within 3 um of a macro"
  }

  set out $::env(EVB_ODB_OUT)
  write_db $out.swaps
  file rename -force $out.swaps $out
  exit
}

set hold_step [expr {$::env(EVB_STEP) eq "hold"}]
if {$hold_step} {
  set libs [concat [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [glob $::env(PLATFORM_DIR)/lib/RM_*_fast_1p32V_m55C.lib]]
} else {
  set libs [glob $::env(PLATFORM_DIR)/lib/*_slow_1p08V_125C.lib]
}
foreach lib [lsort $libs] {
  if {[string match *sg13g2_io* $lib] || [string match *1p35V* $lib]} {
    continue
  }
  read_liberty $lib
}

# Sign-off takes the rules' capacitance times 1.12 at the slow corner and 0.88 at the fast one;
# 1.15 and 0.85 keep a small margin.
set rc_factor [expr {$hold_step ? 0.85 : 1.15}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EVB_RCX_RULES)
adjust_rc -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $::env(EVB_SWAPS).$::env(EVB_STEP).spef
read_spef $::env(EVB_SWAPS).$::env(EVB_STEP).spef
set ::clock_tree_built 1
source $::env(EVB_SDC_FILE)
set_propagated_clock [all_clocks]

# input pins of the SRAMs, with a net
proc evb_macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# the one driver of the net on a pin
proc evb_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
}

# next drive of the same cell, up or down, or "" at the end of the range
proc evb_next_drive {master {way up}} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] all stem drive]} {
    return ""
  }
  set range [expr {$way eq "up" ? {2 4 8 16} : {8 4 2 1}}]
  foreach next $range {
    if {$way eq "up" ? $next > $drive : $next < $drive} {
      set found [$::db findMaster $stem$next]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return ""
}

# SRAM inputs within 20 ps of a hold miss at the fast corner: their drivers one drive down
if {$hold_step} {
  set list [open $::env(EVB_SWAPS).hold w]
  set count 0
  foreach pin [evb_macro_inputs] {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack eq "" || $slack == "INF" || $slack >= 0.020} {
      continue
    }
    set inst [evb_driver $pin]
    if {$inst eq "" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      puts "route_swaps: $pin hold slack [format %.4f $slack] ns, no driver to size down"
      continue
    }
    set down [evb_next_drive [$inst getMaster] down]
    if {$down eq ""} {
      puts "route_swaps: $pin hold slack [format %.4f $slack] ns, [$inst getName] ([[$inst getMaster] getName]) has no smaller drive"
      continue
    }
    puts "route_swaps: $pin hold slack [format %.4f $slack] ns, [$inst getName] [[$inst getMaster] getName] to [$down getName]"
    puts $list "$pin [$inst getName] [$down getName]"
    incr count
  }
  close $list
  puts "route_swaps: $count SRAM inputs within 20 ps of a hold miss"
  exit
}

# The swaps are made here too, so that each round sees the last one's.
set swaps {}
set original {}
proc evb_swap {inst reason} {
  set next [evb_next_drive [$inst getMaster]]
  if {$next eq ""} {
    puts "route_swaps: [$inst getName] ([[$inst getMaster] getName]) has no larger drive, $reason"
    return 0
  }
  puts "route_swaps: [$inst getName] [[$inst getMaster] getName] to [$next getName], $reason"
  if {![dict exists $::original [$inst getName]]} {
    dict set ::original [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $next
  dict set ::swaps [$inst getName] [$next getName]
  return 1
}

# the hold step's swaps, each kept only while its SRAM pin keeps 0.5 ns of setup slack
if {[file exists $::env(EVB_SWAPS).hold]} {
  set list [open $::env(EVB_SWAPS).hold]
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line pin name master
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $master]
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < 0.5} {
      puts "route_swaps: $name back to $old, setup slack at $pin [format %.3f $slack] ns"
      $inst swapMaster [$db findMaster $old]
      continue
    }
    puts "route_swaps: $name $old to $master, hold at $pin, setup slack [format %.3f $slack] ns"
    dict set ::swaps $name $master
    dict set ::original $name $old
  }
  close $list
}

# clock divider flop
foreach inst [$block getInsts] {
  if {[string match {u_clock_divider.divide_q*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    evb_swap $inst "clock divider"
  }
}

# drivers of pins over the slew or capacitance limit
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $report "\n"] {
    if {![string match {*(VIOLATED)} $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  puts "route_swaps: round $round, [llength $drivers] drivers of pins over their slew or capacitance limit"
  set changed 0
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    incr changed [evb_swap $inst "slew or capacitance"]
  }
  if {!$changed} {
    break
  }
}

set list [open $::env(EVB_SWAPS) w]
# a cell that a later swap took back to its own master is left out
set kept 0
dict for {name master} $swaps {
  if {$master eq [dict get $original $name]} {
    puts "route_swaps: $name is back at $master"
    continue
  }
  puts $list "$name $master"
  incr kept
}
close $list
puts "route_swaps: $kept swaps found"
