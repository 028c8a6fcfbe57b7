# Port budgets against the built tree, then setup and hold repair

# SDC_FILE is gone by this stage, so the flow passes the constraints as
# NLC_SDC. With clock_tree_built set, the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
estimate_parasitics -placement

# NLC_REPAIR_ARGS adds a level's own repair options.
repair_timing_helper {*}[expr {[info exists ::env(NLC_REPAIR_ARGS)] ? $::env(NLC_REPAIR_ARGS) : ""}]
# A level can name a delay cell for the hold misses that the repair leaves.
if {[info exists ::env(NLC_HOLD_CELL)] && $::env(NLC_HOLD_CELL) ne ""} {
  source [file join [file dirname [info script]] hold_paths.tcl]
}
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
