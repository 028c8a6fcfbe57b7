# Clock procedures shared by the top's tree step (flow/top/tile_clocks.tcl),
# its ECO stage (flow/top/eco.tcl) and the clock report (scripts/clock_report.tcl)

# Mean latency from a block's clock pin to its flops: the mean of the 'all'
# line of the block's own clock report (scripts/clock_report.tcl)
proc clock_report_mean {report} {
  if {![file exists $report]} {
    utl::error FLW 9703 "Clock: $report, a block's clock report, does not exist (make tile-views writes the tile's)"
  }
  set handle [open $report r]
  set text [read $handle]
  close $handle
  if {![regexp -line {^all\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s*$} $text -> value]} {
    utl::error FLW 9704 "Clock: no 'all' line in $report"
  }
  return $value
}

# The register tap (clock_tap_*) above a clock pin, through buffers and
# clock gates; empty when the pin hangs from none
proc clock_tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Pins of the registers next to the ports: the endpoints of the inputs and
# the startpoints of the outputs. The scan ports carry data only in shift,
# at the 10 ns period, and are left out.
proc port_register_pins {} {
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
  }]
  set outputs [lmap port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
  }]
  return [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
}
