# Holds a routed database to the targets of the specification that signoff
# does not measure. Run through the flow's environment like
# scripts/report_timing.tcl (ICB_DATABASE names the database).
#
# Signoff's own checks cover the rest and are left out here: signal and supply
# layers (routing), static IR drop (ir), and the skew of the port registers
# against their mean clock arrival (clocks). Its placement check reports a
# utilization with taps and without a bar, so ours stays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)

set root [file dirname $::env(ICB_FLOW_DIR)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set results {}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc judge {name faults detail} {
  upvar results results
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  lappend results [list $name $verdict]
  puts [format "%-6s %-14s %s" $verdict $name $detail]
  foreach fault [lrange $faults 0 9] {
    puts "       $fault"
  }
  if {[llength $faults] > 10} {
    puts "       ... [expr {[llength $faults] - 10}] more"
  }
}

# Cell areas of this database, fillers and taps aside
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization: the outline is sized on the scan netlist, whose cell area the
# floorplan step logs, so that figure is read back from its log
set log_name [expr {[info exists ::env(ICB_FLOORPLAN_LOG)] ? $::env(ICB_FLOORPLAN_LOG) : "$::env(LOG_DIR)/2_1_floorplan.log"}]
set faults {}
set core_line ""
set netlist_line ""
if {[catch {open $log_name} channel]} {
  lappend faults "cannot read $log_name"
} else {
  foreach line [split [read $channel] \n] {
    if {[string match {*FLW-0910*} $line]} {
      set core_line $line
    } elseif {[string match {*FLW-0911*} $line]} {
      set netlist_line $line
    }
  }
  close $channel
}
set detail "not measured"
if {![regexp {Core ([0-9.]+) x ([0-9.]+) um} $core_line -> log_width log_height]} {
  lappend faults "no core size (FLW-0910) in $log_name"
} elseif {![regexp {Scan netlist: \d+ cells, ([0-9.]+) um2, macros ([0-9.]+) um2} $netlist_line -> netlist_area log_macro_area]} {
  lappend faults "no scan netlist area (FLW-0911) in $log_name"
} elseif {abs($log_width - [um [$core dx]]) > 0.01 || abs($log_height - [um [$core dy]]) > 0.01} {
  lappend faults [format "the log's core is %s x %s um, this database's %.2f x %.2f um" \
    $log_width $log_height [um [$core dx]] [um [$core dy]]]
} elseif {abs($log_macro_area - $macro_area) > 1.0} {
  lappend faults [format "the log's macros take %s um2, this database's %.0f um2" $log_macro_area $macro_area]
} elseif {![regexp {sized for ([0-9.]+) um2 of cells} $core_line -> sized_area]} {
  lappend faults "no sized cell area (FLW-0910) in $log_name"
} else {
  # The outline was set at RTL freeze by 52% of the scan netlist's cells and
  # macros, snapped to the strap pitch and the site grid, and does not move
  # since; the scan netlist of the RTL at hand is reported against it.
  set outline [expr {100.0 * ($sized_area + $macro_area) / $core_area}]
  if {abs($outline - 52.0) > 0.5} {
    lappend faults [format "the outline gives %.2f%% for the %s um2 it is sized for, more than 0.5 points from 52%%" \
      $outline $sized_area]
  }
  set utilization [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
  set detail [format "outline sized for %s um2 at %.2f%%, 52%% within 0.5 points; this scan netlist %.2f%% (%s um2, macros %.0f um2, core %.0f um2)" \
    $sized_area $outline $utilization $netlist_area $macro_area $core_area]

  # Revision B keeps revision A's outline, so its scan netlist is held to a
  # ceiling as well (56% in the requirements).
  if {[info exists ::env(ICB_UTILIZATION_CEILING)]} {
    set ceiling $::env(ICB_UTILIZATION_CEILING)
    if {$utilization > $ceiling} {
      lappend faults [format "%.2f%% is over %s%%" $utilization $ceiling]
    }
    append detail [format ", at most %s%%" $ceiling]
  }
}
judge utilization $faults $detail
puts [format "%-6s %-14s %.1f%% in this database (cells %.0f um2 without fillers and taps, macros %.0f um2)" \
  FIGURE utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# Aspect ratio of the die: about 2:1, taken as 1.9 to 2.1
set ratio [expr {double([$die dx]) / [$die dy]}]
judge aspect-ratio [expr {$ratio < 1.9 || $ratio > 2.1 ? [list [format "%.2f:1 is outside 1.9 to 2.1" $ratio]] : {}}] \
  [format "%.2f:1 (die %.3f x %.3f um), 1.9 to 2.1" $ratio [um [$die dx]] [um [$die dy]]]

# Threshold voltages: SLVT at most 32% of the cells, fillers and taps aside
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set faults [lmap name [lsort -unique $unknown] { format "%s has no Vt flavour in its name" $name }]
set slvt [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
if {$slvt > 32.0} {
  lappend faults [format "SLVT is %.1f%% of the cells, over 32%%" $slvt]
}
judge vt-mix $faults [format "SLVT %.1f%%, at most 32%% (LVT %d, RVT %d, SLVT %d)" \
  $slvt [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]

# Clocks: insertion delay and skew at the register and macro clock pins, from
# the late arrivals with the tree propagated. The skew budget of the plan
# ("Clock tree and scan") holds every register's arrival within
# ICB_SKEW_BUDGET ps (40) of the registers' mean at each corner; the SRAM
# clock pins are tapped early on purpose and are given as a figure. A routed
# database is extracted, any other estimated from placement.
set ::clock_tree_built 1
read_sdc $root/flow/sdc/icb_func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  close [file tempfile spef_name .spef]
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing

set skew_budget [expr {[info exists ::env(ICB_SKEW_BUDGET)] ? $::env(ICB_SKEW_BUDGET) : 40.0}]
foreach clock {core_clk ring_clk} {
  set faults {}
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  set direct 0
  set arrivals {}
  set arrival_pins {}
  set macro_arrivals {}
  foreach pin $sinks {
    set is_macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    if {[[[sta::sta_to_db_pin $pin] getNet] getBTermCount]} {
      incr direct
    }

    # Latest rising arrival at the pin in each corner. The corner is read
    # from the path's tag, because pin properties merge the corners.
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock] &&
          $path_clock eq $clock} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
          dict set latest $corner $arrival
        }
      }
    }
    $paths finish
    foreach corner $::env(CORNERS) {
      if {[dict exists $latest $corner]} {
        if {$is_macro} {
          dict lappend macro_arrivals $corner [dict get $latest $corner]
        } else {
          dict lappend arrivals $corner [dict get $latest $corner]
          dict lappend arrival_pins $corner [get_full_name $pin]
        }
      } else {
        lappend faults "no $clock arrival at [get_full_name $pin] at the $corner corner"
      }
    }
  }
  if {![llength $sinks]} {
    lappend faults "$clock reaches no register"
  }
  if {$direct} {
    lappend faults "no tree: $direct clock pins sit on the $clock port's own net"
  }
  if {[llength $faults]} {
    judge clock-$clock $faults "not measured"
    continue
  }
  set details {}
  foreach corner $::env(CORNERS) {
    set values [dict get $arrivals $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set over [llength [lmap value $values { if {abs($value - $mean) <= $skew_budget} continue; set value }]]
    if {$over} {
      lappend faults [format "%s: %d of %d register clock pins more than %.0f ps from the mean of %.1f ps (%.1f to %.1f ps)" \
        $corner $over [llength $values] $skew_budget $mean $low $high]
      foreach value $values pin [dict get $arrival_pins $corner] {
        if {abs($value - $mean) > $skew_budget} {
          lappend faults [format "%s: %s at %.1f ps, %+.1f ps from the mean" $corner $pin $value [expr {$value - $mean}]]
        }
      }
    }
    lappend details [format "%s %.1f to %.1f ps, mean %.1f ps" $corner $low $high $mean]
    if {[dict exists $macro_arrivals $corner]} {
      set macro_values [dict get $macro_arrivals $corner]
      puts [format "%-6s %-14s %-4s SRAM clock pins %.1f to %.1f ps (%d pins, %s)" FIGURE clock-$clock $corner \
        [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] [llength $macro_values] $parasitics]
    }
  }
  judge clock-$clock $faults [format "registers within %.0f ps of their mean: %s (%d pins, %s)" \
    $skew_budget [join $details "; "] [llength [dict get $arrivals [lindex $::env(CORNERS) 0]]] $parasitics]
}

# Pins: each port on the side that the plan gives its interface, and every
# pin at the edge, layer, position and order of the committed pin order file
set north_south {M5 M7}
set west_east {M4 M6}
set sides [list \
  {s_axi_* m_axi_* evt_* core_clk core_rst_n} north $north_south \
  {lnk_rx_* lnk_tx_*} south $north_south \
  {ring_* pt_in* scan_en test_mode scan_in*} west $west_east \
  {pt_out* scan_out*} east $west_east]
set faults {}
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [llength [$pin getBoxes]] != 1} {
    lappend faults "$name has no pin of one shape"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend faults "$name is on no edge of the die"
    continue
  }
  if {$edge in {north south}} {
    set along [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}]
  } else {
    set along [expr {[um [$box yMin]] / 2 + [um [$box yMax]] / 2}]
  }
  set layer [[$box getTechLayer] getName]
  set expected ""
  foreach {patterns side layers} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $side $layers]
        break
      }
    }
    if {$expected ne ""} break
  }
  if {$expected eq ""} {
    lappend faults "$name belongs to no interface of the plan"
  } elseif {$edge ne [lindex $expected 0] || $layer ni [lindex $expected 1]} {
    lappend faults "$name is on the $edge edge on $layer, not on the [lindex $expected 0] edge on [lindex $expected 1]"
  }
  lappend placed [list [lsearch {north south west east} $edge] $along $edge $name \
    [string tolower [$bterm getIoType]] $layer]
}

