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

# Sign-off times the cells with the platform's Liberty and the earlier stages read the kit's, so this
# stage repairs with the platform's.
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lrange $slow_libs 1 end] {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $bank_master $weight_master] {
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file
set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# Shift mode times every input from the scan clock's mean arrival, which the clk tree sets about
# 0.2 ns ahead of the reg_clk leaves at the fast corner. Hold is repaired here with the inputs of the
# reg_clk domain held from the clk reference as well, so that it covers the shift mode's margin.
set register_inputs [get_ports {reg_rst_n s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay $register_inputs

# the route stage's adjustments, so that the new guides see the same capacity as the old ones
foreach {layer adjustment} {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
set summary $reports/5_hold_eco.rpt
file delete $summary

# timing on the routed wires
extract_corners
report_corner_slacks $summary "routed"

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
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold is repaired to 0.11 ns, so that sign-off's fast corner keeps 0.09 ns. With 0.05 ns and the
# kit's cells a bank's read address kept +0.089 ns here and +0.087 ns at sign-off (run 104).
repair_timing -hold -hold_margin 0.11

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
set report [open $summary a]
puts $report "cells added $added, resized or moved $modified, nets routed again [dict size $nets]"
puts $report "router violations $routed"
puts $report "antenna violations $antennas"
close $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/5_hold_eco_timing.rpt
