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
ifu_csr_eco,bench_line_bytes_per_cycle,128
ifu_csr_eco,bench_redirect_to_line_cycles,4
ifu_csr_eco,cell_area_um2,9104.86
ifu_csr_eco,core_area_um2,48204.5
ifu_csr_eco,die_area_um2,49216.4
ifu_csr_eco,die_aspect,2
ifu_csr_eco,excepted_endpoints,12
ifu_csr_eco,exceptions,8
ifu_csr_eco,hold_slack_ns,0.007986
ifu_csr_eco,max_delays_ns,3.528
ifu_csr_eco,period_ns,1.176
ifu_csr_eco,power_mw,70.9045
ifu_csr_eco,setup_slack_ns,0.008975
ifu_csr_eco,synth_cells,56208
ifu_csr_eco,timed_endpoints,44954
ifu_csr_eco,wire_length_um,657389
ifu_eco,bench_line_bytes_per_cycle,128
ifu_eco,bench_redirect_to_line_cycles,4
ifu_eco,cell_area_um2,9104.12
ifu_eco,core_area_um2,48204.5
ifu_eco,die_area_um2,49216.4
ifu_eco,die_aspect,2
ifu_eco,excepted_endpoints,12
ifu_eco,exceptions,8
ifu_eco,hold_slack_ns,0.008001
ifu_eco,max_delays_ns,3.528
ifu_eco,period_ns,1.176
ifu_eco,power_mw,70.9044
ifu_eco,setup_slack_ns,0.008807
ifu_eco,synth_cells,56204
ifu_eco,timed_endpoints,44954
ifu_eco,wire_length_um,657323
