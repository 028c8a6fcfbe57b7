# Placed nlc_top: slack at SS and FF, worst paths, cells, band use and a
# global-route congestion estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] geometry.tcl]

set report_file $::env(REPORTS_DIR)/3_place_summary.rpt
set report [open $report_file w]
proc note { text } {
  global report
  puts $report $text
  puts $text
}

estimate_parasitics -placement

# Timing
foreach corner {slow fast} {
  note [format "%s setup WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  note [format "%s hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end > $::env(REPORTS_DIR)/3_place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end \
  > $::env(REPORTS_DIR)/3_place_hold_ends.rpt
set report [open $report_file a]

# Cells
set block [ord::get_db_block]
set counts [dict create]
set core_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "CORE" } {
    if { [regexp {^(u_spine_row_[0-7]|u_band_[01])/} [$inst getName] -> owner] } {
      dict incr counts [string range $owner 2 end]
    } else {
      dict incr counts other
    }
    set core_area [expr { $core_area + [::top_geometry::microns [$master getWidth]] * [::top_geometry::microns [$master getHeight]] }]
  } else {
    dict incr counts $type
  }
}
dict for {kind count} $counts {
  note [format "cells %-12s %6d" $kind $count]
}

# Spine band use: standard-cell area over the rows' area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [::top_geometry::microns [$box dx]] * [::top_geometry::microns [$box dy]] }]
}
note [format "bands and strip: %.1f um2 of standard cells in %.1f um2 of rows, %.1f%%" \
  $core_area $row_area [expr { 100.0 * $core_area / $row_area }]]

set regions_file [open $::env(REPORTS_DIR)/3_regions.rpt r]
note [string trimright [read $regions_file]]
close $regions_file
close $report

# Congestion
# A global route on the placed database, not saved, estimates the use of
# band edges and the strip ahead of the clock tree.
if { [env_var_equals TOP_REPORT_ROUTE 1] } {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
  set report [open $report_file a]
  puts $report "global route: see 3_place_congestion.rpt and 3_place_report.log"
  close $report
}
