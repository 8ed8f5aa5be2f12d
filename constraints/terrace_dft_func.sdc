# clocks
create_clock -name clk -period 7.5 [get_ports clk]

# reg_clk is clk divided by two outside the block, rising edges aligned with
# alternate clk edges, so both are timed as one synchronous pair
create_clock -name reg_clk -period 15.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {![info exists test_pins_free] || !$test_pins_free} {
  # functional mode holds both test pins low
  set_case_analysis 0 [get_ports test_mode]
  # scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# synchronizer link, closed at the 4.0 ns that the moved pins will have
set link_inputs [get_ports {sync_in_valid sync_in_data* sync_in_kind* sync_in_first sync_in_last sync_in_single sync_out_ready}]
set link_outputs [get_ports {sync_in_ready sync_out_valid sync_out_data* sync_out_last}]
set_input_delay {*}$core_outside -max 4.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 4.0 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# carrier output
set carrier_inputs [get_ports carrier_ready]
set carrier_outputs [get_ports {carrier_valid carrier_i* carrier_q* carrier_csi* carrier_last}]
set_input_delay {*}$core_outside -max 3.6 $carrier_inputs
set_input_delay {*}$core_outside -min 0.0 $carrier_inputs
set_output_delay {*}$core_outside -max 3.6 $carrier_outputs
set_output_delay {*}$core_outside -min 0.0 $carrier_outputs

# register bus
set bus_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$register_outside -max 6.4 $bus_inputs
set_input_delay {*}$register_outside -min 0.0 $bus_inputs
set_output_delay {*}$register_outside -max 6.4 $bus_outputs
set_output_delay {*}$register_outside -min 0.0 $bus_outputs

# resets and test pins
set_input_delay {*}$core_outside -max 3.2 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$register_outside -max 3.2 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0.0 [get_ports reg_rst_n]
set_output_delay {*}$core_outside -max 3.2 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
