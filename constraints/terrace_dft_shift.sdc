# clocks
# the tester drives one scan clock on both clock ports
create_clock -name scan_clk -period 40.0 [get_ports {clk reg_clk}]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# shift mode: resets follow the pins
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set timed_inputs [get_ports {scan_in* rst_n reg_rst_n sync_in_valid sync_in_data* sync_in_kind* sync_in_first sync_in_last sync_in_single sync_out_ready carrier_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$tester -max 16.0 $timed_inputs
set_input_delay {*}$tester -min 0.0 $timed_inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
