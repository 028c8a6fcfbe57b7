# Hold left after repair_timing, mended on the shortest paths (sourced after a repair)
#
# repair_timing -hold puts its delay on a driver for all the loads that miss
# hold, so a miss whose driver also feeds setup-critical paths can stay. Here
# each endpoint that still misses gets buffers of NLC_HOLD_CELL on its
# shortest path, one a round, where the setup slack keeps SETUP_SLACK_MARGIN
# and NLC_HOLD_SETUP_COST more. Slacks are in the SDC's time unit (ps).

# The cell is found once for each corner's library, and the first one is taken.
set hold_cell [lindex [get_lib_cells $::env(NLC_HOLD_CELL)] 0]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set setup_keep [expr {([info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0) + \
  ([info exists ::env(NLC_HOLD_SETUP_COST)] ? $::env(NLC_HOLD_SETUP_COST) : 40)}]
set hold_rounds [expr {[info exists ::env(NLC_HOLD_ROUNDS)] ? $::env(NLC_HOLD_ROUNDS) : 8}]
set ::hold_path_buffers 0
set ::hold_path_skipped [dict create]

proc hold_path_endpoints {margin} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
  }
  return $endpoints
}

# The delay goes on the cell input nearest the endpoint, along its shortest
# path, whose worst setup path still keeps the slack. At the ring node a
# register's D pin often carries both, a short data path and a long select
# path from ring_ret_out_ready, and only the data input of its mux has room.
proc hold_path_pin {endpoint keep} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_buffer] && [string match "hold_path_buffer*" [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup >= $keep} {
      return $pin
    }
  }
  return ""
}

for {set round 0} {$round < $hold_rounds} {incr round} {
  set endpoints [hold_path_endpoints $hold_margin]
  set added 0
  set done [dict create]
  dict for {name entry} $endpoints {
    lassign $entry endpoint slack
    set pin [hold_path_pin $endpoint $setup_keep]
    if {$pin eq ""} {
      dict set ::hold_path_skipped $name [format "hold %.1f ps, no input on its shortest path keeps %.1f ps of setup" $slack $setup_keep]
      continue
    }
    dict unset ::hold_path_skipped $name
    if {[dict exists $done [get_full_name $pin]]} {
      continue
    }
    dict set done [get_full_name $pin] 1
    set inst [get_cells -of_objects $pin]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    incr ::hold_path_buffers
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_path_buffer_$::hold_path_buffers -net_name hold_path_net_$::hold_path_buffers
    incr added
  }
  utl::report [format "Hold paths round %d: %d endpoints under %.1f ps, %d buffers added" \
    $round [dict size $endpoints] $hold_margin $added]
  if {!$added} {
    break
  }
}
dict for {name reason} $::hold_path_skipped {
  utl::report "Hold paths: $name left, $reason"
}
utl::report "Hold paths: $::hold_path_buffers buffers of [get_full_name $hold_cell] at endpoints"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
