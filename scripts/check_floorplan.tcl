# Holds a placed database and the flow settings to the floorplan and scan
# targets of the plan. Run through the flow's environment:
#   make check-floorplan   (ICB_DATABASE names the database)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)
read_sdc $::env(ICB_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set results {}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc judge {name faults {detail ""}} {
  upvar results results
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  lappend results [list $name $verdict $detail]
  puts [format "%-5s %-22s %s" $verdict $name $detail]
  foreach fault [lrange $faults 0 9] {
    puts "      $fault"
  }
  if {[llength $faults] > 10} {
    puts "      ... [expr {[llength $faults] - 10}] more"
  }
}

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set band_low [expr {[$core yMin] + round($::env(ICB_LOWER_BAND) * $dbu)}]
set band_high [expr {[$core yMax] - round($::env(ICB_UPPER_BAND) * $dbu)}]

# Utilization: scan netlist cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set target [expr {100.0 * $::env(ICB_UTILIZATION)}]
set faults {}
if {abs($utilization - $target) > 2.0} {
  lappend faults [format "%.1f%%, the outline is sized for %.0f%% +/- 2 (ICB_SIZED_CELL_AREA %s um2, cells now %.0f um2)" \
    $utilization $target $::env(ICB_SIZED_CELL_AREA) $cell_area]
}
judge utilization $faults [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# Keep-outs: no macro in the mid band, every macro in a column on the north
# or south core edge. Macros of a column stand less than 0.2 um apart (the
# tag-context pair is 96 nm apart).
set faults {}
set stack_gap [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set flush {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    lappend faults "[$inst getName] reaches into the mid band"
  }
  if {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]} {
    lappend flush $inst
  }
}
set growing 1
while {$growing} {
  set growing 0
  foreach inst $macros {
    if {$inst in $flush} continue
    set box [$inst getBBox]
    foreach other $flush {
      set edge [$other getBBox]
      if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] &&
          (abs([$box yMax] - [$edge yMin]) < $stack_gap || abs([$box yMin] - [$edge yMax]) < $stack_gap)} {
        lappend flush $inst
        set growing 1
        break
      }
    }
  }
}
foreach inst $macros {
  if {$inst ni $flush} {
    lappend faults "[$inst getName] stands clear of the north and south core edges"
  }
}
judge keep-outs $faults "[llength $macros] macros, mid band [format %.2f [um $band_low]] to [format %.2f [um $band_high]] um"

# Macro orientation: the signal pins face at least 4 um of free core, which
# holds the unit's logic, and never a core edge or another macro
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set shape [$mterm getBBox]
    lappend pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  }
  set master_width [[$inst getMaster] getWidth]
  set west_pins [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] < $master_width / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set west_pins [expr {!$west_pins}]
  }
  if {$west_pins} {
    set room [expr {[$box xMin] - [$core xMin]}]
  } else {
    set room [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
    if {$west_pins && [$near xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$near xMax])}]
    } elseif {!$west_pins && [$near xMin] >= [$box xMax]} {
      set room [expr {min($room, [$near xMin] - [$box xMax])}]
    }
  }
  if {$room < 4 * $dbu} {
    lappend faults [format "%s pins face %.1f um of core (%s)" [$inst getName] [um $room] [$inst getOrient]]
  }
}
judge orientation $faults "pins face the logic"

# Pin sides by interface: edge, layers and span along the edge
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set north_south {M5 M7}
set west_east {M4 M6}
set sides [list \
  {s_axi_*} north $north_south [list $centre [$die xMax]] \
  {m_axi_*} north $north_south [list [$die xMin] $centre] \
  {evt_*} north $north_south [list [expr {$centre - 10 * $dbu}] [expr {$centre + 10 * $dbu}]] \
  {core_clk core_rst_n} north $north_south [list [expr {$centre - 2 * $dbu}] [expr {$centre + 2 * $dbu}]] \
  {ring_*} west $west_east [list [expr {[$core yMax] - 20 * $dbu}] [$die yMax]] \
  {lnk_rx_*} south $north_south [list [expr {$centre - 40 * $dbu}] $centre] \
  {lnk_tx_*} south $north_south [list $centre [expr {$centre + 40 * $dbu}]] \
  {pt_in*} west $west_east [list $band_low $band_high] \
  {pt_out*} east $west_east [list $band_low $band_high] \
  {scan_en test_mode scan_in*} west $west_east [list [$core yMin] $band_low] \
  {scan_out*} east $west_east [list [$core yMin] $band_low]]
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {patterns edge layers span} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $edge $layers $span]
        break
      }
    }
    if {$expected ne ""} break
  }
  if {$expected eq ""} {
    lappend faults "$name belongs to no interface"
    continue
  }
  lassign $expected edge layers span
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend faults "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
    east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
  }
  if {!$on_edge || $along < [lindex $span 0] || $along > [lindex $span 1]} {
    lappend faults [format "%s at %.2f %.2f, not on the %s edge between %.1f and %.1f um" \
      $name [um $x] [um $y] $edge [um [lindex $span 0]] [um [lindex $span 1]]]
  } elseif {$layer ni $layers} {
    lappend faults "$name on $layer, not on $layers"
  }
  dict set pin_height $name $y
  incr placed
}
for {set bit 0} {$bit < 288} {incr bit} {
  if {[dict get $pin_height "pt_in\[$bit\]"] != [dict get $pin_height "pt_out\[$bit\]"]} {
    lappend faults "pt_in\[$bit\] and pt_out\[$bit\] stand at different heights"
  }
}
judge pin-sides $faults "$placed pins"

