set passed 0
set failed 0
proc report {rule figure ok} {
    puts [format "%-34s %-70s %s" $rule $figure [expr {$ok ? "PASS" : "FAIL"}]]
    if {$ok} {
        incr ::passed
    } else {
        incr ::failed
    }
}

proc finish {} {
    puts "port slacks: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc ns {seconds} {
    return [format %+.3f [expr {$seconds * 1e9}]]
}

# inputs
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set def_file [setting CHECK_DEF ""]
set sdc_file [setting CHECK_SDC constraints/terrace_dft_func.sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set spef(slow) [setting CHECK_SPEF_SLOW ""]
set spef(fast) [setting CHECK_SPEF_FAST ""]
set carrier_edge [setting CHECK_CARRIER_EDGE east]
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {slow fast}

if {$carrier_edge ni {east south}} {
    report input "carrier edge '$carrier_edge' is neither east nor south (CHECK_CARRIER_EDGE)" 0
    finish
}
foreach file [list $def_file $sdc_file $spef(slow) $spef(fast)] {
    if {$file eq "" || ![file exists $file]} {
        report input "missing input '$file' (CHECK_DEF, CHECK_SDC, CHECK_SPEF_SLOW, CHECK_SPEF_FAST)" 0
        finish
    }
}

# interfaces: edge and name patterns
set interfaces [list \
    link [list west {sync_in_* sync_out_*}] \
    carrier [list $carrier_edge {carrier_*}] \
    bus [list north {s_axi_*}]]
set other_ports {clk reg_clk rst_n reg_rst_n scan_en scan_in* scan_out* test_mode}

# The port budgets count from the mean clock arrival only with ::clock_tree_built set, and the
# SDC picks their reference register from the arrivals as it is read, so the parasitics come first.
# The cells are timed with the platform's Liberty, as sign-off and the hand-off views time them.
set loading {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    define_corners {*}$corners
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $macro_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
    read_def $def_file
    read_spef -corner slow $spef(slow)
    read_spef -corner fast $spef(fast)

    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
}
if {[catch $loading message]} {
    report input "cannot load the design: $message" 0
    finish
}
report input "$def_file, $sdc_file, extracted parasitics" 1

# ports into groups
set block [ord::get_db_block]
set die [$block getDieArea]
proc edge_of {bterm} {
    set box [$bterm getBBox]
    foreach {edge near} [list \
        west [expr {[$box xMin] <= [$::die xMin]}] \
        east [expr {[$box xMax] >= [$::die xMax]}] \
        south [expr {[$box yMin] <= [$::die yMin]}] \
        north [expr {[$box yMax] >= [$::die yMax]}]] {
        if {$near} {
            return $edge
        }
    }
    return none
}

array set members {}
array set hits {}
set loose {}
set doubled {}
set total 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set found {}
    foreach pattern $other_ports {
        if {[string match $pattern $name]} {
            lappend found "clock, reset or test"
        }
    }
    dict for {interface item} $interfaces {
        foreach pattern [lindex $item 1] {
            if {[string match $pattern $name]} {
                lappend found $interface
                incr hits($interface,$pattern)
            }
        }
    }
    set found [lsort -unique $found]
    incr total
    if {[llength $found] == 0} {
        lappend loose $name
    } elseif {[llength $found] > 1} {
        lappend doubled "$name in [join $found { and }]"
    } elseif {[dict exists $interfaces [lindex $found 0]]} {
        lappend members([lindex $found 0],[get_property $port direction]) $port
    }
}
set note [expr {[llength $loose] ? " ([lindex $loose 0])" : ""}]
report "ports without a group" "[llength $loose] of $total$note" [expr {$total > 0 && [llength $loose] == 0}]
set note [expr {[llength $doubled] ? " ([lindex $doubled 0])" : ""}]
report "ports in two groups" "[llength $doubled] of $total$note" [expr {[llength $doubled] == 0}]

dict for {interface item} $interfaces {
    lassign $item edge patterns
    set ports {}
    foreach direction {input output} {
        if {![info exists members($interface,$direction)]} {
            set members($interface,$direction) {}
        }
        lappend ports {*}$members($interface,$direction)
    }
    set astray {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [edge_of $bterm] ne $edge} {
            lappend astray [get_full_name $port]
        }
    }
    set unmatched {}
    foreach pattern $patterns {
        if {![info exists hits($interface,$pattern)]} {
            lappend unmatched $pattern
        }
    }
    set note [expr {[llength $astray] ? ", [llength $astray] not ([lindex $astray 0])" : ""}]
    if {$unmatched ne {}} {
        append note ", [join $unmatched {, }] matching none"
    }
    report "$interface ports" "[llength $members($interface,input)] in, [llength $members($interface,output)] out\
        of [join $patterns {, }], on the $edge edge$note" \
        [expr {[llength $ports] > 0 && [llength $astray] == 0 && [llength $unmatched] == 0}]
}

