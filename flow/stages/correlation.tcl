# Times the paths of a pairs file on a routed layout as one stage of the flow times them, for the
# correlation with sign-off's timing (flow/lib/paths.tcl gives the table's columns).
#
# CORRELATION_MODEL names the stage's timing:
#   place         one corner, ideal clocks, wires estimated from placement (the placement stage)
#   cts           both corners, propagated clocks, wires estimated from placement (the clock tree
#                 stage and the ECO stage)
#   global_route  both corners, propagated clocks, wires estimated from a global route (the route
#                 stage's repair)
#   extracted     both corners, propagated clocks, wires extracted per corner (the hold stage)
#   final         one corner (CORRELATION_CORNER), one mode's constraints (CORRELATION_SDC), wires
#                 extracted for that corner: the final stage's timing, held to sign-off's
# CORRELATION_CELLS = kit times the cells with the kit's Liberty, as the stages of release 3.1 did
# before the hold stage; CORRELATION_WIRES = nominal leaves the estimated capacitance at the platform's
# values at every corner, as those stages did, and = scaled scales it as sign-off scales extracted
# capacitance; without it the estimates take the flow's factors (setup.tcl). The hold stage's minimum input delay on the register bus
# inputs is applied where CORRELATION_HOLD_INPUTS = 1.
source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

set model $::env(CORRELATION_MODEL)
set layout $::env(CORRELATION_ODB)
set pairs $::env(CORRELATION_PAIRS)
set table $::env(CORRELATION_TABLE)
set sdc [expr {[info exists ::env(CORRELATION_SDC)] ? $::env(CORRELATION_SDC) : $::env(FLOW_SDC)}]
set nominal [expr {[info exists ::env(CORRELATION_WIRES)] && $::env(CORRELATION_WIRES) eq "nominal"}]
if {[info exists ::env(CORRELATION_CELLS)] && $::env(CORRELATION_CELLS) eq "kit"} {
    set cell_lib_dir $kit/sg13g2_stdcell/lib
}
# CORRELATION_CELLS = kit_without_ranges times the cells with a copy of the kit's Liberty, written
# into the session's build folder, without its rise_capacitance_range and fall_capacitance_range
# lines, the one kind of line by which its timing differs from the platform's
if {[info exists ::env(CORRELATION_CELLS)] && $::env(CORRELATION_CELLS) eq "kit_without_ranges"} {
    set cell_lib_dir $build_dir/kit_without_ranges
    file mkdir $cell_lib_dir
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
        set source [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
        set sink [open $cell_lib_dir/sg13g2_stdcell_$corner.lib w]
        set dropped 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*(rise|fall)_capacitance_range\s*\(} $line]} {
                incr dropped
                continue
            }
            puts $sink $line
        }
        close $source
        close $sink
        if {!$dropped} {
            error "correlation: no capacitance range in the kit's $corner Liberty"
        }
        puts "correlation: $dropped capacitance ranges left out of the kit's $corner Liberty"
    }
}
if {$nominal} {
    set estimate_cap_factors {slow 1.0 typ 1.0 fast 1.0}
}
# CORRELATION_WIRES = scaled scales the estimated capacitance as sign-off scales the extracted one
if {[info exists ::env(CORRELATION_WIRES)] && $::env(CORRELATION_WIRES) eq "scaled"} {
    set estimate_cap_factors $corner_cap_factors
}
# CORRELATION_EXTRACTOR = layout extracts with the layout tool's own extractor from a copy of the
# rules with each coupling and fringe capacitance scaled for the corner, as release 3.1's routed
# stages did
set layout_extractor [expr {[info exists ::env(CORRELATION_EXTRACTOR)] && $::env(CORRELATION_EXTRACTOR) eq "layout"}]
proc scaled_rules {corner} {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set path $::build_dir/extraction_$corner.rules
    set source [open $::extraction_rules]
    set lines [split [read $source] "\n"]
    close $source
    set scaled {}
    set resistance 0
    foreach line $lines {
        if {[regexp {^Metal \d+ (\S+)$} $line -> kind]} {
            set resistance [expr {$kind eq "RESOVER"}]
        }
        if {!$resistance && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe wire]
            && [string is double -strict $distance] && [string is double -strict $wire]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $wire]
        }
        lappend scaled $line
    }
    set sink [open $path w]
    puts -nonewline $sink [join $scaled "\n"]
    close $sink
    return $path
}

