name,figure,value
qam_analyzer,bench_pass_cycles,16420
qam_analyzer,cell_area_um2,1.18273e+06
qam_analyzer,core_area_um2,4.17689e+06
qam_analyzer,die_area_um2,4.2731e+06
qam_analyzer,excepted_endpoints,9866
qam_analyzer,exceptions,10
qam_analyzer,hold_slack_ns,0.034793
qam_analyzer,max_delays_ns,8.51
qam_analyzer,period_ns,8.51
qam_analyzer,power_mw,58.3464
qam_analyzer,setup_slack_ns,0.13044
qam_analyzer,synth_cells,65554
qam_analyzer,timed_endpoints,41046
qam_analyzer,wire_length_um,3.84158e+06