# worst path of each group, setup at the slow corner and hold at the fast one
proc worst_end {direction ports delay corner} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $side $ports -path_delay $delay -corner $corner -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# the external delay as the path report prints it
proc external_delay {end} {
    with_output_to_variable text [list sta::report_path_end $end]
    if {[regexp -- {-?([0-9.]+)\s+-?[0-9.]+\s+(?:[v^] )?(?:input|output) external delay} $text -> delay]} {
        return $delay
    }
    return "?"
}

foreach {check delay corner label} {setup max slow budget hold min fast "min delay"} {
    dict for {interface item} $interfaces {
        foreach direction {input output} {
            set rule "$interface [expr {$direction eq "input" ? "in" : "out"}], $check $corner"
            set ports $members($interface,$direction)
            if {$ports eq {}} {
                report $rule "no $direction port" 0
                continue
            }
            if {[catch {worst_end $direction $ports $delay $corner} end]} {
                report $rule "cannot time: $end" 0
                continue
            }
            if {$end eq ""} {
                report $rule "no constrained path" 0
                continue
            }
            set from [get_full_name [get_property $end startpoint]]
            set to [get_full_name [get_property $end endpoint]]
            set slack [$end slack]
            report $rule "[ns $slack] ns, $from to $to, $label [external_delay $end] ns" [expr {$slack >= 0}]
        }
    }
}

# Every port of a group, for the views' comparison: one line for each of the port's worst paths
# with the slack and the times and transitions at the port and at its clock pin, read from the
# path report, which holds the transitions that the path objects lack.
proc number_words {line} {
    set numbers {}
    set words [regexp -all -inline {\S+} $line]
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
        lappend numbers [lindex $words 0]
        set words [lrange $words 1 end]
    }
    return [list $numbers [join $words]]
}

proc port_rows {port direction check corner} {
    set name [get_full_name $port]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text [list report_checks $side $port -path_delay $delay -corner $corner \
        -format full_clock_expanded -fields slew -digits 6]
    set rows {}
    foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        set part launch
        set values [dict create]
        foreach line [split $path \n] {
            lassign [number_words $line] numbers words
            if {[string match "*data arrival time" $line]} {
                set part capture
            } elseif {[regexp {^clock (\S+) \((rise|fall) edge\)$} $words -> clock edge]} {
                dict set values $part,clock $clock
                dict set values $part,edge [lindex $numbers end]
                dict set values $part,fall [expr {$edge eq "fall"}]
            } elseif {[regexp {^[v^] (\S+) \((in|out)\)$} $words -> pin] && [llength $numbers] == 3} {
                if {$pin eq $name} {
                    dict set values port_time [lindex $numbers 2]
                    dict set values port_slew [lindex $numbers 0]
                } elseif {![dict exists $values $part,clock_time]} {
                    dict set values $part,clock_time [lindex $numbers 2]
                    dict set values $part,clock_slew [lindex $numbers 0]
                }
            } elseif {$words eq "clock uncertainty"} {
                dict set values uncertainty [lindex $numbers 0]
            } elseif {[regexp {^slack \(} $words]} {
                dict set values slack [lindex $numbers 0]
            }
        }
        # an input is judged at the capture edge, an output at the launch edge
        set part [expr {$direction eq "input" ? "capture" : "launch"}]
        set needed [list $part,clock $part,edge $part,clock_time $part,clock_slew port_time slack]
        if {$direction eq "input"} {
            lappend needed port_slew uncertainty
        }
        foreach key $needed {
            if {![dict exists $values $key]} {
                error "$name, $check $corner: no $key in the path report"
            }
        }
        if {[dict get $values $part,fall]} {
            error "$name, $check $corner: timed on a falling edge of [dict get $values $part,clock]"
        }
        set edge [dict get $values $part,edge]
        lappend rows [format "%-24s %-6s %-5s %-4s %-8s %10.6f %10.6f %10.6f %9.6f %10.6f %9s %9s" $name $direction \
            $check $corner [dict get $values $part,clock] [dict get $values slack] $edge \
            [expr {[dict get $values $part,clock_time] - $edge}] [dict get $values $part,clock_slew] \
            [dict get $values port_time] [expr {$direction eq "input" ? [dict get $values port_slew] : "-"}] \
            [expr {$direction eq "input" ? [dict get $values uncertainty] : "-"}]]
    }
    if {$rows eq {}} {
        lappend rows [format "%-24s %-6s %-5s %-4s -" $name $direction $check $corner]
    }
    return $rows
}

set table_file [setting CHECK_PORT_TABLE ""]
if {$table_file ne ""} {
    set rows {}
    set fault ""
    foreach {check corner} {setup slow hold fast} {
        dict for {interface item} $interfaces {
            foreach direction {input output} {
                foreach port $members($interface,$direction) {
                    if {[catch {port_rows $port $direction $check $corner} found]} {
                        set fault $found
                    } else {
                        lappend rows {*}$found
                    }
                }
            }
        }
    }
    set sink [open $table_file w]
    puts $sink [join [concat $rows [list end]] \n]
    close $sink
    report "port table" "[llength $rows] paths in $table_file[expr {$fault eq "" ? "" : ", $fault"}]" [expr {$fault eq ""}]
}

finish
