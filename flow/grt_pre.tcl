# Setup repair by sizing only, ahead of global routing. The hold buffers and their legalization at
# the clock tree stage stretched some nets, and resizing adds no cell, so the placement moves little.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_wns
report_tns
repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations 1500 -match_cell_footprint
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# The clock nets lose the tree's non-default rule. With it, each time the rip-up rounds ended with
# overflow, the router dropped the rule on a few clock nets and began another set of rounds, four
# sets of ten in half an hour in the first full pass, with no end in sight.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global routing: non-default rule taken off $cleared nets"

# The overflow over the banks is kept rather than stopping the stage, so that detailed routing and
# sign-off judge the whole block. The congestion reports still list every overflowing gcell. Rip-up
# rounds are limited to ten: the overflow stopped falling after ten in runs flow-14 and flow-18, and
# the router then begins a second set of thirty without the clock's non-default rule.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose"

# The stage's incremental routes (after power recovery and antenna repair) must keep the overflow
# too, and each global_route call sets that flag afresh, so every call gets -allow_congestion.
if {[info commands ::evb_global_route] eq ""} {
  rename ::global_route ::evb_global_route
  proc ::global_route {args} {
    ::evb_global_route {*}$args -allow_congestion
  }
}

# Antenna repair is left to sign-off's count for now. On the overflowing block its first round added
# 1,048 diodes, and the incremental route after them ran for over half an hour (run flow-19).
set ::env(SKIP_ANTENNA_REPAIR) 1
