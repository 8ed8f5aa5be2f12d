# spare clusters and decoupling cells

# regions of the utilization report: the banks' bounding box, the band north of the lower west
# region's top, and south of it the lower west region and the weight column
proc spare_regions {} {
    set bank_boxes [lmap inst [instances_of_master $::bank_master] {macro_box_microns $inst}]
    set weight_boxes [lmap inst [instances_of_master $::weight_master] {macro_box_microns $inst}]
    set bank_box [list [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]]
    set split [expr {[tcl::mathfunc::min {*}[lmap box $weight_boxes {lindex $box 0}]] - $::macro_halo}]
    return [dict create bank_box $bank_box boundary [lindex $::lower_west 3] split $split]
}

proc spare_region_of {regions x y} {
    lassign [dict get $regions bank_box] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return bank_block
    }
    if {$y >= [dict get $regions boundary]} {
        return radix_band
    }
    if {$x < [dict get $regions split]} {
        return lower_west
    }
    return weight_column
}

# row segments by their y in dbu, each {x0 x1 orientation}
proc row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

proc row_covers {segments y x0 x1} {
    if {![dict exists $segments $y]} {
        return {}
    }
    foreach segment [dict get $segments $y] {
        lassign $segment left right orientation
        if {$x0 >= $left && $x1 <= $right} {
            return $orientation
        }
    }
    return {}
}

proc boxes_overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# placed standard-cell area in square bins, keyed by column and row
proc placed_density {bin} {
    set density [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $bin}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $bin}]
        dict incr density "[expr {int($x)}],[expr {int($y)}]" [expr {[$master getWidth] * [$master getHeight]}]
    }
    return $density
}

# Weighted k-means over the density bins of one region. The start is spread by farthest-point
# selection from the heaviest bin, so that the result does not depend on a random seed.
proc cluster_centres {points count} {
    set heaviest [lindex [lsort -real -decreasing -index 2 $points] 0]
    set centres [list [lrange $heaviest 0 1]]
    while {[llength $centres] < $count} {
        set best {}
        set best_distance -1.0
        foreach point $points {
            lassign $point x y
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $best_distance} {
                set best_distance $nearest
                set best [list $x $y]
            }
        }
        lappend centres $best
    }
    for {set round 0} {$round < 25} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0.0}]
        foreach point $points {
            lassign $point x y weight
            set nearest Inf
            set index 0
            set chosen 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set chosen $index
                }
                incr index
            }
            lassign [lindex $sums $chosen] sx sy sw
            lset sums $chosen [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
        }
        set moved 0.0
        set index 0
        foreach sum $sums {
            lassign $sum sx sy sw
            if {$sw > 0} {
                lassign [lindex $centres $index] cx cy
                set nx [expr {$sx / $sw}]
                set ny [expr {$sy / $sw}]
                set moved [expr {max($moved, hypot($nx - $cx, $ny - $cy))}]
                lset centres $index [list $nx $ny]
            }
            incr index
        }
        if {$moved < 1.0} {
            break
        }
    }

    # The centres then step towards the furthest point of their own share, which lowers the largest
    # distance that the mean leaves at the region's edges; the best round is kept.
    set best $centres
    set best_reach Inf
    for {set round 0} {$round < 60} {incr round} {
        set furthest [lrepeat $count {-1.0 0.0 0.0}]
        foreach point $points {
            lassign $point x y
            set nearest Inf
            set index 0
            set chosen 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set chosen $index
                }
                incr index
            }
            if {$nearest > [lindex $furthest $chosen 0]} {
                lset furthest $chosen [list $nearest $x $y]
            }
        }
        set reach [expr {sqrt([tcl::mathfunc::max {*}[lmap entry $furthest {lindex $entry 0}]])}]
        if {$reach < $best_reach} {
            set best_reach $reach
            set best $centres
        }
        set index 0
        foreach entry $furthest {
            lassign $entry distance fx fy
            if {$distance > 0} {
                lassign [lindex $centres $index] cx cy
                lset centres $index [list [expr {$cx + 0.1 * ($fx - $cx)}] [expr {$cy + 0.1 * ($fy - $cy)}]]
            }
            incr index
        }
    }
    return $best
}

