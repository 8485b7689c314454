name,figure,value
txl,bench_flit_rate,1
txl,bench_header_latency,5
txl,bench_slot_fill,2.9929
txl,cell_area_um2,7508.07
txl,core_area_um2,30576
txl,die_area_um2,32026.5
txl,excepted_endpoints,717
txl,exceptions,18
txl,hold_slack_ns,0.006027
txl,max_delays_ns,0.943
txl,period_ns,0.943
txl,power_mw,53.4413
txl,setup_slack_ns,0.001309
txl,synth_cells,51328
txl,timed_endpoints,34954
txl,wire_length_um,615389
