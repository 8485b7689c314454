name,figure,value
txl,bench_flit_rate,1
txl,bench_header_latency,5
txl,bench_slot_fill,2.9946
txl,cell_area_um2,7852.85
txl,core_area_um2,30457.2
txl,die_area_um2,32025.5
txl,excepted_endpoints,717
txl,exceptions,18
txl,hold_slack_ns,0.003246
txl,max_delays_ns,0.943
txl,period_ns,0.943
txl,power_mw,53.5434
txl,setup_slack_ns,-0.020015
txl,synth_cells,48977
txl,timed_endpoints,34010
txl,wire_length_um,628791