# The legal spot for a cluster whose centre is nearest the target, among those with the least placed
# area under them within the search window; the window widens until a spot is found.
proc cluster_spot {target width segments blocked taken density bin regions region} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $target tx ty
    set tx [ord::microns_to_dbu $tx]
    set ty [ord::microns_to_dbu $ty]
    set rows [llength $::spare_cluster_rows]
    foreach window {24 60 150 400} {
        set reach [ord::microns_to_dbu $window]
        set best {}
        set best_cost Inf
        for {set y [expr {(($ty - $reach) / $height) * $height}]} {$y <= $ty + $reach} {incr y $height} {
            for {set x [expr {(($tx - $reach) / (10 * $site)) * 10 * $site}]} {$x <= $tx + $reach} {incr x [expr {10 * $site}]} {
                set box [list $x $y [expr {$x + $width}] [expr {$y + $rows * $height}]]
                set covered 1
                for {set row 0} {$row < $rows} {incr row} {
                    if {[row_covers $segments [expr {$y + $row * $height}] $x [expr {$x + $width}]] eq {}} {
                        set covered 0
                        break
                    }
                }
                if {!$covered} {
                    continue
                }
                set centre_x [ord::dbu_to_microns [expr {$x + $width / 2}]]
                set centre_y [ord::dbu_to_microns [expr {$y + $rows * $height / 2}]]
                if {[spare_region_of $regions $centre_x $centre_y] ne $region} {
                    continue
                }
                set clear 1
                foreach fence $::spare_fences {
                    lassign $fence fx0 fy0 fx1 fy1
                    if {[boxes_overlap $box $fence] && !($x >= $fx0 && $y >= $fy0 && $x + $width <= $fx1 && $y + $rows * $height <= $fy1)} {
                        set clear 0
                        break
                    }
                }
                foreach other [concat $blocked $taken] {
                    if {[boxes_overlap $box $other]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set area 0.0
                for {set bx [expr {$x / $bin}]} {$bx <= ($x + $width) / $bin} {incr bx} {
                    for {set by [expr {$y / $bin}]} {$by <= ($y + $rows * $height) / $bin} {incr by} {
                        if {[dict exists $density "$bx,$by"]} {
                            set area [expr {$area + [dict get $density "$bx,$by"]}]
                        }
                    }
                }
                set distance [expr {hypot($x + $width / 2.0 - $tx, $y + $rows * $height / 2.0 - $ty)}]
                set cost [expr {$area / 1.0e6 + 0.05 * $distance / 1000.0}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $box
                }
            }
        }
        if {$best ne {}} {
            return $best
        }
    }
    return {}
}

# one cluster: its rows of cells from the lower left corner, each row's gate inputs shared between its ties
proc make_cluster {index box segments} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $box x0 y0
    set row_y $y0
    set cells {}
    set flops {}
    foreach row $::spare_cluster_rows {
        set orientation [row_covers $segments $row_y $x0 [expr {$x0 + 1}]]
        set x $x0
        set ties {}
        set inputs {}
        foreach cell $row {
            lassign $cell function master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${index}_$function]
            $inst setOrient $orientation
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr x [$master getWidth]
            if {$master_name eq $::spare_tie_master} {
                # a net named as its instance would share a name with it in the parasitics file
                set net [odb::dbNet_create $block spare_${index}_${function}_low]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                lappend ties $net
            } elseif {[$master isSequential]} {
                connect_spare_flop $inst
                lappend flops $inst
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
        }
        if {$inputs ne {}} {
            set share [expr {int(ceil([llength $inputs] / double([llength $ties])))}]
            set position 0
            foreach iterm $inputs {
                $iterm connect [lindex $ties [expr {$position / $share}]]
                incr position
            }
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        incr row_y $height
    }

    # The flop stays free until the clock tree is built: the stitching, the reset and enable trees
    # and the tree builder all reconnect its pins, and a dont_touch instance refuses that.
    foreach inst $cells {
        if {[lsearch -exact $flops $inst] < 0} {
            $inst setDoNotTouch 1
        }
    }
    return $cells
}

# The nets of a spare flop's pins: the clock as it leaves its port, before any gate, the scan
# enable, and the reset that most registers on that clock take, which is the synchronized one. The
# synchronizer's output reaches its registers as two equal copies, so the larger one is taken.
proc spare_flop_nets {clock enable} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock] getNet]
    set counts {}
    foreach iterm [$clock_net getITerms] {
        set reset [[$iterm getInst] findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [tied_value [$reset getNet]] ne {}} {
            continue
        }
        dict incr counts [[$reset getNet] getName]
    }
    if {$counts eq {}} {
        error "spare flops: no register on $clock has a reset"
    }
    set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    puts "spare flops: $clock, reset $reset_name ([dict get $counts $reset_name] registers of $clock on it), $enable"
    return [dict create CLK $clock_net RESET_B [$block findNet $reset_name] \
        SCE [[$block findBTerm $enable] getNet]]
}

