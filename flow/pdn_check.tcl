# bank stacks thinned first
source [file join [file dirname [info script]] bank_stacks.tcl]

# Every supply shape and pin, macros included, must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
