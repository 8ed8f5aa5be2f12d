source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
load_stage 5_hold_eco
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# extract_parasitics drops the router's patches, so the database is written first
save_stage 6_final
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build_dir/6_final.v

# layout checks
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set routed [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
set wiring [check_wiring]
set report [open $reports/6_final_layout.rpt w]
puts $report "router violations $routed"
puts $report "antenna violations $antennas"
puts $report "wiring faults $wiring"
close $report
tee -append -file $reports/6_final_layout.rpt {report_wire_length -summary -detailed_route}

# timing on extracted wires, as sign-off extracts them; the session times the slow corner, and the
# fast corner's parasitics are kept for hold in each mode (hold_fast.tcl)
read_spef [dict get [extract_layout final_timing {slow fast}] slow]
report_placed_timing $reports/6_final_timing_flow.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/6_final_timing.rpt
