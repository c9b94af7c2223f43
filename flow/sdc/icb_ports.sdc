# icb, port environment, budgets and crossings of every mode (times in ps)

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46 */fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# Fabric AXI4 slave and master, events
set fabric_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_* evt_*}]
set fabric_outputs [get_ports -filter "direction == output" {s_axi_* m_axi_* evt_*}]
set_input_delay {*}$core_clock -max 450 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 450 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# Link lanes, with the PHY abutting
set_input_delay {*}$core_clock -max 350 [get_ports {lnk_rx_data* lnk_rx_valid*}]
set_input_delay {*}$core_clock -min 0 [get_ports {lnk_rx_data* lnk_rx_valid*}]
set_output_delay {*}$core_clock -max 350 [get_ports {lnk_tx_data* lnk_tx_valid*}]
set_output_delay {*}$core_clock -min 0 [get_ports {lnk_tx_data* lnk_tx_valid*}]

# Pass-through bus
set_input_delay {*}$core_clock -max 550 [get_ports pt_in*]
set_input_delay {*}$core_clock -min 0 [get_ports pt_in*]
set_output_delay {*}$core_clock -max 550 [get_ports pt_out*]
set_output_delay {*}$core_clock -min 0 [get_ports pt_out*]

# Register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan: chains 0 to 6 shift on core_clk and chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 450 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# The tester holds scan_en and test_mode steady while the clocks run, so their
# trees get the whole cycle.
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# The reset pins are asynchronous. Each is bounded to one core cycle into its
# synchronizer and the test bypass, and has no hold requirement.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between the two clocks go through synchronizers and a held
# handshake, so each is bounded to one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
