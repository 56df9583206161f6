# ECO on the routed block: repair on the extracted wires, then legalize and route the changed nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Scan enable stays free, as in the tree stage, so that shift hops keep their hold repair.
unset_case_analysis [get_ports scan_en]

# extraction and timing, before and after the repair
proc evb_extract_and_report {point} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$point.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_$point.spef
  puts "eco: $point the repair"
  report_wns
  report_tns
  report_worst_slack -min
  puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

define_process_corner -ext_model_index 0 X
evb_extract_and_report before

# connections and places before the repair
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set connections [$net getName] [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}

# Unchanged cells stay where they are, so only new and resized cells move at legalization.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 1500 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or whose cells moved or changed size, is routed again.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $places [$inst getName]] ||
        [dict get $places [$inst getName]] ne "[$inst getLocation] [[$inst getMaster] getName]"} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental -congestion_iterations 5 -allow_congestion

set_thread_count 8
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 15 -verbose 1
if {[repair_antennas -allow_congestion]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 15 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

evb_extract_and_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
