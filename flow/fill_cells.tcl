# Filler cells ahead of detailed routing, so that the router sees their rails. IHP's decap cells are
# left out, since their layout breaks the kit's rules beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement

# Detailed routing is bounded at thirty rounds, and antenna repair after it at two rounds, each of
# which routes again up to that bound.
set ::env(DETAILED_ROUTE_END_ITERATION) 30
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 0
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) 2

# The repair reroutes its diodes' nets in the global router, which must keep any overflow left there
# (see flow/grt_pre.tcl).
if {[info commands ::evb_repair_antennas] eq ""} {
  rename ::repair_antennas ::evb_repair_antennas
  proc ::repair_antennas {args} {
    ::evb_repair_antennas {*}$args -allow_congestion
  }
}

# signal layers for the detailed router, without the global router's TopMetal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
