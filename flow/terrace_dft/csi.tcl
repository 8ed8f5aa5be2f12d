# the routed database that the CSI fix starts from, the base's or the carrier pin ECO's
set base_dir $::env(BASE_DIR)
set base_stage 6_final

# The carrier overflow register's input is the saturation condition of the carrier in the output
# stage, and the CSI registers take their value in the same cycle, so each CSI bit is cleared where
# that input is high.
set clip_register {u_equalizer/carrier_overflow*}
set csi_registers {u_equalizer/carrier_csi\[*\]*}
set csi_bits 8

# Spare gates that give d and not clip in one cell, with the pins that take d and the inverse of
# clip, which comes from a spare inverter of the same cluster. The mux2 keeps A0 on its tie, low. With
# clip on the mux2's select, its driver had nine loads against the library's fanout limit of 8.
set csi_gates {
    mux2 {d A1 clip_n S}
    and2 {d A clip_n B}
}
set clip_inverter {inv_0 inv_1}
