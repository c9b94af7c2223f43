# Clock tree: the port budgets follow the tree, so timing repair waits for
# the constraints to be read again with the tree built. The SRAM clock pins
# leave their nets for the tree builder and join the register tree after it.
# The tree is of BUFx12 alone, for a short insertion delay.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ICB_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ICB_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5

# Tree levels above the leaf at which each SRAM's clock buffer is tapped
# (see post_cts.tcl); at 1, run 27983b6 needed 249 delay cells at SRAM inputs
export SRAM_TAP_LEVELS = 3

# Scan chains stitched again in clock order after the tree (see
# scan_reorder.tcl); in the order by location (0, as in run 27983b6) two
# thirds of the hold cells sat on shift paths
export SCAN_REORDER = 1

# Tree levels by which the west stage's leaf buffers are moved up, so that
# the pass-through inputs need fewer hold cells (see post_cts.tcl); 0 leaves
# the tree as built
export PT_TAP_LEVELS = 0