# D holds the flop's own Q, so the flop keeps its reset value and D is timed from its own clock. The
# loop is cut in metal like a tie when the flop is used. SCD shifts the loop until the chains are
# stitched.
proc connect_spare_flop {flop} {
    set block [ord::get_db_block]
    dict for {pin net} $::spare_flop_pins {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$flop findITerm $pin] connect $net
        $net setDoNotTouch $held
    }
    set loop [odb::dbNet_create $block "[$flop getName]_q"]
    [$flop findITerm Q] connect $loop
    [$flop findITerm D] connect $loop
    [$flop findITerm SCD] connect $loop
}

# once the tree and hold repair have wired them, the flops are kept as the other spare cells are
proc protect_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spare flops: $count dont_touch"
}

proc flop_centres {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops [lmap value [instance_centre $inst] {ord::dbu_to_microns $value}]
        }
    }
    return $flops
}

proc box_centre_microns {box} {
    lassign $box x0 y0 x1 y1
    return [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
}

proc distance_to_box {point box} {
    lassign $point x y
    lassign [box_centre_microns $box] cx cy
    return [expr {hypot($x - $cx, $y - $cy)}]
}

# Clusters go where the placed logic is, so many to each region, then more where a flip-flop is
# still further than the region's reach less the margin that later placement may take.
proc place_spare_clusters {counts reach margin} {
    set block [ord::get_db_block]
    set regions [spare_regions]
    set segments [row_segments]
    set bin_microns 20.0
    set bin [ord::microns_to_dbu $bin_microns]
    set density [placed_density [ord::microns_to_dbu 10.0]]
    set coarse [placed_density $bin]
    set ::spare_flop_pins [spare_flop_nets $::spare_flop_clock $::spare_flop_enable]

    # the SRAMs' output strips are kept for their registers, and fixed cells stay where they are
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {[macro_output_bits $inst] ne {}} {
                lappend blocked [lrange [macro_output_strip $inst [ord::microns_to_dbu $::output_strip] \
                    [ord::microns_to_dbu $::macro_halo]] 0 3]
            }
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # a cluster stands wholly inside a placement region or wholly outside them all
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ::spare_fences $fences

    set width 0
    foreach row $::spare_cluster_rows {
        set row_width 0
        foreach cell $row {
            incr row_width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
        }
        set width [expr {max($width, $row_width)}]
    }

    set points {}
    dict for {key area} $coarse {
        lassign [split $key ,] bx by
        set x [expr {($bx + 0.5) * $bin_microns}]
        set y [expr {($by + 0.5) * $bin_microns}]
        dict lappend points [spare_region_of $regions $x $y] [list $x $y $area]
    }

    set taken {}
    set index 0
    set placed [dict create]
    dict for {region count} $counts {
        foreach centre [cluster_centres [dict get $points $region] $count] {
            set box [cluster_spot $centre $width $segments $blocked $taken $density [ord::microns_to_dbu 10.0] \
                $regions $region]
            if {$box eq {}} {
                error "spare cluster $index: no legal spot near $centre"
            }
            make_cluster $index $box $segments
            lappend taken [list [expr {[lindex $box 0] - 960}] [lindex $box 1] [expr {[lindex $box 2] + 960}] [lindex $box 3]]
            dict incr placed $region
            incr index
        }
    }

    # reach, with the nearest cluster of each flip-flop kept up to date as clusters are added; a
    # flip-flop that global placement left on a macro or its halo is skipped, since legalization moves
    # it. One left in the 12 um between the backs of two banks, where no row is, took 37 of the 40
    # clusters for reach, each placed at the nearest free spot and none within reach of it.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [macro_box_microns $inst] mx0 my0 mx1 my1
            lappend macros [list [expr {$mx0 - $::macro_halo}] [expr {$my0 - $::macro_halo}] \
                [expr {$mx1 + $::macro_halo}] [expr {$my1 + $::macro_halo}]]
        }
    }
    set flops {}
    foreach flop [flop_centres] {
        lassign $flop x y
        set on_macro 0
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
                set on_macro 1
            }
        }
        if {$on_macro} {
            continue
        }
        set nearest Inf
        foreach box $taken {
            lassign [box_centre_microns $box] cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        lappend flops [list $x $y [expr {[dict get $reach [spare_region_of $regions $x $y]] - $margin}] $nearest]
    }
    set added 0
    while {$added < 40} {
        set worst {}
        set worst_excess 0.0
        foreach flop $flops {
            lassign $flop x y limit nearest
            if {$nearest - $limit > $worst_excess} {
                set worst_excess [expr {$nearest - $limit}]
                set worst [list $x $y]
            }
        }
        if {$worst eq {}} {
            break
        }
        # A flip-flop in the rows above the bank block counts to the band, whose nearest rows lie
        # beyond the block, so where its own region has no spot within reach it takes the nearest
        # spot of any region.
        set region [spare_region_of $regions {*}$worst]
        set box [cluster_spot $worst $width $segments $blocked $taken $density [ord::microns_to_dbu 10.0] \
            $regions $region]
        if {$box eq {} || [distance_to_box $worst $box] > [dict get $reach $region] - $margin} {
            set nearest [expr {$box eq {} ? Inf : [distance_to_box $worst $box]}]
            foreach other [dict keys $reach] {
                set spot [cluster_spot $worst $width $segments $blocked $taken $density [ord::microns_to_dbu 10.0] \
                    $regions $other]
                if {$spot ne {} && [distance_to_box $worst $spot] < $nearest} {
                    set nearest [distance_to_box $worst $spot]
                    set box $spot
                    set region $other
                }
            }
            puts [format "spare cluster %d: for the flip-flop at %.1f %.1f in %s, %.1f um away" $index {*}$worst \
                $region $nearest]
        }
        if {$box eq {}} {
            error "spare cluster $index: no legal spot near $worst"
        }
        make_cluster $index $box $segments
        lappend taken [list [expr {[lindex $box 0] - 960}] [lindex $box 1] [expr {[lindex $box 2] + 960}] [lindex $box 3]]
        dict incr placed $region
        incr index
        incr added
        lassign [box_centre_microns $box] cx cy
        set flops [lmap flop $flops {
            lassign $flop x y limit nearest
            list $x $y $limit [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }]
    }
    puts "spare clusters: $index ([join [lmap {region count} $placed {format "%s %d" $region $count}] {, }]), $added added for reach"
}

