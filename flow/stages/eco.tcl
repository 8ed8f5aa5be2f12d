source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/eco.tcl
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

proc is_buffer {inst} {
    return [regexp $::buffer_masters [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

read_stage_libraries {slow fast}
read_db $base_dir/$base_stage.odb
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
reread_extracted

# the route stage's adjustments, so that the new guides see the same capacity as the old ones
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
set summary $reports/eco.rpt
file delete $summary

# base timing under the new budgets, pins still on the east edge
report_corner_slacks $summary "base"

set block [ord::get_db_block]
remove_filler_cells $filler_cells
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set carrier_ports [port_names $carrier_patterns]
if {[llength $carrier_ports] != 43} {
    error "expected 43 carrier ports, found [llength $carrier_ports]"
}

# The base holds every buffer and inverter between a carrier output's register and its pin
# against repair, also beyond a net that branches. They are released, so that the walk below can
# remove them and buffer_ports and repair can treat those that stay.
foreach name $carrier_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            break
        }
        $driver setDoNotTouch 0
        set net [[lindex [signal_iterms $driver in] 0] getNet]
    }
}

# Each output pin goes back onto its register's net. The repeaters between them, inverter pairs
# among them, stood along the old route to the east edge and are taken out. A net that branches
# ends the walk, and so does an odd count of inverters.
set removed_repeaters 0
foreach name $carrier_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set port_net [$bterm getNet]
    set net $port_net
    set chain {}
    set inversions 0
    set length 0
    set source $port_net
    while 1 {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq {} || $loads != ($net eq $port_net ? 0 : 1)} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp $inverter_masters $master]} {
            incr inversions
        } elseif {![regexp $buffer_masters $master]} {
            break
        }
        lappend chain $driver
        set net [[lindex [signal_iterms $driver in] 0] getNet]
        if {$inversions % 2 == 0} {
            set length [llength $chain]
            set source $net
        }
    }
    if {$length == 0} {
        continue
    }
    set old_nets {}
    foreach inst [lrange $chain 0 [expr {$length - 1}]] {
        lappend old_nets [[lindex [signal_iterms $inst out] 0] getNet]
        odb::dbInst_destroy $inst
        incr removed_repeaters
    }
    $bterm connect $source
    foreach old $old_nets {
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
}
puts "carrier outputs: $removed_repeaters repeaters removed"

# Inverter pairs on the carrier_ready net stood along the old route to the east edge too. Each pair
# whose first inverter drives only the second is taken out, and the second's loads go onto the net
# before the pair.
set removed_pairs 0
foreach name $carrier_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {$nets ne {}} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set first [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp $buffer_masters [[$first getMaster] getName]]} {
                lappend nets [[lindex [signal_iterms $first out] 0] getNet]
                continue
            }
            if {![regexp $inverter_masters [[$first getMaster] getName]]} {
                continue
            }
            set middle [[lindex [signal_iterms $first out] 0] getNet]
            set loads {}
            foreach load [$middle getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1 || [llength [$middle getBTerms]] != 0} {
                continue
            }
            set second [[lindex $loads 0] getInst]
            if {![regexp $inverter_masters [[$second getMaster] getName]]} {
                continue
            }
            set outer [[lindex [signal_iterms $second out] 0] getNet]
            foreach load [$outer getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $first
            odb::dbInst_destroy $second
            odb::dbNet_destroy $middle
            if {[llength [$outer getITerms]] == 0 && [llength [$outer getBTerms]] == 0} {
                odb::dbNet_destroy $outer
            }
            incr removed_pairs
            lappend nets $net
            break
        }
    }
}
puts "carrier inputs: $removed_pairs inverter pairs removed"
# buffers on the carrier_ready net, from the pin forward to its loads
set buffers {}
foreach name $carrier_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {$nets ne {}} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend buffers [$inst getName]
                lappend nets [[lindex [signal_iterms $inst out] 0] getNet]
            }
        }
    }
}
set buffers [lsort -unique $buffers]
puts "carrier inputs: [llength $buffers] buffers removed"

# remove_buffers without a name strips every buffer of the design, the clock tree too
if {$buffers eq {}} {
    error "no buffer found on the carrier inputs"
}
remove_buffers {*}$buffers

