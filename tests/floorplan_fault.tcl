# Copy of the placed block with four faults that check_floorplan.tcl must report: bank 0 not
# turned, a source pin moved to the south edge, scan chain 3 cut after its first flop and a core
# 100 um lower than the frozen one.
#   EVB_PLACED_ODB  placed database
#   EVB_FAULT_ODB   where the copy goes
read_db $::env(EVB_PLACED_ODB)
set block [ord::get_db_block]

# bank 0 back to R0
set bank [$block findInst u_buffer.u_bank0.u_sram]
$bank setPlacementStatus PLACED
$bank setOrient R0

# src_tvalid[0] onto the south edge
set pin [lindex [[$block findBTerm {src_tvalid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [[$block getDieArea] yMin] [expr {$x + $width}] \
  [expr {[[$block getDieArea] yMin] + $height}]

# chain 3: its first flop's Q no longer reaches the next scan input
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
set q [$first findITerm Q]
foreach iterm [[$q getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

# core top 100 um lower
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 100 * [$block getDbUnitsPerMicron]}]]

write_db $::env(EVB_FAULT_ODB)
