# Before the clock tree: take the SRAM clock pins off their nets
#
# The tree builder puts every macro clock pin on a separate macro tree, which
# clocks the SRAMs well ahead of the registers around them. We disconnect the
# pins here and hang each one on the register tree once it is built (see
# flow/post_cts.tcl), below the net that it had, so that a gated SRAM stays
# behind its gate.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk rclk wclk} $pin] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 980 "Took [llength $::sram_clock_pins] SRAM clock pins off their nets for the tree"

# Clock gates cloned by sink cluster
#
# A gate whose registers are spread over tens of microns gets a tree of its
# own across that area, and the 32 tag gates of the write combiner laid 32
# such trees over one another above its comparators. Each gate with more
# sinks than GATE_CLONE_SINKS, or spread wider than GATE_CLONE_DIAMETER um, is
# split into copies that share its clock, enable and test enable, one for
# each cluster of its sinks (k-means on their pins), placed at the cluster's
# centre. GATE_CLONE_SINKS of 0 leaves the gates as synthesized.
set clone_sinks 0
if {[info exists ::env(GATE_CLONE_SINKS)] && $::env(GATE_CLONE_SINKS) ne ""} {
  set clone_sinks $::env(GATE_CLONE_SINKS)
}
set candidates {}
if {$clone_sinks > 0} {
  set clone_diameter [expr {$::env(GATE_CLONE_DIAMETER) * [$block getDbUnitsPerMicron]}]
  set candidates [$block getInsts]
}
set gates 0
set clones 0
foreach inst $candidates {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    lappend xs $x
    lappend ys $y
  }
  set count [llength $sinks]
  if {$count < 2} continue
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set clusters [expr {max(int(ceil(double($count) / $clone_sinks)), \
    int(ceil(max($width, $height) / $clone_diameter)))}]
  set clusters [expr {min($clusters, $count)}]
  if {$clusters < 2} continue

  # Seeds spread along the longer side, then ten rounds of k-means
  set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
  set centres {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set seed [lindex $order [expr {int(($cluster + 0.5) * $count / $clusters)}]]
    lappend centres [list [lindex $xs $seed] [lindex $ys $seed]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $clusters {}]
    for {set index 0} {$index < $count} {incr index} {
      set best 0
      set best_distance -1
      for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        lassign [lindex $centres $cluster] centre_x centre_y
        set distance [expr {abs([lindex $xs $index] - $centre_x) + abs([lindex $ys $index] - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best $cluster
        }
      }
      lset members $best [concat [lindex $members $best] $index]
    }
    set centres {}
    foreach member $members {
      set sum_x 0
      set sum_y 0
      foreach index $member {
        incr sum_x [lindex $xs $index]
        incr sum_y [lindex $ys $index]
      }
      set size [expr {max([llength $member], 1)}]
      lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
  }

  # The gate keeps the first cluster; each other cluster gets a copy
  set master [$inst getMaster]
  set clock_net [[$inst findITerm CLK] getNet]
  set enable_net [[$inst findITerm ENA] getNet]
  set test_net [[$inst findITerm SE] getNet]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set member [lindex $members $cluster]
    if {![llength $member]} continue
    set gate $inst
    if {$cluster > 0} {
      set gate [odb::dbInst_create $block $master "[$inst getName]_clone$cluster"]
      [$gate findITerm CLK] connect $clock_net
      [$gate findITerm ENA] connect $enable_net
      [$gate findITerm SE] connect $test_net
      set gated_net [odb::dbNet_create $block "[$net getName]_clone$cluster"]
      $gated_net setSigType CLOCK
      [$gate findITerm GCLK] connect $gated_net
      foreach index $member {
        set sink [lindex $sinks $index]
        $sink disconnect
        $sink connect $gated_net
      }
      incr clones
    }
    lassign [lindex $centres $cluster] centre_x centre_y
    $gate setLocation [expr {$centre_x - [$master getWidth] / 2}] $centre_y
    $gate setPlacementStatus PLACED
  }
  incr gates
}
utl::info FLW 983 "Cloned $gates clock gates into $clones more, by sink cluster"

# The copies add loads to the enable and test-enable nets that the placement
# stage's repair buffered for the gates alone. In run 4f1cc07, which skipped
# this, 118 test-enable pins of the copies were over the slew limit at sign-off
# (0.432 ns against 0.32). The design is repaired again for slew, capacitance
# and fanout before the tree; clock nets are left to the tree builder.
if {$clones} {
  estimate_parasitics -placement
  repair_design_helper
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}
