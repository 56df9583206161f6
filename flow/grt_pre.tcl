# Antenna diodes at the SRAMs' inputs and at the gates that the SRAMs drive, before anything here
# estimates parasitics: put in after the sizing's estimate, they left the estimator's state
# inconsistent, and the stock repair on the global routes stopped with EST-0104.
source [file join [file dirname [info script]] macro_diodes.tcl]

# Setup repair by sizing only, ahead of global routing. The hold buffers and their legalization at
# the clock tree stage stretched some nets, and resizing adds no cell, so the placement moves little.
source $::env(LAYER_PARASITICS_FILE)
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

# The supplies lose any dont_touch. The hold repair marked every port net into a kept scan
# buffer, and that took in VSS, so the repair here stopped when it removed a buffer
# ([ERROR ODB-0372] Attempt to disconnect iterm place36223/VSS of dont_touch net VSS, run flow-36).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    puts "grt_pre: dont_touch taken off supply net [$net getName]"
  }
}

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

# The router closes the top routing layer over any macro that obstructs the layer below it, so with
# Metal5 on top no signal could cross a bank (157,000 of Metal5's 1,131,000 gcell tracks were lost
# over the four banks). TopMetal1 joins the range with no capacity, which gives Metal5 back over the
# banks and keeps every signal on Metal2 to Metal5. Detailed routing gets the plain range again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Rip-up rounds: with Metal5 open over the banks the overflow was still falling after twenty rounds
# (6,583 overflowing gcells before, 196 after twenty).
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 50 -congestion_report_iter_step 10 -verbose"

# Any overflow that the rounds leave is kept rather than stopping the stage, so that detailed routing
# and sign-off judge the whole block, and the congestion reports list every overflowing gcell. Each
# global_route and repair_antennas call sets that flag afresh, so every call gets -allow_congestion.
# Without it the reroute of the diodes' nets ran its own rip-up rounds on the 19 tracks left over and
# would then have stopped the stage (GRT-0232); it ran for over half an hour in run flow-19 and again
# in run flow-23. The incremental routes keep five rounds, which the diodes' reroute inherits.
if {[info commands ::evb_global_route] eq ""} {
  rename ::global_route ::evb_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 5
    }
    ::evb_global_route {*}$args -allow_congestion
  }
  rename ::repair_antennas ::evb_repair_antennas
  proc ::repair_antennas {args} {
    ::evb_repair_antennas {*}$args -allow_congestion
  }
}

# Antenna repair: each round routes the changed nets again, which took minutes a round at this size,
# and two rounds leave the rest to the rounds after detailed routing.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) 2

# Repair on the global routes, in the stock step between routing and the antenna repair. Its two
# helpers are replaced: the stock timing repair also repairs hold with both corners loaded, which
# pads the register block's paths (run flow-14), so hold stays with the tree stage and the routed
# block. Without a repair here a nand2_1 drove 0.85 pF of routed wire into the allocator's write
# data (-11.29 ns on the routed block of run flow-29). The same repair run after the antenna repair
# stopped with EST-0104 (stale parasitics) in run flow-32.
proc ::repair_design_helper {} {
  puts "grt_pre: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout violations before the repair"
  report_wns
  report_tns
  report_checks -path_delay max -fields {fanout cap slew} -digits 3
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
}
# The small rebuffer strings that this repair adds stay (flow/rebuffer_strings.tcl runs at the tree
# stage only): remove_buffers on the global routes crashed in the router's net removal (signal 11,
# run flow-58).
proc ::repair_timing_helper {args} {
  report_wns
  report_tns
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 1500 -match_cell_footprint -verbose
}
