# Filler cells ahead of detailed routing, so that the router sees their rails. IHP's decap cells are
# left out, since their layout breaks the kit's rules beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement

# Detailed routing runs twelve rounds (0 to 11). Four rounds left 6,976 violations in run flow-32,
# and twelve left 778 in run flow-36.
set ::env(DETAILED_ROUTE_END_ITERATION) 11

# One antenna round after detailed routing. Its diodes found no room beside the fillers and stopped
# run flow-36 ([ERROR DPL-0036] Detailed placement failed, for 91 nets over the ratio), so the
# repair below takes the fillers out and puts them back before the router runs again.
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 0
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) 1

# Detailed routing takes most of the run and has the machine to itself, so it gets twelve threads
# whatever the other stages use. The count is fixed, since the router's result depends on it.
set_thread_count 12

# The repair reroutes its diodes' nets in the global router, which must keep any overflow left there
# (see flow/grt_pre.tcl).
if {[info commands ::evb_repair_antennas] eq ""} {
  rename ::repair_antennas ::evb_repair_antennas
  proc ::repair_antennas {args} {
    remove_fillers
    set repaired [::evb_repair_antennas {*}$args -allow_congestion]
    filler_placement $::env(FILL_CELLS)
    check_placement
    return $repaired
  }
}

# signal layers for the detailed router, without the global router's TopMetal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
