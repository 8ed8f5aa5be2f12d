source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
set_corner_wire_rc slow

source $::env(BLOCK_DIR)/floorplan.tcl

report_design_area
save_stage 2_floorplan
