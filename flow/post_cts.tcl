# After the clock tree: constraints again with the tree built, so that port
# budgets count from the registers' mean clock arrival, then timing repair

set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair" false false