switch $model {
    place {
        set corners slow
    }
    cts - global_route - extracted {
        set corners {slow fast}
    }
    final {
        set corners [list $::env(CORRELATION_CORNER)]
    }
    default {
        error "correlation: unknown model $model"
    }
}
set full_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set table_corners [lmap corner $corners {dict get $full_names $corner}]
set session_corners {}
if {[llength $corners] > 1} {
    foreach corner $corners {
        dict set session_corners [dict get $full_names $corner] $corner
    }
}

read_stage_libraries $corners
read_db $layout
set_corner_wire_rc $corners
set_routing_layers -signal $signal_layers

proc read_constraints {} {
    global model sdc hold_register_inputs
    if {$model ne "place"} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$model ne "place"} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(CORRELATION_HOLD_INPUTS)] && $::env(CORRELATION_HOLD_INPUTS) eq "1"} {
        set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay [get_ports $hold_register_inputs]
    }
}

proc read_parasitics {} {
    global model corners layout_extractor build_dir route_layer_adjustments spefs
    if {[info exists spefs]} {
        reread_parasitics
        return
    }
    switch $model {
        place - cts {
            estimate_parasitics -placement
        }
        global_route {
            foreach {layer adjustment} $route_layer_adjustments {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            global_route
            estimate_parasitics -global_routing
        }
    }
    set spefs {}
    switch $model {
        extracted - final {
            if {$layout_extractor} {
                set spefs {}
                foreach corner $corners {
                    extract_parasitics -ext_model_file [scaled_rules $corner]
                    write_spef $build_dir/correlation_$corner.spef
                    dict set spefs $corner $build_dir/correlation_$corner.spef
                }
            } else {
                set spefs [extract_layout correlation $corners]
            }
        }
    }
    reread_parasitics
}

# The timer takes a port's load from the constraints only once the parasitics are read after them,
# so sign-off reads its SPEF again after the constraints; the estimates are made again likewise.
proc reread_parasitics {} {
    global model corners spefs
    switch $model {
        place - cts {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
    }
    dict for {corner path} $spefs {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $path
        } else {
            read_spef $path
        }
    }
}

# The port budgets take their reference pin from the clock arrivals that the constraints see, so
# the parasitics come first, as in sign-off's sessions; CORRELATION_ORDER = constraints_first reads
# the constraints first, as release 3.1's stages did.
if {[info exists ::env(CORRELATION_ORDER)] && $::env(CORRELATION_ORDER) eq "constraints_first"} {
    read_constraints
    read_parasitics
} else {
    read_parasitics
    read_constraints
    read_parasitics
}
# the flow's constraints leave the test pins free; setup of the functional pairs holds them low
if {$model ne "final"} {
    set ::paths_test_pins_free 1
} else {
    set ::paths_mode $::env(CORRELATION_MODE)
}

# the worst slack of each check, before the path table sets the derates to 1
if {[info exists ::env(CORRELATION_WORST)]} {
    set sink [open $::env(CORRELATION_WORST) w]
    puts $sink "max\t[path_ns [sta::worst_slack_cmd max]]"
    puts $sink "min\t[path_ns [sta::worst_slack_cmd min]]"
    close $sink
}
# the worst slack at every endpoint, both checks, with its path's start pin
if {[info exists ::env(CORRELATION_ENDPOINTS)]} {
    set sink [open $::env(CORRELATION_ENDPOINTS).new w]
    puts $sink "check\tend\tstart\tslack"
    foreach check {max min} {
        foreach path_end [sta::find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
            puts $sink "$check\t[get_full_name [$path_end pin]]\t[get_full_name [[lindex [$path_end points] 0] pin]]\t[path_ns [$path_end slack]]"
        }
    }
    close $sink
    file rename -force $::env(CORRELATION_ENDPOINTS).new $::env(CORRELATION_ENDPOINTS)
}

write_path_table $pairs $table $table_corners $session_corners 1

