# icb, constraints of the implementation flow (times in ps)
#
# The functional clocks with scan_en and test_mode left free, so that the flow
# times and repairs the shift paths too.

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source flow/sdc/icb_ports.sdc

# scan_en at the budget of the shift SDC, so that the flow times and repairs
# its paths into the clock gates against what shift mode asks of them. In
# functional mode it is held at 0 and has no paths.
set_input_delay {*}$core_clock -max 100 [get_ports scan_en]

# Placement's repair drove up to 113 scan-enable pins from one buffer, and
# the far pins missed the slew limit after routing.
set_max_fanout 32 [current_design]
