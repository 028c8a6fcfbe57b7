# Clock nets on M5 to M7

# The tree was built with M5's resistance, and the tile feeds run up to
# 350 um across the band and the channels, so they must not take M2 to M4.
set_routing_layers -clock M5-M7

# Repair after global routing, when NLC_GRT_REPAIR is "design": the flow's
# slew and capacitance repair on global-route parasitics runs, and its
# timing repair is left out. That repair spent 40 minutes on 20 hold
# endpoints at the ring's input ports and was stopped; the long band nets
# still need buffering for their routed length (116 slew misses at sign-off
# in the first full pass). SKIP_INCREMENTAL_REPAIR must then be 0.
# Global-route parasitics showed 16 of those misses, so the repair keeps
# 30% of slew and 20% of capacitance in hand (trial G3: 316 buffers, no slew
# miss left at global route, setup unchanged).
if {[info exists ::env(NLC_GRT_REPAIR)] && $::env(NLC_GRT_REPAIR) eq "design"} {
  set ::env(SLEW_MARGIN) 30
  set ::env(CAP_MARGIN) 20
  proc ::repair_timing_helper {args} {
    utl::report "repair_timing after global routing left out (NLC_GRT_REPAIR = design)"
  }
}

# With NLC_GRT_REPAIR "hold", the timing repair after global routing mends
# hold alone. On T11's global route the strip's ring registers, clocked
# about 10 ps after the mean arrival that their port budgets take, read
# 30 ps short of hold at SS while their setup kept 43 ps, and the repair
# after the tree had seen them met on placement estimates.
if {[info exists ::env(NLC_GRT_REPAIR)] && $::env(NLC_GRT_REPAIR) eq "hold"} {
  set ::env(SLEW_MARGIN) 30
  set ::env(CAP_MARGIN) 20
  proc ::repair_timing_helper {args} {
    log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(NLC_REPAIR_ARGS) -verbose
  }
}
