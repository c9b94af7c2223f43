# icb, scan shift mode at 100 MHz (times in ps)

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The tester holds the chains in shift with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/icb_ports.sdc
