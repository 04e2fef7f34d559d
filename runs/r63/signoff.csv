name,figure,value
linnet_isf,bench_ccm_cycles_per_block,20.98
linnet_isf,bench_payload_mbps,377.5
linnet_isf,cell_area_um2,1.32571e+06
linnet_isf,core_area_um2,5.72167e+06
linnet_isf,die_area_um2,5.82538e+06
linnet_isf,excepted_endpoints,486
linnet_isf,exceptions,13
linnet_isf,hold_slack_ns,0.051121
linnet_isf,max_delays_ns,13.333
linnet_isf,period_ns,13.333
linnet_isf,power_mw,192.35
linnet_isf,setup_slack_ns,0.135492
linnet_isf,synth_cells,114570
linnet_isf,timed_endpoints,84649
linnet_isf,wire_length_um,8.61819e+06