# Pass-through: every stage flop within the fence width of its edge
set faults {}
set reach [expr {round($::env(ICB_FENCE_WIDTH) * $dbu)}]
set stage_flops 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_* $name]} continue
  set net [$bterm getNet]
  set flop ""
  for {set step 0} {$step < 4 && $flop eq ""} {incr step} {
    if {[string match pt_in* $name]} {
      set next [lindex [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }] 0]
    } else {
      set next [[$net getFirstOutput] getInst]
    }
    if {[$next findITerm CLK] ne "NULL"} {
      set flop $next
    } else {
      set net [[expr {[string match pt_in* $name] ? [$next getFirstOutput] : [$next getFirstInput]}] getNet]
    }
  }
  if {$flop eq ""} {
    lappend faults "$name reaches no flop within four cells"
    continue
  }
  incr stage_flops
  set box [$flop getBBox]
  if {[string match pt_in* $name] && [$box xMax] > [$core xMin] + $reach} {
    lappend faults "[$flop getName] of $name stands [format %.1f [um [expr {[$box xMax] - [$core xMin]}]]] um from the west edge"
  } elseif {[string match pt_out* $name] && [$box xMin] < [$core xMax] - $reach} {
    lappend faults "[$flop getName] of $name stands [format %.1f [um [expr {[$core xMax] - [$box xMin]}]]] um from the east edge"
  }
}
judge pass-through $faults "$stage_flops stage flops within $::env(ICB_FENCE_WIDTH) um of their edge"

# Routing layers: signals up to M7, supplies on M8 and M9 with their pins on M9
set faults {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName], not M9"
        }
      } elseif {$level > $top_signal} {
        lappend faults "signal pin [$bterm getName] above M7"
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend faults "$name has no straps on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    lappend faults "signal net [$net getName] has special wiring"
  }
}
judge routing-layers $faults "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supplies to M9"

# Scan flops: no plain flop left but the reset synchronizers, whose clear
# comes from a reset pin
proc through_repeaters {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}
set faults {}
set scan_flops {}
set reset_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend faults "[$inst getName] has SE open"
    }
  } elseif {[regexp {^DFFASRHQN} $master]} {
    if {[through_repeaters [[$inst findITerm RESETN] getNet]] ni {core_rst_n ring_rst_n}} {
      lappend faults "[$inst getName] has an asynchronous clear that no reset pin drives"
    }
    incr reset_flops
  } elseif {[regexp {^(DFF|DH|DL|SDFL)} $master]} {
    lappend faults "[$inst getName] is a plain $master"
  }
}
judge scan-flops $faults "[llength $scan_flops] scan flops, $reset_flops reset synchronizer flops"

# Chains: scan_in[k] to scan_out[k] through SI and QN, every scan flop in one
# chain, chains 0 to 6 in core_clk and 7 in ring_clk, of even length, and none
# ending on a synchronizer's first stage
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}

# Loads of a net, through repeaters
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads_of [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set faults {}
set lengths {}
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended && $length <= [llength $scan_flops]} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} break
    if {[dict exists $chained $next]} {
      lappend faults "chain $chain meets [$next getName] again"
      break
    }
    dict set chained $next $chain
    if {![dict exists $clock_of $next] || [dict get $clock_of $next] ne $clock} {
      lappend faults "chain $chain holds [$next getName], not in $clock"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach scan_out\[$chain\] ($length flops)"
  } elseif {$last ne ""} {
    set source [[[$last findITerm D] getNet] getFirstOutput]
    while {$source ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
      set source [[[[$source getInst] getFirstInput] getNet] getFirstOutput]
    }
    if {$source ne "NULL" && [dict exists $clock_of [$source getInst]] &&
        [dict get $clock_of [$source getInst]] ne $clock} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
foreach inst $scan_flops {
  if {![dict exists $chained $inst]} {
    lappend faults "[$inst getName] is in no chain"
  }
}
set core_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.05 * [tcl::mathfunc::min {*}$core_lengths] + 1} {
  lappend faults "core chains differ in length: $core_lengths"
}
judge chains $faults "lengths $lengths"

# Threshold voltages: SLVT at most 32% of the cells
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
judge vt-mix [expr {$slvt > 32.0 ? [list [format "SLVT %.1f%% of cells" $slvt]] : {}}] \
  [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]

set failed [lmap result $results { if {[lindex $result 1] eq "PASS"} continue; lindex $result 0 }]
if {[llength $failed]} {
  utl::error FLW 990 "Floorplan checks failed: $failed"
}
utl::info FLW 991 "Floorplan checks passed"
