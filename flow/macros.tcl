# Macro placement from the floorplan table: banks turned in facing pairs in the middle band,
# descriptor table in the north band, bucket and link tables in the centre region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# placement grid
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Edge of the instance that its signal pins lie on, in its present orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set distance [dict create \
    west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
    east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}] \
    south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
    north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# First orientation whose pins face the given side
proc orient_pins_toward {inst side} {
  foreach orient {R0 MX MY R180 R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $side} {
      return $orient
    }
  }
  utl::error FLW 803 "[$inst getName]: no orientation puts its pins $side"
}

# Place at a lower-left corner on the placement grid, fixed
proc place_on_grid {inst x y} {
  upvar dbu dbu core_llx core_llx core_lly core_lly site_width site_width row_height row_height
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  set y [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %-6s at %9.3f %9.3f, %7.2f x %7.2f um, pins %s" [$inst getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] [pin_side $inst]]
}

set banks [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set descriptor [instances_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
set bucket [instances_of $block RM_IHPSG13_1P_256x16_c2_bm_bist]
set link [instances_of $block RM_IHPSG13_2P_512x16_c2_bm_bist]
if {[llength $banks] != 4 || [llength $descriptor] != 1 || [llength $bucket] != 1 || [llength $link] != 1} {
  utl::error FLW 804 "Expected four banks and one each of the tables, found\
    [llength $banks], [llength $descriptor], [llength $bucket], [llength $link]"
}

# Banks 0 and 2 face east, banks 1 and 3 west: channel A lies between banks 0 and 1, channel B
# between banks 2 and 3.
foreach inst $banks side {east west east west} {
  orient_pins_toward $inst $side
}
set bank_box [[lindex $banks 0] getBBox]
set bank_width [expr {double([$bank_box getDX]) / $dbu}]
set bank_height [expr {double([$bank_box getDY]) / $dbu}]

# Widths across the die share what the banks leave in the planned proportions:
# west column 70, channels 150, centre region 650, east region 190 um.
set planned {70.0 150.0 650.0 150.0 190.0}
set scale [expr {($core_width - 4 * $bank_width) / [tcl::mathop::+ {*}$planned]}]
lassign [lmap width $planned {expr {$width * $scale}}] west channel_a centre channel_b east
puts [format "Floorplan: west column %.1f, channel A %.1f, centre %.1f, channel B %.1f, east %.1f um" \
  $west $channel_a $centre $channel_b $east]

# Heights: the middle band holds the banks; the south band (150 um planned) and the north band
# (220 um planned) share the rest.
set spare [expr {$core_height - $bank_height}]
set south_band [expr {$spare * 150.0 / 370.0}]
set band_bottom [expr {$core_lly + $south_band}]
set band_top [expr {$band_bottom + $bank_height}]
puts [format "Floorplan: south band %.1f, middle band %.1f, north band %.1f um" \
  $south_band $bank_height [expr {$core_ury - $band_top}]]

set x [expr {$core_llx + $west}]
foreach inst $banks gap [list $channel_a $centre $channel_b 0] {
  place_on_grid $inst $x $band_bottom
  set x [expr {$x + $bank_width + $gap}]
}
set centre_left [expr {$core_llx + $west + 2 * $bank_width + $channel_a}]

# Descriptor table in the middle of the north band, pins south toward the lookup, with a third of
# the band above it for the ingress slices under the pins.
set descriptor [lindex $descriptor 0]
orient_pins_toward $descriptor south
set box [$descriptor getBBox]
set width [expr {double([$box getDX]) / $dbu}]
set height [expr {double([$box getDY]) / $dbu}]
set above [expr {($core_ury - $band_top - $height) / 3.0}]
place_on_grid $descriptor [expr {$core_llx + ($core_width - $width) / 2.0}] \
  [expr {$core_ury - $above - $height}]

# Bucket table at the top of the centre region, pins south toward the lookup. The link table sits
# at mid-height with its pins north toward the allocator. At the bottom of the region it closed
# Metal1 to Metal4 across half the centre's width, so every vertical net between the south band
# and the centre went through the gaps beside it, and the trees of the descriptors' gated clocks
# overflowed there.
set bucket [lindex $bucket 0]
orient_pins_toward $bucket south
set box [$bucket getBBox]
set width [expr {double([$box getDX]) / $dbu}]
set height [expr {double([$box getDY]) / $dbu}]
place_on_grid $bucket [expr {$centre_left + ($centre - $width) / 2.0}] [expr {$band_top - $height}]

set link [lindex $link 0]
orient_pins_toward $link north
set box [$link getBBox]
set width [expr {double([$box getDX]) / $dbu}]
set height [expr {double([$box getDY]) / $dbu}]
place_on_grid $link [expr {$centre_left + ($centre - $width) / 2.0}] \
  [expr {$band_bottom + ($bank_height - $height) / 2.0}]
