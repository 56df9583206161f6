# Filler cells ahead of detailed routing, so that the router sees their rails. IHP's decap cells are
# left out, since their layout breaks the kit's rules beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement

# Detailed routing stops after 25 rounds, with whatever violations remain, since a block that still
# overflows at global routing may never converge.
set ::env(DETAILED_ROUTE_END_ITERATION) 25
