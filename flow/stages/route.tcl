source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

# Sign-off times hold at the fast corner, where the SRAM inputs had 3 ps left after a repair at the
# slow corner alone, so this stage times and repairs both.
read_stage_libraries {slow fast}
read_db $build_dir/4_cts.odb
set_corner_wire_rc {slow fast}
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# more Metal2 and Metal3 for the router than for the placer (setup.tcl)
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# The gates behind the input ports have no diode, so a long wire of the chip top could break the
# antenna rule on them. Each input gets a diode beside the first cell on its net.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [all_inputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set load [[lindex [$net getITerms] 0] getInst]
    set inst [odb::dbInst_create $block $diode "port_diode_$diodes"]
    $inst setLocation {*}[$load getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
puts "input ports: $diodes diodes"
detailed_placement
global_connect

# global route and repair on its wires
set reports $build_dir/reports
file mkdir $reports
set global_only [expr {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"}]
set route_stage [expr {$global_only ? "5_global_route" : "5_route"}]
global_route -congestion_report_file $reports/${route_stage}_congestion_first.rpt
# The constraints are read once the global route's wires are estimated, so that the port budgets'
# reference pin comes from those arrivals, and the estimates are made again after them.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
# Detailed routing took the wide butterfly's paths up to 0.09 ns below their global-route slack at
# 7.5 ns, so setup is repaired here with 0.1 ns to spare.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${route_stage}_congestion.rpt
stage_path_table 5_route_global {slow fast}

# A global-route check ends here, with the guides from which the nets at each gcell edge are counted.
if {$global_only} {
    write_guides $build_dir/5_global_route.guide
    exit
}

# decoupling cells before detailed routing, so that the router sees their Metal1
place_decaps $decap_share $decap_cells
global_connect

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 5_route

extract_corners
stage_path_table 5_route_extracted {slow fast}
report_placed_timing $reports/5_route_timing_flow.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/5_route_timing.rpt
