name,figure,value
tsq,bench_branch_rate,0.6912
tsq,bench_issue_rate,1
tsq,cell_area_um2,677192
tsq,core_area_um2,2.34882e+06
tsq,die_area_um2,2.40151e+06
tsq,excepted_endpoints,11494
tsq,exceptions,8
tsq,hold_slack_ns,0.074055
tsq,max_delays_ns,8
tsq,period_ns,8.474
tsq,power_mw,21.049
tsq,setup_slack_ns,0.614883
tsq,synth_cells,30963
tsq,timed_endpoints,23555
tsq,wire_length_um,3.07706e+06
tsq_133,bench_branch_rate,0.692
tsq_133,bench_issue_rate,1
tsq_133,cell_area_um2,685424
tsq_133,core_area_um2,2.34882e+06
tsq_133,die_area_um2,2.40151e+06
tsq_133,excepted_endpoints,11486
tsq_133,exceptions,8
tsq_133,hold_slack_ns,0.088948
tsq_133,max_delays_ns,7
tsq_133,period_ns,7.5
tsq_133,power_mw,22.1385
tsq_133,setup_slack_ns,0.34197
tsq_133,synth_cells,31190
tsq_133,timed_endpoints,23551
tsq_133,wire_length_um,3.21072e+06
tsq_eco,bench_branch_rate,0.6912
tsq_eco,bench_issue_rate,1
tsq_eco,cell_area_um2,677223
tsq_eco,core_area_um2,2.34882e+06
tsq_eco,die_area_um2,2.40151e+06
tsq_eco,excepted_endpoints,11494
tsq_eco,exceptions,8
tsq_eco,hold_slack_ns,0.078594
tsq_eco,max_delays_ns,8
tsq_eco,period_ns,8.474
tsq_eco,power_mw,21.2813
tsq_eco,setup_slack_ns,0.278448
tsq_eco,synth_cells,30963
tsq_eco,timed_endpoints,23555
tsq_eco,wire_length_um,3.07714e+06
tsq_metal,bench_branch_rate,0.6912
tsq_metal,bench_issue_rate,1
tsq_metal,cell_area_um2,677223
tsq_metal,core_area_um2,2.34882e+06
tsq_metal,die_area_um2,2.40151e+06
tsq_metal,excepted_endpoints,11494
tsq_metal,exceptions,8
tsq_metal,hold_slack_ns,0.078607
tsq_metal,max_delays_ns,8
tsq_metal,period_ns,8.474
tsq_metal,power_mw,21.2813
tsq_metal,setup_slack_ns,0.278448
tsq_metal,synth_cells,30907
tsq_metal,timed_endpoints,23555
tsq_metal,wire_length_um,3.07738e+06
