source $::env(BLOCK_DIR)/setup.tcl
foreach script [glob $::env(FLOW_DIR)/lib/*.tcl] {
    source $script
}
set_thread_count $::env(THREADS)

# Hold of one mode at the fast corner, in a session with that corner alone, as sign-off times it:
# the mode's own constraints, then the routed layout's fast-corner parasitics.
#   HOLD_DB      routed database
#   HOLD_SDC     the mode's constraints
#   HOLD_SPEF    fast-corner parasitics extracted from that layout
#   HOLD_REPORT  report to write
read_stage_libraries fast
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

set report $::env(HOLD_REPORT)
report_worst_slack -min -digits 3 > $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
