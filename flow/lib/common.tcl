# The LEF and the Liberty files of the corners named; a session of several corners defines them,
# one of a single corner times it as the session's only one, as sign-off does.
proc read_stage_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_libraries {} {
    read_stage_libraries slow
}

# The platform's wire resistance and capacitance per layer for estimated wires, each corner's
# capacitance scaled by its factor in estimate_cap_factors (setup.tcl).
proc set_corner_wire_rc {corners} {
    set source [open $::rc_file]
    set lines [split [read $source] "\n"]
    close $source
    foreach corner $corners {
        set factor [dict get $::estimate_cap_factors $corner]
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach line $lines {
            set words [regexp -inline -all {\S+} $line]
            set command [lindex $words 0]
            if {$command ni {set_layer_rc set_wire_rc}} {
                continue
            }
            set arguments [lrange $words 1 end]
            set at [lsearch -exact $arguments -capacitance]
            if {$at >= 0} {
                lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $factor}]
            }
            $command {*}$corner_args {*}$arguments
        }
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    read_sdc $::env(FLOW_SDC)
    set_corner_wire_rc slow
    set_dont_use $::layout_dont_use
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc instances_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

# macro origins go on the manufacturing grid
proc place_macro_at {inst x y orientation} {
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc macro_box_microns {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports -quiet $pattern] {
            lappend matched [get_full_name $port]
        }
        if {$matched eq {}} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -command compare_bits $matched]
    }
    return $names
}

proc compare_bits {first second} {
    if {[regexp {^(.*)\[(\d+)\]$} $first -> first_bus first_bit]
        && [regexp {^(.*)\[(\d+)\]$} $second -> second_bus second_bit]
        && $first_bus eq $second_bus} {
        return [expr {$first_bit - $second_bit}]
    }
    return [string compare $first $second]
}

# a run of pins along one edge, the first at start and each next one a pitch further
proc place_pin_run {ports edge start pitch layer} {
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list $position $::die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

# fence the cells of the named instances into boxes, all but the SRAM wrappers inside them, which stay
# by their macro; the fence keeps all other cells out
proc assign_region {name boxes instances} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]

    set wrappers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend wrappers [file dirname [string map {\\ {}} [$inst getName]]]/
        }
    }

    set count 0
    foreach inst [$block getInsts] {
        set path [string map {\\ {}} [$inst getName]]
        set member 0
        foreach prefix $instances {
            if {[string first $prefix/ $path] == 0} {
                set member 1
                foreach wrapper $wrappers {
                    if {[string first $wrapper $path] == 0 && [string length $wrapper] > [string length $prefix/]} {
                        set member 0
                    }
                }
            }
        }
        if {$member} {
            $group addInst $inst
            incr count
        }
    }
    puts "region $name: $count cells of $instances"
}

# Cells that repair and the trees add join no group, so the legalizer would push them out of the
# regions. Those that stand inside a region join its group before every legalization, except in
# the output strips, which are left to the output registers.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            if {[string match sram_outputs_* [$group getName]]} {
                continue
            }
            foreach box [$region getBoundaries] {
                lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach region $regions {
            lassign $region group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "regions: $count added cells joined their region"
    adopt_stranded_cells
}

# A cell that repair leaves on a macro, its halo, a blockage or an output strip has no free row
# nearby, and the legalizer takes it to the nearest row that no fence holds, which for the weight
# memories' tie cells and the lower west region's repeaters is the band, 900 um away. Such a cell
# joins the region of its loads when they are all in one, an SRAM counting as the region of its
# wrapper's cells.
proc adopt_stranded_cells {} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $::macro_halo]
    set blocked {}
    set wrappers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            dict set wrappers [file dirname [string map {\\ {}} [$inst getName]]]/ [$inst getName]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        if {[string match sram_outputs_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # the region of each SRAM's wrapper, from the cells of the wrapper outside the output strips
    set macro_group {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [string match sram_outputs_* [$group getName]]} {
            continue
        }
        set path [string map {\\ {}} [$inst getName]]
        dict for {wrapper macro} $wrappers {
            if {[string first $wrapper $path] == 0} {
                dict set macro_group $macro $group
            }
        }
    }

    set stranded {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend stranded $inst
                break
            }
        }
    }

    # repeat, since a buffer of a tree finds its region only once the buffers below it have theirs
    set count 0
    set joined 1
    while {$joined} {
        set joined 0
        set left {}
        foreach inst $stranded {
            set groups {}
            set complete 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} {
                        continue
                    }
                    set cell [$load getInst]
                    if {[[$cell getMaster] isBlock]} {
                        set group [expr {[dict exists $macro_group [$cell getName]] ? [dict get $macro_group [$cell getName]] : "NULL"}]
                    } else {
                        set group [$cell getGroup]
                    }
                    if {$group eq "NULL"} {
                        set complete 0
                    } else {
                        dict set groups [$group getName] $group
                    }
                }
            }
            # a load in an output strip counts for the channel beside it, if the cell has loads there too
            if {[dict size $groups] > 1} {
                foreach name [dict keys $groups] {
                    if {[string match sram_outputs_* $name]} {
                        dict unset groups $name
                    }
                }
            }
            if {$complete && [dict size $groups] == 1} {
                [lindex [dict values $groups] 0] addInst $inst
                incr count
                set joined 1
            } else {
                lappend left $inst
            }
        }
        set stranded $left
    }
    puts "regions: $count cells on macros or blockages joined the region of their loads, [llength $stranded] left"
}

proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

proc macro_output_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

# the registers that an SRAM's outputs drive, as {pin_x load_iterm pin_y}
proc macro_output_bits {inst} {
    set bits {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend bits [list $pin_x $load $pin_y]
            }
        }
    }
    return $bits
}

# the edge of an SRAM that its output pins stand on: below, above, west or east
proc macro_pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [$iterm getBBox]
            set distances [dict create \
                below [expr {[$pin yMin] - [$box yMin]}] above [expr {[$box yMax] - [$pin yMax]}] \
                west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
            return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        }
    }
    return {}
}

# The strip beside the SRAM's pin edge, beyond the halo, as {x0 y0 x1 y1 side}. Along a horizontal
# edge it is whole rows covering depth; along an upright edge it is three times as deep, so that a
# scan flop fits across it.
proc macro_output_strip {inst depth halo} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set side [macro_pin_side $inst]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    switch $side {
        below {
            set y1 [expr {[$box yMin] - $halo}]
            set y0 [expr {(($y1 - $depth) / $row) * $row}]
            set y1 [expr {(($y1 + $row - 1) / $row) * $row}]
            return [list [$box xMin] $y0 [$box xMax] $y1 $side]
        }
        above {
            set y0 [expr {[$box yMax] + $halo}]
            set y1 [expr {(($y0 + $depth + $row - 1) / $row) * $row}]
            set y0 [expr {($y0 / $row) * $row}]
            return [list [$box xMin] $y0 [$box xMax] $y1 $side]
        }
        west {
            set x1 [expr {[$box xMin] - $halo}]
            return [list [expr {$x1 - 3 * $depth}] [$box yMin] $x1 [$box yMax] $side]
        }
        east {
            set x0 [expr {[$box xMax] + $halo}]
            return [list $x0 [$box yMin] [expr {$x0 + 3 * $depth}] [$box yMax] $side]
        }
    }
    error "no output pin found on [$inst getName]"
}

# The registers that an SRAM's outputs drive are fenced into the strip along a horizontal pin edge.
# Along an upright edge a strip would keep a quarter of the bank pair's channel from all other cells,
# so those registers are placed at their pins after global placement instead.
proc fence_macro_outputs {depth halo} {
    set block [ord::get_db_block]
    set depth [ord::microns_to_dbu $depth]
    set halo [ord::microns_to_dbu $halo]
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bits [macro_output_bits $inst]
        if {$bits eq {}} {
            continue
        }

        lassign [macro_output_strip $inst $depth $halo] x0 y0 x1 y1 side
        if {$side in {west east}} {
            continue
        }
        set name "sram_outputs_$index"
        incr index
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        foreach bit $bits {
            $group addInst [[lindex $bit 1] getInst]
        }
    }
    puts "regions: output registers of $index SRAMs fenced along their pins"
}

