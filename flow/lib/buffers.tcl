# nets of more than threshold loads on the named pins, not driven by a tie cell
proc high_fanout_nets {pins threshold} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] <= $threshold} {
            continue
        }
        set loads 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            } elseif {[lsearch -exact $pins [[$iterm getMTerm] getName]] >= 0} {
                incr loads
            }
        }
        if {!$tied && $loads > $threshold} {
            lappend found $net
        }
    }
    return $found
}

proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

# A buffer tree built by location: loads are split into groups of at most fanout by halving the
# longer side, each group gets a buffer at its centre, and the buffers are grouped again up to the
# driver. Repair sizes the buffers afterwards. The loads in each zone get a tree of their own with a
# single root, so that no branch of one zone is driven from the far side of a macro row.
proc build_buffer_tree {net buffer fanout zones} {
    set master [[ord::get_db] findMaster $buffer]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    # loads by zone, the rest in the main tree
    set zone_loads {}
    set rest {}
    foreach item $loads {
        lassign $item iterm x y
        set zone {}
        foreach {name box} $zones {
            lassign $box x0 y0 x1 y1
            if {$x >= [ord::microns_to_dbu $x0] && $x < [ord::microns_to_dbu $x1]
                && $y >= [ord::microns_to_dbu $y0] && $y < [ord::microns_to_dbu $y1]} {
                set zone $name
                break
            }
        }
        if {$zone eq {}} {
            lappend rest $item
        } else {
            dict lappend zone_loads $zone $item
        }
    }

    set buffers [grow_buffer_tree $net $master $rest $fanout $fanout]
    dict for {zone items} $zone_loads {
        incr buffers [grow_buffer_tree $net $master $items $fanout 1]
    }
    return $buffers
}

# one tree under net, built level by level until at most top items hang on the net itself
proc grow_buffer_tree {net master items fanout top} {
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            if {[$mterm getIoType] eq "INPUT"} {
                set input [$mterm getName]
            } else {
                set output [$mterm getName]
            }
        }
    }

    set buffers 0
    while {[llength $items] > $top} {
        set next {}
        foreach group [split_by_location $items $fanout] {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 1]
                incr y [lindex $item 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]

            set name "fanout_tree_${::fanout_tree_serial}"
            incr ::fanout_tree_serial
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm $output] connect $branch
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
            }
            set driven [$inst findITerm $input]
            $driven connect $net
            lappend next [list $driven $x $y]
            incr buffers
        }
        set items $next
    }
    return $buffers
}
set ::fanout_tree_serial 0

# the nets of a buffer tree, from its root through every added buffer and inverter below it
proc buffer_tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                || [regexp {(^|/)_[0-9]+_$} [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# the nets that tie cells drive
proc constant_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

# Repair gives every tied SRAM pin a tie cell of its own, some 270 along each bank, which stand in
# the rows beside the pins. Bus pins that the SRAM ignores share a tie cell instead, up to fanout
# neighbouring pins of one value within span um: the test buses, read until the test enable is
# asserted, and the write data and mask of a bank's read port, whose write enable is tied off.
# Only bits of one bus share a cell, since the pins of neighbouring buses stand 0.51 um apart, and a
# bank's pins on an upright edge joined along it broke M2.b in the macro.
# The shared nets are kept from repair, which would split them again. The enables and the
# functional pins keep their own tie cells, since a glitch on them would reach the array.
proc share_macro_ties {fanout span} {
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu $span]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set before 0
    set after 0
    foreach macro $macros {
        set upright [expr {[macro_pin_side $macro] in {west east}}]
        set tied {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getITermCount] != 2
                || ![regexp {^([AB]_BIST_(DIN|BM|ADDR)|B_(DIN|BM))\[} [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set tie [$other getInst]
                if {[$other isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[$tie getMaster] getName] -> value]} {
                    set box [$iterm getBBox]
                    set along [expr {$upright ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
                    regexp {^([^\[]+)} [[$iterm getMTerm] getName] -> bus
                    lappend tied [list $value/$bus $along $iterm $tie $other]
                }
            }
        }
        incr before [llength $tied]

        foreach value [lsort -unique [lmap item $tied {lindex $item 0}]] {
            set pins [lsort -integer -index 1 [lsearch -all -exact -inline -index 0 $tied $value]]
            set run {}
            foreach pin [concat $pins [list {}]] {
                if {[llength $run] > 0 && ($pin eq {} || [llength $run] == $fanout
                    || [lindex $pin 1] - [lindex $run 0 1] > $span)} {
                    set keep [lindex $run [expr {[llength $run] / 2}]]
                    set tie [lindex $keep 3]
                    set shared [[lindex $keep 4] getNet]
                    foreach item $run {
                        if {$item eq $keep} {
                            continue
                        }
                        set old [[lindex $item 4] getNet]
                        [lindex $item 2] disconnect
                        [lindex $item 2] connect $shared
                        odb::dbInst_destroy [lindex $item 3]
                        odb::dbNet_destroy $old
                    }
                    $shared setDoNotTouch 1
                    lassign [$tie getLocation] x y
                    set middle [expr {([lindex $run 0 1] + [lindex $run end 1]) / 2}]
                    if {$upright} {
                        $tie setLocation $x [expr {$middle - [[$tie getBBox] getDY] / 2}]
                    } else {
                        $tie setLocation [expr {$middle - [[$tie getBBox] getDX] / 2}] $y
                    }
                    incr after
                    set run {}
                }
                if {$pin ne {}} {
                    lappend run $pin
                }
            }
        }
    }
    puts "ties: $before unused SRAM pins on $after tie cells"
}
