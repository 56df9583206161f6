# Clock taps, the constraints again on the built tree, then setup repair; hold follows in sessions
# of one corner each (hold_repair.tcl)
source $::env(LAYER_PARASITICS_FILE)

# axil_clk port buffer back on the reg_clk root
foreach iterm $::evb_port_buffer_inputs {
  $iterm connect $::evb_reg_clock_net
}
source [file join [file dirname [info script]] clock_leaves.tcl]
detailed_placement
source [file join [file dirname [info script]] clock_taps.tcl]

# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(EVB_SDC_FILE)

# Scan enable is left free here so that the shift hops between neighbouring flops get hold repair.
# Sign-off's modes hold it at 0 and 1.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
# Setup repair is bounded. On this tree it took the worst slack from -3.8 to -1.6 ns in its first
# 700 iterations and then moved little, at about a minute for each hundred.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations 800 -match_cell_footprint
# small rebuffer strings out
source [file join [file dirname [info script]] rebuffer_strings.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
