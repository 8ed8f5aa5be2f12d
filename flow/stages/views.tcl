source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

# the fast SRAM views are characterized at -55 C, the cells at -40 C
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master [list $bank_master $weight_master] {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/6_final.odb
source $rc_file

# The timing model would count the driving cell of the clock port into every arc, so it is
# written from the functional constraints without their set_driving_cell lines.
set modes [dict create]
foreach file [split $::env(MODE_SDCS)] {
    dict set modes [lindex [split [file rootname $file] _] end] $file
}
set source [open [dict get $modes func]]
set text {}
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        append text $line \n
    }
}
close $source
set undriven $build_dir/views_work/func_undriven.sdc
file mkdir [file dirname $undriven]
set sink [open $undriven w]
puts -nonewline $sink $text
close $sink

set ::clock_tree_built 1
set_mode model
read_sdc $undriven
set_propagated_clock [all_clocks]

# parasitics and timing model
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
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

# The abstract blocks every layer over the whole box. TopMetal2 carries only the supply pins and
# belongs to the chip grid, and the notch belongs to the chip, so both are left open.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set outline [format "RECT 0 0 %g %g ; RECT %g %g %g %g ;" $notch_x $die_height $notch_x $notch_y $width $die_height]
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
            puts $sink "      $outline"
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

# pin list
set block [ord::get_db_block]
set die [$block getDieArea]
set pins [open $views/${design}_pins.txt w]
puts $pins [format "%-24s %-9s %-6s %-10s %10s %10s" name direction edge layer x y]
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$supply && ($layer ne "TopMetal2" || [$box getDX] < [$box getDY])} {
                continue
            } elseif {$supply} {
                set edge top
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                set edge inside
            }
            puts $pins [format "%-24s %-9s %-6s %-10s %10.3f %10.3f" [$port getName] [$port getIoType] $edge \
                $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}
close $pins
