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
# driver. Repair sizes the buffers afterwards.
proc build_buffer_tree {net buffer fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            if {[$mterm getIoType] eq "INPUT"} {
                set input [$mterm getName]
            } else {
                set output [$mterm getName]
            }
        }
    }

    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    set buffers 0
    while {[llength $items] > $fanout} {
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
