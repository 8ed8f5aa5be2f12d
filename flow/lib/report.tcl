proc report_placed_timing {file} {
    report_wns -digits 3 > $file
    report_tns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_checks -path_delay max -format end -group_path_count 10 >> $file
    report_checks -path_delay min -format end -group_path_count 10 >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc box_area {box} {
    if {$box eq {}} {
        return 0.0
    }
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# standard-cell area over the row area that no full placement blockage covers
proc region_utilization {region_microns} {
    set block [ord::get_db_block]
    set region {}
    foreach value $region_microns {
        lappend region [ord::microns_to_dbu $value]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
            lappend blockages [box_of $blockage]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set piece [overlap [box_of $row] $region]
        if {$piece eq {}} {
            continue
        }
        set rows [expr {$rows + [box_area $piece]}]
        foreach blockage $blockages {
            set rows [expr {$rows - [box_area [overlap $piece $blockage]]}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set cells [expr {$cells + [box_area [overlap [box_of $inst] $region]]}]
        }
    }
    return [list [expr {$cells / 1e6}] [expr {$rows / 1e6}]]
}

# regions of the plan: the bank block is the bounding box of the banks, and the radix band is the rest of
# the core north of the lower west region
proc report_region_utilization {file} {
    set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set banks {}
    foreach inst [instances_of_master $::bank_master] {
        lappend banks [macro_box_microns $inst]
    }
    set bank_block [list [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]]
    set boundary [lindex $::lower_west 3]
    lassign [region_utilization [list 0.0 $boundary $die_width $::die_height]] north_cells north_rows
    lassign [region_utilization $bank_block] block_cells block_rows
    set figures [list \
        "radix band" [list [expr {$north_cells - $block_cells}] [expr {$north_rows - $block_rows}]] \
        "bank block" [list $block_cells $block_rows] \
        "lower west" [region_utilization $::lower_west] \
        "weight column" [region_utilization [list [lindex $::lower_west 2] 0.0 $::notch_x $boundary]] \
        "whole core" [region_utilization [list 0.0 0.0 $die_width $::die_height]]]
    set handle [open $file w]
    puts $handle [format "%-14s %12s %12s %8s" region "cells mm2" "rows mm2" util]
    foreach {name figure} $figures {
        lassign $figure cells rows
        set line [format "%-14s %12.4f %12.4f %7.1f%%" $name [expr {$cells / 1e6}] [expr {$rows / 1e6}] \
            [expr {100.0 * $cells / max($rows, 1.0)}]]
        puts $handle $line
        puts $line
    }
    close $handle
}
