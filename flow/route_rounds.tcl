# The detailed router again on its own routed block, in a session of its own, once the antenna round
# is in. In run flow-50 the router's checker still found 44 violations after that round, 35 of them
# Metal5 shorts over the banks. Started afresh on that database, the router left 2 after its first
# round and none after its eighth, in 12 minutes. Run as a last step inside the route stage's own
# session (run flow-52), it stayed at 44 to 46 for twenty rounds.
read_db $::env(EVB_ODB)

# the route stage's thread count (ROUTE_CORES in the Makefile) and signal layers
set_thread_count $::env(EVB_THREADS)
set_routing_layers -signal Metal2-Metal5

# Nine rounds (0 to 8). On run flow-57's block they took 307 violations to 36 in 45 minutes, 26 of
# them in round 7, and each later stubborn round took about as long for a few violations. Further
# rounds come from running this step again on its own database (remove the route stamp).
detailed_route -output_drc $::env(EVB_REPORTS)/5_route_drc.rpt -output_maze $::env(EVB_ODB).maze.log \
  -droute_end_iter 8 -verbose 1 -drc_report_iter_step 5

# One more antenna round, with the fillers lifted as in the route stage (flow/fill_cells.tcl).
# On run flow-53's routed block the stage's one round had left 15 nets over the ratio. A round here
# put 29 diodes on them, and the router then ended at 0 violations with 1 net left.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set antenna_round 0
while {[check_antennas] && $antenna_round < 1} {
  incr antenna_round
  remove_fillers
  repair_antennas -allow_congestion
  filler_placement $fill_cells
  check_placement
  detailed_route -output_drc $::env(EVB_REPORTS)/5_route_drc.rpt -output_maze $::env(EVB_ODB).maze.log \
    -droute_end_iter 8 -verbose 1 -drc_report_iter_step 5
}

write_db $::env(EVB_ODB).rounds
file rename -force $::env(EVB_ODB).rounds $::env(EVB_ODB)
check_antennas -report_file $::env(EVB_REPORTS)/drt_antennas.log
