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

# The bank read leaves below add about 0.37 ns to 256 sinks after the tree is built, and all skew
# counts against 0.6 ns, so the tree itself is held to 0.25 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter 60 -max_skew 0.25

# SRAM clock pins onto their branch
# Each SRAM gets a leaf buffer of its own on the branch net, and its DOUT leaves follow a delay stage
# (read leaves, below). With weight_read_offset at 0, a weight memory joins the leaf of its DOUT
# registers nearest to its clock pins that has room instead, and where no leaf has room, a copy of
# the nearest leaf buffer whose parent has room drives them from the same net.
set weight_read_offset 1
set bank_branches {}
foreach branch $branches {
    lassign $branch macro_pins register_pins
    if {[[[[lindex $macro_pins 0] getInst] getMaster] getName] eq $bank_master || $weight_read_offset} {
        lappend bank_branches $branch
        continue
    }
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

# bank read leaves
# A bank's access takes 6.96 ns at the slow corner, which a 7.5 ns clock misses by about 0.11 ns when
# the DOUT registers are clocked with the bank. They are clocked 0.30 to 0.45 ns after its clock pin
# instead, through one buffer between the branch net and their leaves, and the read crossbar behind
# them has about 1.7 ns to give. The stage takes the candidate whose offset at the slow corner comes
# nearest the aim, measured on this placement. The bank itself keeps its place in the tree, so its
# input registers keep their timing into it.
# A weight memory's read takes 6.42 ns at the slow corner, and sign-off's worst setup path was one
# (+0.062 ns in release 3.1), while the equalizer paths behind its DOUT registers had 3.69 ns or more
# on sign-off's timing of run 106. Its DOUT registers are clocked 0.10 to 0.20 ns after it, aimed at
# 0.15 ns. Its own leaf buffer alone already puts them 0.15 to 0.22 ns after it (runs 112 and seed 2's
# placement), and a delay stage of sg13g2_buf_16 on their side 0.32 ns, so a weight memory has no
# stage. The stage chooses instead between one leaf buffer of several sizes and two in a row, whose
# second takes about 0.07 ns off the offset (weight_pin_candidates below).
set read_delay_cells [dict create $bank_master {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}]
set weight_pin_candidates {{sg13g2_buf_4} {sg13g2_buf_2} {sg13g2_buf_8} {sg13g2_buf_1}
    {sg13g2_buf_2 sg13g2_buf_2} {sg13g2_buf_2 sg13g2_buf_1}}
set read_offset_aim [dict create $bank_master 0.37 $weight_master 0.15]
set read_offset_window [dict create $bank_master {0.32 0.43} $weight_master {0.10 0.20}]

proc rise_arrival {pin corner} {
    set text [with_output_to_variable report {report_arrival -scene $corner -digits 5 $pin}]
    if {![regexp {\((?:reg_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc sta_pin {iterm} {
    return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc read_offset {macro_pins register_pins corner} {
    set macro_times [lmap pin $macro_pins {rise_arrival [sta_pin $pin] $corner}]
    set register_times [lmap pin $register_pins {rise_arrival [sta_pin $pin] $corner}]
    return [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]
        - [tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
}

set read_stages {}
set weight_stages {}
foreach branch $bank_branches {
    lassign $branch macro_pins register_pins
    set macro_name [[[lindex $macro_pins 0] getInst] getName]
    set kind [[[[lindex $macro_pins 0] getInst] getMaster] getName]
    # names that insert_buffer makes from a hierarchical name break the SPEF, so the stage gets a plain one
    set bank_name [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_memory.*$} [string map {\\ {}} $macro_name] {}] _] _]
    set branch_net [$block findNet "${macro_name}_clock_net"]
    set leaf_loads [lmap iterm [$branch_net getITerms] {
        if {![$iterm isInputSignal]} continue
        sta_pin $iterm
    }]

    set x 0
    set y 0
    foreach pin $macro_pins {
        lassign [pin_centre $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set name "${macro_name}_pin_clock"
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $pin_buffer setLocation [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]
    $pin_buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $branch_net
    [$pin_buffer findITerm X] connect $pin_net
    foreach pin $macro_pins {
        $pin connect $pin_net
    }

    if {$kind eq $weight_master} {
        lappend weight_stages [list $pin_buffer $pin_net $macro_pins $register_pins $bank_name]
        continue
    }
    lassign [pin_centre [[$block findInst "${macro_name}_clock"] findITerm X]] branch_x branch_y
    set stage [insert_buffer -load_pins $leaf_loads -buffer_cell [lindex [dict get $read_delay_cells $kind] 0] \
        -location [list [ord::dbu_to_microns $branch_x] [ord::dbu_to_microns $branch_y]] \
        -buffer_name ${bank_name}_read_delay -net_name ${bank_name}_read_delay_net]
    lappend read_stages [list $stage $pin_buffer $macro_pins $register_pins $kind]
}
set_propagated_clock [all_clocks]

# each weight memory's clock pins behind one leaf buffer or two, the candidate nearest to the aim kept
set aim [dict get $read_offset_aim $weight_master]
lassign [dict get $read_offset_window $weight_master] low high
foreach item $weight_stages {
    lassign $item pin_buffer pin_net macro_pins register_pins name
    set best_offset {}
    set second NULL
    foreach candidate $weight_pin_candidates {
        if {[llength $candidate] == 1 && $second ne "NULL"} {
            foreach pin $macro_pins {
                $pin disconnect
                $pin connect $pin_net
            }
            set second_net [[$second findITerm X] getNet]
            odb::dbInst_destroy $second
            odb::dbNet_destroy $second_net
            set second NULL
        }
        replace_cell [sta::db_inst_to_sta $pin_buffer] [lindex $candidate 0]
        if {[llength $candidate] == 2} {
            if {$second eq "NULL"} {
                set second [sta::sta_to_db_inst [insert_buffer -load_pins [lmap pin $macro_pins {sta_pin $pin}] \
                    -buffer_cell [lindex $candidate 1] -buffer_name ${name}_pin_second -net_name ${name}_pin_second_net]]
                $second setPlacementStatus PLACED
            } else {
                replace_cell [sta::db_inst_to_sta $second] [lindex $candidate 1]
            }
        }
        estimate_parasitics -placement
        set offset [read_offset $macro_pins $register_pins slow]
        if {$best_offset eq {} || abs($offset - $aim) < abs($best_offset - $aim)} {
            set best_offset $offset
            set best_candidate $candidate
        }
    }
    # the last candidate tried has two buffers; one that has one goes back to a single buffer
    if {[llength $best_candidate] == 1} {
        foreach pin $macro_pins {
            $pin disconnect
            $pin connect $pin_net
        }
        set second_net [[$second findITerm X] getNet]
        odb::dbInst_destroy $second
        odb::dbNet_destroy $second_net
        set second NULL
    } else {
        replace_cell [sta::db_inst_to_sta $second] [lindex $best_candidate 1]
    }
    replace_cell [sta::db_inst_to_sta $pin_buffer] [lindex $best_candidate 0]
    if {$best_offset < $low || $best_offset > $high} {
        error [format "read leaf of %s: best offset %.3f ns lies outside %.2f to %.2f ns" $name $best_offset $low $high]
    }
    set_dont_touch [sta::db_inst_to_sta $pin_buffer]
    if {$second ne "NULL"} {
        set_dont_touch [sta::db_inst_to_sta $second]
    }
    estimate_parasitics -placement
    puts [format "clock: %s behind %s, DOUT registers %.3f ns after the SRAM at the slow corner, %.3f ns at the fast" \
        $name [join $best_candidate " and "] [read_offset $macro_pins $register_pins slow] \
        [read_offset $macro_pins $register_pins fast]]
}

# one candidate at a time on every bank, the nearest to the aim kept per bank
array set best {}
set candidates [tcl::mathfunc::max {*}[lmap {kind cells} $read_delay_cells {llength $cells}]]
for {set index 0} {$index < $candidates} {incr index} {
    set tried {}
    foreach item $read_stages {
        set cell [lindex [dict get $read_delay_cells [lindex $item 4]] $index]
        if {$cell ne ""} {
            replace_cell [get_cells [get_full_name [lindex $item 0]]] $cell
            lappend tried [list $item $cell]
        }
    }
    estimate_parasitics -placement
    foreach entry $tried {
        lassign $entry item cell
        lassign $item stage pin_buffer macro_pins register_pins kind
        set aim [dict get $read_offset_aim $kind]
        set offset [read_offset $macro_pins $register_pins slow]
        set key [get_full_name $stage]
        if {![info exists best($key)] || abs($offset - $aim) < abs([lindex $best($key) 1] - $aim)} {
            set best($key) [list $cell $offset]
        }
    }
}
foreach item $read_stages {
    lassign $item stage pin_buffer macro_pins register_pins kind
    lassign $best([get_full_name $stage]) cell offset
    replace_cell [get_cells [get_full_name $stage]] $cell
    lassign [dict get $read_offset_window $kind] low high
    if {$offset < $low || $offset > $high} {
        error [format "read leaf %s: best offset %.3f ns lies outside %.2f to %.2f ns" [get_full_name $stage] $offset $low $high]
    }
    set_dont_touch [list $stage [sta::db_inst_to_sta $pin_buffer]]
}
estimate_parasitics -placement
foreach item $read_stages {
    lassign $item stage pin_buffer macro_pins register_pins
    puts [format "clock: %s %s, DOUT registers %.3f ns after the SRAM at the slow corner, %.3f ns at the fast" \
        [get_full_name $stage] [get_property $stage ref_name] [read_offset $macro_pins $register_pins slow] \
        [read_offset $macro_pins $register_pins fast]]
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
