# Detailed routing of revision B's globally routed database, the result of
# flow/eco_revb.tcl (make revb-global). Run through the flow's environment
# (make revb-layout). On a start database that was not routed
# (ICB_ECO_ROUTE=0) the block is only filled.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ICB_FLOW_DIR)/eco_route.tcl
read_db $::env(RESULTS_DIR)/6_eco_revb_global.odb
set started [clock seconds]

if {$::env(ICB_ECO_ROUTE) eq "1"} {
  if {![grt::have_routes]} {
    utl::error FLW 948 "6_eco_revb_global.odb has no global routes"
  }
  eco_remove_found_nets $::env(RESULTS_DIR)/drt1231_nets.txt
  eco_detailed_route $::env(RESULTS_DIR)/drt1231_nets.txt -output_drc $::env(REPORTS_DIR)/eco_revb_route_drc.rpt -verbose 1 -drc_report_iter_step 5
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 949 "Detailed routing of revision B took [expr {([clock seconds] - $started) / 60}] minutes"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_revb_global.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_verilog $::env(RESULTS_DIR)/6_1_fill.v
