set script_dir [file dirname [file normalize [info script]]]
source $script_dir/outline.tcl

set max_insertion 3.0
set max_skew 0.6
# weight memory DOUT registers are clocked late on purpose too, inside this window at the slow
# corner, and below the bound of the banks at the fast corner (release 3.2)
set weight_offset_window {0.10 0.20}
set max_weight_offset_fast 2.0
# bank DOUT registers are clocked late on purpose, inside this window at the slow corner; at the fast
# corner only hold bounds them: the fastest read of 2.35 ns less uncertainty and the flop's hold time
set bank_offset_window {0.30 0.45}
set max_bank_offset_fast 2.0
set leaf_fanout 8
set min_free_slots 42
set clocks {clk reg_clk}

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
    puts "clock tree: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# inputs
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set def_file [setting CHECK_DEF ""]
set sdc_file [setting CHECK_SDC constraints/terrace_dft_func.sdc]
# the layout names the flow platform's vias, so its technology and cell LEF are read
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set rc_file [setting CHECK_RC $platform/setRC.tcl]
set spef(slow) [setting CHECK_SPEF_SLOW ""]
set spef(fast) [setting CHECK_SPEF_FAST ""]
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {slow fast}

foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file exists $file]} {
        report input "missing input '$file' (CHECK_DEF, CHECK_SDC)" 0
        finish
    }
}

set loading {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    define_corners {*}$corners
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $macro_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
    read_def $def_file
    read_sdc $sdc_file

    # the limits apply to the tree itself, so the OCV derates of the constraints are taken out
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_propagated_clock [all_clocks]

    if {$spef(slow) ne "" && $spef(fast) ne ""} {
        read_spef -corner slow $spef(slow)
        read_spef -corner fast $spef(fast)
        set parasitics "extracted"
    } else {
        source $rc_file
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    sta::worst_slack_cmd max
}
if {[catch $loading message]} {
    report input "cannot load the design: $message" 0
    finish
}
report input "$def_file, $sdc_file, parasitics $parasitics" 1

# sinks and their arrival per corner
set block [ord::get_db_block]
proc instance_of {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks $pin
    }
}

array set arrival {}
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock edge]} {
            continue
        }
        if {[lsearch -exact $clocks $clock] < 0} {
            continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set arrival($corner,$clock,$name) [expr {[$path arrival] - $edge_time}]
    }
    $paths finish
    set seen 0
    foreach corner $corners {
        foreach clock $clocks {
            if {[info exists arrival($corner,$clock,$name)]} {
                set seen 1
            }
        }
    }
    if {!$seen} {
        lappend unclocked $name
    }
}

set macro_count 0
foreach pin $sinks {
    if {[[[instance_of $pin] getMaster] isBlock]} {
        incr macro_count
    }
}
set note [expr {[llength $unclocked] ? " ([lindex $unclocked 0])" : ""}]
report "clock sinks" "[llength $sinks] sinks, $macro_count of them SRAM clock pins, [llength $unclocked] without clk or reg_clk$note" \
    [expr {[llength $sinks] > 0 && $macro_count > 0 && [llength $unclocked] == 0}]

# insertion delay and skew
foreach corner $corners {
    set low {}
    set high {}
    set details {}
    foreach clock $clocks {
        set times {}
        foreach key [array names arrival $corner,$clock,*] {
            lappend times $arrival($key)
        }
        if {$times eq {}} {
            lappend details "$clock none"
            continue
        }
        set clock_low [tcl::mathfunc::min {*}$times]
        set clock_high [tcl::mathfunc::max {*}$times]
        lappend details "$clock [ns $clock_low]-[ns $clock_high]"
        lappend low $clock_low
        lappend high $clock_high
    }
    if {$low eq {}} {
        report "insertion delay, $corner" "no arrivals" 0
        continue
    }
    set insertion [tcl::mathfunc::max {*}$high]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$low]}]
    report "insertion delay, $corner" "[ns $insertion] ns ([join $details {, }]), at most $max_insertion" \
        [expr {$insertion <= $max_insertion * 1e-9 + 1e-15 && [llength $low] == [llength $clocks]}]
    report "skew, $corner" "[ns $skew] ns over clk and reg_clk, at most $max_skew" \
        [expr {$skew <= $max_skew * 1e-9 + 1e-15}]
}

# sram clock pins against their dout flops
proc sink_arrival {corner name} {
    foreach clock $::clocks {
        if {[info exists ::arrival($corner,$clock,$name)]} {
            return $::arrival($corner,$clock,$name)
        }
    }
    return ""
}