# pins to the south edge of the west arm, in port order from the west, centred under the registers
# that drive them
set driver_x {}
foreach name $carrier_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver_x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
        }
    }
}
set carrier_pin_centre [expr {[tcl::mathop::+ {*}$driver_x] / [llength $driver_x]}]
set half_run [expr {$south_pin_pitch * ([llength $carrier_ports] - 1) / 2.0}]
set carrier_pin_centre [expr {min(max($carrier_pin_centre, [lindex $west_arm 0] + $half_run + 10.0), [lindex $west_arm 1] - $half_run - 10.0)}]
set start [expr {$carrier_pin_centre - $half_run}]
set end [place_pin_run $carrier_ports south $start $south_pin_pitch $south_pin_layer]
lassign $west_arm arm_west arm_east
if {$start < $arm_west || $end > $arm_east} {
    error "carrier pins from $start to $end um leave the west arm"
}
puts [format "carrier pins: south edge, x %.2f to %.2f um on %s" $start [expr {$end - $south_pin_pitch}] $south_pin_layer]

# Every other net is held while the ports get new buffers, because buffer_ports takes the whole
# design and would buffer ports that the ECO must keep.
set held {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach name $carrier_ports {
    [[$block findBTerm $name] getNet] setDoNotTouch 0
}
buffer_ports

# buffer_ports hands the input diode to the inner net with the other loads, where it would stay by
# the old pin on the east edge. It goes back on the port net, beside the new input buffer.
foreach name $carrier_ports {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    set inner [[lindex [signal_iterms $buffer out] 0] getNet]
    foreach iterm [$inner getITerms] {
        set diode [$iterm getInst]
        if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
            $iterm disconnect
            $iterm connect $net
            $diode setLocation {*}[$buffer getLocation]
            $diode setPlacementStatus PLACED
        }
    }
}

# The carrier nets keep the parasitics that were extracted from their old wires to the east edge,
# and repair would size every port buffer for those. All nets are estimated from placement instead,
# and every cell of the base is held, so that repair changes only the new buffers and their nets.
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design -max_wire_length $max_wire_length

# The base cells between carrier_ready and the registers that it loads were sized for the pin on the
# east edge. They and their nets are released for setup repair, so that the path from the south pin
# is sized as a whole; the registers and everything outside that cone stay held.
set cone {}
set seen {}
set nets [list [[$block findBTerm carrier_ready] getNet]]
while {$nets ne {}} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
            || [lsearch -exact $cone $inst] >= 0} {
            continue
        }
        lappend cone $inst
        foreach output [signal_iterms $inst out] {
            lappend nets [$output getNet]
        }
    }
}
foreach inst $cone {
    $inst setDoNotTouch 0
    foreach output [signal_iterms $inst out] {
        [$output getNet] setDoNotTouch 0
    }
}
puts "carrier_ready: [llength $cone] cells of its fan-out cone released for setup repair"

# Setup and hold repair on the carrier nets alone. They are repaired on estimated wires before they
# are routed, and routed, the path from carrier_ready read 0.29 ns worse, so setup keeps 0.3 ns.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
stage_path_table eco_estimated {slow fast}

foreach object $held {
    $object setDoNotTouch 0
}

# only new, resized and moved cells may move again
set added 0
set modified 0
set changed {}
set locked {}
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
        lappend locked $inst
    }
}
set removed {}
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# start cells that the ECO removed, resized or moved, for the frozen check's exceptions
set listing [open $reports/eco_cells.rpt w]
foreach name [lsort -dictionary $removed] {
    puts $listing "$name removed"
}
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
        set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        puts $listing "$name [expr {[lrange $cell 1 end] ne [lrange [dict get $cells $name] 1 end] ? "moved" : "resized"}]"
    }
}
close $listing

# every net on a changed cell or a carrier pin loses its wires and is routed again
set nets {}
foreach name $carrier_ports {
    set net [[$block findBTerm $name] getNet]
    dict set nets [$net getName] $net
}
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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# the ECO's final database, written before extraction drops the router's patches
save_stage 6_final
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build_dir/6_final.v

# layout checks
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set routed [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
set wiring [check_wiring]
set instances 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $filler_cells $decap_cells]} {
        incr instances
    }
}
set report [open $summary a]
puts $report "cells added $added, resized or moved $modified, removed [llength $removed], nets routed again [dict size $nets]"
puts $report [format "changed cells %.2f%% of %d instances without fillers and decoupling cells" [expr {100.0 * ($added + $modified + [llength $removed]) / $instances}] $instances]
puts $report "router violations $routed"
puts $report "antenna violations $antennas"
puts $report "wiring faults $wiring"
close $report
tee -append -file $summary {report_wire_length -summary -detailed_route}

# timing on extracted wires
extract_corners
report_corner_slacks $summary "eco"
stage_path_table eco_routed {slow fast}
report_placed_timing $reports/6_final_timing_flow.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/6_final_timing.rpt
report_checks -path_delay max -to [get_ports carrier_*] -format end -group_path_count 43 > $reports/eco_carrier.rpt
report_checks -path_delay max -from [get_ports carrier_ready] -digits 3 >> $reports/eco_carrier.rpt
