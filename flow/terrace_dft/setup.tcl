set design terrace_dft
set build_dir $::env(BUILD_DIR)

# the cell and SRAM Liberty files of one corner
proc corner_libraries {corner} {
    set files [list $::cell_lib_dir/sg13g2_stdcell_[dict get $::cell_corners $corner].lib]
    foreach master [list $::bank_master $::weight_master] {
        lappend files $::kit/sg13g2_sram/lib/${master}_[dict get $::sram_corners $corner].lib
    }
    return $files
}

# libraries; the technology and cell LEF are the platform's, which sign-off reads the layout with
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set weight_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lefs {}
foreach master [list $bank_master $weight_master] {
    lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
}
# Every stage times the cells with the flow platform's Liberty (revision 0.1.3), which sign-off
# reads. The kit's (0.1.4) has the same delay tables but gives each input pin a capacitance range
# about 8% either side of its capacitance, and the timer loads late arrivals with the top of the
# range, so a wide butterfly path read 0.37 ns less setup slack with it on one layout and one set
# of parasitics. The SRAMs keep the kit's models, as in sign-off.
set cell_lib_dir $platform/lib
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set slow_libs [corner_libraries slow]
set rc_file $platform/setRC.tcl
# Sign-off's parasitics carry 1.12 times the nominal extracted capacitance at the slow corner and
# 0.88 times at the fast one, and the routed stages extract alike. The estimated wires keep the
# platform's capacitance at the slow corner and are scaled by 0.88 at the fast one: on run 106's
# layout, global-route estimates at the platform's values read setup a median 0.016 ns under
# sign-off over the endpoints within 1 ns of the bar, one in ten 0.54 ns or more under, and scaled
# by 1.12 as well a median 0.024 ns and one in ten 0.77 ns under, so that repair sized paths that
# routing left with margin (run 108, with them scaled, added 2,159 cells more than run 106 in the
# route stage). Record "Timing correlation".
set corner_cap_factors {slow 1.12 typ 1.0 fast 0.88}
set estimate_cap_factors {slow 1.0 typ 1.0 fast 0.88}

# cells kept out of layout; the delay cells stay free for hold repair
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# rows
set site CoreSite

# outline: a box with its south-east corner notched out for the analog front end
set die_width 2690.0
set die_height 2038.0
set notch_x 1530.0
set notch_y 964.0
set notch_keepout 20.0

# northmost TopMetal2 strap (VSS), centre under the north edge, where the chip grid meets it
set strap_north_distance 49.0

# macros; the banks stand upright in facing pairs along the north edge, the weight memories in a
# column whose backs stand on the notch's keep-out
set macro_spacing 10.0
set edge_margin 6.0
set macro_halo 6.0
set pair_channel 125.0
set pair_back_gap 12.0
set north_gap 160.0
set bank_pin_depth 0.5
set weight_channel 75.6

# regions of the utilization report as {x0 y0 x1 y1}; the lower west region's top is the boundary
# with the radix band, set at trial placement; raised by 12.5 um at 7.5 ns, where the lower west
# region keeps the repair buffers that the incremental round had pushed into the band
set lower_west {0.0 0.0 719.5 867.5}
# the west pins keep the positions that the chip top has for them
set west_pin_top 855.0

# layers
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# The placement's Metal2 and Metal3 adjustments left the write crossbar's pins (up to 800 in a
# 40 um square) without global-route capacity, so the router gets more of both layers; the stages
# after it keep these, so that new guides see the same capacity as the old ones.
set route_layer_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set north_pin_layers {Metal2 Metal4}
set west_pin_layer Metal3
set east_pin_layer Metal5
set pin_pitch 2.52

# scan
set scan_chains 16
set scan_pairs {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set scan_clocks {clk reg_clk}

# placement; the carrier output sits in the lower west region already, where its pins go at the late change
# The read crossbar is fenced in the band under the pin gap, where the placements with few
# overflowing gcell edges put it, in a box that holds it at about the top level's density. Left free,
# one placer seed took it up the B2/B3 pair channel and the bank scheduler down into the band, and
# the channels' mouths then overflowed (run 87).
set unit_regions [list lower_west [list $lower_west] {u_input_mapper u_equalizer u_carrier_output} \
    read_crossbar {{1195.0 1010.0 1500.0 1240.0}} {u_read_crossbar}]
# The weight memories' wrappers are fenced into the channel that they face, between its output strips,
# so that their input registers stay by their macro and no other logic takes the channels.
set weight_channel_units {
    {u_equalizer/u_weight[0].u_memory u_equalizer/u_weight[1].u_memory}
    {u_equalizer/u_weight[2].u_memory u_equalizer/u_weight[3].u_memory}
}
set output_strip 8.0
set place_density 0.65
# The placer's seed is fixed for the flow; the routing margin is judged on others too (make seed-check).
set place_seed [expr {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne "" ? $::env(PLACE_SEED) : 1}]
set place_overflow 0.05
# repair warns that a limit under 1,484 um adds delay, and at 500 um it buffered 1,272 wires
set max_wire_length 1500
# unused SRAM inputs share tie cells, four to a cell, since a bank edge gives few tracks to reach them
set tie_fanout 4
set tie_span 60.0
set tree_threshold 64
set tree_buffer sg13g2_buf_4
# the loads in the west arm and in each half of the weight column get trees of their own, rooted on their
# side of the column
set tree_zones [list lower_west $lower_west]
set timing_driven 1

# spare clusters of two rows of gates, each row's inputs shared between its own two ties, and a scan
# flop above them on the ungated clock; clusters by region, and the reach from every flip-flop to
# its nearest cluster, less a margin for later placement
set spare_cluster_rows {
    {{tie_0 sg13g2_tielo} {inv_0 sg13g2_inv_2} {nand2_0 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1}
        {and2 sg13g2_and2_1} {a21oi sg13g2_a21oi_1} {xor2 sg13g2_xor2_1} {tie_1 sg13g2_tielo}}
    {{tie_2 sg13g2_tielo} {inv_1 sg13g2_inv_2} {nand2_1 sg13g2_nand2_1} {nor2_1 sg13g2_nor2_1}
        {or2 sg13g2_or2_1} {o21ai sg13g2_o21ai_1} {mux2 sg13g2_mux2_1} {buf sg13g2_buf_4} {tie_3 sg13g2_tielo}}
    {{flop sg13g2_sdfrbpq_1}}
}
set spare_tie_master sg13g2_tielo
set spare_flop_clock clk
set spare_flop_enable scan_en
set spare_clusters {bank_block 9 radix_band 58 lower_west 31 weight_column 8}
set spare_reach {bank_block 210.0 radix_band 130.0 lower_west 130.0 weight_column 130.0}
set spare_reach_margin 10.0
# The clusters took the bank block from 67.5% to 68.4% after placement. A partial blockage over it in
# the incremental round, at 97% of its area, moves about a point of logic into the radix band.
set bank_block_density 97

# Shift mode times every input from the scan clock's mean arrival, which the clk tree sets about
# 0.2 ns ahead of the reg_clk leaves at the fast corner. The hold stage holds the inputs of the
# reg_clk domain from the clk reference as well, so that it covers the shift mode's margin; this is
# a tightening of the flow's own, not of the specification's budgets.
set hold_register_inputs {reg_rst_n s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}

# clock tree and repair; hold into the SRAM inputs needs a margin
set hold_margin 0.1

# routing; decoupling cells take a share of each free gap before detailed routing, fillers the rest after it
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.5
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/IHP_rcx_patterns.rules
# routed layouts are extracted by OpenROAD, as sign-off extracts them (flow/stages/extract.tcl)
set extractor openroad
