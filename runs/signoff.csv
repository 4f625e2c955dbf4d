name,figure,value
imdc,bench_pair_cycles,5512
imdc,cell_area_um2,7767.55
imdc,core_area_um2,20561.3
imdc,die_area_um2,21861.1
imdc,excepted_endpoints,8
imdc,exceptions,6
imdc,hold_slack_ns,0.009049
imdc,max_delays_ns,13
imdc,period_ns,1
imdc,power_mw,67.2118
imdc,setup_slack_ns,0.003677
imdc,synth_cells,49662
imdc,timed_endpoints,30846
imdc,wire_length_um,331249
