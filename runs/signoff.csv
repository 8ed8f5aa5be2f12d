name,figure,value
terrace_dft,bench_frame_cycles,32472
terrace_dft,bench_transform_cycles,3752
terrace_dft,cell_area_um2,1.64538e+06
terrace_dft,core_area_um2,5.4805e+06
terrace_dft,die_area_um2,5.48222e+06
terrace_dft,excepted_endpoints,0
terrace_dft,exceptions,4
terrace_dft,hold_slack_ns,0.127706
terrace_dft,period_ns,7.5
terrace_dft,power_mw,75.687
terrace_dft,setup_slack_ns,0.234277
terrace_dft,synth_cells,87660
terrace_dft,timed_endpoints,49392
terrace_dft,wire_length_um,5.63779e+06
terrace_dft_eco,bench_frame_cycles,32472
terrace_dft_eco,bench_transform_cycles,3752
terrace_dft_eco,cell_area_um2,1.64482e+06
terrace_dft_eco,core_area_um2,5.4805e+06
terrace_dft_eco,die_area_um2,5.48222e+06
terrace_dft_eco,excepted_endpoints,0
terrace_dft_eco,exceptions,4
terrace_dft_eco,hold_slack_ns,0.127706
terrace_dft_eco,period_ns,7.5
terrace_dft_eco,power_mw,75.6083
terrace_dft_eco,setup_slack_ns,0.234277
terrace_dft_eco,synth_cells,87660
terrace_dft_eco,timed_endpoints,49392
terrace_dft_eco,wire_length_um,5.58258e+06
