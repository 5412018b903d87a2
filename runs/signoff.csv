name,figure,value
tsq,bench_branch_rate,0.6912
tsq,bench_issue_rate,1
tsq,cell_area_um2,656450
tsq,core_area_um2,2.34882e+06
tsq,die_area_um2,2.40151e+06
tsq,excepted_endpoints,11220
tsq,exceptions,8
tsq,hold_slack_ns,0.066231
tsq,max_delays_ns,8
tsq,period_ns,8.474
tsq,power_mw,20.5667
tsq,setup_slack_ns,1.47503
tsq,synth_cells,30590
tsq,timed_endpoints,23453
tsq,wire_length_um,2.96017e+06
tsq_133,bench_branch_rate,0.6912
tsq_133,bench_issue_rate,1
tsq_133,cell_area_um2,684843
tsq_133,core_area_um2,2.34882e+06
tsq_133,die_area_um2,2.40151e+06
tsq_133,excepted_endpoints,11222
tsq_133,exceptions,8
tsq_133,hold_slack_ns,0.074945
tsq_133,max_delays_ns,7
tsq_133,period_ns,7.5
tsq_133,power_mw,22.6675
tsq_133,setup_slack_ns,0.384257
tsq_133,synth_cells,30798
tsq_133,timed_endpoints,23454
tsq_133,wire_length_um,3.15714e+06
tsq_eco,bench_branch_rate,0.6912
tsq_eco,bench_issue_rate,1
tsq_eco,cell_area_um2,656481
tsq_eco,core_area_um2,2.34882e+06
tsq_eco,die_area_um2,2.40151e+06
tsq_eco,excepted_endpoints,11220
tsq_eco,exceptions,8
tsq_eco,hold_slack_ns,0.066878
tsq_eco,max_delays_ns,8
tsq_eco,period_ns,8.474
tsq_eco,power_mw,20.7807
tsq_eco,setup_slack_ns,1.13318
tsq_eco,synth_cells,30590
tsq_eco,timed_endpoints,23453
tsq_eco,wire_length_um,2.96017e+06
