source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

load_stage 2_floorplan

# scanned cell area over the free rows, before any buffer; the outline is sized from it
set die [[ord::get_db_block] getDieArea]
lassign [region_utilization [list 0.0 0.0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]] cells rows
puts [format "outline: %.4f mm2 of scanned cells on %.4f mm2 of rows, %.1f%%" [expr {$cells / 1e6}] \
    [expr {$rows / 1e6}] [expr {100.0 * $cells / $rows}]]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# weight channels between the facing pairs of the column, less the output strips along both sides in
# whole rows, and the column's halves as zones of the scan enable and reset trees
set weights [lsort -real -index {1 1} [lmap inst [instances_of_master $weight_master] {list $inst [macro_box_microns $inst]}]]
set margin [expr {$macro_halo + $output_strip}]
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set zone_y 0.0
set index 0
foreach {lower upper} $weights units $weight_channel_units {
    lassign [lindex $lower 1] x0 - x1 y0
    set y1 [lindex $upper 1 1]
    set bottom [expr {ceil(($y0 + $margin) / $row_height) * $row_height}]
    set top [expr {floor(($y1 - $margin) / $row_height) * $row_height}]
    lappend unit_regions weight_channel_$index [list [list $x0 $bottom $x1 $top]] $units
    set zone_top [expr {$index == 0 ? ([lindex $upper 1 3] + [lindex $weights 2 1 1]) / 2.0 : $y1}]
    lappend tree_zones weight_half_$index [list [lindex $lower_west 2] $zone_y [expr {$notch_x - $notch_keepout}] $zone_top]
    set zone_y $zone_top
    incr index
}

# regions of the plan, and the SRAM output registers at their pins
foreach {name boxes instances} $unit_regions {
    assign_region $name $boxes $instances
}
fence_macro_outputs $output_strip $macro_halo

# Placement is timed in the functional view. The scan enable and the resets are left unbuffered
# until the tree below, which is built by location after the chains are stitched.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set tree_nets [high_fanout_nets {SCE RESET_B} $tree_threshold]
foreach net $tree_nets {
    $net setDoNotTouch 1
}

# Timing-driven placement buffers the two constant nets like signals, from one tie cell out to
# 11,000 unused resets and SRAM test pins across the die. They are held until repair, which gives
# every few pins a tie cell of their own.
set constant_nets [constant_nets]
foreach net $constant_nets {
    $net setDoNotTouch 1
}

# SRAM outputs go straight into their registers, with no buffer between
foreach net [macro_output_nets] {
    $net setDoNotTouch 1
}

# global placement
set timing_flags {}
if {$timing_driven} {
    set timing_flags -timing_driven
}
global_placement -density $place_density -overflow $place_overflow -random_seed $place_seed {*}$timing_flags
place_macro_outputs $output_strip $macro_halo

# spare clusters, fixed where global placement left the least logic, before the trees and repair
place_spare_clusters $spare_clusters $spare_reach $spare_reach_margin

# scan chains
scan_stitch [dict values $scan_pairs] $scan_chains $scan_clocks

# scan enable and reset trees
foreach net $tree_nets {
    $net setDoNotTouch 0
    puts "tree on [$net getName]: [build_buffer_tree $net $tree_buffer 8 $tree_zones] buffers"
}

# repair
foreach net $constant_nets {
    $net setDoNotTouch 0
}
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length

# The carrier pins stand on the east edge, about 2 mm from the carrier output unit, so each output
# path crosses the die through one or two repeaters. Repair leaves these at drive 1 or 2, with
# slews of up to 1.5 ns at the slow corner, and on such stages the Liberty model's late
# clock-to-output arcs read up to 10 ps above the block's own timing (record "Release 3.4"). The
# repeaters and port buffers of these paths are therefore set to drive 8 and kept from later repair.
set carrier_outputs [port_names {carrier_valid carrier_i[*] carrier_q[*] carrier_csi[*] carrier_last}]
set carrier_repeaters 0
foreach name $carrier_outputs {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(sg13g2_(buf|inv))_\d+$} [[$driver getMaster] getName] -> family]} {
            break
        }
        $driver swapMaster [[ord::get_db] findMaster ${family}_8]
        $driver setDoNotTouch 1
        incr carrier_repeaters
        set net [[$driver findITerm A] getNet]
    }
}
puts "carrier outputs: [llength $carrier_outputs] paths, $carrier_repeaters repeaters and port buffers at drive 8"

share_macro_ties $tie_fanout $tie_span

# The incremental round below pushes cells that belong to no group out of the fences. Without
# this the weight memories' ties went to the band and reached their pins across the upper memory.
adopt_region_cells

# The output registers, tree buffers, ties and repair buffers above went mostly to the pair channels,
# which global placement had filled as densely as the band, and packed them 6 points above it. An
# incremental round spreads all cells again at the target density.
# The spare clusters add to the bank block, the densest region, so a partial blockage there gives
# some of its logic to the radix band during this round.
lassign [dict get [spare_regions] bank_box] x0 y0 x1 y1
create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $bank_block_density
global_placement -incremental -density $place_density -overflow $place_overflow -random_seed $place_seed
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# setup repair, as after the clock tree; what it starts from shows the paths that the RTL may need to shorten
set reports $build_dir/reports
file mkdir $reports
report_wns -digits 3 > $reports/3_place_timing_before_repair.rpt
report_tns -digits 3 >> $reports/3_place_timing_before_repair.rpt
report_checks -path_delay max -format end -group_path_count 20 >> $reports/3_place_timing_before_repair.rpt

# setup repair would rebuild the trees around their zones, so they are held while it runs
set held_nets {}
foreach net $tree_nets {
    lappend held_nets {*}[buffer_tree_nets $net]
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 0
stage_path_table 3_place slow
foreach net $held_nets {
    $net setDoNotTouch 0
}

# legalize
adopt_region_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# The regions have done their work once the cells stand. The tree builder would keep its buffers
# out of them, so they go before the clock tree.
release_regions

save_stage 3_place

# reports
estimate_parasitics -placement
report_region_utilization $reports/3_place_utilization.rpt
report_placed_timing $reports/3_place_timing.rpt

# the flow's own view, with the test pins free
unset_case_analysis [get_ports {scan_en test_mode}]
report_placed_timing $reports/3_place_timing_flow.rpt
