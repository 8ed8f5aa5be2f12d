source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/csi.tcl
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

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc instance_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [list $bank_master $weight_master] {
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $base_dir/$base_stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# the route stage's adjustments, so that the new guides see the same capacity as the old ones
foreach {layer adjustment} {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
set summary $reports/csi.rpt
file delete $summary

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slacks $summary "start"

# every cell as it stands, fill and decoupling cells included, to show afterwards that none changed
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# the saturation condition and the CSI registers
set clip_flop [instance_named $clip_register]
if {[llength $clip_flop] != 1} {
    error "expected one carrier overflow register, found [llength $clip_flop]"
}
set clip [pin_net $clip_flop D]
set csi_flops [lmap name [lsort -dictionary [lmap inst [instance_named $csi_registers] {$inst getName}]] {
    $block findInst $name
}]
if {[llength $csi_flops] != $csi_bits} {
    error "expected $csi_bits CSI registers, found [llength $csi_flops]"
}

# unused clusters, nearest to the CSI registers first
set centre_x 0.0
set centre_y 0.0
foreach flop $csi_flops {
    lassign [instance_centre $flop] x y
    set centre_x [expr {$centre_x + $x / double($csi_bits)}]
    set centre_y [expr {$centre_y + $y / double($csi_bits)}]
}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_tie_0$} [$inst getName] - index]} {
        lassign [instance_centre $inst] x y
        lappend clusters [list $index [expr {hypot($x - $centre_x, $y - $centre_y)}]]
    }
}
set clusters [lsort -real -index 1 $clusters]

proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Each spare input leaves its tie and takes a logic net. The tie keeps its other inputs.
set touched [dict create]
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

foreach inst [concat [list $clip_flop] $csi_flops] {
    $inst setDoNotTouch 0
}
set used {}
set clip_n [dict create]
set bit 0
foreach cluster $clusters {
    lassign $cluster index distance
    foreach {function pins} $csi_gates {
        if {$bit >= $csi_bits} {
            break
        }
        set gate [$block findInst spare_${index}_$function]
        if {$gate eq "NULL" || ![spare_unused $gate]} {
            continue
        }
        lassign $pins - data_pin select select_pin
        if {$select eq "clip_n" && ![dict exists $clip_n $index]} {
            # the inverse of clip, from an unused inverter of the same cluster
            foreach name $clip_inverter {
                set inverter [$block findInst spare_${index}_$name]
                if {![dict exists $clip_n $index] && $inverter ne "NULL" && [spare_unused $inverter]} {
                    $inverter setDoNotTouch 0
                    set net [odb::dbNet_create $block csi_fix_clip_n_$index]
                    reconnect $inverter A $clip
                    [$inverter findITerm Y] connect $net
                    dict set touched [$net getName] $net
                    dict set clip_n $index $net
                    lappend used [$inverter getName]
                    $inverter setDoNotTouch 1
                }
            }
            if {![dict exists $clip_n $index]} {
                continue
            }
        }
        set flop [lindex $csi_flops $bit]
        set data [pin_net $flop D]
        set fixed [odb::dbNet_create $block csi_fix_$bit]
        $gate setDoNotTouch 0
        reconnect $gate $data_pin $data
        if {$select eq "clip"} {
            reconnect $gate $select_pin $clip
        } else {
            reconnect $gate $select_pin [dict get $clip_n $index]
        }
        reconnect $flop D $fixed
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $fixed
            }
        }
        $gate setDoNotTouch 1
        lappend used [$gate getName]
        puts [format "csi fix: %s D from %s, %.0f um from the registers' centre" [$flop getName] [$gate getName] \
            [ord::dbu_to_microns [expr {round($distance)}]]]
        incr bit
    }
}
if {$bit < $csi_bits} {
    error "spare gates for $bit of $csi_bits CSI bits only"
}

# nothing added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
        lappend changed $name
    }
}
if {$changed ne {} || [llength [$block getInsts]] != [dict size $cells]} {
    error "cells changed: [lrange $changed 0 9]"
}

# the touched nets lose their wires and are routed again, in the metal and via layers alone
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/csi_congestion.rpt
detailed_route -output_drc $reports/csi_drc.rpt -verbose 1
set routed [detailed_route_num_drvs]

save_stage 6_final
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build_dir/6_final.v

# layout checks
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set checked [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
set wiring [check_wiring]
set report [open $reports/6_final_layout.rpt w]
puts $report "router violations $checked"
puts $report "antenna violations $antennas"
puts $report "wiring faults $wiring"
close $report
set report [open $summary a]
puts $report "spare cells used [llength $used]: [join $used {, }]"
puts $report "nets routed again [dict size $touched]: [join [lsort -dictionary [dict keys $touched]] {, }]"
puts $report "cells added 0, removed 0, resized 0, moved 0 of [dict size $cells]"
puts $report "router violations $routed, on the check $checked"
puts $report "antenna violations $antennas"
puts $report "wiring faults $wiring"
close $report

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slacks $summary "fixed"
report_placed_timing $reports/6_final_timing_flow.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/6_final_timing.rpt
report_checks -path_delay max -through [get_nets csi_fix_*] -group_path_count $csi_bits -format end -digits 3 > $reports/csi_paths.rpt
report_checks -path_delay max -through [get_nets csi_fix_*] -digits 3 >> $reports/csi_paths.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -through [get_nets csi_fix_*] -group_path_count $csi_bits -format end -digits 3 >> $reports/csi_paths.rpt
