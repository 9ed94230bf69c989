name,figure,value
karajo_acq,bench_compaction_cycles,516
karajo_acq,bench_pass_cycles,2069
karajo_acq,bench_restart_cycles,47564
karajo_acq,bench_resume_cycles,4
karajo_acq,cell_area_um2,1.11315e+06
karajo_acq,core_area_um2,5.98447e+06
karajo_acq,die_area_um2,6.17711e+06
karajo_acq,excepted_endpoints,1518
karajo_acq,exceptions,48
karajo_acq,hold_slack_ns,0.012579
karajo_acq,max_delays_ns,158.304
karajo_acq,period_ns,8.333
karajo_acq,power_mw,18.951
karajo_acq,setup_slack_ns,0.11196
karajo_acq,synth_cells,92895
karajo_acq,timed_endpoints,32422
karajo_acq,wire_length_um,3.52658e+06
