source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

# Hold into the SRAM inputs is tightest at the fast corner, which sign-off times too, so the stage
# times and repairs both corners.
read_stage_libraries {slow fast}
read_db $build_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
set_corner_wire_rc {slow fast}
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Clock gates to the roots of their subtrees
# Placement leaves a gate near its enable and clock input, since clock nets carry no weight there,
# up to 0.9 mm from the registers that it clocks (twiddle gate of radix unit 0), and the tree builder
# then moves it to them. Each gate therefore goes to the centre of the pins that it clocks before
# the tree is built. Its clock pin arrives a subtree earlier than the register that forms its enable,
# so the enable path loses the insertion delay below the gate, and a register whose only load
# besides the scan chain is one gate's enable goes beside that gate; the wire to its own input then
# has the whole cycle. The legalization ahead of the tree places both.
set enable_registers 0
foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr sinks
        }
    }
    set centre [list [expr {$x / $sinks}] [expr {$y / $sinks}]]
    $gate setLocation {*}$centre

    set net [[$gate findITerm GATE] getNet]
    set register NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set register [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
            incr loads
        }
    }
    if {$register ne "NULL" && [[$register getMaster] isSequential] && $loads == 1 && [llength [$net getBTerms]] == 0} {
        $register setLocation {*}$centre
        incr enable_registers
    }
}
puts "clock gates at their sinks' centre, with $enable_registers enable registers beside them"

source $::env(BLOCK_DIR)/clock.tcl

# Port budgets count from the mean arrival once the tree exists, so the constraints are read again,
# after the tree's wires are estimated, since the reference pin is taken from the arrivals that the
# constraints see; the estimates are made again after them for the ports' loads, as sign-off reads
# its parasitics again after its constraints.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flow's constraints leave scan_en and test_mode free with a functional input budget, which no
# tree of 12,000 scan enables meets in one clock. Setup is repaired with them held low, as in
# functional mode, and hold with them free, so that shift paths get their hold cells too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
stage_path_table 4_cts {slow fast}
detailed_placement
check_placement -verbose
protect_spare_flops

save_stage 4_cts

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency >> $reports/4_cts_skew.rpt
report_placed_timing $reports/4_cts_timing_flow.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing $reports/4_cts_timing.rpt
