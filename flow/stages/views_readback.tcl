source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/stages/views_setup.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set model_name $::env(VIEW_MODEL)
set views $build_dir/views
set work $build_dir/views_work/readback
set result [open $work/session_$model_name.txt w]
set failures {}

# the block as a chip top sees it: abstract, timing model and a wrapper netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$design.lef
# the cells' Liberty serves the driving cell of the inputs
read_liberty [lindex [view_libraries $corner] 0]
read_liberty $views/$model_name.lib
read_verilog $work/chip_wrapper.v
link_design chip_wrapper

# linked items
set block [ord::get_db_block]
set instance [$block findInst u_terrace]
if {$instance eq "NULL"} {
    puts $result "FAIL $model_name: no instance u_terrace"
    close $result
    exit 1
}
set master [$instance getMaster]
if {[$master getName] ne $design || ![$master isBlock]} {
    lappend failures "u_terrace is a [$master getName], not the block $design from the abstract"
}
set model [get_property [get_cells u_terrace] liberty_cell]
if {$model eq "" || [get_full_name $model] ne "$model_name/$design"} {
    lappend failures "u_terrace is not linked to the model $model_name"
}
set open_pins {}
foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins [[$iterm getMTerm] getName]
    }
}
foreach port [$block getBTerms] {
    if {[$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
        lappend open_pins [$port getName]
    }
}
if {[llength $open_pins]} {
    lappend failures "pins without a connection: [lrange $open_pins 0 7]"
}
puts $result "$model_name link: u_terrace is [$master getName] ([get_full_name $model]), [llength [$instance getITerms]] pins,\
    [llength [$block getBTerms]] wrapper ports, [llength $open_pins] unconnected"

# a die with room around the block on every side, the block placed as a macro
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 50.0
set half [expr {$margin / 2}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $half $half [expr {$width + 2 * $margin - $half}] [expr {$height + 2 * $margin - $half}]] \
    -site $site
source $platform/make_tracks.tcl
place_macro -macro_name u_terrace -location [list $margin $margin] -orientation R0 -exact
place_pins -hor_layers $west_pin_layer -ver_layers [lindex $north_pin_layers 0]
set box [$instance getBBox]
set placed 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            incr placed
        }
    }
}
if {$placed != [llength [$block getBTerms]]} {
    lappend failures "[expr {[llength [$block getBTerms]] - $placed}] wrapper ports not placed"
}
puts $result "$model_name placement: die [format %.3f [expr {$width + 2 * $margin}]] x [format %.3f [expr {$height + 2 * $margin}]] um,\
    u_terrace at [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]],\
    $placed wrapper pins placed"

# timing; the wrapper's own wires are left ideal, so the figures are the model's and the budgets'
read_sdc $work/chip_wrapper_$model_name.sdc
report_checks -path_delay max -format full_clock -digits 3
report_checks -path_delay min -format full_clock -digits 3
puts $result [format "%s timing: worst setup slack %.3f ns, worst hold slack %.3f ns" $model_name \
    [worst_slack -max] [worst_slack -min]]

# An output that no arc of the model reaches is left unconstrained. That is expected only where
# the netlist ties the port to a constant.
set constants {}
set source [open $work/constant_outputs.txt]
foreach line [split [read $source] \n] {
    if {[llength $line] == 2} {
        dict set constants [lindex $line 0] [lindex $line 1]
    }
}
close $source
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops \
    -generated_clocks > $work/check_setup_$model_name.txt
set source [open $work/check_setup_$model_name.txt]
set headings {}
set expected {}
foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string match "wrote *" $line]} {
        continue
    } elseif {![string match " *" $line]} {
        set heading [string trim $line]
        dict set headings $heading 0
        continue
    }
    dict incr headings $heading
    set item [string trim $line]
    set port [get_ports -quiet $item]
    if {[string match "*unconstrained endpoints*" $heading] && $port ne "" && [dict exists $constants $item]
        && [llength [get_timing_edges -to [get_pins u_terrace/$item]]] == 0} {
        lappend expected $item
    } else {
        lappend failures "$heading $item"
    }
}
close $source
dict for {heading count} $headings {
    if {$count == 0} {
        lappend failures "$heading (no items listed)"
    }
}
puts $result "$model_name unconstrained: [llength $expected] outputs tied to a constant and reached by no arc\
    ([join [lrange $expected 0 7]][expr {[llength $expected] > 8 ? " ..." : ""}])"

foreach failure $failures {
    puts $result "FAIL $model_name $failure"
}
close $result
exit [expr {[llength $failures] > 0}]
