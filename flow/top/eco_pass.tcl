# Slew and hold repair on the ECO's own routed and extracted top

# The first pass repairs on the base route's parasitics and then routes its
# changes, which lengthens some nets again. Run M3's sign-off found 20 slew
# misses on window nets and six hold misses of up to 7.6 ps at SS on ring
# inputs, all met in the first pass's own figures. This pass extracts the
# routed result, reads the constraints on it, so that the port budgets count
# from the register that the final clock puts nearest the mean, and repairs
# what is left before routing its few changes.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
load_design [file join $source_dir 6_1_fill.odb] [file join $source_dir 6_1_fill.sdc]
set block [ord::get_db_block]

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/6_eco_pass.spef
write_spef $spef_file
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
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

eco_legalize $block $before
eco_reroute [eco_touched_nets $block $before] $::env(REPORTS_DIR)/congestion_eco_pass.rpt \
  $::env(REPORTS_DIR)/eco_pass_route_drc.rpt [file join $::env(LOG_DIR) 6_eco_pass.log]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
