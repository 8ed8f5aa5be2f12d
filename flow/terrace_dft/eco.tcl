# the routed base that the carrier pin move starts from
set base_dir $::env(BASE_DIR)
set base_stage 6_final

# carrier pins on the south edge of the west arm, centred under the registers that drive them
set carrier_patterns {carrier_valid carrier_ready carrier_i[*] carrier_q[*] carrier_csi[*] carrier_last}
# Metal4 is the north run's upper layer, and it leaves the bottom row's Metal2 pin access free
set south_pin_layer Metal4
# six Metal4 tracks, since the 2.52 um of the other edges falls between the tracks of 0.48 um
set south_pin_pitch 2.88
set west_arm [list 0.0 [lindex $lower_west 2]]

# repeaters that the walk along the carrier nets takes out
set buffer_masters {^sg13g2_(buf|dlygate)}
set inverter_masters {^sg13g2_inv_}
