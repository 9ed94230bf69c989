name,figure,value
karajo_acq,bench_compaction_cycles,516
karajo_acq,bench_pass_cycles,2069
karajo_acq,bench_restart_cycles,47607
karajo_acq,bench_restart_phase_max_core,0.968
karajo_acq,bench_restart_phase_max_l1,0.977
karajo_acq,bench_restart_phase_max_l5,0.998
karajo_acq,bench_restart_phase_max_ring,0.984
karajo_acq,bench_restart_phase_min_core,0.004
karajo_acq,bench_restart_phase_min_l1,0.006
karajo_acq,bench_restart_phase_min_l5,0.013
karajo_acq,bench_restart_phase_min_ring,0.026
karajo_acq,bench_restart_stops_core,50
karajo_acq,bench_restart_stops_l1,50
karajo_acq,bench_restart_stops_l5,50
karajo_acq,bench_restart_stops_ring,50
karajo_acq,bench_resume_cycles,4
karajo_acq,bench_resume_cycles_core,4
karajo_acq,bench_resume_cycles_l1,4
karajo_acq,bench_resume_cycles_l5,4
karajo_acq,bench_resume_cycles_ring,4
karajo_acq,cell_area_um2,1.12422e+06
karajo_acq,core_area_um2,5.98447e+06
karajo_acq,die_area_um2,6.17711e+06
karajo_acq,excepted_endpoints,1656
karajo_acq,exceptions,52
karajo_acq,hold_slack_ns,0.038407
karajo_acq,max_delays_ns,188.304
karajo_acq,period_ns,8.333
karajo_acq,power_mw,15.7444
karajo_acq,setup_slack_ns,0.28889
karajo_acq,synth_cells,94234
karajo_acq,timed_endpoints,33608
karajo_acq,wire_length_um,3.88406e+06
karajo_acq_eco,bench_compaction_cycles,516
karajo_acq_eco,bench_pass_cycles,2069
karajo_acq_eco,bench_restart_cycles,47607
karajo_acq_eco,bench_restart_phase_max_core,0.968
karajo_acq_eco,bench_restart_phase_max_l1,0.977
karajo_acq_eco,bench_restart_phase_max_l5,0.998
karajo_acq_eco,bench_restart_phase_max_ring,0.984
karajo_acq_eco,bench_restart_phase_min_core,0.004
karajo_acq_eco,bench_restart_phase_min_l1,0.006
karajo_acq_eco,bench_restart_phase_min_l5,0.013
karajo_acq_eco,bench_restart_phase_min_ring,0.026
karajo_acq_eco,bench_restart_stops_core,50
karajo_acq_eco,bench_restart_stops_l1,50
karajo_acq_eco,bench_restart_stops_l5,50
karajo_acq_eco,bench_restart_stops_ring,50
karajo_acq_eco,bench_resume_cycles,4
karajo_acq_eco,bench_resume_cycles_core,4
karajo_acq_eco,bench_resume_cycles_l1,4
karajo_acq_eco,bench_resume_cycles_l5,4
karajo_acq_eco,bench_resume_cycles_ring,4
karajo_acq_eco,cell_area_um2,1.23943e+06
karajo_acq_eco,core_area_um2,5.98447e+06
karajo_acq_eco,die_area_um2,6.17711e+06
karajo_acq_eco,excepted_endpoints,1628
karajo_acq_eco,exceptions,48
karajo_acq_eco,hold_slack_ns,0.063276
karajo_acq_eco,max_delays_ns,158.304
karajo_acq_eco,period_ns,8.333
karajo_acq_eco,power_mw,19.1893
karajo_acq_eco,setup_slack_ns,0.087854
karajo_acq_eco,synth_cells,93881
karajo_acq_eco,timed_endpoints,33250
karajo_acq_eco,wire_length_um,3.76011e+06
