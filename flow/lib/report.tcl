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

# standard-cell area over the row area that no placement blockage covers
proc region_utilization {region_microns} {
    set block [ord::get_db_block]
    set region {}
    foreach value $region_microns {
        lappend region [ord::microns_to_dbu $value]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        lappend blockages [box_of $blockage]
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

proc report_region_utilization {file} {
    set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set regions [list \
        "radix band" [list 0.0 [lindex $::band_y 0] $die_width [lindex $::band_y 1]] \
        "lower west" $::lower_west \
        "whole core" [list 0.0 0.0 $die_width $::die_height]]
    set handle [open $file w]
    puts $handle [format "%-12s %12s %12s %8s" region "cells um2" "rows um2" util]
    foreach {name region} $regions {
        lassign [region_utilization $region] cells rows
        set line [format "%-12s %12.0f %12.0f %7.1f%%" $name $cells $rows [expr {100.0 * $cells / max($rows, 1.0)}]]
        puts $handle $line
        puts $line
    }
    close $handle
}
