# shift mode has no carrier budget of its own, so the ECO times it as the base does
source [file join [file dirname [info script]] terrace_dft_shift.sdc]
