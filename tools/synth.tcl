set top $::env(DESIGN)

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# the first Liberty sets the units, so the macros come last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their source names, constant and equal ones included, so that the register-level checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# file list: sources and include folders, relative to the root or to the list
set list_dir [file dirname $::env(RTL_LIST)]
set handle [open $::env(RTL_LIST)]
set words [regsub -all -line {(#|//).*$} [read $handle] {}]
close $handle
set sources {}
set options [list -top $top]
set expect_include 0
foreach word $words {
    if {$expect_include} {
        lappend options -include $word
        set expect_include 0
    } elseif {$word eq "-I"} {
        set expect_include 1
    } elseif {[string match +incdir+* $word]} {
        foreach folder [lsearch -all -inline -not [split [string range $word 8 end] +] {}] {
            lappend options -include $folder
        }
    } elseif {[file exists $word]} {
        lappend sources $word
    } else {
        lappend sources [file join $list_dir $word]
    }
}
if {$::env(RADIX_UNITS) ne ""} {
    lappend options -parameter RADIX_UNITS=$::env(RADIX_UNITS)
}
read_rtl {*}$options $sources

# units stay modules of their own for the per-unit count, and the netlist is written flat
set units {}
foreach unit $::env(SYNTH_UNITS) {
    foreach source $sources {
        set handle [open $source]
        set text [read $handle]
        close $handle
        if {[regexp "(^|\n)\\s*module\\s+$unit\\M" $text]} {
            lappend units $unit
            break
        }
    }
}
set_keep_hierarchy $units
set_flatten_separator /

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_cells.rpt
report_design_area > $::env(SYNTH_REPORT_DIR)/synth_area.rpt
report_wns > $::env(SYNTH_REPORT_DIR)/synth_timing.rpt
report_tns >> $::env(SYNTH_REPORT_DIR)/synth_timing.rpt
report_checks -path_count 5 >> $::env(SYNTH_REPORT_DIR)/synth_timing.rpt

write_netlist -flat -paths $::env(SYNTH_NETLIST)
