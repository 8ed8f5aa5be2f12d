read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

proc item {name count {example ""}} {
    puts "gate: $name $count $example"
}

# constraints of one mode; ci_flow_gate.py reads the warnings between the marks
set ::clock_tree_built 1
puts "gate: sdc begin"
if {[catch {read_sdc $::env(GATE_SDC)} message]} {
    puts "Error: $message"
}
puts "gate: sdc end"
set_propagated_clock [all_clocks]
puts "gate: setup begin"
check_setup -verbose -unconstrained_endpoints
puts "gate: setup end"

if {$::env(GATE_LAYOUT) == 0} {
    exit
}

# macros: placed, on the grid, inside the die and apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
}

proc inside_outline {x y outline} {
    # even-odd rule on the rectilinear outline, edges counting as inside
    set inside 0
    set count [llength $outline]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $outline $index] x0 y0
        lassign [lindex $outline [expr {($index + 1) % $count}]] x1 y1
        if {($x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1))
            || ($y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1))} {
            return 1
        }
        if {$x0 == $x1 && $x < $x0 && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend macros [list $name $x0 $y0 $x1 $y1]
    lassign [$inst getOrigin] origin_x origin_y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend bad_macros "$name:unplaced"
    } elseif {$origin_x % $grid || $origin_y % $grid} {
        lappend bad_macros "$name:off_grid"
    } else {
        foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
            if {![inside_outline {*}$corner $outline]} {
                lappend bad_macros "$name:outside_die"
                break
            }
        }
        foreach point $outline {
            lassign $point x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                lappend bad_macros "$name:outside_die"
                break
            }
        }
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    lassign [lindex $macros $first] name ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        lassign [lindex $macros $second] other bx0 by0 bx1 by1
        if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
            lappend bad_macros "$name:overlaps:$other"
        }
    }
}
item macros [llength $macros]
item macro_faults [llength $bad_macros] [lindex $bad_macros 0]

# standard cells on rows, no overlap
if {[catch {check_placement -verbose} message]} {
    item placement_faults 1 [string map {" " _} $message]
} else {
    item placement_faults 0
}

# supply pins, each on a supply net of its own kind
set unconnected 0
set example ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$example eq ""} {
                set example [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
item supply_pins_unconnected $unconnected $example

set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supply_nets
    set grid_fault ""
    if {[llength [$net getBTerms]] == 0} {
        set grid_fault no_block_pin
    } elseif {[llength [$net getSWires]] == 0} {
        set grid_fault no_wires
    } elseif {[catch {check_power_grid -net [$net getName]} message]} {
        set grid_fault [string map {" " _} $message]
    }
    item supply_net_faults:[$net getName] [expr {$grid_fault ne ""}] $grid_fault
}
item supply_nets $supply_nets

# signal nets of two pins or more carry wires
set unrouted 0
set example ""
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$example eq ""} {
            set example [$net getName]
        }
    } else {
        incr routed
    }
}
item routed_nets $routed
item unrouted_nets $unrouted $example
