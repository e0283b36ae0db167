name,figure,value
cru_part,bench_job_cycles,16653
cru_part,cell_area_um2,9448.96
cru_part,core_area_um2,67745.7
cru_part,die_area_um2,68874.8
cru_part,excepted_endpoints,0
cru_part,exceptions,3
cru_part,hold_slack_ns,-0.093824
cru_part,period_ns,1
cru_part,power_mw,58.0767
cru_part,setup_slack_ns,-0.09421
cru_part,synth_cells,57102
cru_part,timed_endpoints,44982
cru_part,wire_length_um,1.1102e+06
cru_top,bench_job_cycles,16653
cru_top,cell_area_um2,7414.83
cru_top,core_area_um2,322204
cru_top,die_area_um2,324691
cru_top,excepted_endpoints,664
cru_top,exceptions,31
cru_top,hold_slack_ns,-0.008712
cru_top,max_delays_ns,1
cru_top,period_ns,1
cru_top,power_mw,243.582
cru_top,setup_slack_ns,-0.136815
cru_top,synth_cells,44140
cru_top,timed_endpoints,43459
cru_top,wire_length_um,845221
