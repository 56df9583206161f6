# The axil_clk port buffer hangs on the clock mux's output, and the tree builder skips a net that
# already has a buffer, which left the 94 register block flops on one net (1.3 ns, fanout 95). The
# buffer is taken off here and put back on the tree's root net after the build (cts_post.tcl).
set mux_output [[[ord::get_db_block] findInst u_clock_divider.u_clock_mux.u_cell] findITerm X]
set ::evb_reg_clock_net [$mux_output getNet]
set ::evb_port_buffer_inputs {}
foreach iterm [$::evb_reg_clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend ::evb_port_buffer_inputs $iterm
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::evb_port_buffer_inputs] port buffers taken off [$::evb_reg_clock_net getName]"
if {[llength $::evb_port_buffer_inputs] != 1} {
  error "cts_pre: expected the axil_clk port buffer alone on the reg_clk root"
}

# Clock gates split into one copy for each group of nearby registers, at the group's centroid.
# One gate per descriptor clocked registers spread over 500 by 350 um behind a gated tree of its own.
# The enable is checked at the gate's clock pin, which the gated tree put 1.5 to 2 ns ahead of the
# registers (-2.1 ns at the status gates' enables with the tree of run flow-35), the 40 gates stood
# at one spot in the middle of the array with the upper levels of their trees (run flow-32), and
# the gated registers were clocked up to 5 ns late (run flow-29). A copy of the gate, with the same
# clock, enable and test enable, now drives each group directly. The tree builder then reaches
# every copy as a sink of the ungated tree, so a gated register is clocked one gate delay after
# its ungated neighbours and its enable is checked one gate delay ahead of them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Groups of up to four registers within 80 um (width plus height). Groups of eight by count alone
# spread over up to 1,000 um for the chain gates, and 1,045 of the 1,310 copies then drove their
# registers with over 150 ps of slew at the typical corner, up to 0.98 ns, and clocked them up to
# 1.2 ns after the gate (run flow-40, on placement parasitics). With four registers within 62 um on
# average, a copy gave 105 ps.
set group_size 4
set group_span [expr {80 * $units}]

# Groups grow by merging the two whose joint box is smallest, within the size and span. Halving the
# registers along the longer side instead gave 4,365 gates on run flow-56's placed block, 2,055 of
# them for a single register, against 3,723 and 1,199 for this rule.
proc evb_group_sinks {sinks size span} {
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend groups [list [list $sink] $x $y $x $y]
  }
  while {1} {
    set best {}
    set best_box 0
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $groups $i] members_i left_i bottom_i right_i top_i
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $groups $j] members_j left_j bottom_j right_j top_j
        if {[llength $members_i] + [llength $members_j] > $size} {
          continue
        }
        set box [expr {max($right_i, $right_j) - min($left_i, $left_j) + max($top_i, $top_j) - min($bottom_i, $bottom_j)}]
        if {$box <= $span && ($best eq "" || $box < $best_box)} {
          set best [list $i $j]
          set best_box $box
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best i j
    lassign [lindex $groups $i] members_i left_i bottom_i right_i top_i
    lassign [lindex $groups $j] members_j left_j bottom_j right_j top_j
    set merged [list [concat $members_i $members_j] [expr {min($left_i, $left_j)}] [expr {min($bottom_i, $bottom_j)}] \
                  [expr {max($right_i, $right_j)}] [expr {max($top_i, $top_j)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  return [lmap group $groups {lindex $group 0}]
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    continue
  }
  incr gates
  set number 0
  foreach group [evb_group_sinks $sinks $group_size $group_span] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$number == 0} {
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$number"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr number
  }
}
puts "cts_pre: $gates clock gates, $copies copies added for groups of up to $group_size registers within [expr {$group_span / $units}] um"
global_connect
detailed_placement
check_placement

# The builder grows trees on the root nets only, from buffers of up to sg13g2_buf_8. Left to
# itself it took each gated net as a root too and hung a sg13g2_buf_16 and two leaves under every
# copy of a gate, even for six registers: 5,660 clock buffers (0.26 mm2) that filled a window at the
# north-east corner to 99%, where the detailed router left three quarters of its violations (run
# flow-39). Each copy now drives its four to eight registers itself (1,728 buffers, 0.04 mm2, the
# window at 77%, run flow-40).
set root_nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm link_clk] getNet] $::evb_reg_clock_net]
set ::env(CTS_BUF_LIST) "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"

# One tree a root, the gate copies among the registers. By default the builder puts every sink
# that is not a register's clock pin on a macro tree of its own, clustered in fours within 1,569 um.
# In run flow-47 that tree took the gate copies and the SRAMs (4,183 sinks on core_clk, 456 on
# link_clk), and its leaf nets spanned up to 1,474 um. The gated registers were clocked up to
# 0.6 ns after their neighbours (core_clk skew 1.04 ns), which also gave the hold misses at the scan
# hops into desc_head. The SRAMs get their early taps after the build (clock_taps.tcl), so they
# need no tree of their own either.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [lmap net $root_nets {$net getName}]]
puts "cts_pre: clock_tree_synthesis $::env(CTS_ARGS)"
