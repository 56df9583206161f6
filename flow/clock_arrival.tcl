# Clock arrival at a pin and the register means of a clock, for the tree scripts

# rise arrival at a pin in ns, midway between the earliest and the latest at one corner (the slow one
# where several are loaded), with its clock; empty where no propagated clock arrives
proc evb_pin_latency {pin {corner slow}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} {
        continue
      }
      if {$path_corner ni [list $corner default]} {
        continue
      }
      lappend times [$path arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [list $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) * 0.5e9}]]
}

# {clock {latency ...}} over the register clock pins; macros, clock gates and the divider register
# belong to the tree, not to its sinks
proc evb_register_latencies {} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match RM_* $master] || [string match *slgcp* $master]} {
      continue
    }
    if {[string match u_clock_divider.* [get_full_name [$pin instance]]]} {
      continue
    }
    set found [evb_pin_latency $pin]
    if {$found eq ""} {
      dict lappend latencies none 0
      continue
    }
    dict lappend latencies {*}$found
  }
  return $latencies
}

proc evb_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
