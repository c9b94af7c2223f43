# Clock tree: the port budgets follow the tree, so timing repair waits for
# the constraints to be read again with the tree built. The SRAM clock pins
# leave their nets for the tree builder and join the register tree after it.
# The tree is of BUFx12 alone, for a short insertion delay.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ICB_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ICB_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Hold is repaired to 10 ps on estimated parasitics. On run 8173b33 the
# estimate after global routing was above sign-off's extracted slack by 0.1 ps
# on average over the 2,026 endpoints within 10 ps, by 6.4 ps at the 99th
# percentile and by 14.0 ps at most, and 16 of sign-off's 18 misses were
# among the 39 that lost more than 5 ps. The ECO stage repairs the few that
# lose more than 10 on the extracted parasitics.
export HOLD_SLACK_MARGIN = 10

# Tree levels above the leaf at which each SRAM's clock buffer is tapped
# (see post_cts.tcl); at 1, run 27983b6 needed 249 delay cells at SRAM inputs
export SRAM_TAP_LEVELS = 3

# Scan chains stitched again in clock order after the tree (see
# scan_reorder.tcl); in the order by location (0, as in run 27983b6) two
# thirds of the hold cells sat on shift paths
export SCAN_REORDER = 1

# Tree levels by which the west stage's leaf buffers are moved up, so that
# the pass-through inputs need fewer hold cells (see post_cts.tcl); 0 leaves
# the tree as built. With the gates cloned the west stage clocked 11.5 ps
# after the registers' mean at the fast corner (placement estimate), and one
# level is about 20 ps there.
export PT_TAP_LEVELS = 1

# Clock gates with more sinks than this, or spread wider than the diameter
# (um), are cloned by sink cluster before the tree (see pre_cts.tcl). On the
# placement of run 8173b33, with the SRAM branch buffers, the registers'
# arrivals at the slow corner went from 388 to 469 ps to 381 to 442 ps
# (placement estimate), and the gates from about 220 ps ahead of their
# registers to 85 ps.
export GATE_CLONE_SINKS = 12
export GATE_CLONE_DIAMETER = 20
