source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

# worst slack by group at each corner, setup with the test pins low and hold with them free
proc report_corner_slacks {file title} {
    foreach corner {slow fast} {
        foreach check {setup hold} {
            set report [open $file a]
            puts $report "$title, $check at the $corner corner"
            close $report
            if {$check eq "setup"} {
                set_case_analysis 0 [get_ports {scan_en test_mode}]
                report_checks -path_delay max -corner $corner -format slack_only -digits 3 >> $file
                unset_case_analysis [get_ports {scan_en test_mode}]
            } else {
                report_checks -path_delay min -corner $corner -format slack_only -digits 3 >> $file
            }
        }
    }
}

read_stage_libraries {slow fast}
read_db $build_dir/5_route.odb
# The routed wires are extracted before the constraints are read, as sign-off reads them, since the
# port budgets take their reference pin from the clock arrivals that the constraints see.
file mkdir $build_dir
extract_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_corner_wire_rc {slow fast}
set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# The flow's tightening for shift mode (setup.tcl): the reg_clk domain's inputs held from clk's
# mean arrival as well.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay [get_ports $hold_register_inputs]
reread_extracted

# the route stage's adjustments, so that the new guides see the same capacity as the old ones
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
set summary $reports/5_hold_eco.rpt
file delete $summary

# timing on the routed wires
report_corner_slacks $summary "routed"
stage_path_table 5_hold_routed {slow fast}

# repair
set block [ord::get_db_block]
remove_filler_cells $filler_cells
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Setup repair may only size cells and add buffers. Pin swaps, clones and removed buffers would
# change nets on cells that keep their master, and those nets would keep their old wires.
# The targets are sign-off's bars plus this stage's largest error against sign-off among the paths
# near them, measured on run 106's layout with the stage's timing as aligned here (flow reference,
# "Repair targets"): setup 0.050 + 0.001 ns, hold 0.090 + 0.001 ns, each rounded up to 5 ps and
# given 5 ps for the wires that the repaired nets get when they are routed again.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.06 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.10

# Only new, resized and moved cells may move again, so that the wires of all others stay valid.
set added 0
set modified 0
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
        incr added
        lappend changed $inst
    } elseif {[dict get $cells $name] ne $cell} {
        incr modified
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# every net on a changed cell loses its wires and is routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/5_hold_eco_congestion.rpt
detailed_route -output_drc $reports/5_hold_eco_drc.rpt -verbose 1
set routed [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_hold_eco_antenna.rpt]
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 5_hold_eco

extract_corners
report_corner_slacks $summary "repaired"
stage_path_table 5_hold_repaired {slow fast}
set report [open $summary a]
puts $report "cells added $added, resized or moved $modified, nets routed again [dict size $nets]"
puts $report "router violations $routed"
puts $report "antenna violations $antennas"
close $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/5_hold_eco_timing.rpt
