# Tile clock feeds, then the common repair

# Each tile clocks its flops a fixed latency after its clk pin (the clock
# tree path in its slow view). The tiles are fed from the clock port by a
# trunk to each band and up its axis, with a leaf buffer for every tile. The
# feeds are padded to the latest one, and the register tree is
# then delayed at its root until the tiles' flops and the top's registers
# are clocked together. Arrivals are the slow corner's late ones. The fast
# corner follows, because the tile's latency and the top's tree scale alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
estimate_parasitics -placement

set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::tile_clock_buffers 0

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr ::tile_clock_buffers
  lappend ::new_buffers $buffer
  return $buffer
}
set ::new_buffers {}

# Legalization moves only the buffers added since the last one. Left free,
# it pushed leaf buffers of the tree aside for the pads stacked on them,
# and some leaves then came out far later than their pads account for.
proc legalize_new {} {
  set block [ord::get_db_block]
  set fresh [dict create]
  foreach buffer $::new_buffers {
    dict set fresh [$buffer getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::new_buffers {}
}

# Inside latency: the latest flop from the slow view, for the tile feeds'
# arrival reports, and the mean of the tile's own clock report at SS, which
# the balance of the register tree against the tiles' flops uses, as the
# clock report and the ECO stage do
set view_file [lsearch -inline -glob $::env(SLOW_LIB_FILES) *nlc_tile_ss.lib]
set handle [open $view_file r]
set view_text [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $view_text -> inside_latest]} {
  utl::error FLW 9801 "Tile clocks: no clock tree path in $view_file"
}
source [file join [file dirname [info script]] .. common clock_levels.tcl]
set inside_latency [clock_report_mean $::env(NLC_TILE_CLOCK_SLOW)]
utl::report [format "Tile clocks: the tile's flops %.1f ps after its pin on average at SS, the latest %.1f ps" $inside_latency $inside_latest]

# Bands, clock port and the register tree's root
source [file join [file dirname [info script]] geometry.tcl]
set bands {}
foreach x0 $::top_geometry::band_x0 x1 $::top_geometry::band_x1 {
  lappend bands [list [expr {round(($x0 + $::top_geometry::keepout) * $dbu)}] \
    [expr {round(($x1 - $::top_geometry::keepout) * $dbu)}]]
}
set port [$block findBTerm clk]

# Root wire buffers taken out
# The tree step's clock net repair buffers the long wire from the port to
# the band taps, which this step then moves to the trunk's feet. In run M3
# such a buffer (wire2809) was left beside the port, and its net was routed
# up the middle column gap. The port drives the trunk's root directly
# instead.
set root_wires {}
set nets [list [$port getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] && ![string match clock_tap_* [$inst getName]]} {
      lappend root_wires [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $root_wires]} {
  remove_buffers {*}$root_wires
}
utl::report "Tile clocks: [llength $root_wires] buffers between the clock port and the register taps removed ([lrange $root_wires 0 5])"
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set strip_top [expr {round([::top_geometry::tile_y 0] * $dbu)}]

# Buffered feed of each tile
# A root buffer beside the port drives a trunk along the strip to the foot
# of each band, mirrored about the port. Up each band's axis, a buffer
# halfway between the two lower rows of tiles and one halfway between the
# two upper rows each drive a buffer at their two rows' clock pins, and
# each row buffer drives a leaf buffer at each edge of the band, beside the
# row's X and Y tile, so both tiles of a row get equal short wires.
set rows [dict create]
foreach entry $::tile_clock_pins {
  set tile_name [lindex $entry 0]
  set pin [[$block findInst $tile_name] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set band -1
  foreach span $bands index {0 1} {
    lassign $span x0 x1
    if {abs($pin_x - ($x0 + $x1) / 2) < ($x1 - $x0)} {
      set band $index
    }
  }
  if {$band < 0} {
    utl::error FLW 9803 "Tile clocks: $tile_name/clk is beside neither band"
  }
  set middle [expr {([lindex $bands $band 0] + [lindex $bands $band 1]) / 2}]
  dict lappend rows $band [list [expr {$pin_x < $middle ? "west" : "east"}] $pin_y $tile_name]
}

set tile_root [add_buffer $feed_master tile_clock_root $port_net $root_x [expr {$root_y + 3 * $dbu}]]
set feeds {}
dict for {band pins} $rows {
  lassign [lindex $bands $band] band_left band_right
  set axis [expr {($band_left + $band_right) / 2}]
  set row_ys [lsort -integer -unique [lmap item $pins {lindex $item 1}]]
  if {[llength $row_ys] != 4 || [llength $pins] != 8} {
    utl::error FLW 9802 "Tile clocks: band $band has [llength $pins] tile clock pins in [llength $row_ys] rows, 8 in 4 expected"
  }
  # A repeater halfway along the strip keeps each stretch of the trunk near
  # 75 um, so that no later repair has cause to buffer it again.
  set trunk_y [expr {$strip_top - 4 * $dbu}]
  set repeater [add_buffer $feed_master tile_clock_trunk_$band [[$tile_root findITerm Y] getNet] \
    [expr {($root_x + $axis) / 2}] $trunk_y]
  set foot [add_buffer $feed_master tile_clock_band_$band [[$repeater findITerm Y] getNet] $axis $trunk_y]
  # The strip's tap hangs from band 0's repeater, 75 um back along the
  # strip, so that its registers' feed holds about the same share of wire
  # as the bands' feeds. Hung from the clock pin and delayed by pads, which
  # slow down at SS about twice as much as at FF, the strip's registers
  # came 45 ps before the mean at FF on the first global route of these
  # changes while meeting it at SS.
  if {$band == 0} {
    set strip_tap [$block findInst clock_tap_strip]
    [$strip_tap findITerm A] disconnect
    [$strip_tap findITerm A] connect [[$repeater findITerm Y] getNet]
  }
  # The band's register tap hangs from the same foot, so that the 150 um
  # from the root to the foot is one wire, driven by one buffer, for the
  # band's tiles and registers alike. Fed from the clock pin on a wire of
  # its own, the tap's feed was buffered by the slew repair after global
  # routing, and T11's band registers came 74 ps (SS) and 68 ps (FF)
  # earlier than this step had balanced them on placement estimates.
  set band_tap [$block findInst clock_tap_band_$band]
  if {$band_tap eq "NULL"} {
    utl::error FLW 9804 "Tile clocks: no register tap clock_tap_band_$band"
  }
  [$band_tap findITerm A] disconnect
  [$band_tap findITerm A] connect [[$foot findITerm Y] getNet]
  foreach {half first} {lower 0 upper 2} {
    set half_y [expr {([lindex $row_ys $first] + [lindex $row_ys [expr {$first + 1}]]) / 2}]
    set branch [add_buffer $feed_master tile_clock_band_${band}_$half [[$foot findITerm Y] getNet] $axis $half_y]
    foreach index [list $first [expr {$first + 1}]] {
      set row_y [lindex $row_ys $index]
      set row_buffer [add_buffer $feed_master tile_clock_band_${band}_row_$index [[$branch findITerm Y] getNet] $axis $row_y]
      foreach tile $pins {
        lassign $tile side pin_y tile_name
        if {$pin_y != $row_y} {
          continue
        }
        set edge_x [expr {$side eq "west" ? $band_left + 2 * $dbu : $band_right - 4 * $dbu}]
        set leaf [add_buffer $feed_master tile_clock_$tile_name [[$row_buffer findITerm Y] getNet] $edge_x $pin_y]
        [[$block findInst $tile_name] findITerm clk] connect [[$leaf findITerm Y] getNet]
        lappend feeds [list $tile_name $leaf]
      }
    }
  }
}
legalize_new

estimate_parasitics -placement
foreach feed $feeds {
  set tile_name [lindex $feed 0]
  utl::report [format "Tile clocks: %s fed at %.1f ps" $tile_name [arrival $tile_name/clk]]
}

# Delay buffers ahead of a cell's input pin, placed beside the cell
proc insert_pads {cell count prefix} {
  set input [$cell findITerm A]
  lassign [$cell getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    $input disconnect
    incr ::tile_clock_pads
    set pad [add_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${prefix}_$::tile_clock_pads $net $x $y]
    $input connect [[$pad findITerm Y] getNet]
  }
}
set ::tile_clock_pads 0

# Feeds padded to the latest one
# The pads go ahead of each tile's leaf buffer, which keeps driving the
# wire into the tile. A pad is taken as 15 ps in the first round, and as
# what the pads gave in the next.
set pad_delay 15.0
set pending [dict create]
for {set round 0} {$round < 3} {incr round} {
  set latest 0.0
  foreach feed $feeds {
    set latest [expr {max($latest, [arrival [lindex $feed 0]/clk])}]
  }
  set added 0
  set gained 0.0
  foreach feed $feeds {
    lassign $feed tile_name last
    set before [arrival $tile_name/clk]
    set count [expr {int(($latest - $before) / $pad_delay)}]
    if {$count > 0} {
      insert_pads $last $count tile_clock_pad
      incr added $count
      dict set pending $tile_name $before
    }
  }
  if {!$added} {
    break
  }
  legalize_new
  estimate_parasitics -placement
  dict for {tile_name before} $pending {
    set gained [expr {$gained + [arrival $tile_name/clk] - $before}]
  }
  set pad_delay [expr {max(5.0, $gained / $added)}]
  set pending [dict create]
}

# Leaf buffers padded to the latest leaf
# The tree's upper levels drive between 9 and 20 leaf buffers each, so the
# leaves under the heaviest ones (by the south pins) clock their registers
# up to 80 ps after the others. Each leaf buffer that drives registers gets
# pads ahead of it until its registers' mean arrival is within one pad of
# the latest leaf's. The target is the latest leaf before any pad, and the
# pad's delay is measured again after each round: chasing the latest leaf
# of each round with a delay taken from the tile feeds overshot, and the
# target climbed (2,838 pads and leaf means from 520 to 631 ps in trial C1).
# A leaf below another leaf (behind a clock gate on a leaf's net) waits for
# the round after the upper one is padded, since those pads delay it too.
# Pads moved apart by legalization give some leaves far more delay than
# others, so a leaf gets at most two pads a round. A leaf above others
# takes only the pads that its lowest follower still has room for.
proc upper_leaves {inst leaves} {
  set uppers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $leaves [$inst getName]]} {
      lappend uppers [$inst getName]
    }
  }
  return $uppers
}
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [arrival [$inst getName]/CLK]
  }
  set means [dict create]
  dict for {leaf arrivals} $leaves {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}
