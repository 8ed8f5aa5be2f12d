source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route and repair on its wires
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 5_route

extract_parasitics -ext_model_file $extraction_rules
report_placed_timing $reports/5_route_timing_flow.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/5_route_timing.rpt
