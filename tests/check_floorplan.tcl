# Floorplan and scan targets of the placed block (openroad -exit tests/check_floorplan.tcl)
#   EVB_SYNTH_ODB   synthesized database (cell area at synthesis)
#   EVB_PLACED_ODB  placed and stitched database
#   EVB_FLOW_CONFIG the flow's settings (flow/config.mk)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
foreach name {EVB_SYNTH_ODB EVB_PLACED_ODB EVB_FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name names no file"
    exit 1
  }
}

# Synthesized cell area, without the buffers that the floorplan removes, and the macro area. A
# database holds one design, so this part runs in a session of its own.
if {[info exists ::env(EVB_AREA_ONLY)]} {
  read_db $::env(EVB_SYNTH_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]] || [string match *u_cell [$inst getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  puts "AREA $cells $macros"
  exit 0
}
set areas [exec env EVB_AREA_ONLY=1 openroad -exit -no_splash [info script]]
if {![regexp {AREA ([0-9.e+]+) ([0-9.e+]+)} $areas -> synth_cells macro_area]} {
  puts "FAIL the synthesized area could not be read"
  exit 1
}

read_db $::env(EVB_PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# outline and utilization at the floorplan
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.01} {
  fail [format "outline %.3f:1, not 1.6:1" $aspect]
} else {
  pass [format "outline %.3f:1" $aspect]
}

# The outline is fixed since the RTL freeze, where 53% starting utilization gave this die and core.
# A later RTL change moves only the utilization, which is reported.
set frozen_die {0 0 2434920 1521825}
set frozen_core {17760 18900 2417280 1500660}
set die_box [list [expr {[$die xMin] * 1000 / $dbu}] [expr {[$die yMin] * 1000 / $dbu}] \
  [expr {[$die xMax] * 1000 / $dbu}] [expr {[$die yMax] * 1000 / $dbu}]]
set core_box [list [expr {[$core xMin] * 1000 / $dbu}] [expr {[$core yMin] * 1000 / $dbu}] \
  [expr {[$core xMax] * 1000 / $dbu}] [expr {[$core yMax] * 1000 / $dbu}]]
set utilization [expr {100.0 * ($synth_cells + $macro_area) / $core_area}]
if {$die_box ne $frozen_die || $core_box ne $frozen_core} {
  fail "die {$die_box} and core {$core_box} in nm, not the frozen outline's {$frozen_die} and {$frozen_core}"
} else {
  pass [format "frozen outline, utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $synth_cells $macro_area $core_area]
}

# Side of the instance that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set distance [dict create \
    west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
    east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}] \
    south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
    north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# macros: banks turned in facing pairs, tables with their pins toward the logic
set banks {}
set expected_pins {
  RM_IHPSG13_1P_64x64_c2_bm_bist south
  RM_IHPSG13_1P_256x16_c2_bm_bist south
  RM_IHPSG13_2P_512x16_c2_bm_bist north
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks $inst
  } elseif {[dict exists $expected_pins $master]} {
    set side [pin_side $inst]
    if {$side ne [dict get $expected_pins $master]} {
      fail "[$inst getName] has its pins $side"
    } else {
      pass "[$inst getName] pins $side, [$inst getOrient]"
    }
  } else {
    fail "unexpected macro [$inst getName] ($master)"
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
if {[llength $banks] != 4} {
  fail "[llength $banks] buffer banks, not 4"
} else {
  foreach inst $banks side {east west east west} {
    set box [$inst getBBox]
    if {[$box getDY] < [$box getDX]} {
      fail "[$inst getName] is not turned (wider than high)"
    } elseif {[pin_side $inst] ne $side} {
      fail "[$inst getName] has its pins [pin_side $inst], not $side"
    } else {
      pass "[$inst getName] turned [$inst getOrient], pins $side"
    }
  }
}

# keep-outs: a blockage covers every macro with its halo, and no cell lies in it
set halo [lindex [regexp -inline {MACRO_PLACE_HALO\s*=\s*([0-9.]+)} \
  [read [open $::env(EVB_FLOW_CONFIG)]]] 1]
if {$halo eq ""} {
  fail "the flow's settings give no macro halo"
  set halo 0
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= [$box xMin] - $halo_dbu && [$keepout yMin] <= [$box yMin] - $halo_dbu &&
        [$keepout xMax] >= [$box xMax] + $halo_dbu && [$keepout yMax] >= [$box yMax] + $halo_dbu} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no keep-out of $halo um"
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  set x0 [$cell xMin]
  set y0 [$cell yMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach keepout $macro_boxes {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside a macro keep-out of $halo um"
} else {
  pass "keep-outs of $halo um around every macro, no cell inside"
}

# pin sides
set sides {
  src_* north link_clk north link_rst_n north
  evt_* south strag_* south abort_* south scan_* south core_clk south core_rst_n south
  trk_in* west trk_out* east axil_* east
}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$expected eq "" || $side ne $expected} {
    incr wrong
    if {$wrong <= 5} {
      fail "pin $name on the $side edge, expected '$expected'"
    }
  }
}
if {$wrong == 0} {
  pass "every signal pin on its edge"
}

# routing layers in the flow's settings
set config [read [open $::env(EVB_FLOW_CONFIG)]]
foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![regexp "export $name = $value\\M" $config]} {
    fail "the flow does not set $name = $value"
  } else {
    pass "$name = $value"
  }
}

# Clock port behind a clock pin, through buffers, inverters, gates, the clock mux and the divider
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A A1 A0} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Port that drives a net through buffers, if any
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Loads and ports that a net reaches through buffers, which placement repair inserts on the chains,
# and through the AND with scan_mode at each chain's end
proc follow {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set mode_gate [expr {[string match sg13g2_and2_* $master] && [[$iterm getMTerm] getName] eq "A"
        && [source_port [[$inst findITerm B] getNet]] eq "scan_mode"}]
      if {[string match sg13g2_buf_* $master] || $mode_gate} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

# scan chains: scan_in[i] to scan_out[i] through the SCD pins, one clock each
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}
set chained 0
set expected_roots {core_clk core_clk core_clk core_clk core_clk core_clk link_clk link_clk}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set roots {}
  set length 0
  set last ""
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    lassign [follow $net] loads ports
    set scan_load ""
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set scan_load $iterm
      }
    }
    if {$scan_load eq ""} {
      if {[lsearch -exact [lmap p $ports {$p getName}] "scan_out\[$chain\]"] >= 0} {
        set ended 1
      }
      break
    }
    set flop [$scan_load getInst]
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      fail "chain $chain reaches [$flop getName] twice or outside the scan flops"
      break
    }
    dict set scan_flops $flop 1
    incr length
    set last $flop
    lappend roots [clock_root [$flop findITerm CLK]]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  incr chained $length
  set roots [lsort -unique $roots]
  if {!$ended} {
    fail "chain $chain does not end on scan_out\[$chain\] ($length flops)"
  } elseif {$roots ne [list [lindex $expected_roots $chain]]} {
    fail "chain $chain shifts on '[join $roots {, }]', not [lindex $expected_roots $chain]"
  } elseif {[regexp {sync[^/.]*[./]stage1} [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  } else {
    pass "chain $chain: $length flops on [lindex $expected_roots $chain]"
  }
}
if {$chained != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - $chained}] of [dict size $scan_flops] scan flops are in no chain"
} else {
  pass "all $chained scan flops in the eight chains"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: every target holds"
