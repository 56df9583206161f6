# Filler cells ahead of detailed routing, so that the router sees their rails. IHP's decap cells are
# left out, since their layout breaks the kit's rules beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement

# Detailed routing stops after three rounds with whatever violations remain, and the antenna repair
# after it is left out, since each of its rounds routes again up to that bound. A block that still
# overflows at global routing may never converge. The diodes of the global-route stage stay.
set ::env(DETAILED_ROUTE_END_ITERATION) 3
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1
