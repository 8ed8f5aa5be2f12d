# the flow leaves the test pins free, so that shift paths get hold repair too
set test_pins_free 1
source [file join [file dirname [info script]] terrace_dft_func.sdc]

# A tightening of the flow's own, not a budget of the specification: the revision with the carrier
# pins on the south edge keeps every base cell on the carrier_ready paths and allows 4.0 ns outside,
# so the base repairs those paths against 4.0 ns as well, where its own mode constraints allow 3.6 ns.
# The correlation with sign-off reads the mode constraints, and leaves this line out of the error.
set_input_delay {*}$core_outside -max 4.0 [get_ports carrier_ready]
