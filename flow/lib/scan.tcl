proc scan_swap_flops {pairs enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set replacement {}
    foreach {plain scan} $pairs {
        dict set replacement $plain [$db findMaster $scan]
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $replacement [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set master [dict get $replacement [[$inst getMaster] getName]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable_net

        # each flop shifts into itself until the chains are stitched
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "${name}_scan_q"]
        }
        [$flop findITerm SCD] connect [$q getNet]
    }
    puts "scan: [llength $flops] flops replaced by scan flops"
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The value that a tie cell holds a net at, through buffers and inverters, or empty. Timing-driven
# placement buffers the tie nets, so the tie cell is seldom the driver itself.
proc tied_value {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *tiehi* $master]} {
            return [expr {!$inverted}]
        }
        if {[string match *tielo* $master]} {
            return $inverted
        }
        if {[string match *_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *_buf_* $master] && ![string match *dlygate* $master]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# a flop whose D is held high is the first stage of a reset synchronizer
proc is_synchronizer_first_stage {flop} {
    return [expr {[tied_value [[$flop findITerm D] getNet]] eq "1"}]
}

# a flop with RESET_B on a reset net, not held high
proc has_reset {flop} {
    set reset [$flop findITerm RESET_B]
    return [expr {$reset ne "NULL" && [$reset getNet] ne "NULL" && [tied_value [$reset getNet]] eq {}}]
}

# A chain's last flop drives scan_out in functional mode too, so reset must make it known, and a
# synchronizer's first stage or a spare flop, which nothing may observe, never ends a chain.
proc can_end_chain {flop} {
    return [expr {[has_reset $flop] && ![is_synchronizer_first_stage $flop] && ![string match spare_* [$flop getName]]}]
}

proc sort_by {flops axis {descending 0}} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [instance_centre $flop] $axis] $flop]
    }
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    set sorted {}
    foreach pair [lsort -integer -index 0 $order $keyed] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc split_even {items parts} {
    set total [llength $items]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last [expr {($part + 1) * $total / $parts - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

# back and forth over bands of rows, so that consecutive flops are neighbours
proc snake_order {flops band_height} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex [instance_centre $flop] 1] / $band_height}] $flop
    }
    set ordered {}
    set descending 0
    foreach band [lsort -integer [dict keys $bands]] {
        lappend ordered {*}[sort_by [dict get $bands $band] 0 $descending]
        set descending [expr {!$descending}]
    }
    return $ordered
}

proc connect_to_port {iterm port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

# drive an output port from the net of iterm, and drop the tie cell that held it low
proc drive_port_from {iterm port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        set loads 0
        set drivers {}
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach driver $drivers {
                if {[string match *tie* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $bterm connect [$iterm getNet]
}

proc add_lockup_latch {block from_flop index} {
    set db [ord::get_db]
    set name "scan_lockup_$index"
    set latch [odb::dbInst_create $block [$db findMaster $::lockup_latch] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect [[$from_flop findITerm Q] getNet]
    # the latch is open while the launching clock is low, which gives the next tree half a period of hold
    [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
    set out_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out_net
    lassign [instance_centre $from_flop] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out_net
}

# equal tiles of flops by location, one chain each, one clock tree after the other inside a chain
proc scan_stitch {masters chains clocks} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach clock [lreverse $clocks] {
        foreach inst [all_registers -clock [get_clocks $clock] -cells] {
            dict set domain_of [[sta::sta_to_db_inst $inst] getName] $clock
        }
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
            lappend flops $inst
            if {![dict exists $domain_of [$inst getName]]} {
                dict set domain_of [$inst getName] [lindex $clocks 0]
            }
        }
    }

    set columns [expr {int(ceil(sqrt($chains)))}]
    set rows [expr {$chains / $columns}]
    set tiles {}
    foreach band [split_even [sort_by $flops 1] $rows] {
        lappend tiles {*}[split_even [sort_by $band 0] $columns]
    }

    # Every chain ends on a flop that reset makes known. A tile of datapath flops alone takes the
    # nearest such flop from a tile that holds several, which moves one flop between two chains.
    set endings {}
    foreach tile $tiles {
        set found {}
        foreach flop $tile {
            if {[can_end_chain $flop]} {
                lappend found $flop
            }
        }
        lappend endings $found
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[llength [lindex $endings $chain]] > 0} {
            continue
        }
        set x 0
        set y 0
        foreach flop [lindex $tiles $chain] {
            lassign [instance_centre $flop] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set x [expr {$x / [llength [lindex $tiles $chain]]}]
        set y [expr {$y / [llength [lindex $tiles $chain]]}]
        set best {}
        for {set donor 0} {$donor < $chains} {incr donor} {
            if {[llength [lindex $endings $donor]] < 2} {
                continue
            }
            foreach flop [lindex $endings $donor] {
                lassign [instance_centre $flop] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $donor $flop]
                }
            }
        }
        if {$best eq {}} {
            error "scan: no flop with a reset is left for chain $chain"
        }
        lassign $best distance donor flop
        set at [lsearch -exact [lindex $tiles $donor] $flop]
        lset tiles $donor [lreplace [lindex $tiles $donor] $at $at]
        set at [lsearch -exact [lindex $endings $donor] $flop]
        lset endings $donor [lreplace [lindex $endings $donor] $at $at]
        lset tiles $chain [concat [lindex $tiles $chain] [list $flop]]
        lset endings $chain [list $flop]
    }

    set band_height [ord::microns_to_dbu 40.0]
    set lockups 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order {}
        foreach clock $clocks {
            set members {}
            foreach flop [lindex $tiles $chain] {
                if {[dict get $domain_of [$flop getName]] eq $clock} {
                    lappend members $flop
                }
            }
            lappend order {*}[snake_order $members $band_height]
        }

        # The last flop comes from the last clock group where one can end the chain, so that the
        # chain needs no second lockup latch.
        set last_clock [dict get $domain_of [[lindex $order end] getName]]
        set other {}
        for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
            set flop [lindex $order $position]
            if {[can_end_chain $flop]} {
                if {[dict get $domain_of [$flop getName]] eq $last_clock} {
                    break
                }
                if {$other eq {}} {
                    set other $position
                }
            }
        }
        if {$position < 0} {
            set position $other
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

        connect_to_port [[lindex $order 0] findITerm SCD] "scan_in\[$chain\]"
        for {set position 1} {$position < [llength $order]} {incr position} {
            set previous [lindex $order [expr {$position - 1}]]
            set flop [lindex $order $position]
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            if {[dict get $domain_of [$previous getName]] ne [dict get $domain_of [$flop getName]]} {
                $scan_data connect [add_lockup_latch $block $previous $lockups]
                incr lockups
            } else {
                $scan_data connect [[$previous findITerm Q] getNet]
            }
        }
        drive_port_from [[lindex $order end] findITerm Q] "scan_out\[$chain\]"
        lappend lengths [llength $order]
    }
    puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
}
