name,figure,value
qam_analyzer,bench_pass_cycles,16428
qam_analyzer,cell_area_um2,1.22499e+06
qam_analyzer,core_area_um2,4.1753e+06
qam_analyzer,die_area_um2,4.26946e+06
qam_analyzer,excepted_endpoints,10500
qam_analyzer,exceptions,12
qam_analyzer,hold_slack_ns,0.050075
qam_analyzer,max_delays_ns,7.407
qam_analyzer,multicycles,3
qam_analyzer,period_ns,7.407
qam_analyzer,power_mw,40.2624
qam_analyzer,setup_slack_ns,0.023124
qam_analyzer,synth_cells,70365
qam_analyzer,timed_endpoints,40300
qam_analyzer,wire_length_um,3.93012e+06
qam_analyzer_evm_limit,bench_pass_cycles,16428
qam_analyzer_evm_limit,cell_area_um2,1.19006e+06
qam_analyzer_evm_limit,core_area_um2,4.1753e+06
qam_analyzer_evm_limit,die_area_um2,4.26946e+06
qam_analyzer_evm_limit,excepted_endpoints,9784
qam_analyzer_evm_limit,exceptions,10
qam_analyzer_evm_limit,hold_slack_ns,0.062907
qam_analyzer_evm_limit,max_delays_ns,8.51
qam_analyzer_evm_limit,period_ns,8.51
qam_analyzer_evm_limit,power_mw,57.6956
qam_analyzer_evm_limit,setup_slack_ns,0.213243
qam_analyzer_evm_limit,synth_cells,64286
qam_analyzer_evm_limit,timed_endpoints,40729
qam_analyzer_evm_limit,wire_length_um,3.84192e+06
