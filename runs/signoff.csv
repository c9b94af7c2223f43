name,figure,value
icb,bench_ack_latency_cycles,9
icb,bench_read_cycles,4.94
icb,bench_write_in_cycles,5
icb,bench_write_out_cycles,5
icb,cell_area_um2,15031
icb,core_area_um2,36621.2
icb,die_area_um2,38399.8
icb,excepted_endpoints,530
icb,exceptions,10
icb,hold_slack_ns,0.005149
icb,max_delays_ns,1
icb,period_ns,1
icb,power_mw,151.448
icb,setup_slack_ns,0.012547
icb,synth_cells,79853
icb,timed_endpoints,85544
icb,wire_length_um,784793
icb_revb,bench_ack_latency_cycles,9
icb_revb,bench_read_cycles,4.94
icb_revb,bench_write_in_cycles,5
icb_revb,bench_write_out_cycles,5
icb_revb,cell_area_um2,16360.2
icb_revb,core_area_um2,36621.2
icb_revb,die_area_um2,38399.8
icb_revb,excepted_endpoints,532
icb_revb,exceptions,10
icb_revb,hold_slack_ns,0.004501
icb_revb,max_delays_ns,1
icb_revb,period_ns,1
icb_revb,power_mw,152.668
icb_revb,setup_slack_ns,0.00569
icb_revb,synth_cells,85291
icb_revb,timed_endpoints,89327
icb_revb,wire_length_um,903999
