# icb, scan shift mode at 100 MHz (times in ps)

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The tester holds the chains in shift. Shift is held on the scan flops' SE
# pins and not on scan_en, because the timer passes no clock edge through a
# clock gate whose SE is held at 1, and every flop behind a gate would then go
# untimed. The gates' SE stays free. Before the flops are swapped for scan
# flops this matches no pin.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# Reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/icb_ports.sdc

# With the gates' SE free, scan_en is timed into them. The tester holds it at
# 1 through the shift and changes it only between shift and capture, so it
# gets 100 ps of the tester's time, against the 450 ps of the scan data
# inputs. Into the gates of ring_clk it is a crossing from core_clk, bounded
# to 1 ns from core_clk's mean arrival, which leaves room for about 185 ps.
set_input_delay {*}$core_clock -max 100 [get_ports scan_en]
