# After global placement: the pass-through fences, scan chains, and the flow's
# own checks of supplies and constraints

source $::env(ICB_FLOW_DIR)/fences.tcl
source $::env(ICB_FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

source $::env(ICB_FLOW_DIR)/checks/supplies.tcl
set ::env(ICB_CHECK_SDC) $::env(ICB_SDC)
source $::env(ICB_FLOW_DIR)/checks/constraints.tcl
