source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/stages/views_setup.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set views $build_dir/views
set work $build_dir/views_work

# the block from its netlist, timed as its model was written: same constraints, same parasitics
foreach lib [view_libraries $corner] {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set ::clock_tree_built 1
read_sdc $work/func_undriven.sdc
set_propagated_clock [all_clocks]

read_spef $views/${design}_$corner.spef

# Each clock's worst setup path between registers, which sets the model's minimum_period, and the
# worst paths between the clocks, all timed as sign-off times them, with the clock uncertainty.
# The clock ports have no driving cell here, so both clocks stand in phase at their pins.
set sink [open $work/clocks_$corner.txt w]
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        set name "[get_full_name $launch] [get_full_name $capture]"
        if {$launch eq $capture} {
            foreach path [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 5000 \
                -endpoint_path_count 1 -sort_by_slack] {
                set from [get_full_name [get_property $path startpoint]]
                set to [get_full_name [get_property $path endpoint]]
                if {[$path check_role] eq "setup" && [string first / $from] > 0 && [string first / $to] > 0} {
                    puts $sink [format "registers %s max setup %.6f %s %s" $name [get_property $path slack] $from $to]
                    break
                }
            }
            continue
        }
        foreach side {max min} {
            foreach path [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 -sort_by_slack] {
                puts $sink [format "between %s %s %s %.6f %s %s" $name $side [string map {" " _} [$path check_role]] \
                    [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                break
            }
        }
    }
}
puts $sink end
close $sink

# The model holds no clock uncertainty, since the chip top adds its own, so the block is timed
# without it here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The arcs of a port, in the time frame of the capture or launch edge. Input delays and reference
# pins cancel out: a setup arc is the capture edge less the time required at the port, a hold arc
# the time required at the port less the capture edge. Path ends give times after the launch edge
# of the check, path points after the clock's own edge, and their difference is the launch edge.
set sink [open $work/compare_$corner.txt w]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set found 0
    foreach side {max min} {
        set worst {}
        if {$direction eq "input"} {
            set arc [expr {$side eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
        } else {
            set arc $side
            set paths {}
            foreach clock [all_clocks] {
                lappend paths {*}[find_timing_paths -from $clock -to $port -path_delay $side \
                    -group_path_count 10 -endpoint_path_count 10]
            }
        }
        foreach path $paths {
            set points [get_property $path points]
            if {$direction eq "input"} {
                set clock [get_property $path endpoint_clock]
                set edge [sta::time_sta_ui [$path target_clk_time]]
                if {abs(fmod($edge, [get_property $clock period])) > 1e-6} {
                    error "$name: captured on a falling edge of [get_full_name $clock]"
                }
                set launch [expr {[get_property $path arrival] - [get_property [lindex $points end] arrival]}]
                set slack [get_property $path slack]
                set required [expr {[get_property [lindex $points 0] arrival] + $launch + ($side eq "max" ? $slack : -$slack)}]
                set value [expr {$side eq "max" ? $edge - $required : $required - $edge}]
                set pick max
                set clock [get_full_name $clock]
            } else {
                set clock [get_full_name [get_property $path startpoint_clock]]
                set value [get_property [lindex $points end] arrival]
                set pick $side
            }
            if {[dict exists $worst $clock]} {
                set value [tcl::mathfunc::$pick $value [dict get $worst $clock]]
            }
            dict set worst $clock $value
        }
        dict for {clock value} $worst {
            set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_$side]
            set port_slew [expr {$direction eq "input" ? [get_property $port slew_$side] : "-"}]
            puts $sink [format "%-24s %-6s %-8s %-5s %10.6f %8s %8.4f" $name $direction $clock $arc $value $port_slew $clock_slew]
            incr found
        }
    }
    if {!$found} {
        puts $sink [format "%-24s %-6s %-8s %-5s" $name $direction - none]
    }
}
puts $sink end
close $sink
