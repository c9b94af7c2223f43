# icb, functional mode (times in ps)

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan shift and the reset bypass stay off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/sdc/icb_ports.sdc
