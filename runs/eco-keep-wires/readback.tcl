# Detailed routing of the flow's example block's routed database, unchanged,
# with or without the tree's non-default rule on its nets (CLEAR_NDR=0 or 1),
# for ITERS iterations; markers go to $OUT/drc.rpt. Run in a work folder where
# the flow has built the example:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
#     WORK_HOME=$PWD NUM_CORES=3
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
#     WORK_HOME=$PWD NUM_CORES=2 run RUN_SCRIPT=$PWD/readback.tcl CLEAR_NDR=0 ITERS=1 OUT=$PWD/rb0
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
if {$::env(CLEAR_NDR)} {
  foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; puts "cleared [$net getName]" } }
}
set args [list -output_drc $::env(OUT)/drc.rpt -droute_end_iter $::env(ITERS) -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
if {[env_var_exists_and_non_empty OR_SEED]} { lappend args -or_seed $::env(OR_SEED) }
puts "args: $args"
detailed_route {*}$args
