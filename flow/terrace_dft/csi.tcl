# the routed database that the CSI fix starts from, the base's or the carrier pin ECO's
set base_dir $::env(BASE_DIR)
set base_stage 6_final

# The carrier overflow register's input is the saturation condition of the carrier in the output
# stage, and the CSI registers take their value in the same cycle, so each CSI bit is cleared where
# that input is high.
set clip_register {u_equalizer/carrier_overflow*}
set csi_registers {u_equalizer/carrier_csi\[*\]*}
set csi_bits 8

# spare gates that give d and not clip in one cell, with the pins that take d, clip and its inverse;
# the inverse of clip comes from a spare inverter of the same cluster
set csi_gates {
    mux2 {d A0 clip S}
    and2 {d A clip_n B}
}
set clip_inverter {inv_0 inv_1}
