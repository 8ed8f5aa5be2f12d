# Timing of named paths, taken apart, for the correlation of each stage's timing with sign-off's.
#
# A pairs file holds one path per line, tab-separated: class, mode, corner, check (max for setup,
# min for hold), the pin or port that the path passes through at its start, its endpoint pin or
# port, and sign-off's slack in ns. The table written for it adds, for the worst path through the
# start pin to the endpoint in this session, all in ns:
#   slack         as this session times it
#   launch        arrival at the path's first pin (the launching register's clock pin, the
#                 SRAM's clock pin, or an input port with its external delay)
#   cell          sum of the arcs through cells along the data path, clock to output included
#   wire          sum of the arcs along nets, from each driver to the next cell's input
#   capture       arrival of the capturing clock edge at the endpoint, before uncertainty and
#                 common-path pessimism removal
#   crpr          the common-path pessimism removed
#   check         the rest of the required time: the library's setup or hold time, the clock
#                 uncertainty and, at a port, the external delay
#   derate        slack with the session's timing derates less slack with every derate at 1, where
#                 the session asks for it (it leaves the derates at 1), else "-"
#   points        pins on the data path
# For setup, slack = capture + crpr + check - (launch + cell + wire); for hold,
# slack = launch + cell + wire - (capture - crpr + check). A path that the session does not find is
# written with the word "missing" in place of its figures.

proc path_ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc read_path_pairs {file} {
    set pairs {}
    set source [open $file]
    foreach line [split [read $source] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 7} {
            close $source
            error "paths: line with [llength $fields] fields in $file: $line"
        }
        lappend pairs $fields
    }
    close $source
    return $pairs
}

proc path_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return $port
    }
    return {}
}

# the worst path through start to end at this corner, or {} where there is none
proc find_named_path {start end check corner} {
    set from [path_object $start]
    set to [path_object $end]
    if {$from eq {} || $to eq {}} {
        return {}
    }
    set corner_args {}
    if {$corner ne ""} {
        set corner_args [list -corner $corner]
    }
    set ends [sta::find_timing_paths -path_delay $check -through $from -to $to -group_path_count 1 \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$corner_args]
    if {$ends eq {}} {
        return {}
    }
    return [lindex $ends 0]
}

# An SRAM's read path starts at its data output, with the access time in the arrival there; the
# launch is then the arrival at the port's clock pin (A_DOUT from A_CLK, B_DOUT from B_CLK), and the
# access time counts as a cell arc.
proc sram_clock_arrival {pin check} {
    if {[$pin is_top_level_port] || ![regexp {^([AB])_DOUT} [get_name [$pin port]] -> side]} {
        return {}
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/${side}_CLK]
    if {$clock_pin eq ""} {
        return {}
    }
    set path [sta::vertex_worst_arrival_path [lindex [$clock_pin vertices] 0] $check]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    return [$path arrival]
}

proc path_parts {path_end check} {
    set points [$path_end points]
    set launch [[lindex $points 0] arrival]
    set cell 0.0
    set clock_arrival [sram_clock_arrival [[lindex $points 0] pin] $check]
    if {$clock_arrival ne {}} {
        set cell [expr {$launch - $clock_arrival}]
        set launch $clock_arrival
    }
    set wire 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set step [expr {[$point arrival] - [$previous arrival]}]
        set pin [$point pin]
        set last_pin [$previous pin]
        set same_cell 0
        if {![$pin is_top_level_port] && ![$last_pin is_top_level_port]} {
            set same_cell [expr {[get_full_name [$pin instance]] eq [get_full_name [$last_pin instance]]}]
        }
        if {$same_cell} {
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $point
    }
    set capture [$path_end target_clk_arrival]
    set crpr [$path_end check_crpr]
    set required [$path_end data_required_time]
    if {$check eq "max"} {
        set rest [expr {$required - $capture - $crpr}]
    } else {
        set rest [expr {$required - $capture + $crpr}]
    }
    return [list [$path_end slack] $launch $cell $wire $capture $crpr $rest [llength $points]]
}

# Writes the table for every pair whose corner is in corners; session_corner names the corner of a
# session with several (define_corners), and is empty in a session with one. Setup is timed with
# the test pins held low, as in the functional mode, unless the pair is of the shift mode.
proc write_path_table {pairs_file table corners {session_corners {}} {split_derate 0}} {
    set pairs [read_path_pairs $pairs_file]
    set results {}
    set passes [expr {$split_derate ? {derated plain} : {derated}}]
    foreach pass $passes {
        if {$pass eq "plain"} {
            set_timing_derate -early 1.0
            set_timing_derate -late 1.0
        }
        set index 0
        foreach pair $pairs {
            lassign $pair class mode corner check start end signoff
            if {$corner ni $corners || ([info exists ::paths_mode] && $mode ne $::paths_mode)} {
                incr index
                continue
            }
            set session_corner ""
            if {$session_corners ne {}} {
                set session_corner [dict get $session_corners $corner]
            }
            set held [expr {$check eq "max" && $mode eq "func" && [info exists ::paths_test_pins_free]
                && [sta::pin_sim_logic_value [sta::get_port_pin_error pin scan_en]] ni {0 1}}]
            if {$held} {
                set_case_analysis 0 [get_ports {scan_en test_mode}]
            }
            set path_end [find_named_path $start $end $check $session_corner]
            if {$path_end eq {}} {
                dict set results $index $pass missing
            } elseif {$pass eq "derated"} {
                dict set results $index $pass [path_parts $path_end $check]
            } else {
                dict set results $index $pass [$path_end slack]
            }
            if {$held} {
                unset_case_analysis [get_ports {scan_en test_mode}]
            }
            incr index
        }
    }
    set sink [open $table.new w]
    puts $sink [join {class mode corner check start end signoff slack launch cell wire capture crpr check_rest derate points} "\t"]
    dict for {index passes} $results {
        set pair [lindex $pairs $index]
        set derated [dict get $passes derated]
        set plain [expr {$split_derate ? [dict get $passes plain] : "-"}]
        if {$derated eq "missing" || $plain eq "missing"} {
            puts $sink [join [concat $pair missing] "\t"]
            continue
        }
        lassign $derated slack launch cell wire capture crpr rest points
        set figures [lmap value [list $slack $launch $cell $wire $capture $crpr $rest] {path_ns $value}]
        lappend figures [expr {$split_derate ? [path_ns [expr {$slack - $plain}]] : "-"}]
        puts $sink [join [concat $pair $figures $points] "\t"]
    }
    close $sink
    file rename -force $table.new $table
    puts "paths: [dict size $results] paths of $pairs_file timed into $table"
}

# Where PATH_PAIRS names a pairs file, a stage writes the table of its own timing of those paths
# into reports/paths_NAME.tsv, for the correlation record; the layout does not depend on it.
proc stage_path_table {name corners} {
    if {![info exists ::env(PATH_PAIRS)] || $::env(PATH_PAIRS) eq ""} {
        return
    }
    set full_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
    set table_corners {}
    set session_corners {}
    foreach corner $corners {
        lappend table_corners [dict get $full_names $corner]
        if {[llength $corners] > 1} {
            dict set session_corners [dict get $full_names $corner] $corner
        }
    }
    set ::paths_test_pins_free 1
    file mkdir $::build_dir/reports
    write_path_table $::env(PATH_PAIRS) $::build_dir/reports/paths_$name.tsv $table_corners $session_corners
}
