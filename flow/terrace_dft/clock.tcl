# the library's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_fanout 8
set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# SRAM branches
# The tree builder gives the SRAM clock pins leaves of their own, which clocked them up to 0.4 ns
# apart from the registers that take their DOUT. Each SRAM's DOUT registers get a branch of their
# own, and the SRAM clock pins stay off the net until the tree stands.
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set branches {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_pins {}
    foreach iterm [$macro getITerms] {
        if {[regexp {^[A-Z]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend macro_pins [[$iterm getNet] getName] $iterm
        }
    }
    set register_pins {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^[A-Z]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set clock_pin [[$load getInst] findITerm CLK]
            if {[$load isOutputSignal] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            set clock_net [[$clock_pin getNet] getName]
            if {[dict exists $macro_pins $clock_net]} {
                dict lappend register_pins $clock_net $clock_pin
            }
        }
    }

    dict for {clock_net pins} $register_pins {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [pin_centre $pin] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set name "[$macro getName]_clock"
        set buffer [odb::dbInst_create $block $branch_master $name]
        $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $clock_net]
        [$buffer findITerm X] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        foreach pin [dict get $macro_pins $clock_net] {
            $pin disconnect
        }
        # the builder would otherwise copy the branch buffer and spread the registers over the tree
        set_dont_touch [sta::db_inst_to_sta $buffer]
        lappend branches [list [dict get $macro_pins $clock_net] $pins]
    }
}
puts "clock: [llength $branches] SRAM branches"
detailed_placement

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter 60 -max_skew 0.4

# SRAM clock pins onto their branch
# Each SRAM joins the leaf of its DOUT registers nearest to its clock pins that has room. Where no
# leaf has room, a copy of the nearest leaf buffer whose parent has room drives them from the same net.
foreach branch $branches {
    lassign $branch macro_pins register_pins
    set x 0
    set y 0
    foreach pin $macro_pins {
        lassign [pin_centre $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $macro_pins]}]
    set y [expr {$y / [llength $macro_pins]}]

    set leaves {}
    foreach pin $register_pins {
        set net [$pin getNet]
        set driver [net_driver $net]
        lassign [pin_centre $driver] leaf_x leaf_y
        dict set leaves [$net getName] [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net $driver]
    }
    set chosen {}
    set parent {}
    foreach leaf [lsort -integer -index 0 [dict values $leaves]] {
        lassign $leaf distance net driver
        if {[$net getITermCount] - 1 + [llength $macro_pins] <= $leaf_fanout} {
            set chosen $net
            break
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$parent eq {} && [$input getITermCount] - 1 < $leaf_fanout} {
            set parent $leaf
        }
    }
    if {$chosen eq {}} {
        lassign $parent distance net driver
        set name "[[$driver getInst] getName]_sram"
        set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        set chosen [odb::dbNet_create $block "${name}_net"]
        $chosen setSigType CLOCK
        [$copy findITerm X] connect $chosen
    }
    foreach pin $macro_pins {
        $pin connect $chosen
    }
}

# reg_clk delay
# Paths between clk and reg_clk are timed as synchronous, so the short reg_clk tree is delayed at
# its port by a chain of buffers until its mean arrival meets that of clk.
set ::clock_tree_built 1
estimate_parasitics -placement
set clock_mean [mean_clock_arrival clk slow]
set register_mean [mean_clock_arrival reg_clk slow]
set port_net [[$block findBTerm reg_clk] getNet]
lassign [pin_centre [lindex [[$block findBTerm reg_clk] getBPins] 0]] port_x port_y
set delay_location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] - 20.0}]]
set step 0.0
set delay_buffers {}
while {$register_mean + $step / 2 < $clock_mean} {
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_2 -location $delay_location \
        -buffer_name reg_clk_delay -net_name reg_clk_delay]
    lappend delay_buffers $buffer
    estimate_parasitics -placement
    set previous $register_mean
    set register_mean [mean_clock_arrival reg_clk slow]
    set step [expr {$register_mean - $previous}]
}
set_dont_touch $delay_buffers
puts [format "clock: reg_clk delayed by %d buffers, mean arrival %.3f ns against %.3f ns of clk" \
    [llength $delay_buffers] $register_mean $clock_mean]
