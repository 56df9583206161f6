# The router again on its own routed block, after the antenna round. In run flow-50 the router's
# checker still found 44 violations after that round, 35 of them Metal5 shorts over the banks.
# The same router started afresh on that database left 2 after its first round and none after its
# eighth, in 12 minutes at twelve threads.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 29 -verbose 1 -drc_report_iter_step 5
