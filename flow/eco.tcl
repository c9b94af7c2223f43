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
repair_design -verbose
report_electrical repaired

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
