# ECO on the routed database: timing repair on sign-off's parasitics, then
# an incremental reroute. Run through the flow's environment (make eco).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ICB_FLOW_DIR)/eco_route.tcl
read_db $::env(ICB_DATABASE)

# The flow's stages bar these cells by their own set_dont_use, and so must
# the ECO. Without it the slew repair of run c524523 drove clock-gate enables
# through HB1xp67 delay cells, 110 and 133 ps each.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set started [clock seconds]

# Parasitics and constraints (flow/eco_route.tcl)
eco_read_timing
report_slack before
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# Placement and connections before the repair
proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc pins_of {net} {
  set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $names
}

set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [placement_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}

# Repair
# Fillers go first, so that new and resized cells find room next to their
# loads. The HB delay cells are allowed for hold, as in the tree stage.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# On run e03360e sign-off read setup 8.6 ps worse after the routing than
# the repair's +3.0 ps (-5.6 ps), and hold 0.4 ps better. The setup margin
# covers that difference.
set setup_margin 12
set hold_margin 5
set cells_before [llength [$block getInsts]]

# Slew and capacitance on the extracted wires
proc report_electrical {label} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set channel [open $::env(REPORTS_DIR)/eco_electrical_$label.rpt w]
  puts $channel $text
  close $channel
  utl::info FLW 996 "ECO: [regexp -all -line {\(VIOLATED\)} $text] slew, capacitance and fanout violators $label"
}
report_electrical before
# The repair aims 3% under each slew limit. The reroute below and sign-off's
# extraction of its result move the slew of nets that the ECO does not touch
# by a few picoseconds: on the layout of 79d3198, an AND4x1 driving twelve
# clock-gate copies' ENA pins gave 316.7 and 318.8 ps on the extraction
# before the ECO and 320.4 and 320.3 ps after it, against 320 ps. With the
# 3% margin, the repair on that extraction buffers those two nets as well
# (13 nets in place of 8).
repair_design -slew_margin 3 -verbose
report_electrical repaired

# Loads still over the slew limit on the extraction
# repair_design judges the nets that it may buffer on its own estimate
# (EST-0027: wire load models, since the extraction is read and not
# estimated). At 69fb876 it left 9 loads of net11722 at up to 329.9 ps
# against 320 ps on the extraction: a BUFx6f at one corner of 29 loads
# spread over 40 by 30 um, whose wire reaches them only after the slew has
# degraded. Each net whose loads are still over gets one buffer at the
# centre of those loads, driving them, and the report is written again.
proc slew_violators {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match name]} {
        utl::error FLW 987 "ECO: slew report line not read: $line"
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        utl::error FLW 986 "ECO: slew violator $name is not one pin"
      }
      lappend pins $pin
    }
  }
  return $pins
}

proc buffer_slew_loads {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set loads [dict create]
  foreach pin [slew_violators] {
    if {[sta::pin_direction $pin] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net pins} $loads {
    set x 0
    set y 0
    foreach pin $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set location [list [expr {$x / [llength $pins] / $scale}] [expr {$y / [llength $pins] / $scale}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    utl::info FLW 985 "ECO: buffer eco_slew_$count at $location um for [llength $pins] loads of $net over the slew limit"
    incr count
  }
  return $count
}
if {[buffer_slew_loads]} {
  report_electrical buffered
}

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
report_slack repaired

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement_before $name]
      && [dict get $placement_before $name] eq [placement_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, moved or were resized
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name] || [dict get $placement_before $name] ne [placement_of $inst]} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [pins_of $net]
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
# Nets that the router left with a marker are routed again as well
set marked 0
if {[info exists ::env(ICB_ROUTE_DRC)] && [file exists $::env(ICB_ROUTE_DRC)]} {
  set channel [open $::env(ICB_ROUTE_DRC)]
  foreach line [split [read $channel] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr marked
      incr rerouted
    }
  }
  close $channel
}
utl::info FLW 994 "ECO: wires of $marked nets with router markers removed"

set added [expr {[llength [$block getInsts]] - $cells_before}]
utl::info FLW 991 "ECO: $added cells added, [dict size $changed_insts] new, resized or moved, wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The detailed route runs in a process of its own (flow/eco_detail.tcl),
# from this database, so that a DRT-1231 stop can be routed again from the
# same start (flow/eco_route.tcl).
write_db $::env(RESULTS_DIR)/6_eco_global.odb
utl::info FLW 995 "ECO repair took [expr {([clock seconds] - $started) / 60}] minutes"
