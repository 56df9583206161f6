# Early clock taps for the macros and the register clock divider, after the tree is built.
# The SRAM inputs need about 1 ns of hold at the slow corner, so each macro is clocked by its own
# buffer from the point of the core_clk tree that arrives 0.7 ns before the registers' mean. The
# divider and the scan_mode side of the clock mux are moved up the tree likewise, so that the
# register block's flops, about 1.8 ns after the divider, land on the core_clk mean in both modes.
source [file join [file dirname [info script]] clock_arrival.tcl]

set ::macro_lead 0.70
set ::tap_buffer sg13g2_buf_8
set ::tap_buffer_delay 0.20
set ::tap_radius 600.0

set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster $::tap_buffer]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [evb_register_latencies]
set core_mean [evb_mean [dict get $latencies core_clk]]
set reg_mean [evb_mean [dict get $latencies reg_clk]]
puts [format "clock_taps: core_clk register mean %.3f ns, reg_clk register mean %.3f ns" $core_mean $reg_mean]

# true when the net is reached from the core_clk port through buffers only, so that no clock gate
# or mux lies between
proc ungated_core_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# tree buffers on the ungated core_clk tree: {output iterm, x, y, arrival}
set ::taps {}
foreach inst [$::block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![ungated_core_net $net]} {
    continue
  }
  set found [evb_pin_latency [sta::find_pin [$inst getName]/X]]
  if {$found eq "" || [lindex $found 0] ne "core_clk"} {
    continue
  }
  lassign [$inst getOrigin] x y
  lappend ::taps [list $output [expr {$x / double($::units)}] [expr {$y / double($::units)}] [lindex $found 1]]
}
puts "clock_taps: [llength $::taps] buffers on the ungated core_clk tree"
if {![llength $::taps]} {
  error "clock_taps: no tap on the core_clk tree"
}

# tap whose arrival plus the new buffer comes nearest the target, among those within the radius
proc nearest_tap {taps x y target} {
  set best ""
  set best_error 1e9
  foreach tap $::taps {
    lassign $tap output tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::tap_radius} {
      continue
    }
    set error [expr {abs($arrival + $::tap_buffer_delay - $target) + 0.0002 * $distance}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  return $best
}

# Moves the pins onto a new clock net driven by a tap buffer at (x, y), fed from the chosen tap.
proc hang {name pins x y target} {
  set tap [nearest_tap $::taps $x $y $target]
  if {$tap eq ""} {
    error "clock_taps: no tree buffer within $::tap_radius um of $name"
  }
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
  $buffer setLocation [expr {int($x * $::units)}] [expr {int($y * $::units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[lindex $tap 0] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock_taps: %-44s from %-36s at %.3f ns, target %.3f ns" $name \
    [[[lindex $tap 0] getInst] getName] [lindex $tap 3] $target]
  return $buffer
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# one tap buffer for each macro, beside its clock pin
set macro_target [expr {$core_mean - $::macro_lead}]
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  lassign [iterm_location [lindex $pins 0]] x y
  hang [string map {. _} [$inst getName]]_clock $pins $x $y $macro_target
}

# divider register and the scan_mode input of the clock mux
set divider [lindex [get_cells u_clock_divider.divide_q*] 0]
set divider_inst [$::block findInst [get_full_name $divider]]
set divider_pin [$divider_inst findITerm CLK]
set divider_arrival [lindex [evb_pin_latency [sta::find_pin [get_full_name $divider]/CLK]] 1]
set divider_target [expr {$divider_arrival + $core_mean - $reg_mean}]
set divider_output [sta::find_pin [get_full_name $divider]/Q]
set output_path [sta::vertex_worst_arrival_path [lindex [$divider_output vertices] 0] max]
if {$output_path eq "NULL"} {
  error "clock_taps: no arrival at the divider's output"
}
set clock_to_output [expr {[$output_path arrival] * 1e9 - $divider_arrival}]
lassign [iterm_location $divider_pin] x y
hang u_clock_divider_register_clock [list $divider_pin] $x $y $divider_target

set mux_inst [$::block findInst u_clock_divider.u_clock_mux.u_cell]
set mux_pin [$mux_inst findITerm A1]
lassign [iterm_location $mux_pin] x y
hang u_clock_divider_bypass_clock [list $mux_pin] $x $y [expr {$divider_target + $clock_to_output}]

estimate_parasitics -placement
set latencies [evb_register_latencies]
puts [format "clock_taps: after the taps, core_clk register mean %.3f ns, reg_clk register mean %.3f ns" \
  [evb_mean [dict get $latencies core_clk]] [evb_mean [dict get $latencies reg_clk]]]
