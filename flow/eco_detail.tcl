# ECO on the routed database, second part: detailed routing of the database
# that flow/eco.tcl repaired and routed globally, fill, and timing on the
# extraction. Run through the flow's environment (make eco), once for each
# attempt (flow/eco_route.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ICB_FLOW_DIR)/eco_route.tcl
read_db $::env(RESULTS_DIR)/6_eco_global.odb
set block [ord::get_db_block]
set started [clock seconds]
eco_read_timing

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
eco_remove_found_nets $::env(RESULTS_DIR)/drt1231_nets.txt
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend kept_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set kept 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
  } else {
    incr unrouted
  }
}
utl::info FLW 990 "ECO: wires of $kept nets kept, $unrouted nets without wires to route,\
  non-default rule taken off [expr {[llength $kept_rules] / 2}] kept nets for the routing"
eco_detailed_route $::env(RESULTS_DIR)/drt1231_nets.txt {*}$route_args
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
utl::info FLW 993 "ECO routing took [expr {([clock seconds] - $started) / 60}] minutes"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
