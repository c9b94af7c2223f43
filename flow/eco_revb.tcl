# Revision B as an ECO on revision A's database. Run through the flow's
# environment (make revb-global); flow/eco_revb_route.tcl routes its result.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)

# The flow's stages bar these cells by their own set_dont_use, and so must
# the ECO. Without it the slew repair of run c524523 drove clock-gate enables
# through HB1xp67 delay cells, 110 and 133 ps each.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ICB_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]
set routed [expr {$::env(ICB_ECO_ROUTE) eq "1"}]

# Netlist names keep their brackets, the database escapes them.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Instance $name of the patch is not in the database"
  }
  return $inst
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [llength [$block getInsts]]

remove_fillers
source $::env(FASTROUTE_TCL)

set scan_enable [[$block findBTerm scan_en] getNet]
set swept_nets [dict create]

# New flops and clock gates
# Flops come in as scan flops of the same drive, as flow/scan_replace.tcl
# makes them. Their chains and clocks are joined once they are placed.
set new_flops {}
set new_gates {}
foreach entry $revb_added {
  lassign $entry name master clock_net clock_source
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    set master SDFH${drive}_$suffix
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops [list $inst $clock_net $clock_source]
  } else {
    lappend new_gates [list $inst $clock_net $clock_source]
  }
}

# Revision B's gates
# Each patch net is created on first use. A net from a sequential cell or a
# port is the one that the database already has, behind the port's buffer.
set patch_nets [dict create]
proc source_net {source} {
  global patch_nets block
  lassign $source kind name pin
  switch $kind {
    net {
      if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block [db_name revb_$name]]
      }
      return [dict get $patch_nets $name]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block [db_name revb_${name}_$pin]]
      }
      return [$iterm getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
      }
      return $net
    }
  }
}

set new_cells {}
foreach entry $revb_gates {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name revb_$name]]
  lappend new_cells $inst
  foreach {pin source} $connections {
    [$inst findITerm $pin] connect [source_net $source]
  }
}

# Endpoints
# Each replaced endpoint leaves its old cone for revision B's. A clock
# gate's copies from flow/pre_cts.tcl share its enable and move with it.
set gate_copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone\d+$} [$inst getName] -> original] && [string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gate_copies $original $inst
  }
}
foreach entry $revb_endpoints {
  lassign $entry cell pin source
  set net [source_net $source]
  if {$cell eq "port"} {
    set port_net [[$block findBTerm $pin] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      utl::error FLW 941 "Output $pin has no port buffer"
    }
    set iterms [list [[$driver getInst] findITerm A]]
  } else {
    set inst [find_inst $cell]
    set iterms [list [$inst findITerm $pin]]
    if {[dict exists $gate_copies [$inst getName]]} {
      foreach copy [dict get $gate_copies [$inst getName]] {
        lappend iterms [$copy findITerm $pin]
      }
    }
  }
  foreach iterm $iterms {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set swept_nets [$old getName] 1
    }
    $iterm connect $net
  }
}

# Dead gates
# Gates of revision A that now drive nothing go, back to the sequential
# cells and ports, along with their nets.
set removed_cells 0
proc sweep {} {
  global swept_nets block removed_cells
  while {[dict size $swept_nets]} {
    set name [lindex [dict keys $swept_nets] 0]
    dict unset swept_nets $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [loads_of $net]] || [$net getBTermCount]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_sequential $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set swept_nets [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    odb::dbNet_destroy $net
  }
}

# Removed flops
# A flop of revision A that revision B does not have first loses its data
# input, so that the gates that fed it are swept. It then leaves its scan
# chain, and what came after it (the next flop, a hold buffer or the scan
# output's buffer) takes over its scan input.
foreach name $revb_removed {
  set data [[find_inst $name] findITerm D]
  if {[$data getNet] ne "NULL"} {
    dict set swept_nets [[$data getNet] getName] 1
    $data disconnect
  }
}
sweep

