# The detailed router again on its own routed block, in a session of its own. In run flow-50 the
# router's checker still found 44 violations after the stock antenna round, 35 of them Metal5 shorts
# over the banks. Started afresh on that database, the router left 2 after its first round and none
# after its eighth, in 12 minutes. Run as a last step inside the route stage's own session (run
# flow-52), it stayed at 44 to 46 for twenty rounds.
#   EVB_ODB_IN, EVB_ODB_OUT   routed database in and out
#   EVB_ANTENNA_REPAIR        1: after the rounds, put diodes on the nets still over the ratio and
#                             leave EVB_ODB_OUT.diodes, so that the Makefile routes them in a new session
read_db $::env(EVB_ODB_IN)

# the route stage's thread count (ROUTE_CORES in the Makefile) and signal layers
set_thread_count $::env(EVB_THREADS)
set_routing_layers -signal Metal2-Metal5

# Nine rounds (0 to 8). On run flow-57's block they took 307 violations to 36 in 45 minutes, 26 of
# them in round 7, and each later stubborn round took about as long for a few violations.
detailed_route -output_drc $::env(EVB_REPORTS)/5_route_drc.rpt -output_maze $::env(EVB_ODB_OUT).maze.log \
  -droute_end_iter 8 -verbose 1 -drc_report_iter_step 5

set out $::env(EVB_ODB_OUT)
file delete -force $out.diodes
write_db $out.rounds
file rename -force $out.rounds $out

# The antenna round, with the fillers lifted as in the route stage (flow/fill_cells.tcl). The router
# that follows runs in a new session: on run flow-58, with the router called again in this session,
# the count of every kind of violation doubled in its first round (102 to 204 after three rounds,
# 3 diodes put in) and stayed there. On run flow-53's routed block the stage's one round had left 15
# nets over the ratio; a round here put 29 diodes on them, and the router then ended at 0 violations
# with 1 net left.
set over [check_antennas]
if {$::env(EVB_ANTENNA_REPAIR) == 1 && $over > 0} {
  remove_fillers
  repair_antennas -allow_congestion
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  check_placement
  write_db $out.rounds
  file rename -force $out.rounds $out
  set marker [open $out.diodes w]
  puts $marker "$over nets over the antenna ratio got diodes; the router must run again"
  close $marker
  puts "route_rounds: $over nets over the antenna ratio got diodes"
} else {
  check_antennas -report_file $::env(EVB_REPORTS)/drt_antennas.log
  puts "route_rounds: $over nets over the antenna ratio left"
}
