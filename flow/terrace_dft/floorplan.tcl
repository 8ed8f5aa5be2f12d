set block [ord::get_db_block]
set db [ord::get_db]
set bank [$db findMaster $bank_master]
set weight [$db findMaster $weight_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set weight_width [ord::dbu_to_microns [$weight getWidth]]
set weight_height [ord::dbu_to_microns [$weight getHeight]]

# die width from the longer bank row, at least 2900 um, rounded up to 10 um
set north_row [expr {4 * $bank_width + $north_gap + 2 * $macro_spacing + 2 * $edge_margin}]
set south_row [expr {4 * $bank_width + $south_gap + 2 * $macro_spacing + 2 * $edge_margin}]
set die_width [expr {max(2900.0, 10.0 * ceil(max($north_row, $south_row) / 10.0))}]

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

# north bank row, pins facing south toward the band
set centre [expr {$die_width / 2.0}]
set north_y [expr {$die_height - $edge_margin - $bank_height}]
set b1_x [expr {$centre - $north_gap / 2.0 - $bank_width}]
set b2_x [expr {$centre + $north_gap / 2.0}]
place_macro_at [lindex $banks 0] [expr {$b1_x - $macro_spacing - $bank_width}] $north_y R0
place_macro_at [lindex $banks 1] $b1_x $north_y R0
place_macro_at [lindex $banks 2] $b2_x $north_y R0
place_macro_at [lindex $banks 3] [expr {$b2_x + $bank_width + $macro_spacing}] $north_y R0

# south bank row on the notch's north edge, pins facing north
set x $edge_margin
place_macro_at [lindex $banks 4] $x $notch_y MX
set x [expr {$x + $bank_width + $south_gap}]
foreach inst [lrange $banks 5 7] {
    place_macro_at $inst $x $notch_y MX
    set x [expr {$x + $bank_width + $macro_spacing}]
}

# weight column: two facing pairs, channels open to the west, east ends on the notch
set weight_x [expr {$notch_x - $weight_width}]
set column_top [lindex $weight_column 3]
set channel [expr {($column_top - 4 * $weight_height - $macro_spacing) / 2.0}]
set y [lindex $weight_column 1]
foreach inst $weights orientation {MX R0 MX R0} gap [list $channel $macro_spacing $channel 0] {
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

# north pins in the gap between B1 and B2, alternating layers
set north_ports [port_names {clk reg_clk rst_n reg_rst_n
    s_axi_awaddr[*] s_axi_awvalid s_axi_awready
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_wready
    s_axi_bresp[*] s_axi_bvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_rready}]
set north_pitch 1.0
set x [expr {$centre - $north_pitch * ([llength $north_ports] - 1) / 2.0}]
set index 0
foreach port $north_ports {
    set layer [lindex $north_pin_layers [expr {$index % [llength $north_pin_layers]}]]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
    incr index
}

# west pins below the south row, link input nearest the row's gap
set sync_in_ports [port_names {sync_in_valid sync_in_ready sync_in_data[*] sync_in_kind[*]
    sync_in_first sync_in_last sync_in_single}]
set sync_out_ports [port_names {sync_out_valid sync_out_ready sync_out_data[*] sync_out_last}]
set test_ports [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set interface_gap 40.0
set y [expr {$notch_y - $interface_gap - $pin_pitch * ([llength $sync_in_ports] - 1)}]
place_pin_run $sync_in_ports west $y $pin_pitch $west_pin_layer
set y [expr {$y - $interface_gap - $pin_pitch * [llength $sync_out_ports]}]
place_pin_run $sync_out_ports west $y $pin_pitch $west_pin_layer
set y [expr {$y - $interface_gap - $pin_pitch * [llength $test_ports]}]
place_pin_run $test_ports west $y $pin_pitch $west_pin_layer

# carrier pins on the east edge, upward from the notch's keep-out; Metal5 crosses B7, which blocks Metal1 to Metal4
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
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 8.0 -pitch 80.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross them and meet the TopMetal1 straps
define_pdn_grid -name sram -macro -cells [list $bank_master $weight_master] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