# Decoupling cells take the middle of each free gap in the rows, up to the given share of the gap,
# so that every gap keeps free sites at both ends beside the cells that bound it.
proc place_decaps {share masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set widths {}
    foreach name $masters {
        lappend widths [list $name [[$db findMaster $name] getWidth]]
    }
    set widths [lsort -integer -decreasing -index 1 $widths]
    set smallest [lindex $widths end 1]

    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        # a double-height cell sits on two rows
        set height [[[lindex [$block getRows] 0] getSite] getHeight]
        for {set y [expr {[$box yMin] + $height}]} {$y < [$box yMax]} {incr y $height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }

    # hard placement blockages count as occupied wherever they cross a row
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }

    set count 0
    set area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set cells [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
        set cursor [$box xMin]
        lappend cells [list [$box xMax] [$box xMax]]
        foreach cell $cells {
            lassign $cell left right
            set gap [expr {min($left, [$box xMax]) - $cursor}]
            set fill [expr {int($gap * $share) / $site * $site}]
            if {$gap > 0 && $fill >= $smallest} {
                set x [expr {$cursor + ($gap - $fill) / 2 / $site * $site}]
                set end [expr {$x + $fill}]
                foreach entry $widths {
                    lassign $entry name width
                    while {$x + $width <= $end} {
                        set inst [odb::dbInst_create $block [$db findMaster $name] decap_$count]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                        incr x $width
                        incr count
                        incr area [expr {$width * [$box dy]}]
                    }
                }
            }
            set cursor [expr {max($cursor, $right)}]
        }
    }
    puts [format "decoupling cells: %d, %.0f um2" $count [expr {$area / 1.0e6}]]
}

# Plain fillers only: remove_fillers takes every spacer cell, the decoupling cells too.
proc remove_filler_cells {masters} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "fillers removed: $removed"
}