set means [leaf_arrivals]
set leaf_target [tcl::mathfunc::max {*}[dict values $means]]
foreach {leaf mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 11] {
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  utl::report [format "Tile clocks: late leaf %s at (%.1f, %.1f) um, registers at %.1f ps, %d sinks" $leaf \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $mean [llength [[[$inst findITerm Y] getNet] getITerms]]]
}
utl::report [format "Tile clocks: %d leaf buffers, leaf means from %.1f to %.1f ps, pads taken as %.1f ps" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] $leaf_target $pad_delay]
set leaf_pads 0
for {set round 0} {$round < 10} {incr round} {
  set added 0
  set padded [dict create]
  set uppers [dict create]
  set room [dict create]
  dict for {leaf mean} $means {
    dict set room $leaf [expr {$leaf_target - $mean}]
  }
  dict for {leaf mean} $means {
    dict set uppers $leaf [upper_leaves [$block findInst $leaf] $means]
    foreach upper [dict get $uppers $leaf] {
      dict set room $upper [expr {min([dict get $room $upper], $leaf_target - $mean)}]
    }
  }
  set wanted [dict create]
  dict for {leaf mean} $means {
    set count [expr {min(2, int([dict get $room $leaf] / $pad_delay))}]
    if {$count > 0} {
      dict set wanted $leaf $count
    }
  }
  dict for {leaf count} $wanted {
    set waiting 0
    foreach upper [dict get $uppers $leaf] {
      if {[dict exists $wanted $upper]} {
        set waiting 1
      }
    }
    if {!$waiting} {
      insert_pads [$block findInst $leaf] $count leaf_clock_pad
      incr added $count
      dict set padded $leaf [dict get $means $leaf]
    }
  }
  incr leaf_pads $added
  if {!$added} {
    break
  }
  legalize_new
  estimate_parasitics -placement
  set means [leaf_arrivals]
  set gained 0.0
  dict for {leaf before} $padded {
    set gained [expr {$gained + [dict get $means $leaf] - $before}]
  }
  set pad_delay [expr {max(5.0, $gained / $added)}]
  utl::report [format "Tile clocks: leaf round %d, %d pads, %.1f ps a pad, leaf means from %.1f to %.1f ps" $round $added $pad_delay \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
utl::report [format "Tile clocks: %d pads on %d leaf buffers, leaf means from %.1f to %.1f ps" $leaf_pads [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Pads shared by every leaf of a clock gate, moved ahead of the gate
# A clock gate is the root of its own subtree, so it is clocked that
# subtree's delay, pads included, before its registers. On the first global
# route of the committed flow (5509ae7) band 1's receive gate, whose enable
# comes from rx_valid 300 um away, was clocked 220 ps before the port
# registers that the input budget counts from, and missed setup by 43.5 ps
# that repair_timing could not mend. Where every leaf below a gate carries
# pads, the count that all of them share is taken off each leaf and put
# ahead of the gate's clock pin: the registers keep their arrival, and the
# gate's enable gains that delay. Only gates whose enable keeps less than
# NLC_GATE_HOIST_SLACK ps of setup slack on placement estimates are
# treated: moved ahead of every gate (19 on the same global route), the pads
# shifted other registers by a few picoseconds against their neighbours,
# and hold repair there inserted 1,275 buffers instead of 557.
set hoist_slack [expr {[info exists ::env(NLC_GATE_HOIST_SLACK)] ? $::env(NLC_GATE_HOIST_SLACK) : 50.0}]
proc pads_above {inst} {
  set pads {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return $pads
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "leaf_clock_pad_*" [[$driver getInst] getName]]} {
      return $pads
    }
    set inst [$driver getInst]
    lappend pads $inst
  }
}
proc gate_above {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      return $inst
    }
    if {![string match "BUF*" $master]} {
      return ""
    }
  }
  return ""
}
set gate_leaves [dict create]
foreach leaf [dict keys $means] {
  set inst [$block findInst $leaf]
  set gate [gate_above $inst]
  if {$gate ne ""} {
    dict lappend gate_leaves [$gate getName] $inst
  }
}
# every register below a gate must sit behind one of its padded leaves
proc gate_sinks_all_behind_leaves {gate} {
  set stack [list [[$gate findITerm GCLK] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master]} {
        if {[string match "leaf_clock_pad_*" [$inst getName]] || [llength [pads_above $inst]]} {
          continue
        }
        lappend stack [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}
set hoisted 0
set hoisted_gates 0
dict for {gate_name leaves} $gate_leaves {
  set gate [$block findInst $gate_name]
  set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
  if {$enable_slack >= $hoist_slack} {
    continue
  }
  set shared [tcl::mathfunc::min {*}[lmap leaf $leaves {llength [pads_above $leaf]}]]
  if {$shared < 1 || ![gate_sinks_all_behind_leaves $gate]} {
    continue
  }
  foreach leaf $leaves {
    for {set index 0} {$index < $shared} {incr index} {
      set pad [lindex [pads_above $leaf] 0]
      set upper_net [[$pad findITerm A] getNet]
      set pad_net [[$pad findITerm Y] getNet]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $upper_net
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
    }
  }
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $shared} {incr index} {
    set net [$clock_pin getNet]
    $clock_pin disconnect
    incr ::tile_clock_pads
    set pad [add_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] gate_clock_pad_$::tile_clock_pads $net $x $y]
    $clock_pin connect [[$pad findITerm Y] getNet]
  }
  incr hoisted [expr {$shared * ([llength $leaves] - 1)}]
  incr hoisted_gates
  utl::report [format "Tile clocks: %s (enable slack %.1f ps) clocked %d pads later, taken off its %d leaves" $gate_name $enable_slack $shared [llength $leaves]]
}
if {$hoisted_gates} {
  legalize_new
  estimate_parasitics -placement
  set means [leaf_arrivals]
}
utl::report [format "Tile clocks: pads moved ahead of %d clock gates, %d pads fewer, leaf means from %.1f to %.1f ps" $hoisted_gates $hoisted \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Register tree delayed at its root
proc register_mean {} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set total [expr {$total + [arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}
proc tile_mean {inside_latency} {
  set total 0.0
  foreach entry $::tile_clock_pins {
    set total [expr {$total + [arrival [lindex $entry 0]/clk] + $inside_latency}]
  }
  return [expr {$total / [llength $::tile_clock_pins]}]
}
# The register tree's roots are the three taps. Pads go ahead of each.
set register_roots {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend register_roots $inst
  }
}
if {[llength $register_roots] != 3} {
  utl::error FLW 9805 "Tile clocks: [llength $register_roots] register taps, 3 expected"
}
# Each tap is delayed on its own until its registers' mean arrival meets the
# tiles' flops. Delayed alike (G16, G17), the strip's registers, whose tap
# then hung from the clock pin while the bands' taps hung from the trunk's
# feet, came 80 ps before the port registers' reference, and the ring's
# input ports missed setup.
set tap_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set tap [clock_tap_of $iterm]
      if {$tap eq ""} {
        utl::error FLW 9808 "Tile clocks: [$inst getName] hangs from no register tap"
      }
      dict lappend tap_pins $tap "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
proc tap_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}
set delays [dict create]
foreach root $register_roots {
  dict set delays [$root getName] 0
}
set tap_pad_delay [dict create]
for {set round 0} {$round < 4} {incr round} {
  set target [tile_mean $inside_latency]
  set share [expr {$round ? 1.0 : 0.7}]
  set added 0
  set befores [dict create]
  foreach root $register_roots {
    set name [$root getName]
    set before [tap_mean [dict get $tap_pins $name]]
    set delay [expr {[dict exists $tap_pad_delay $name] ? [dict get $tap_pad_delay $name] : $pad_delay}]
    set count [expr {int($share * ($target - $before) / $delay)}]
    if {$count > 0} {
      insert_pads $root $count register_clock_pad
      dict incr delays $name $count
      dict set befores $name [list $before $count]
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  legalize_new
  estimate_parasitics -placement
  dict for {name entry} $befores {
    lassign $entry before count
    dict set tap_pad_delay $name [expr {max(5.0, ([tap_mean [dict get $tap_pins $name]] - $before) / $count)}]
  }
}
dict for {name pins} $tap_pins {
  utl::report [format "Tile clocks: %s, %d registers at %.1f ps on average after %d pads" $name [llength $pins] [tap_mean $pins] [dict get $delays $name]]
}
set delays [tcl::mathop::+ {*}[dict values $delays]]

utl::report [format "Tile clocks: %d buffers, %d on the register taps, registers at %.1f ps on average, tiles' flops at %.1f ps" \
  $::tile_clock_buffers $delays [register_mean] [tile_mean $inside_latency]]
foreach entry $::tile_clock_pins {
  set tile_name [lindex $entry 0]
  utl::report [format "Tile clocks: %s pin at %.1f ps, flops at %.1f ps" $tile_name [arrival $tile_name/clk] [expr {[arrival $tile_name/clk] + $inside_latency}]]
}

source [file dirname [info script]]/../common/post_cts.tcl
