# After detailed placement: setup repair with ideal clocks, then legalize the
# moved and new cells again. Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
