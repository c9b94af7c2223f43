# After the clock tree: SRAM clock pins onto the register tree, constraints
# again with the tree built, then timing repair at both corners

set block [ord::get_db_block]

proc is_clock_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

# Nets of the tree below a net, through buffers and inverters but not
# through clock gates
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_repeater $inst]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Each SRAM clock pin gets a buffer of its own beside it, driven from the
# net above the leaf buffer nearest to it. An SRAM clock pin loads 25 fF, so
# on a leaf net it would slow that leaf and arrive well after the registers.
# The buffer is a BUFx12 like the leaves: a BUFx4 took 86 ps into that load
# at the slow corner, against 41 ps for a leaf.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The SRAM's buffer adds 48 to 60 ps at the fast corner, and a level of the
# tree 16 to 25 ps. SRAM_TAP_LEVELS counts the levels above the leaf at
# which an SRAM's buffer is tapped: 1 is the leaf's parent, as in run
# 27983b6, where two SRAMs were clocked 88 and 74 ps after the registers that
# feed them, and with the SRAM view's 50 ps hold time their inputs needed
# about 100 ps of delay cells, while they had 90 ps and more of setup slack.
# With 3, on the placement of run 27983b6, delay cells that end at SRAM
# inputs fell from 249 to 136 and all delay cells from 7,992 to 7,651, with
# the worst setup slack after the tree step -11.5 ps (was -12.3).
set ::sram_tap_levels 1
if {[info exists ::env(SRAM_TAP_LEVELS)] && $::env(SRAM_TAP_LEVELS) ne ""} {
  set ::sram_tap_levels $::env(SRAM_TAP_LEVELS)
}
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hung 0
set sram_taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set source $root
  set best_distance -1
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
      continue
    }
    set has_register 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[$sink getInst] findITerm SI] ne "NULL"} {
        set has_register 1
        break
      }
    }
    if {!$has_register} {
      continue
    }
    lassign [centre_of [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set source [[[$driver getInst] getFirstInput] getNet]
    }
  }
  # Climb from the leaf's parent net towards the root, while the net's
  # driver is a tree buffer
  for {set level 1} {$level < $::sram_tap_levels} {incr level} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
      break
    }
    set source [[[$driver getInst] getFirstInput] getNet]
  }
  set name "sram_clkbuf_$hung"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict lappend sram_taps [$source getName] $buffer
  incr hung
}

# Where several SRAM buffers tap one tree net, their long wires made that
# net the slowest of its level: in run 8173b33 one level-3 net drove 13 of
# them across the east half and clocked the registers below it 40 ps late.
# Such a group is driven instead by a branch buffer beside the net's own
# driver, fed from the net above, so the tree net takes one short stub and
# the SRAMs keep the same number of buffers.
set branches 0
dict for {source_name buffers} $sram_taps {
  set source [$block findNet $source_name]
  set driver [$source getFirstOutput]
  if {[llength $buffers] < 2 || $driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
    continue
  }
  set driver [$driver getInst]
  set name "sram_branch_$branches"
  set branch [odb::dbInst_create $block $sram_buffer $name]
  lassign [$driver getLocation] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$branch findITerm A] connect [[$driver getFirstInput] getNet]
  [$branch findITerm Y] connect $net
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  incr branches
}
global_connect
detailed_placement
utl::info FLW 981 "Hung $hung SRAM clock pins on the register tree, each through its own buffer, $branches groups through a branch buffer"

# Pass-through inputs: at the fast corner the west stage's leaves clock about
# 30 ps after the registers' mean arrival, from which the input budget counts,
# so hold repair put HB4 cells on each input, and at the slow corner these
# cost up to 0.33 ns of setup (run 27983b6). PT_TAP_LEVELS moves the input of
# each leaf buffer that clocks only the west stage that many levels up the
# tree, so that those registers clock earlier. 0 leaves the tree as built.
# Moved straight onto the upper net, 20 leaves took that net from 4 loads to
# 24 and clocked the registers of its other branches 40 ps late, so the
# leaves that share a net are driven by a branch buffer beside that net's
# driver, fed from the net above it, as the SRAM groups are.
set pt_tap_levels 0
if {[info exists ::env(PT_TAP_LEVELS)] && $::env(PT_TAP_LEVELS) ne ""} {
  set pt_tap_levels $::env(PT_TAP_LEVELS)
}
set moved 0
set pt_moves {}
if {$pt_tap_levels > 0} {
  foreach inst [$block getInsts] {
    if {![is_clock_repeater $inst] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf [[$inst getFirstOutput] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set stage 0
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      incr sinks
      if {[string match {u_passthrough.west_stage*} [[$sink getInst] getName]]} {
        incr stage
      }
    }
    # Leaves of which at least three quarters are west-stage registers
    if {$stage == 0 || 4 * $stage < 3 * $sinks} {
      continue
    }
    set input [$inst getFirstInput]
    set source [$input getNet]
    for {set level 0} {$level < $pt_tap_levels} {incr level} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
        break
      }
      set source [[[$driver getInst] getFirstInput] getNet]
    }
    dict lappend pt_moves [$source getName] $input
    incr moved
  }
}
dict for {source_name inputs} $pt_moves {
  set source [$block findNet $source_name]
  set driver [$source getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
    foreach input $inputs {
      $input disconnect
      $input connect $source
    }
    continue
  }
  set driver [$driver getInst]
  set name "pt_branch_$branches"
  set branch [odb::dbInst_create $block $sram_buffer $name]
  lassign [$driver getLocation] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$branch findITerm A] connect [[$driver getFirstInput] getNet]
  [$branch findITerm Y] connect $net
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  incr branches
}
detailed_placement
# Tree buffers left without a load go
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_repeater $inst] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
    incr unloaded
  }
}
utl::info FLW 982 "Moved $moved west-stage leaf buffers $pt_tap_levels levels up the tree, removed $unloaded unloaded tree buffers"

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Scan chains stitched again in clock order (SCAN_REORDER = 1)
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) eq "1"} {
  source [file join $::env(ICB_FLOW_DIR) scan_reorder.tcl]
  estimate_parasitics -placement
}

# Hold repair may use the HB delay cells, which the platform bars with the
# other small cells. They give a hold buffer's delay in less area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_metrics 4 "cts after repair" false false
