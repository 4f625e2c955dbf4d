name,figure,value
imdc,bench_pair_cycles,5512
imdc,cell_area_um2,7440.25
imdc,core_area_um2,20561.3
imdc,die_area_um2,21861.1
imdc,excepted_endpoints,8
imdc,exceptions,6
imdc,hold_slack_ns,0.006383
imdc,max_delays_ns,13
imdc,period_ns,1
imdc,power_mw,67.1657
imdc,setup_slack_ns,0.005532
imdc,synth_cells,47565
imdc,timed_endpoints,29048
imdc,wire_length_um,318489
