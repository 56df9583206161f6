# Filler cells ahead of detailed routing, so that the router sees their rails. IHP's decap cells are
# left out, since their layout breaks the kit's rules beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement
