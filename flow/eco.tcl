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

# Parasitics
# Sign-off's extraction is read again after the constraints, because a
# set_load after read_spef is timed wrongly until the file is read again. The
# kit has one extraction rule set, so SS.spef and FF.spef hold the same
# extraction, and each is still read for its own corner.
source $::env(LAYER_PARASITICS_FILE)

proc read_extracted {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner [file join $::env(ICB_PARASITICS) $name.spef]
  }
}
read_extracted

# Constraints
# The flow's SDC leaves scan_en and test_mode free, so one repair covers the
# functional and shift modes. Port budgets count from the mean clock arrival,
# which is measured again on the extracted wires.
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
read_extracted

proc report_slack {label} {
  puts [format "eco: %-7s setup WNS %7.1f ps TNS %9.1f ps (slow), hold WNS %7.1f ps TNS %9.1f ps (fast)" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}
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

# Detailed routing, to convergence
# The wires of the nets that the repair did not touch are kept. The tree's
# root nets carry its non-default rule (CTS_NDR_*, double spacing), and the
# router, reading such a net's stored wires back, marks its pin shapes
# against the rails and cells next to them, which the rule's spacing does
# not allow but the router had allowed when it routed them: 2,557 M1 and
# 3,712 M2 spacing markers on run c524523's unchanged routed database, none
# of which cleared (runs/eco-wires-f42e2ce.rst). On the flow's small example
# block the unchanged routed database gave 4 such markers after two
# iterations with the rule and none without it (runs/eco-keep-wires.rst).
# The rule is therefore taken off every net whose wires are kept, for this
# routing only, and put back afterwards; the nets that are routed again keep
# it.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
set route [expr {![info exists ::env(ICB_ECO_ROUTE)] || $::env(ICB_ECO_ROUTE) eq "1"}]
if {!$route} {
  write_db $::env(RESULTS_DIR)/6_eco_global.odb
  utl::info FLW 995 "ECO stopped before detailed routing (ICB_ECO_ROUTE=0)"
  exit
}
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend kept_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
utl::info FLW 990 "ECO: wires of $kept nets kept, $rerouted nets routed again,\
  non-default rule taken off [expr {[llength $kept_rules] / 2}] kept nets for the routing"
eco_detailed_route {*}$route_args
foreach {net rule} $kept_rules {
  $net setNonDefaultRule $rule
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the reroute, on sign-off's parasitics for the untouched nets
# and without wire parasitics on the rerouted ones
report_slack routed
utl::info FLW 993 "ECO took [expr {([clock seconds] - $started) / 60}] minutes"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