set pins {}
set order 0
set previous ""
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $placed]] {
  lassign $entry -> along edge name direction layer
  set order [expr {$edge eq $previous ? $order + 1 : 1}]
  set previous $edge
  dict set pins $name [list $edge $order $direction $layer $along]
}
for {set bit 0} {$bit < 288} {incr bit} {
  if {![dict exists $pins "pt_in\[$bit\]"] || ![dict exists $pins "pt_out\[$bit\]"]} {
    lappend faults "pt_in\[$bit\] or pt_out\[$bit\] is missing"
  } elseif {abs([lindex [dict get $pins "pt_in\[$bit\]"] 4] - [lindex [dict get $pins "pt_out\[$bit\]"] 4]) > 0.001} {
    lappend faults "pt_in\[$bit\] and pt_out\[$bit\] stand at different heights"
  }
}

set order_name [expr {[info exists ::env(ICB_PIN_ORDER)] ? $::env(ICB_PIN_ORDER) : "$root/doc/icb_pins.csv"}]
set listed {}
if {[catch {open $order_name} channel]} {
  lappend faults "cannot read $order_name"
} else {
  set number 0
  set header ""
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "edge,order,port,direction,layer,position_um"} {
        lappend faults "$order_name line $number: unknown header $line"
        break
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields edge order name direction layer along
    if {[llength $fields] != 6 || ![string is integer -strict $order] || ![string is double -strict $along]} {
      lappend faults "$order_name line $number: cannot read $line"
      continue
    }
    if {[dict exists $listed $name]} {
      lappend faults "$name is listed twice"
    }
    dict set listed $name 1
    if {![dict exists $pins $name]} {
      lappend faults "$name is in the pin order file but not in the database"
      continue
    }
    lassign [dict get $pins $name] placed_edge placed_order placed_direction placed_layer placed_along
    if {$edge ne $placed_edge || $order != $placed_order} {
      lappend faults "$name is $placed_edge $placed_order, the file has $edge $order"
    }
    if {$layer ne $placed_layer || $direction ne $placed_direction} {
      lappend faults "$name is an $placed_direction on $placed_layer, the file has an $direction on $layer"
    }
    if {abs($along - $placed_along) > 0.001} {
      lappend faults [format "%s is at %.3f um, the file has %s um" $name $placed_along $along]
    }
  }
  close $channel
  if {$header eq ""} {
    lappend faults "$order_name holds no pins"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $listed $name]} {
    lappend faults "$name is missing from the pin order file"
  }
}
judge pins $faults "[dict size $pins] pins on the plan's sides, in the order of [file tail $order_name]"

set failed [lmap result $results { if {[lindex $result 1] eq "PASS"} continue; lindex $result 0 }]
if {[llength $failed]} {
  utl::error FLW 992 "Targets missed or not measured: $failed"
}
utl::info FLW 993 "Targets met"
