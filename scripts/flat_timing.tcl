# Flat timing of nlc_top with its sixteen tiles linked from the tile's netlist,
# run as sta -no_init -no_splash -exit scripts/flat_timing.tcl with the
# settings below in the environment

source [file join [file dirname [info script]] sta_session.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

# Worst path ends and the count of endpoints below a slack, for a selection
# of paths. Path ends are read at once, because OpenSTA deletes them at the
# next timing update.
proc worst_path {side selection} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      set worst [list $slack $start [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

proc endpoints_below {side limit selection} {
  set cap 200000
  set ends [find_timing_paths -path_delay $side -group_path_count $cap -endpoint_path_count 1 \
    -slack_max $limit {*}$selection]
  set count [llength $ends]
  return [expr {$count >= $cap ? ">=$count" : $count}]
}

# The SPEF names its hierarchy divider. The extractor writes '|' when the
# netlist is flat and its names hold '/' (the kept spine rows' cells and
# nets, the clock buffers named after them). OpenSTA reads such a name as a
# path, and left 2,360 of the top's loaded drivers unannotated. Those files
# are read from a copy with '/' as the divider and every literal '/' escaped,
# which is how the flat netlist's escaped names read in OpenSTA.
proc read_spef_file {path options} {
  set divider /
  set handle [open $path]
  while {[gets $handle line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  set copy ""
  if {$divider ne "/"} {
    set out [file tempfile copy flat_timing.spef]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
      if {[string match {\*DIVIDER*} $line]} {
        puts $out "*DIVIDER /"
      } else {
        puts $out [string map [list / \\/ $divider /] $line]
      }
    }
    close $handle
    close $out
    set path $copy
  }
  set error [catch {read_spef {*}$options $path} message]
  if {$copy ne ""} {
    file delete $copy
  }
  if {$error} {
    error $message
  }
}

# A scan flop is clocked when a rising clock edge reaches its clock pin.
# OpenSTA still lists the clock on a pin that sees only falling edges.
proc rising_clock {pin} {
  set found 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

proc describe {worst} {
  if {![llength $worst]} {
    return "no path"
  }
  lassign $worst slack start end
  return "[format %.1f $slack] ps, $start -> $end"
}

# Settings: NLC_MODE (func, shift or scan_free), NLC_CORNER (ss or ff),
# NLC_TOP_CLOCK (tree, ideal or balanced) and NLC_THREADS, and further down
# NLC_TOP_NETLIST and NLC_TILE_NETLIST, optionally NLC_TOP_SPEF with
# NLC_TILE_SPEF (NLC_SPEF_ESTIMATED 1 for placement estimates),
# NLC_PORT_REFERENCE_PIN and NLC_BOUNDARY_MARGIN (ps at FF)
set started [clock seconds]
set mode [setting NLC_MODE func]
set corner [setting NLC_CORNER ss]
set top_clock [setting NLC_TOP_CLOCK tree]
set threads [setting NLC_THREADS 3]
if {$mode ni {func shift scan_free}} {
  stop settings "NLC_MODE is '$mode', not func, shift or scan_free"
}
if {$corner ni {ss ff}} {
  stop settings "NLC_CORNER is '$corner', not ss or ff"
}
if {$top_clock ni {tree ideal balanced}} {
  stop settings "NLC_TOP_CLOCK is '$top_clock', not tree, ideal or balanced"
}
sta::set_thread_count $threads
puts "flat_timing: mode $mode, corner $corner, top clock $top_clock, $threads threads"

# Liberty of one corner, all three thresholds
sta::suppress_msg 1212
set libs [read_corner_libraries $corner]
puts "flat_timing: [llength $libs] Liberty files at [string toupper $corner]"

# Netlists
foreach level {TILE TOP} {
  set path [setting NLC_${level}_NETLIST ""]
  if {$path eq "" || ![file isfile $path]} {
    stop netlist "no [string tolower $level] netlist '$path'"
  }
  if {[catch {read_verilog $path} message]} {
    stop netlist "$path: $message"
  }
  puts "flat_timing: read $path"
}
sta::redirect_string_begin
set link_error [catch {link_design -no_black_boxes nlc_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
set missing [regexp -all -inline -line {^.*not found.*$} $link_log]
if {$link_error || [llength $missing] || [catch {sta::network_leaf_instance_count} leaves]} {
  set reason [expr {[llength $missing] ? "[llength $missing] modules or cells not found, such as [lindex $missing 0]" : $message}]
  stop link "nlc_top did not link, $reason"
}
set tiles 0
set bad_tiles {}
for {set index 0} {$index < 16} {incr index} {
  set tile [sta::find_instance u_tile_$index]
  if {$tile eq "NULL" || $tile eq ""} {
    lappend bad_tiles "u_tile_$index missing"
  } elseif {[$tile is_leaf] || [get_property $tile ref_name] ne "nlc_tile"} {
    lappend bad_tiles "u_tile_$index is [get_property $tile ref_name], not the nlc_tile module"
  } else {
    incr tiles
  }
}
verdict link [expr {$tiles == 16}] [string trim "nlc_top linked flat, $leaves leaf cells, $tiles of 16 tiles from the tile netlist $bad_tiles"]
if {$tiles != 16} {
  stop link "the top is not linked with sixteen tiles"
}

# Port budgets' reference register
# The top's own session names it. Left to the SDC here, the mean clock
# arrival it is picked by would take in the tiles' flops.
set reference_name [setting NLC_PORT_REFERENCE_PIN ""]
if {$reference_name ne ""} {
  set reference [sta::find_pin $reference_name]
  if {$reference eq "NULL" || $reference eq ""} {
    stop port_reference "NLC_PORT_REFERENCE_PIN '$reference_name' matches no pin"
  }
  if {[string match u_tile_* $reference_name] || $reference ni [all_registers -clock_pins]} {
    stop port_reference "NLC_PORT_REFERENCE_PIN '$reference_name' is no clock pin of the top's registers"
  }
  set ::port_reference_pin $reference_name
}

# Constraints
# scan_free is the shift mode with scan_en left free, so that every clock
# gate passes the clock and the shift paths between gated flops are timed.
set clock_uncertainties {}
if {$top_clock eq "tree"} {
  set ::clock_tree_built 1
} else {
  rename set_clock_uncertainty sdc_set_clock_uncertainty
  proc set_clock_uncertainty {args} {
    lappend ::clock_uncertainties [lrange $args 0 end-1]
    sdc_set_clock_uncertainty {*}$args
  }
}
set sdc [file join $root constraints [expr {$mode eq "func" ? "nlc_top_func.sdc" : "nlc_top_shift.sdc"}]]
sta::redirect_string_begin
set sdc_error [catch {source $sdc} message]
set sdc_log [sta::redirect_string_end]
if {$top_clock ne "tree"} {
  rename set_clock_uncertainty {}
  rename sdc_set_clock_uncertainty set_clock_uncertainty
}
puts -nonewline $sdc_log
set unmatched [regexp -all -inline -line {^.*(not found|matched no|no objects).*$} $sdc_log]
if {$sdc_error} {
  stop sdc "$sdc: $message"
}
verdict sdc [expr {![llength $unmatched]}] [string trim "$sdc read, [llength $unmatched] names that match nothing [lrange $unmatched 0 3]"]
if {$mode eq "scan_free"} {
  unset_case_analysis [get_ports scan_en]
}
set period [sta::time_sta_ui [[get_clocks clk] period]]
puts "flat_timing: clk period [format %.0f $period] ps, scan_en [expr {$mode eq "func" ? "held 0" : "free"}]"

# Parasitics
set top_spef [setting NLC_TOP_SPEF ""]
set tile_spef [setting NLC_TILE_SPEF ""]
set estimate {}
if {$top_spef eq "" && $tile_spef eq ""} {
  lappend estimate "parasitics are not annotated"
  puts "flat_timing: parasitics are not annotated, so every wire counts as zero"
} else {
  foreach path [list $top_spef $tile_spef] {
    if {$path eq "" || ![file isfile $path]} {
      stop parasitics "both SPEF files are needed, and '$path' is missing"
    }
  }
  if {[catch {read_spef_file $top_spef {}} message]} {
    stop parasitics "$top_spef: $message"
  }
  for {set index 0} {$index < 16} {incr index} {
    if {[catch {read_spef_file $tile_spef [list -path u_tile_$index]} message]} {
      stop parasitics "$tile_spef on u_tile_$index: $message"
    }
  }
  if {[catch {unannotated_drivers} result]} {
    stop parasitics $result
  }
  lassign $result unannotated partial loaded
  if {[setting NLC_SPEF_ESTIMATED 0]} {
    lappend estimate "the parasitics are placement estimates"
  }
  verdict parasitics [expr {![llength $loaded] && $partial == 0}] [string trim \
    "$top_spef and $tile_spef on 16 tiles, [llength $loaded] loaded drivers unannotated,\
    [expr {$unannotated - [llength $loaded]}] without load, $partial partially [lrange $loaded 0 2]"]
}

# Tile clock roots
set roots {}
for {set index 0} {$index < 16} {incr index} {
  foreach pin [get_pins -of_objects [get_nets u_tile_$index/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend roots $pin
    }
  }
}

# A tree at the top level drives the tiles' pins and the top's gates
# through buffers, never straight from the port.
set port_loads 0
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {![get_property $pin is_hierarchical]} {
    incr port_loads
  }
}
if {$top_clock eq "tree" && $port_loads > 64} {
  stop clocks "the clk port drives $port_loads cell pins directly, so the top has no clock tree yet and must be timed with NLC_TOP_CLOCK ideal or balanced"
}

# Clocks
# Without the top's tree, the clock stays ideal at the top level and each
# tile's tree is propagated from its clock pin. A second clock,
# clk_tile, starts at the tile roots with the same edges and uncertainty,
# because OpenSTA can't propagate one clock from inner pins while it is
# ideal above them. balanced sets the top's registers at the tile's mean
# register latency, which is what the top's tree is asked to build. With
# SPEF, the wire from each tile's clock pin to its two root buffers is then
# left out, so hold between the branches under different roots can read
# some 15 ps low.
if {$top_clock eq "tree"} {
  set_propagated_clock [all_clocks]
} else {
  create_clock -name clk_tile -period $period -waveform [list 0 [expr {$period / 2.0}]] $roots
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] $roots
  set_propagated_clock [get_clocks clk_tile]
  set_assigned_transition 0 $roots
  foreach options $clock_uncertainties {
    if {[lsearch -regexp $options {^-(from|to|rise_from|fall_from|rise_to|fall_to)$}] >= 0} {
      stop clocks "the SDC sets an uncertainty between clocks ($options), which clk_tile can't copy"
    }
    set_clock_uncertainty {*}$options [get_clocks clk_tile]
  }
  if {$top_clock eq "balanced"} {
    # The mean is taken with scan_en free, so that the gated tile registers
    # count in shift as well and every mode gets the same latency.
    set held [dict get {func 0 shift 1 scan_free {}} $mode]
    if {$held ne ""} {
      unset_case_analysis [get_ports scan_en]
    }
    set tile_latency [mean_clock_arrival clk_tile]
    if {$held ne ""} {
      set_case_analysis $held [get_ports scan_en]
    }
    set_clock_latency $tile_latency [get_clocks clk]
    puts "flat_timing: top registers set at the tiles' mean register latency, [format %.1f $tile_latency] ps"
  } else {
    puts "flat_timing: top registers at ideal latency 0"
  }
}
if {$top_clock ne "tree"} {
  lappend estimate "the top has no clock tree ($top_clock clock)"
}

# Port budgets' reference register, as timed here
if {$reference_name ne ""} {
  set named "named by the top's own session"
} else {
  set chosen [array names ::clock_arrival::chosen clk,*]
  set reference [expr {[llength $chosen] ? $::clock_arrival::chosen([lindex $chosen 0]) : ""}]
  set named "picked by the SDC over all registers, tiles' included"
}
if {$reference eq ""} {
  puts "info port_reference/$mode/$corner: the port budgets count from the clock's edge, as there is no tree to pick a register from"
} else {
  sta::worst_slack_cmd max
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] clk]
  puts "info port_reference/$mode/$corner: the port budgets count from [get_full_name $reference] ($named),\
    clock arrival [format %.1f [sta::time_sta_ui [lindex [dict values $arrival] 0]]] ps"
}

# Registers and boundary pins
set top_registers {}
set tile_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_tile_* [get_full_name $cell]]} {
    lappend tile_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set scan_clocks {}
set scan_inputs {}
foreach cell $scan_cells {
  lappend scan_clocks [$cell find_pin CLK]
  lappend scan_inputs [$cell find_pin SI]
}
set tile_in {}
set tile_out {}
set tile_scan_in {}
set tile_scan_out {}
for {set index 0} {$index < 16} {incr index} {
  foreach pin [get_pins -of_objects [get_cells u_tile_$index]] {
    set port [regsub {\[.*} [lindex [split [get_full_name $pin] /] end] {}]
    switch -- $port {
      clk - scan_en {}
      scan_in {lappend tile_scan_in $pin}
      scan_out {lappend tile_scan_out $pin}
      default {
        if {[get_property $pin direction] eq "input"} {
          lappend tile_in $pin
        } else {
          lappend tile_out $pin
        }
      }
    }
  }
}
puts "flat_timing: [llength $top_registers] top and [llength $tile_registers] tile registers,\
  [llength $scan_cells] scan flops, tile pins per tile: [expr {[llength $tile_in] / 16}] in,\
  [expr {[llength $tile_out] / 16}] out, [expr {[llength $tile_scan_in] / 16}] scan in,\
  [expr {[llength $tile_scan_out] / 16}] scan out"

# Whole design
# Setup is signed off at SS only, hold at SS and FF.
set judge_setup [expr {$corner eq "ss"}]
set worst_setup [worst_path max {}]
set worst_hold [worst_path min {}]
if {$judge_setup} {
  verdict setup/$mode/$corner [expr {[llength $worst_setup] && [lindex $worst_setup 0] >= 0}] \
    "worst [describe $worst_setup], [endpoints_below max 0 {}] endpoints below 0"
} else {
  puts "info setup/$mode/$corner: worst [describe $worst_setup] (setup is signed off at SS)"
}
verdict hold/$mode/$corner [expr {[llength $worst_hold] && [lindex $worst_hold 0] >= 0}] \
  "worst [describe $worst_hold], [endpoints_below min 0 {}] endpoints below 0"

# Boundary paths
# Hold across the boundary keeps a margin at FF, because flat timing is
# the only place that sees the top's tree against the tile's.
set margin 0.0
if {$corner eq "ff"} {
  set margin [setting NLC_BOUNDARY_MARGIN 25]
}
set boundaries [list \
  spine_to_tile [list -from $top_registers -through $tile_in -to $tile_registers] \
  tile_to_spine [list -from $tile_registers -through $tile_out -to $top_registers] \
  scan_into_tile [list -from $top_registers -through $tile_scan_in] \
  scan_out_of_tile [list -through $tile_scan_out -to [get_ports scan_out*]]]
foreach {name selection} $boundaries {
  set setup [worst_path max $selection]
  set hold [worst_path min $selection]
  # In func, scan_en is 0 and the top's scan_out gates hold the ports low,
  # so the path from a tile's scan_out to the ports must not be timed there.
  if {$name eq "scan_out_of_tile" && $mode eq "func"} {
    verdict boundary/$name/$mode/$corner [expr {![llength $setup] && ![llength $hold]}] \
      "timed paths with scan_en held 0: setup [describe $setup], hold [describe $hold] (none expected, the scan_out gates block them)"
    continue
  }
  if {![llength $setup] || ![llength $hold]} {
    verdict boundary/$name/$mode/$corner 0 "no timed path (setup [describe $setup], hold [describe $hold])"
    continue
  }
  set ok [expr {[lindex $hold 0] >= $margin}]
  set detail "hold [describe $hold], [endpoints_below min $margin $selection] endpoints below $margin ps; setup [format %.1f [lindex $setup 0]] ps"
  if {$judge_setup} {
    set ok [expr {$ok && [lindex $setup 0] >= 0}]
  }
  verdict boundary/$name/$mode/$corner $ok $detail
}

# Top ports
# The top's sign-off judges the port budgets. These figures show how the
# flat session reads them.
set ports [list top_inputs [list -from [all_inputs -no_clocks]] top_outputs [list -to [all_outputs]]]
foreach {name selection} $ports {
  set hold [worst_path min $selection]
  set setup [worst_path max $selection]
  puts "info $name/$mode/$corner: hold [describe $hold], [endpoints_below min $margin $selection] endpoints below $margin ps;\
    setup [describe $setup]"
}

# In func the scan_in gates hold each chain's first scan input at 0, so no
# path from the scan_in ports may be timed there.
if {$mode eq "func"} {
  set setup [worst_path max [list -from [get_ports scan_in*]]]
  set hold [worst_path min [list -from [get_ports scan_in*]]]
  verdict scan_in_gated/$mode/$corner [expr {![llength $setup] && ![llength $hold]}] \
    "timed paths from scan_in with scan_en held 0: setup [describe $setup], hold [describe $hold] (none expected, the scan_in gates block them)"
}

# Scan
# Every scan flop must see the clock. The shift constraints leave scan_en
# free, so every clock gate passes the rising edge in shift too.
sta::worst_slack_cmd max
set unclocked {}
foreach pin $scan_clocks {
  if {![rising_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
set clocked_detail [string trim "[expr {[llength $scan_clocks] - [llength $unclocked]}] of [llength $scan_clocks] scan flops clocked [lrange $unclocked 0 2]"]
verdict scan_clocked/$mode/$corner [expr {[llength $scan_clocks] > 0 && ![llength $unclocked]}] $clocked_detail
if {$mode eq "scan_free"} {
  set scan_hold [worst_path min [list -to $scan_inputs]]
  verdict scan_hold/$mode/$corner [expr {[llength $scan_hold] && [lindex $scan_hold 0] >= 0}] \
    "worst [describe $scan_hold], [endpoints_below min 0 [list -to $scan_inputs]] scan inputs below 0"
  set scan_setup [worst_path max [list -to $scan_inputs]]
  if {$judge_setup} {
    verdict shift_setup/$mode/$corner [expr {[llength $scan_setup] && [lindex $scan_setup 0] >= 0}] \
      "worst [describe $scan_setup] at [format %.0f $period] ps"
  } else {
    puts "info shift_setup/$mode/$corner: worst [describe $scan_setup] at [format %.0f $period] ps"
  }
}

if {[llength $estimate]} {
  puts "estimate: [join $estimate {, and }], so this is no sign-off result"
}
puts "flat_timing: [expr {[clock seconds] - $started}] s"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
