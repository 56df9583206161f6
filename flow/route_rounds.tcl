# The detailed router again on its own routed block, in a session of its own, once the antenna round
# is in. In run flow-50 the router's checker still found 44 violations after that round, 35 of them
# Metal5 shorts over the banks. Started afresh on that database, the router left 2 after its first
# round and none after its eighth, in 12 minutes. Run as a last step inside the route stage's own
# session (run flow-52), it stayed at 44 to 46 for twenty rounds.
read_db $::env(EVB_ODB)

# the route stage's thread count and signal layers
set_thread_count 12
set_routing_layers -signal Metal2-Metal5

detailed_route -output_drc $::env(EVB_REPORTS)/5_route_drc.rpt -output_maze $::env(EVB_ODB).maze.log \
  -droute_end_iter 29 -verbose 1 -drc_report_iter_step 5
write_db $::env(EVB_ODB).rounds
file rename -force $::env(EVB_ODB).rounds $::env(EVB_ODB)
check_antennas -report_file $::env(EVB_REPORTS)/drt_antennas.log
