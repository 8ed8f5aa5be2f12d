# the flow leaves the test pins free, so that shift paths get hold repair too
set test_pins_free 1
source [file join [file dirname [info script]] terrace_dft_eco_func.sdc]
