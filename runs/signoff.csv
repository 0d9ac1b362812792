name,figure,value
ifu,bench_line_bytes_per_cycle,128
ifu,bench_redirect_to_line_cycles,4
ifu,cell_area_um2,9100.24
ifu,core_area_um2,48204.5
ifu,die_area_um2,49216.4
ifu,die_aspect,2
ifu,excepted_endpoints,12
ifu,exceptions,8
ifu,hold_slack_ns,0.001343
ifu,max_delays_ns,3.528
ifu,period_ns,1.176
ifu,power_mw,70.9035
ifu,setup_slack_ns,0.009956
ifu,synth_cells,56162
ifu,timed_endpoints,44954
ifu,wire_length_um,656919
