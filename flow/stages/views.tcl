source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
source $::env(FLOW_DIR)/stages/views_setup.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [view_libraries $corner] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
source $rc_file

# The timing models would count the driving cell of the clock port into every arc, so they are
# written from the mode constraints without their set_driving_cell lines. A constraint file that
# sources another from beside itself gets that file inlined, since the copy stands elsewhere.
proc undriven_constraints {file} {
    set source [open $file]
    set text {}
    foreach line [split [read $source] \n] {
        set trimmed [string trim $line]
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $trimmed -> name]} {
            append text [undriven_constraints [file join [file dirname $file] $name]]
        } elseif {![string match set_driving_cell* $trimmed]} {
            append text $line \n
        }
    }
    close $source
    return $text
}

set modes [dict create]
foreach file [split $::env(MODE_SDCS)] {
    dict set modes [lindex [split [file rootname $file] _] end] $file
}
file mkdir $build_dir/views_work
foreach mode {func shift} {
    set undriven($mode) $build_dir/views_work/${mode}_undriven.sdc
    set sink [open $undriven($mode) w]
    puts -nonewline $sink [undriven_constraints [dict get $modes $mode]]
    close $sink
}

set ::clock_tree_built 1
set_mode model
read_sdc $undriven(func)
set_propagated_clock [all_clocks]

# Each corner is extracted as sign-off extracts it, with the capacitance that sign-off gives that
# corner (extract_layout).
set role [lindex [split $corner _] 0]
file rename -force [dict get [extract_layout views_$corner $role] $role] $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# shift model
set_mode shift_model
read_sdc $undriven(shift)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_shift_$corner -cell_name $design $views/${design}_shift_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$corner ne "slow_1p08V_125C"} {
    exit
}

# constraints of each mode as the timer reads them, clock arrivals resolved
dict for {mode file} $modes {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views/${design}_$mode.sdc
}

# The abstract blocks every layer over the die, and the obstruction follows the die's outline, so
# a notch stays open for the chip. TopMetal2 carries only the supply pins and belongs to the chip
# grid, so it is left open too.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set block [ord::get_db_block]
set outline [[$block getDieAreaPolygon] getPoints]
set sides {}
foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lappend sides [concat $from $to]
}

# the die as rectangles, one for each stretch of x over which its extent in y stays the same
set xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
set rects {}
set open {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set middle [expr {($x0 + $x1) / 2.0}]
    set crossings {}
    foreach side $sides {
        lassign $side ax ay bx by
        if {$ay == $by && $middle > min($ax, $bx) && $middle < max($ax, $bx)} {
            lappend crossings $ay
        }
    }
    set next {}
    foreach {y0 y1} [lsort -integer $crossings] {
        if {[dict exists $open $y0,$y1]} {
            set index [dict get $open $y0,$y1]
            lset rects $index 2 $x1
        } else {
            set index [llength $rects]
            lappend rects [list $x0 $y0 $x1 $y1]
        }
        dict set next $y0,$y1 $index
    }
    set open $next
}
set obstruction_rects {}
foreach rect $rects {
    append obstruction_rects "RECT [join [lmap value $rect {format %.3f [ord::dbu_to_microns $value]}]] ; "
}

set source [open $views/$design.lef]
set lines [split [read $source] \n]
close $source
set sink [open $views/$design.lef w]
set obstruction 0
set layer {}
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$obstruction && [string match *RECT* $line]} {
        if {$layer ne "TopMetal2"} {
            puts $sink "    LAYER $layer ;"
            puts $sink "      [string trim $obstruction_rects]"
        }
        continue
    } elseif {$obstruction && [string trim $line] eq "END"} {
        set obstruction 0
    }
    if {!$obstruction || [string trim $line] eq "OBS"} {
        puts $sink $line
    }
}
close $sink
file copy -force $build_dir/6_final.v $views/$design.v

# Pin shapes, each with the side of the die that it faces, found from the outline's own edges so
# that a pin on an inner edge of a notch gets its side too. Clock and budget are added from the
# mode constraints after the sessions.
set pins [open $build_dir/views_work/${design}_pin_shapes.txt w]
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$supply && ($layer ne "TopMetal2" || [$box getDX] < [$box getDY])} {
                continue
            }
            set edge [expr {$supply ? "top" : "inside"}]
            foreach side $sides {
                lassign $side ax ay bx by
                if {$supply} {
                    break
                } elseif {$ax == $bx && [$box yMin] >= min($ay, $by) && [$box yMax] <= max($ay, $by)} {
                    if {[$box xMin] == $ax} {
                        set edge west
                    } elseif {[$box xMax] == $ax} {
                        set edge east
                    }
                } elseif {$ay == $by && [$box xMin] >= min($ax, $bx) && [$box xMax] <= max($ax, $bx)} {
                    if {[$box yMin] == $ay} {
                        set edge south
                    } elseif {[$box yMax] == $ay} {
                        set edge north
                    }
                }
            }
            puts $pins [join [list [$port getName] [$port getIoType] [$port getSigType] $edge $layer \
                [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]]
        }
    }
}
close $pins