# keyed by database names, which keep the escapes of the DEF
set sink_names {}
set sink_pins {}
foreach pin $sinks {
    set inst_name [[instance_of $pin] getName]
    dict set sink_names $inst_name [get_full_name $pin]
    dict set sink_pins $inst_name/[get_property $pin lib_pin_name] [get_full_name $pin]
}
set bits 0
set direct 0
set loose {}
set offsets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macro_masters $master] < 0} {
        continue
    }
    set macro [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set port [[$iterm getMTerm] getName]
        if {![regexp {^([A-Z])_DOUT\[\d+\]$} $port -> side] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr bits
        if {![dict exists $sink_pins [$inst getName]/${side}_CLK]} {
            lappend loose $macro/${side}_CLK
            continue
        }
        set macro_clock [dict get $sink_pins [$inst getName]/${side}_CLK]
        set flops {}
        foreach load [$net getITerms] {
            set load_inst [[$load getInst] getName]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $sink_names $load_inst]} {
                lappend flops [dict get $sink_names $load_inst]
            }
        }
        if {$flops eq {}} {
            lappend loose $macro/$port
            continue
        }
        incr direct
        foreach corner $corners {
            set macro_time [sink_arrival $corner $macro_clock]
            foreach flop $flops {
                set flop_time [sink_arrival $corner $flop]
                if {$macro_time eq "" || $flop_time eq ""} {
                    lappend loose $flop
                    continue
                }
                dict lappend offsets [list $master $macro $corner] [expr {$flop_time - $macro_time}]
            }
        }
    }
}
set note [expr {[llength $loose] ? ", [llength $loose] not ([lindex $loose 0])" : ""}]
report "sram dout flops" "$bits dout bits, $direct straight into a flop$note" [expr {$bits > 0 && [llength $loose] == 0}]

# weight memories: the designed offset, per weight memory
lassign $weight_offset_window low high
set weights 0
foreach key [lsort -dictionary [dict keys $offsets]] {
    lassign $key master macro corner
    if {$master ne [lindex $macro_masters 1]} {
        continue
    }
    set values [dict get $offsets $key]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set weight [regsub {\.u_memory/u_sram$} $macro {}]
    if {$corner eq "slow"} {
        incr weights
        report "weight read offset, $weight, slow" "[ns $least] to [ns $most] ns over [llength $values] dout flops, within $low to $high" \
            [expr {$least >= $low * 1e-9 - 1e-15 && $most <= $high * 1e-9 + 1e-15}]
    } else {
        report "weight read offset, $weight, $corner" "[ns $least] to [ns $most] ns over [llength $values] dout flops, at most $max_weight_offset_fast" \
            [expr {$least >= 0 && $most <= $max_weight_offset_fast * 1e-9 + 1e-15}]
    }
}
set weight_count [setting CHECK_WEIGHTS 4]
report "weight memories with a read offset" "$weights weight memories, $weight_count expected" [expr {$weights == $weight_count}]

# banks: the designed offset, per bank
lassign $bank_offset_window low high
set banks 0
foreach key [lsort -dictionary [dict keys $offsets]] {
    lassign $key master macro corner
    if {$master ne [lindex $macro_masters 0]} {
        continue
    }
    set values [dict get $offsets $key]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set bank [regsub {\.u_memory/u_sram$} $macro {}]
    if {$corner eq "slow"} {
        incr banks
        report "bank read offset, $bank, slow" "[ns $least] to [ns $most] ns over [llength $values] dout flops, within $low to $high" \
            [expr {$least >= $low * 1e-9 - 1e-15 && $most <= $high * 1e-9 + 1e-15}]
    } else {
        report "bank read offset, $bank, $corner" "[ns $least] to [ns $most] ns over [llength $values] dout flops, at most $max_bank_offset_fast" \
            [expr {$most <= $max_bank_offset_fast * 1e-9 + 1e-15}]
    }
}
set bank_count [setting CHECK_BANKS 8]
report "banks with a read offset" "$banks banks, $bank_count expected" [expr {$banks == $bank_count}]

# free leaf capacity in the lower west region
set weight_west ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq [lindex $macro_masters 1]} {
        set x [ord::dbu_to_microns [$box xMin]]
        if {$weight_west eq "" || $x < $weight_west} {
            set weight_west $x
        }
    }
}
if {$weight_west eq ""} {
    report "free leaf capacity" "no weight column, so the lower west region is not found" 0
    finish
}
set region [list 0.0 0.0 $weight_west $notch_y]

set leaves {}
foreach pin $sinks {
    set iterm [[instance_of $pin] findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || [dict exists $leaves [$driver getName]]} {
        continue
    }
    set cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    dict set leaves [$driver getName] [list $driver $loads]
}

set in_region 0
set open_leaves 0
set free 0
dict for {name item} $leaves {
    lassign $item driver loads
    set box [$driver getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign $region x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
    }
    incr in_region
    if {$loads < $leaf_fanout} {
        incr open_leaves
        incr free [expr {$leaf_fanout - $loads}]
    }
}
report "free leaf capacity, lower west" \
    "$free free slots on $open_leaves of $in_region leaf buffers in x 0-[format %.0f $weight_west], y 0-[format %.0f $notch_y]; at least $min_free_slots" \
    [expr {$free >= $min_free_slots}]

finish
