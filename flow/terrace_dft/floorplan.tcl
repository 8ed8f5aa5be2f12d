set block [ord::get_db_block]
set db [ord::get_db]
set bank [$db findMaster $bank_master]
set weight [$db findMaster $weight_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set weight_width [ord::dbu_to_microns [$weight getWidth]]
set weight_height [ord::dbu_to_microns [$weight getHeight]]

# outline
set outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by master, in name order
set banks [instances_of_master $bank_master]
set weights [instances_of_master $weight_master]
if {[llength $banks] != 8 || [llength $weights] != 4} {
    error "expected 8 banks and 4 weight memories, found [llength $banks] and [llength $weights]"
}

# Bank pairs along the north edge. An upright bank is bank_height wide, and its pins face the pair's
# channel: R90 turns the pin edge east, R270 west. The pin gap between the second and third pairs
# holds the north pins.
set upright_width $bank_height
set upright_height $bank_width
set pair_width [expr {2 * $upright_width + $pair_channel}]
set block_width [expr {4 * $pair_width + 2 * $pair_back_gap + $north_gap}]
set x [expr {($die_width - $block_width) / 2.0}]
set bank_y [expr {$die_height - $edge_margin - $upright_height}]
set index 0
foreach gap [list $pair_back_gap $north_gap $pair_back_gap 0] {
    place_macro_at [lindex $banks $index] $x $bank_y R90
    set x [expr {$x + $upright_width + $pair_channel}]
    place_macro_at [lindex $banks [expr {$index + 1}]] $x $bank_y R270
    set x [expr {$x + $upright_width + $gap}]
    incr index 2
}

# A bank's own Metal2 starts 0.3 um behind its pin edge, and the pins end 0.26 um inside it. A Metal2
# blockage over each bank from 0.5 um behind the edge keeps the router's pin access on the pins.
set tech [ord::get_db_tech]
foreach inst $banks {
    lassign [macro_box_microns $inst] x0 y0 x1 y1
    if {[$inst getOrient] eq "R90"} {
        set x1 [expr {$x1 - $bank_pin_depth}]
    } else {
        set x0 [expr {$x0 + $bank_pin_depth}]
    }
    odb::dbObstruction_create $block [$tech findLayer Metal2] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

# weight column: two facing pairs, channels open to the west, backs on the notch's keep-out
set weight_x [expr {$notch_x - $notch_keepout - $weight_width}]
set y 0.0
foreach inst $weights orientation {MX R0 MX R0} gap [list $weight_channel $macro_spacing $weight_channel 0] {
    place_macro_at $inst $weight_x $y $orientation
    set y [expr {$y + $weight_height + $gap}]
}

# macro report
foreach inst [concat $banks $weights] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# row pieces narrower than 20 um between macros and the die edge are dropped
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# keep-out along both inner edges of the notch
set keepout_x [expr {$notch_x - $notch_keepout}]
set keepout_y [expr {$notch_y + $notch_keepout}]
foreach strip [list [list $keepout_x 0 $notch_x $keepout_y] [list $keepout_x $notch_y $die_width $keepout_y]] {
    create_blockage -region $strip
}

# north pins centred in the gap between the second and third bank pairs, alternating layers
set north_ports [port_names {clk reg_clk rst_n reg_rst_n
    s_axi_awaddr[*] s_axi_awvalid s_axi_awready
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_wready
    s_axi_bresp[*] s_axi_bvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_rready}]
set north_pitch 1.0
set centre [expr {$die_width / 2.0}]
set x [expr {$centre - $north_pitch * ([llength $north_ports] - 1) / 2.0}]
set index 0
foreach port $north_ports {
    set layer [lindex $north_pin_layers [expr {$index % [llength $north_pin_layers]}]]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
    incr index
}

# west pins in the west arm, link input at the top
set sync_in_ports [port_names {sync_in_valid sync_in_ready sync_in_data[*] sync_in_kind[*]
    sync_in_first sync_in_last sync_in_single}]
set sync_out_ports [port_names {sync_out_valid sync_out_ready sync_out_data[*] sync_out_last}]
set test_ports [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set interface_gap 40.0
set y [expr {$west_pin_top - $interface_gap - $pin_pitch * ([llength $sync_in_ports] - 1)}]
place_pin_run $sync_in_ports west $y $pin_pitch $west_pin_layer
set y [expr {$y - $interface_gap - $pin_pitch * [llength $sync_out_ports]}]
place_pin_run $sync_out_ports west $y $pin_pitch $west_pin_layer
set y [expr {$y - $interface_gap - $pin_pitch * [llength $test_ports]}]
place_pin_run $test_ports west $y $pin_pitch $west_pin_layer

# carrier pins on the east edge, upward from the notch's keep-out
set carrier_ports [port_names {carrier_valid carrier_ready carrier_i[*] carrier_q[*] carrier_csi[*] carrier_last}]
place_pin_run $carrier_ports east [expr {$keepout_y + 5.0}] $pin_pitch $east_pin_layer

# scan flops replace plain ones here, because the replacement fails once the grid exists
scan_swap_flops $scan_pairs scan_en

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# no strap reaches into the keep-out along the notch
set tech [ord::get_db_tech]
foreach layer {TopMetal1 TopMetal2} {
    foreach strip [list [list $keepout_x 0 $notch_x $keepout_y] [list $keepout_x $notch_y $die_width $keepout_y]] {
        lassign $strip x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] [ord::microns_to_dbu $x0] \
            [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
# The TopMetal2 straps are the block's supply pins, and the chip grid's lines continue them. They keep
# their distance from the north edge, where the chip top holds the block, so a change of height moves
# their offset from the south edge instead.
set strap_pitch 80.0
set strap_offset [expr {fmod($die_height - $strap_north_distance, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 8.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run on Metal4 along the macro's short side. In a weight memory they are
# upright, so Metal5 stripes cross them and meet the TopMetal1 straps. In an upright bank they run
# east-west, so the TopMetal1 straps cross them and take stacked vias down to Metal4.
define_pdn_grid -name weight -macro -cells $weight_master -grid_over_boundary
add_pdn_stripe -grid weight -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid weight -layers {Metal4 Metal5}
add_pdn_connect -grid weight -layers {Metal5 TopMetal1}

define_pdn_grid -name bank -macro -cells $bank_master -grid_over_boundary
add_pdn_connect -grid bank -layers {Metal4 TopMetal1}

pdngen