foreach name $revb_removed {
  set inst [find_inst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [loads_of $output] {
      if {[[$iterm getMTerm] getName] ne "SI" && ![is_repeater [$iterm getInst]]} {
        utl::error FLW 943 "Removed flop $name still drives [[$iterm getInst] getName]"
      }
      $iterm disconnect
      $iterm connect $scan_input
    }
    odb::dbNet_destroy $output
  }
  # Its clock and scan enable nets are swept as well: a clock leaf buffer or
  # a scan enable buffer that served only removed flops drives nothing, and
  # the router stopped on six such one-pin nets (DRT-0222).
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set swept_nets [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
sweep

utl::info FLW 942 "Patch: [llength $revb_endpoints] endpoints, [llength $new_cells] gates and\
  [expr {[llength $new_flops] + [llength $new_gates]}] sequential cells added, $removed_cells gates and\
  [llength $revb_removed] sequential cells removed"

# Placement
# New cells start at the mean of the cells that they connect to, over a few
# rounds so that the new gates settle between their startpoints and
# endpoints, and are then legalized with every other cell locked. Nets with
# many pins (resets, scan enable) would pull everything to one point and are
# left out.
set new_insts [concat $new_cells [lmap entry $new_flops { lindex $entry 0 }] [lmap entry $new_gates { lindex $entry 0 }]]
set placed [dict create]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set round 0} {$round < 8} {incr round} {
  set positions [dict create]
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $placed $name]} {
          lassign [dict get $placed $name] x y
        } elseif {[dict exists $placement_before $name]} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set placed $positions
}
set core [$block getCoreArea]
set fallback [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  set position $fallback
  if {[dict exists $placed [$inst getName]]} {
    set position [dict get $placed [$inst getName]]
  }
  lassign $position x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc legalize {} {
  global block placement_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement_before $name]
        && [dict get $placement_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Global placement of the new cells
# The new cells are placed by the global placer around revision A's cells,
# which stay where they are. Packed by the detailed placer alone, or spread to
# the nearest bins with room, they filled the event unit's corner to 85-101%
# and global routing did not converge. The placer does not run with an empty
# fence, so the pass-through fences are taken off for it, their areas held
# by blockages, and put back with their cells for legalization.
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}

set fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set groups {}
  foreach group [$region getGroups] {
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    lappend groups [$group getName] $members
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
  odb::dbRegion_destroy $region
}
set fence_blockages {}
foreach fence $fences {
  foreach box [lindex $fence 2] {
    lappend fence_blockages [odb::dbBlockage_create $block {*}$box]
  }
}

set padding $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
global_placement -density 0.65 -pad_left $padding -pad_right $padding

foreach inst $firm {
  $inst setPlacementStatus PLACED
}
foreach blockage $fence_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach fence $fences {
  lassign $fence name type boxes groups
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach {group_name members} $groups {
    set group [odb::dbGroup_create $region $group_name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize

# Clocks
# A new flop joins the nearest net of its clock's tree that drives flops,
# and a new clock gate the nearest one that drives clock gates. The gates
# hang higher in the tree than the flops, and a flop on a gate's net was
# clocked 140 ps early. A new gate
# drives its own flops directly and is sized for their load, since each of
# them serves one register word.
proc is_clock_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

proc leaf_nets {roots sink_pattern} {
  set nets $roots
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set sinks 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match $sink_pattern [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {leaves inst {max_loads 0}} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {$max_loads && [llength [loads_of $net]] >= $max_loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set point [list [$box xMin] [$box yMin]]
    } else {
      set point [centre [$driver getInst]]
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set leaves [dict create]
proc leaves_of {source sink_pattern} {
  global leaves block gate_copies
  if {![dict exists $leaves "$source $sink_pattern"]} {
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
      set roots [list [$bterm getNet]]
    } else {
      set gate [find_inst $source]
      set roots [list [[$gate findITerm GCLK] getNet]]
      if {[dict exists $gate_copies [$gate getName]]} {
        foreach copy [dict get $gate_copies [$gate getName]] {
          lappend roots [[$copy findITerm GCLK] getNet]
        }
      }
    }
    dict set leaves "$source $sink_pattern" [leaf_nets $roots $sink_pattern]
  }
  return [dict get $leaves "$source $sink_pattern"]
}

# A leaf takes new flops or gates only below 32 loads, about the most that
# the tree stage gave a leaf. One leaf took 40 new flops in run ec8dba7 and
# drove 79, and the 250 new gates and copies of the first trial at 2cf95aa
# slowed the nets that clock revision A's gates, whose flops then came 120
# ps after the mean.
set leaf_loads 32
set new_gate_names [lmap entry $new_gates { [lindex $entry 0] getName }]
set gate_sinks [dict create]
foreach entry $new_flops {
  lassign $entry inst clock_net clock_source
  if {[db_name $clock_source] in $new_gate_names} {
    dict lappend gate_sinks [db_name $clock_source] $inst
    continue
  }
  set leaf [nearest_leaf [leaves_of $clock_source SDF*] $inst $leaf_loads]
  if {$leaf eq ""} {
    set leaf [nearest_leaf [leaves_of $clock_source SDF*] $inst]
  }
  [$inst findITerm CLK] connect $leaf
}
# A new gate is copied, as the tree stage copies revision A's gates, until
# each copy drives at most GATE_CLONE_SINKS sinks within GATE_CLONE_DIAMETER
# um: the sinks are halved along the longer side of their spread. In run
# ec8dba7 the eight threshold gates drove their 32 flops each on their own
# (160 ps of clock slew at TT, up to 64 ps after the mean at SS), and a
# vector's count and level flops lie up to 55 um apart.
proc split_sinks {sinks max_count max_span} {
  set xs [lmap sink $sinks { lindex [centre $sink] 0 }]
  set ys [lmap sink $sinks { lindex [centre $sink] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $max_count && max($width, $height) <= $max_span)} {
    return [list $sinks]
  }
  set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
  set half [expr {[llength $sinks] / 2}]
  set lower [lmap index [lrange $order 0 [expr {$half - 1}]] { lindex $sinks $index }]
  set upper [lmap index [lrange $order $half end] { lindex $sinks $index }]
  concat [split_sinks $lower $max_count $max_span] [split_sinks $upper $max_count $max_span]
}

set clone_sinks $::env(GATE_CLONE_SINKS)
set clone_span [expr {$::env(GATE_CLONE_DIAMETER) * [$block getDbUnitsPerMicron]}]
set gate_copies_added 0
# Each copy drives its flops through a buffer of its own, as the tree stage
# left revision A's gated branches (gate, then a leaf buffer of the tree's
# master, then the flops). Without it, run 0c5eea3's copies clocked their
# flops up to 57 ps before the mean (placement estimate).
set copies {}
proc clock_buffer {master name input location} {
  global block new_insts
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  return $output
}
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
# The new gates leave the nets that the patch gave their clocks, so that
# none of those counts as a gate-driving leaf of the tree.
foreach entry $new_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}
set leaf_master ""
foreach entry $new_gates {
  lassign $entry gate clock_net clock_source
  set master [[$gate getMaster] getName]
  if {$leaf_master eq ""} {
    set some_leaf [lindex [leaves_of $clock_source ICG*] 0]
    set leaf_master [[[$some_leaf getFirstOutput] getInst] getMaster]
  }
  set cluster 0
  foreach members [split_sinks [dict get $gate_sinks [$gate getName]] $clone_sinks $clone_span] {
    set copy $gate
    if {$cluster > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$cluster"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      $copy setPlacementStatus PLACED
      lappend new_insts $copy
      incr gate_copies_added
    }
    incr cluster
    set net [odb::dbNet_create $block [$copy getName]_gated]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set location [centroid $members]
    set buffered [clock_buffer $leaf_master [$copy getName]_buf $net $location]
    foreach sink $members {
      [$sink findITerm CLK] connect $buffered
    }
    lassign $location x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy swapMaster [[ord::get_db] findMaster [regsub {x\d+} $master "x2"]]
    dict lappend copies $clock_source $copy
  }
}
# The copies hang on leaf buffers of their own, one level below the tree
# net that drives a nearby gate-driving leaf of revision A, at most 12
# copies within 40 um each. On revision A's leaves themselves they slowed
# revision A's gated branches: in run 0c5eea3, 74 of their flops came up to
# 54 ps after the mean. Only leaves at the usual depth of the tree serve
# (a deeper one clocked its copies 95 ps late), and a tree net takes at most
# six new leaves (fourteen on one net made its slew 90 ps at the slow
# corner, and its leaves 20 ps late). The tree net is the one with a pin of
# revision A (its driver or a load) nearest to the new leaf, over every tree
# net above a leaf of the usual depth. Chosen as the parent of the
# gate-driving leaf nearest to each new leaf, with four a net (run
# 00e972f), four leaves at x = 79 to 100 um hung on clknet_5_26_0_core_clk,
# whose pins lie at x = 136 to 185 um; about 190 um of new wire took the
# slew at its far loads from 54 to 114 ps at SS on the extraction, and 31
# flops of revision A under clkbuf_leaf_114_core_clk came beyond the skew
# budget (runs/revb-clock-trials.rst). The event unit's corner has few tree
# nets, so six leaves a net are allowed where they add little wire.
proc tree_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_clock_repeater [$driver getInst]]} {
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $depth
}
set gate_leaf_sinks 12
set gate_leaf_span [expr {40 * [$block getDbUnitsPerMicron]}]
set leaves_per_parent 6
set gate_leaves_added 0
set longest_added 0
set parent_points [dict create]
set parent_leaves [dict create]
dict for {clock_source members_all} $copies {
  set depths [dict create]
  foreach leaf [leaves_of $clock_source ICG*] {
    dict incr depths [tree_depth $leaf]
  }
  set depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
  set parents [dict create]
  foreach leaf [concat [leaves_of $clock_source ICG*] [leaves_of $clock_source SDF*]] {
    if {[tree_depth $leaf] != $depth} continue
    set net [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    dict set parents [$net getName] $net
    if {![dict exists $parent_points [$net getName]]} {
      set points [list [centre [[$net getFirstOutput] getInst]]]
      foreach iterm [loads_of $net] {
        lappend points [centre [$iterm getInst]]
      }
      dict set parent_points [$net getName] $points
    }
  }
  foreach members [split_sinks $members_all $gate_leaf_sinks $gate_leaf_span] {
    lassign [centroid $members] x y
    set by_wire {}
    dict for {name net} $parents {
      set wire [tcl::mathfunc::min {*}[lmap point [dict get $parent_points $name] {
        expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
      }]]
      lappend by_wire [list $net $wire]
    }
    set parent ""
    foreach entry [lsort -integer -index 1 $by_wire] {
      set net [lindex $entry 0]
      if {![dict exists $parent_leaves [$net getName]] || [dict get $parent_leaves [$net getName]] < $leaves_per_parent} {
        set parent $net
        set longest_added [expr {max($longest_added, [lindex $entry 1])}]
        break
      }
    }
    if {$parent eq ""} {
      utl::error FLW 953 "No tree net left for the leaf of [[lindex $members 0] getName]"
    }
    dict incr parent_leaves [$parent getName]
    set output [clock_buffer $leaf_master "[[lindex $members 0] getName]_leaf" $parent [list $x $y]]
    foreach copy $members {
      [$copy findITerm CLK] connect $output
    }
    incr gate_leaves_added
  }
}
utl::info FLW 944 "Clocks: [llength $new_flops] new flops, [llength $new_gates] new clock gates,\
  $gate_copies_added copies of them, a buffer under each and $gate_leaves_added leaf buffers over them,\
  at most [format %.1f [expr {$longest_added / double([$block getDbUnitsPerMicron])}]] um from their tree net's nearest pin"

# Scan chains
# Each new flop enters the chain just ahead of the nearest old scan flop of
# core_clk. A synchronizer's second stage is never chosen, because its first
# stage must feed it alone.
set bucket_size [expr {10 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![dict exists $placement_before [$inst getName]] || [$si getNet] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm D] getNet] eq [$si getNet]} {
    continue
  }
  if {[string match *sync* [$inst getName]] || [string match u_ring_node.* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend buckets "[expr {$x / $bucket_size}] [expr {$y / $bucket_size}]" $inst
}
foreach entry $new_flops {
  set flop [lindex $entry 0]
  lassign [centre $flop] x y
  set column [expr {$x / $bucket_size}]
  set row [expr {$y / $bucket_size}]
  set next ""
  for {set radius 0} {$next eq "" && $radius < 30} {incr radius} {
    set best_distance 0
    for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
      for {set j [expr {$row - $radius}]} {$j <= $row + $radius} {incr j} {
        if {![dict exists $buckets "$i $j"]} {
          continue
        }
        foreach candidate [dict get $buckets "$i $j"] {
          lassign [centre $candidate] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$next eq "" || $distance < $best_distance} {
            set next $candidate
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$next eq ""} {
    utl::error FLW 945 "No scan flop near [$flop getName]"
  }
  set si [$next findITerm SI]
  set chain_net [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $chain_net
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$flop getName]_scan]
  }
  $si connect [$output getNet]
}

# Chains traced from each scan input to its scan output, for the scan shift
# simulation. A chain that does not arrive stops the ECO.
# A shift path runs from QN to the next SI or to the scan output, straight
# or through buffers (hold cells, fanout buffers, the port's buffer). The
# nearest such pin is taken.
proc scan_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set outputs {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend outputs [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $outputs
  }
  return {}
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain length first_flop last_flop (written by flow/eco_revb.tcl)"
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] < 5000} {
    lassign [scan_next $net] kind next
    if {$kind ne "flop"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$kind ne "port" || $next ne "scan_out\[$index\]"} {
    utl::error FLW 948 "Scan chain $index breaks after [llength $flops] flops"
  }
  puts $chain_file "$index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $chain_file
legalize

# Timing repair
# Constraints with the tree built, as after the flow's tree stage. The HB
# delay cells are allowed for hold, as there.
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

proc report_slack {label} {
  puts [format "eco_revb: %-8s setup WNS %7.1f ps TNS %9.1f ps (slow), hold WNS %7.1f ps TNS %9.1f ps (fast)" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}
report_slack patched

repair_design
set setup_margin 2
set hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
legalize
estimate_parasitics -placement
report_slack hold

# After the hold repair the coalescing logic was 32 ps short of setup
# again, so setup is repaired once more, with hold kept to its margin.
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
legalize
check_placement -verbose
estimate_parasitics -placement
report_slack repaired
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1

# Useful skew for new flops short of setup
# Input delays are counted from the tree's latency, and a new flop on an
# early leaf loses that difference on its paths from the ports: in run
# 0c5eea3's successor, evt_rx_ready reached u_events.written_raise[5] 17 ps
# over the global routes' margin with its clock 12 ps before the mean
# (placement estimate). A new flop that is not behind a new gate and has
# less than 40 ps of setup slack moves to the leaf within 25 um (below 32
# loads) whose flops are clocked latest, at most 25 ps after the mean and
# at most its hold slack later than now; hold repair follows on the global
# routes.
set clock_pins [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set pin
}]
set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
proc leaf_arrival {net} {
  foreach iterm [loads_of $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  return ""
}
set skew_span [expr {25 * $dbu}]
set skewed 0
foreach entry $new_flops {
  lassign $entry inst clock_net clock_source
  if {[db_name $clock_source] in $new_gate_names} continue
  set name [$inst getName]
  set setup [get_property [get_pins $name/D] slack_max]
  set hold [get_property [get_pins $name/D] slack_min]
  if {$setup eq "" || $setup >= 40} continue
  set now [get_property [get_pins $name/CLK] arrival_max_rise]
  set latest [expr {min($mean_arrival + 25, $now + $hold)}]
  lassign [centre $inst] x y
  set best ""
  set best_arrival $now
  foreach leaf [leaves_of $clock_source SDF*] {
    if {[llength [loads_of $leaf]] >= $leaf_loads} continue
    lassign [centre [[$leaf getFirstOutput] getInst]] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $skew_span} continue
    set arrival [leaf_arrival $leaf]
    if {$arrival ne "" && $arrival > $best_arrival && $arrival <= $latest} {
      set best $leaf
      set best_arrival $arrival
    }
  }
  if {$best ne ""} {
    [$inst findITerm CLK] connect $best
    utl::info FLW 954 [format "Useful skew: %s (setup %.1f ps, hold %.1f ps) from %.1f to %.1f ps" \
      $name $setup $hold $now $best_arrival]
    incr skewed
  }
}
utl::info FLW 955 "Useful skew: $skewed new flops moved to later leaves"
estimate_parasitics -placement
report_slack skewed
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# The netlist is final here, so it is saved for the equivalence check
# before routing.
write_db $::env(RESULTS_DIR)/6_eco_revb_placed.odb

# Routing
# On a routed database every signal wire is removed and the block is routed
# again on the patched placement, as the flow's stages do. Keeping the wires
# of the unchanged nets did not serve: the patch's 24,000 nets sit in the
# event unit and the register file, and around the kept wires the global
# router was still removing overflow after 26 extra iterations on run
# 4f1cc07's database (its incremental mode had not finished in 45 minutes).
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]
      || [dict get $placement_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {!$routed || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
set cells_after [llength [$block getInsts]]
utl::info FLW 946 "ECO: [dict size $changed_insts] cells new, resized or moved, $cells_before cells before and\
  $cells_after after, wires of $rerouted nets removed"

set route_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_revb_congestion.rpt {*}$route_args
estimate_parasitics -global_routing
report_slack global

# Repair on the global routes, as the flow's global-route stage does. Only
# new and changed cells move. The setup margin is the measured difference
# between this estimate and sign-off's extraction after detailed routing:
# revision A's flow read +0.1 ps on its global routes, and its ECO read
# -21.4 ps on sign-off's extraction of the routed database (run c524523,
# the same timer on the same constraints), so 30 ps covers that loss
# with 8.5 ps to spare, and the routed database needs no ECO of its own if
# the difference repeats. With a margin of 12 ps (run b68f06c) the repair
# ended at +12.6 ps. Slew grew by up to 18% from these routes to sign-off's
# extraction in run ec8dba7 (0.378 ns against the 0.32 ns limit on 80 pins),
# so slew and capacitance are repaired to 20% inside their limits.
proc repair_on_global_routes {setup_margin hold_margin} {
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_revb_congestion_design.rpt
  estimate_parasitics -global_routing
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  # The hold repair took setup from +15.0 to +8.3 ps here, so setup is
  # repaired once more with hold kept to its margin, as on the placement.
  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_revb_congestion_timing.rpt
  estimate_parasitics -global_routing
}
repair_on_global_routes 30 $hold_margin
check_placement -verbose
report_slack global_repaired
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# The globally routed database, which flow/eco_revb_route.tcl routes in
# detail as a stage of its own (make revb-layout)
write_db $::env(RESULTS_DIR)/6_eco_revb_global.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_revb_global.sdc
utl::info FLW 947 "ECO to global routing took [expr {([clock seconds] - $started) / 60}] minutes"