# Global placement leaves the output registers anywhere along their fence, up to 700 um from their
# pin, and the unbuffered output net then runs along the channel. Each register goes to its own pin,
# with its input pin over the SRAM pin. Along a horizontal edge a scan flop (16.8 um) is wider than
# the weight memories' pin pitch (11.24 um), so the bits alternate between the two rows nearest the
# edge. Along an upright edge each register takes the row at its pin, next to the halo, and stays
# there while legalization moves the cells that global placement left on that spot.
proc place_macro_outputs {depth halo} {
    set block [ord::get_db_block]
    set depth [ord::microns_to_dbu $depth]
    set halo [ord::microns_to_dbu $halo]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bits [macro_output_bits $inst]
        if {$bits eq {}} {
            continue
        }

        # rows of the strip, nearest to the pin edge first
        lassign [macro_output_strip $inst $depth $halo] x0 y0 x1 y1 side
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 && [$row_box xMax] > $x0 && [$row_box xMin] < $x1} {
                dict set rows [$row_box yMin] [list [$row getOrient] [$row_box xMin]]
            }
        }
        if {$rows eq {}} {
            puts "regions: no row beside the pins of [$inst getName]"
            continue
        }

        if {$side in {below above}} {
            set order [expr {$side eq "below" ? "-decreasing" : "-increasing"}]
            set row_y [lrange [lsort -integer $order [dict keys $rows]] 0 1]
            set index 0
            foreach bit [lsort -integer -index 0 $bits] {
                lassign $bit pin_x load
                set register [$load getInst]
                set y [lindex $row_y [expr {$index % [llength $row_y]}]]
                $register setOrient [lindex [dict get $rows $y] 0]
                set offset [expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2 - [[$register getBBox] xMin]}]
                $register setLocation [expr {$pin_x - $offset}] $y
                $register setPlacementStatus PLACED
                incr index
                incr moved
            }
            continue
        }

        foreach bit $bits {
            lassign $bit - load pin_y
            set register [$load getInst]
            set y [lindex [lsort -integer [dict keys $rows]] 0]
            foreach row_y [dict keys $rows] {
                if {abs($row_y + [[$register getMaster] getHeight] / 2 - $pin_y) < abs($y + [[$register getMaster] getHeight] / 2 - $pin_y)} {
                    set y $row_y
                }
            }
            lassign [dict get $rows $y] orient row_x
            $register setOrient $orient
            set width [[$register getMaster] getWidth]
            if {$side eq "east"} {
                set x [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
            } else {
                set x [expr {$row_x + (($x1 - $width - $row_x) / $site_width) * $site_width}]
            }
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            incr moved
        }
    }
    puts "regions: $moved output registers moved to their SRAM pins"
}

# Sign-off extracts each routed layout once with the platform's rules and times the slow corner with
# 1.12 times that capacitance and the fast corner with 0.88 times, by the SPEF's capacitance unit.
# The layout is written as DEF and extracted by OpenROAD as sign-off extracts it
# (flow/stages/extract.tcl); each corner's copy differs from the nominal SPEF only in its unit.
# Returns a dict of corner and SPEF file.
proc extract_layout {name corners} {
    set def $::build_dir/$name.def
    set nominal $::build_dir/${name}_nominal.spef
    write_def $def
    set lefs [concat [list $::tech_lef $::cell_lef] $::macro_lefs]
    set log $::build_dir/${name}_extraction.log
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_RULES=$::extraction_rules \
            EXTRACT_SPEF=$nominal $::extractor -exit -no_splash $::env(FLOW_DIR)/stages/extract.tcl >& $log} failure]} {
        error "extraction of $def failed ($failure), see $log"
    }
    if {![file exists $nominal]} {
        error "extraction of $def wrote no SPEF, see $log"
    }
    set files {}
    foreach corner $corners {
        set factor [dict get $::corner_cap_factors $corner]
        set path $::build_dir/${name}_$corner.spef
        set source [open $nominal]
        set sink [open $path.new w]
        set header 1
        while {[gets $source line] >= 0} {
            if {$header && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $factor}] $unit"
                set header 0
            }
            puts $sink $line
        }
        close $source
        close $sink
        if {$header} {
            error "no capacitance unit in $nominal"
        }
        file rename -force $path.new $path
        dict set files $corner $path
    }
    file delete $nominal $def
    return $files
}

# each corner of the session on its own parasitics
proc extract_corners {{name extracted}} {
    set ::extracted_spefs [extract_layout $name {slow fast}]
    reread_extracted
}

# Sign-off reads its parasitics again after its constraints, since the timer takes a port's load from
# the constraints only then; the stages that extract before they read the constraints do the same.
proc reread_extracted {} {
    dict for {corner path} $::extracted_spefs {
        read_spef -corner $corner $path
    }
}
