# A small ECO on the flow's example block's final database: eight x1 cells
# resized to x2, detailed placement, the wires of the nets on their pins
# removed, incremental global route and detailed routing to convergence, with
# the tree's non-default rule kept (CLEAR_NDR=0) or taken off the nets whose
# wires are kept for the routing (CLEAR_NDR=1). Run as readback.tcl, with
# RUN_SCRIPT=$PWD/mini_eco.tcl CLEAR_NDR=0 OUT=$PWD/eco0.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
# resize some cells: swap to the x2 / larger drive where one exists
set n 0; set changed {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[regexp {^(NAND2|NOR2|INV)x1_} $m] && $n < 8} {
    regsub {x1_} $m {x2_} m2
    set mm [[ord::get_db] findMaster $m2]
    if {$mm ne "NULL"} { $inst swapMaster $mm; incr n; lappend changed $inst; puts "resized [$inst getName] $m -> $m2" }
  }
}
detailed_placement
set nets {}
foreach inst $changed { foreach it [$inst getITerms] { set net [$it getNet]; if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net } } }
foreach {name net} $nets { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "rerouted [dict size $nets] nets"
global_route -end_incremental
set cleared {}
if {$::env(CLEAR_NDR)} {
  foreach net [$block getNets] { set r [$net getNonDefaultRule]; if {$r ne "NULL" && [$net getWire] ne "NULL"} { lappend cleared $net $r; $net setNonDefaultRule NULL } }
}
puts "cleared [expr {[llength $cleared]/2}]"
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1
foreach {net r} $cleared { $net setNonDefaultRule $r }
puts "restored; ndr of clk: [[[$block findNet clk] getNonDefaultRule] getName]"
