# Slew and hold repair on the ECO's own routed and extracted top

# The first pass repairs on the base route's parasitics and then routes its
# changes, which lengthens some nets again. Run M3's sign-off found 20 slew
# misses on window nets and six hold misses of up to 7.6 ps at SS on ring
# inputs, all met in the first pass's own figures. This pass reads the
# routed result's extraction, reads the constraints on it, so that the port budgets count
# from the register that the final clock puts nearest the mean, and repairs
# what is left before routing its few changes.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
load_design [file join $source_dir 6_1_fill.odb] [file join $source_dir 6_1_fill.sdc]

# The stage scripts set the dont-use list in each session, and the database
# does not keep it. Without it, T12's ECO buffered 83 um window nets with
# HB1xp67 and fixed hold with HB4xp67.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The pass reads the SPEF that the source variant's final report extracted
# in a session of its own. In T12 this pass extracted in the same session
# before routing, and its detailed route then reached 607,250 violations
# halfway through its first iteration.
set spef_file [file join $::env(RESULTS_DIR) $source_dir 6_final.spef]
if {![file exists $spef_file]} {
  error "ECO pass: $spef_file is missing; run the source variant's final report first"
}
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

proc report_state {label} {
  utl::report [format "ECO pass %s: setup %.1f ps SS, %.1f ps FF; hold %.1f ps SS, %.1f ps FF; %d slew, %d capacitance misses" $label \
    [worst_slack -corner slow -max] [worst_slack -corner fast -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"

source [file join [file dirname [info script]] .. common eco_steps.tcl]
set before [eco_cell_state $block]
remove_fillers
global_route -start_incremental

# Repair
# Only the nets that this pass changes are routed again, so a small margin
# covers their reroute.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper
repair_timing_helper -hold
if {[info exists ::env(NLC_HOLD_CELL)] && $::env(NLC_HOLD_CELL) ne ""} {
  source [file join [file dirname [info script]] .. common hold_paths.tcl]
}
report_state "repaired"

set route_markers [file join $::env(REPORTS_DIR) $source_dir eco_route_drc.rpt]
eco_clear_supply_markers $block $route_markers
eco_legalize $block $before
set touched [dict merge [eco_touched_nets $block $before] [eco_marker_nets $block $route_markers] \
  [eco_pin_break_nets $block]]
eco_reroute $touched $::env(REPORTS_DIR)/congestion_eco_pass.rpt \
  $::env(REPORTS_DIR)/eco_pass_route_drc.rpt [file join $::env(LOG_DIR) 6_eco_pass.log]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
