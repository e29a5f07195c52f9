name,figure,value
ftnr,bench_latency_cycles,1560
ftnr,bench_throughput_msps,400
ftnr,cell_area_um2,9404.11
ftnr,core_area_um2,33795.7
ftnr,die_area_um2,34331.4
ftnr,excepted_endpoints,9884
ftnr,exceptions,12
ftnr,hold_slack_ns,0.010453
ftnr,max_delays_ns,6.875
ftnr,period_ns,1.25
ftnr,power_mw,70.1648
ftnr,setup_slack_ns,0.052864
ftnr,synth_cells,68632
ftnr,timed_endpoints,33820
ftnr,wire_length_um,573735
