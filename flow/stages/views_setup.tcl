# The views time the cells with the platform's Liberty (revision 0.1.3), which sign-off and every
# layout stage read (setup.tcl). The fast SRAM views are characterized at -55 C, the cells at -40 C.
proc view_libraries {corner} {
    set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
    set files [list $::platform/lib/sg13g2_stdcell_$corner.lib]
    foreach master [list $::bank_master $::weight_master] {
        lappend files $::kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
    }
    return $files
}
