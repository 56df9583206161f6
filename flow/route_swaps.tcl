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
#   EVB_STEP                  find or apply
#   EVB_ODB_IN, EVB_ODB_OUT   routed database in and out (apply)
#   EVB_SWAPS                 the list of swaps, one "instance master" a line
#   EVB_RCX_RULES             extraction rules (find)
#   EVB_SDC_FILE              functional constraints (find)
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

  # legalization with the fillers lifted, then the touched nets lose their wires
  remove_fillers
  detailed_placement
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

  set out $::env(EVB_ODB_OUT)
  write_db $out.swaps
  file rename -force $out.swaps $out
  exit
}

foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/*_slow_1p08V_125C.lib]] {
  if {[string match *sg13g2_io* $lib] || [string match *1p35V* $lib]} {
    continue
  }
  read_liberty $lib
}

# Sign-off takes the rules' capacitance times 1.12 at the slow corner; 1.15 keeps a small margin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EVB_RCX_RULES)
adjust_rc -cc_factor 1.15 -gndc_factor 1.15
write_spef $::env(EVB_SWAPS).spef
read_spef $::env(EVB_SWAPS).spef
set ::clock_tree_built 1
source $::env(EVB_SDC_FILE)
set_propagated_clock [all_clocks]

# next drive of the same cell, or "" at the largest
proc evb_next_drive {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] all stem drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $drive} {
      set found [$::db findMaster $stem$next]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return ""
}

# The swaps are made here too, so that each round sees the last one's.
set swaps {}
proc evb_swap {inst reason} {
  set next [evb_next_drive [$inst getMaster]]
  if {$next eq ""} {
    puts "route_swaps: [$inst getName] ([[$inst getMaster] getName]) has no larger drive, $reason"
    return 0
  }
  puts "route_swaps: [$inst getName] [[$inst getMaster] getName] to [$next getName], $reason"
  $inst swapMaster $next
  dict set ::swaps [$inst getName] [$next getName]
  return 1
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
dict for {name master} $swaps {
  puts $list "$name $master"
}
close $list
puts "route_swaps: [dict size $swaps] swaps found"
