name,figure,value
terrace_dft,bench_frame_cycles,32472
terrace_dft,bench_transform_cycles,3752
terrace_dft,cell_area_um2,1.62542e+06
terrace_dft,core_area_um2,5.4805e+06
terrace_dft,die_area_um2,5.48222e+06
terrace_dft,excepted_endpoints,0
terrace_dft,exceptions,4
terrace_dft,hold_slack_ns,0.020148
terrace_dft,period_ns,8
terrace_dft,power_mw,70.2974
terrace_dft,setup_slack_ns,0.386216
terrace_dft,synth_cells,87184
terrace_dft,timed_endpoints,50644
terrace_dft,wire_length_um,5.7586e+06
terrace_dft_eco,bench_frame_cycles,32472
terrace_dft_eco,bench_transform_cycles,3752
terrace_dft_eco,cell_area_um2,1.62515e+06
terrace_dft_eco,core_area_um2,5.4805e+06
terrace_dft_eco,die_area_um2,5.48222e+06
terrace_dft_eco,excepted_endpoints,0
terrace_dft_eco,exceptions,4
terrace_dft_eco,hold_slack_ns,0.020129
terrace_dft_eco,period_ns,8
terrace_dft_eco,power_mw,70.2469
terrace_dft_eco,setup_slack_ns,0.177458
terrace_dft_eco,synth_cells,87184
terrace_dft_eco,timed_endpoints,50644
terrace_dft_eco,wire_length_um,5.72014e+06
