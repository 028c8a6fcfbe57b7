# Clock balance, slew, setup and hold repair on the routed top, as an ECO stage

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
load_design [file join $source_dir 6_final.odb] [file join $source_dir 6_final.sdc]

# The stage scripts set the dont-use list in each session, and the database
# does not keep it. Without it, T12's ECO buffered 83 um window nets with
# HB1xp67 and fixed hold with HB4xp67.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)

# Extracted parasitics
# The kit has one set of extraction rules, so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) $source_dir 6_final.spef]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. common eco_steps.tcl]
set before [eco_cell_state $block]

# Hold buffers beyond need
# The tree step repairs hold on placement estimates. On T10's global routing
# the ring inputs kept 35 to 47 ps of hold at FF behind nine or ten hold
# buffers while their setup missed by up to 30 ps at SS. A hold buffer on a
# failing setup path is removed while its output keeps 25 ps of hold, the one
# with the most hold on each path, one a path a round. The buffers ahead of a
# port's input buffer serve every path from the port, and only a branch's own
# buffers keep its hold. The hold repair below puts back any that falls short.
# Removing a buffer under incremental global routing stops at GRT-0703, so
# the trim runs first, on the extracted parasitics.
set trim_neighbours {}
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
  set path_buffers {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string match hold* [get_name [get_cells -of_objects $pin]]]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {[llength $pins]} {
      lappend path_buffers $pins
    }
  }
  set chosen {}
  foreach pins $path_buffers {
    set best ""
    set best_slack 25.0
    foreach pin_name $pins {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack >= $best_slack} {
        set best $pin_name
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen [get_name [get_cells -of_objects [get_pins $best]]] 1
    }
  }
  set names [dict keys $chosen]
  if {![llength $names]} {
    break
  }
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach other [$net getITerms] {
          lappend trim_neighbours [[$other getInst] getName]
        }
      }
    }
  }
  remove_buffers {*}$names
  incr trimmed [llength $names]
  utl::report [format "ECO hold trim: round %d, %d hold buffers removed, setup %.1f ps SS, hold %.1f ps FF" $round \
    [llength $names] [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

remove_fillers
global_route -start_incremental

# Nets that the trim merged get a global route of their own
proc trim_neighbour_iterms {block names} {
  set iterms {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}
foreach iterm [trim_neighbour_iterms $block $trim_neighbours] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock balance on routed parasitics
# The balance is judged as the clock report judges it: the mean arrival at
# the tiles' flops against the mean arrival at the top's registers, late
# arrivals at SS and at FF. A tile's flops are clocked, on average, the
# mean latency of its own clock report after its pin. T12 counted FF from
# early arrivals, and its ECO read +9.7 ps at FF where the clock report
# read +4.2 ps. Balanced before on
# the latest flop at SS and the earliest at FF (the view's clock tree
# paths, 259.6 and 124.9 ps against means of 238.6 and 152.6 ps on R3), the
# tiles' mean was left 21 ps early at SS and 28 ps late at FF.
source [file join [file dirname [info script]] .. common clock_levels.tcl]
set inside_slow [clock_report_mean $::env(NLC_TILE_CLOCK_SLOW)]
set inside_fast [clock_report_mean $::env(NLC_TILE_CLOCK_FAST)]
utl::report [format "ECO clock: the tile's flops' mean latency %.1f ps SS, %.1f ps FF" $inside_slow $inside_fast]

set tiles {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
  } elseif {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
    lappend registers "[$inst getName]/CLK"
  }
}

# Late arrival of a clock pin at each corner
# The clock report judges late arrivals at SS and at FF. With both corners
# loaded, arrival_max_rise gives the slower corner's only, so the paths are
# read by corner. The path iterator does not bring the arrivals up to date
# by itself, so a slack query does that first, once a batch: after a
# netlist edit each query costs some 50 ms.
proc late_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set arrivals [dict create]
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      dict set arrivals $corner [expr {$seconds * 1e12}]
    }
  }
  if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} {
    utl::error FLW 9816 "ECO: $pin_name has no late clock arrival at both corners"
  }
  return [list [dict get $arrivals slow] [dict get $arrivals fast]]
}

proc mean_late_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [late_arrivals $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# With earlier means given, the registers' are taken from them, for a change
# that reaches only the tiles.
proc clock_means {{earlier {}}} {
  upvar #0 tiles tiles registers registers inside_slow inside_slow inside_fast inside_fast
  sta::worst_slack_cmd max
  if {[dict size $earlier]} {
    set means [dict create reg_slow [dict get $earlier reg_slow] reg_fast [dict get $earlier reg_fast]]
  } else {
    lassign [mean_late_arrivals $registers] slow fast
    set means [dict create reg_slow $slow reg_fast $fast]
  }
  set slow_arrivals {}
  set fast_arrivals {}
  foreach tile $tiles {
    lassign [late_arrivals [$tile getName]/clk] pin_slow pin_fast
    lappend slow_arrivals [expr {$pin_slow + $inside_slow}]
    lappend fast_arrivals [expr {$pin_fast + $inside_fast}]
  }
  dict set means tile_slow [expr {[tcl::mathop::+ {*}$slow_arrivals] / [llength $tiles]}]
  dict set means tile_fast [expr {[tcl::mathop::+ {*}$fast_arrivals] / [llength $tiles]}]
  dict set means spread_slow [expr {[tcl::mathfunc::max {*}$slow_arrivals] - [tcl::mathfunc::min {*}$slow_arrivals]}]
  dict set means spread_fast [expr {[tcl::mathfunc::max {*}$fast_arrivals] - [tcl::mathfunc::min {*}$fast_arrivals]}]
  dict set means offset_slow [expr {[dict get $means tile_slow] - [dict get $means reg_slow]}]
  dict set means offset_fast [expr {[dict get $means tile_fast] - [dict get $means reg_fast]}]
  return $means
}
proc report_means {label means} {
  utl::report [format "ECO clock %s: registers %.1f ps SS, %.1f ps FF; tiles' flops %.1f ps SS, %.1f ps FF; offset %+.1f ps SS, %+.1f ps FF; tile spread %.1f ps SS, %.1f ps FF" \
    $label [dict get $means reg_slow] [dict get $means reg_fast] [dict get $means tile_slow] [dict get $means tile_fast] \
    [dict get $means offset_slow] [dict get $means offset_fast] [dict get $means spread_slow] [dict get $means spread_fast]]
}

# Pads ahead of a clock buffer's input, beside it
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::eco_pads 0
set ::tap_pads [dict create]
proc insert_pads {cell count {kind root}} {
  upvar #0 pad_master pad_master block block
  set input [$cell findITerm A]
  lassign [$cell getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    $input disconnect
    incr ::eco_pads
    set pad [odb::dbInst_create $block $pad_master eco_clock_pad_$::eco_pads]
    set pad_net [odb::dbNet_create $block eco_clock_pad_${::eco_pads}_net]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $input connect $pad_net
    set ::pad_kinds([$pad getName]) $kind
    dict lappend ::tap_pads [$cell getName] [$pad getName]
  }
}

proc driver_of {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

set means [clock_means]
report_means "before" $means

# Tiles padded towards the latest
# Pads delay SS about twice as much as FF, while a tile's feed wire delays
# both alike, so each tile takes the count that leaves the smaller of its two
# distances to the latest arrivals. A pad is taken as 15 ps at SS and 7 ps at
# FF in the first round (ECO trial on T8), and as what the pads gave in the
# next.
proc tile_arrivals {} {
  upvar #0 tiles tiles
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach tile $tiles {
    dict set arrivals [$tile getName] [late_arrivals [$tile getName]/clk]
  }
  return $arrivals
}
set pad_slow 15.0
set pad_fast 7.0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [tile_arrivals]
  set latest_slow [tcl::mathfunc::max {*}[lmap value [dict values $arrivals] {lindex $value 0}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap value [dict values $arrivals] {lindex $value 1}]]
  set added 0
  set padded {}
  dict for {name arrival} $arrivals {
    lassign $arrival slow fast
    set count 0
    set best [expr {max($latest_slow - $slow, $latest_fast - $fast)}]
    for {set trial 1} {$trial < 30} {incr trial} {
      set cost [expr {max(abs($latest_slow - $slow - $trial * $pad_slow), abs($latest_fast - $fast - $trial * $pad_fast))}]
      if {$cost < $best} {
        set best $cost
        set count $trial
      }
    }
    if {$count > 0} {
      insert_pads [driver_of [[$block findInst $name] findITerm clk]] $count tile
      incr added $count
      lappend padded $name
    }
  }
  if {!$added} {
    break
  }
  set after_pads [tile_arrivals]
  set gained_slow 0.0
  set gained_fast 0.0
  foreach name $padded {
    set gained_slow [expr {$gained_slow + [lindex [dict get $after_pads $name] 0] - [lindex [dict get $arrivals $name] 0]}]
    set gained_fast [expr {$gained_fast + [lindex [dict get $after_pads $name] 1] - [lindex [dict get $arrivals $name] 1]}]
  }
  set pad_slow [expr {max(3.0, $gained_slow / $added)}]
  set pad_fast [expr {max(2.0, $gained_fast / $added)}]
  utl::report [format "ECO clock: tile round %d, %d pads, %.1f ps SS and %.1f ps FF a pad" $round $added $pad_slow $pad_fast]
}
dict for {name arrival} [tile_arrivals] {
  utl::report [format "ECO clock: %s pin at %.1f ps SS, %.1f ps FF" $name {*}$arrival]
}
set means [clock_means]
report_means "tiles padded" $means

# Register tree or tiles delayed at their roots
# Pads move both corners, by different amounts, so the count is the one that
# leaves the smaller of the two offsets' largest. The registers' roots are
# the three taps; the tiles' are the branch buffers below each band's foot,
# since a band's foot also drives that band's register tap.
set register_roots {}
set tile_roots {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend register_roots $inst
  } elseif {[regexp {^tile_clock_band_\d+_(lower|upper)$} [$inst getName]]} {
    lappend tile_roots $inst
  }
}
if {[llength $register_roots] != 3 || [llength $tile_roots] != 4} {
  utl::error FLW 9812 "ECO: [llength $register_roots] register taps and [llength $tile_roots] tile branch buffers, 3 and 4 expected"
}
proc best_count {offset_slow offset_fast pad_slow pad_fast} {
  set best 0
  set best_cost [expr {max(abs($offset_slow), abs($offset_fast))}]
  for {set count 1} {$count < 40} {incr count} {
    set cost [expr {max(abs($offset_slow - $count * $pad_slow), abs($offset_fast - $count * $pad_fast))}]
    if {$cost < $best_cost} {
      set best $count
      set best_cost $cost
    }
  }
  return $best
}
# The tiles, when early, are padded at their branches. Otherwise each tap
# is padded on its own against the tiles' flops, since the strip's tap hangs
# from a trunk repeater and the bands' from the trunk's feet.
set tap_pins [dict create]
foreach pin $registers {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set tap [clock_tap_of [$inst findITerm CLK]]
  if {$tap eq ""} {
    utl::error FLW 9815 "ECO: $pin hangs from no register tap"
  }
  dict lappend tap_pins $tap $pin
}
proc tap_offsets {means pins} {
  sta::worst_slack_cmd max
  lassign [mean_late_arrivals $pins] slow fast
  return [list [expr {[dict get $means tile_slow] - $slow}] [expr {[dict get $means tile_fast] - $fast}]]
}
for {set round 0} {$round < 3} {incr round} {
  set offset_slow [dict get $means offset_slow]
  set offset_fast [dict get $means offset_fast]
  if {$offset_slow + $offset_fast < 0} {
    set count [best_count [expr {-$offset_slow}] [expr {-$offset_fast}] $pad_slow $pad_fast]
    if {!$count} {
      break
    }
    foreach root $tile_roots {
      insert_pads $root $count
    }
    set means [clock_means]
    set pad_slow [expr {max(3.0, abs([dict get $means offset_slow] - $offset_slow) / $count)}]
    set pad_fast [expr {max(2.0, abs([dict get $means offset_fast] - $offset_fast) / $count)}]
    utl::report [format "ECO clock: root round %d, %d pads on the tile branches, %.1f ps SS and %.1f ps FF a pad" $round $count $pad_slow $pad_fast]
    continue
  }
  set padded [dict create]
  foreach root $register_roots {
    set name [$root getName]
    lassign [tap_offsets $means [dict get $tap_pins $name]] tap_slow tap_fast
    set count [best_count $tap_slow $tap_fast $pad_slow $pad_fast]
    utl::report [format "ECO clock: root round %d, %s %+.1f ps SS, %+.1f ps FF before the tiles' flops, %d pads" $round $name $tap_slow $tap_fast $count]
    if {$count} {
      insert_pads $root $count
      dict set padded $name [list $tap_slow $tap_fast $count]
    }
  }
  if {![dict size $padded]} {
    break
  }
  set means [clock_means]
  set moved_slow 0.0
  set moved_fast 0.0
  set total 0
  dict for {name entry} $padded {
    lassign $entry tap_slow tap_fast count
    lassign [tap_offsets $means [dict get $tap_pins $name]] now_slow now_fast
    set moved_slow [expr {$moved_slow + abs($tap_slow - $now_slow)}]
    set moved_fast [expr {$moved_fast + abs($tap_fast - $now_fast)}]
    incr total $count
  }
  set pad_slow [expr {max(3.0, $moved_slow / $total)}]
  set pad_fast [expr {max(2.0, $moved_fast / $total)}]
}
report_means "after" $means

# Fine step
# Every pad slows SS about twice as much as FF, and a whole pad is about
# 16 ps at SS and 8 ps at FF, so T12 ended 13.2 ps from the registers at SS
# with one pad fewer or more missing one corner. A pad in SLVT is about 3 ps
# faster at SS and 1.5 ps at FF than in LVT (T13), so the flavours are swapped
# one at a time while that brings the worse of the two offsets closer, the
# tiles' spread staying within 18 ps. The trunk's own buffers below the
# feet take part too: a branch buffer moves the tiles' mean by a quarter of
# its step, a tile's own pad by a sixteenth.
proc balance_cost {means} {
  set cost [expr {max(abs([dict get $means offset_slow]), abs([dict get $means offset_fast]))}]
  if {max([dict get $means spread_slow], [dict get $means spread_fast]) > 18.0} {
    set cost [expr {$cost + 100.0}]
  }
  return $cost
}
proc other_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $name]} {
    return [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  }
  return [[ord::get_db] findMaster [string range $name 0 end-2]L]
}
# A change below the trunk's feet reaches the tiles alone and is judged on
# the tiles' arrivals, which is quick. A register tap's pads also move the
# registers' mean, which takes seconds a trial, so they are tried in the
# first rounds only.
set tile_cells {}
set root_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^tile_clock_(band_\d+_(lower|upper|row_\d+)|u_tile_\d+|pad_\d+)$} $name]
      || ([string match eco_clock_pad_* $name] && $::pad_kinds($name) eq "tile")} {
    lappend tile_cells $inst
  } elseif {[string match eco_clock_pad_* $name]} {
    lappend root_cells $inst
  }
}
set cost [balance_cost $means]
for {set round 0} {$round < 60} {incr round} {
  set best ""
  set best_cost [expr {$cost - 0.05}]
  foreach cell [concat $tile_cells [expr {$round < 3 ? $root_cells : {}}]] {
    set master [$cell getMaster]
    $cell swapMaster [other_flavour $cell]
    set trial_cost [balance_cost [clock_means [expr {[lsearch -exact $tile_cells $cell] >= 0 ? $means : {}}]]]
    $cell swapMaster $master
    if {$trial_cost < $best_cost} {
      set best $cell
      set best_cost $trial_cost
    }
  }
  if {$best eq ""} {
    break
  }
  $best swapMaster [other_flavour $best]
  set means [clock_means [expr {[lsearch -exact $tile_cells $best] >= 0 ? $means : {}}]]
  set cost [balance_cost $means]
  utl::report [format "ECO clock: fine round %d, %s now %s, offset %+.1f ps SS, %+.1f ps FF" $round [$best getName] \
    [[$best getMaster] getName] [dict get $means offset_slow] [dict get $means offset_fast]]
}
report_means "fine" $means

# Port registers' window
# The clock report holds each port register within 20 ps of the mean clock
# arrival of the top's registers, each register's taken midway between its
# early and late arrival, at SS and at FF (mean_clock_arrival, as sign-off's
# port budgets count it). The steps above pad each register tap against the
# tiles' flops alone. In T13 the strip's tap took two whole pads, and its
# registers, the ring's port registers among them, came 20 to 29 ps after
# the mean at SS and 4 to 11 ps before it at FF (sign-off's parasitics): the
# strip's branch has less cell delay than the bands', so a whole pad more or
# fewer misses one corner or the other. Here the window is a target of its
# own: the pads of each tap whose port registers come within 2 ps of the
# limit are tried at other sizes and flavours and left out, and the tap
# itself in its other flavour, and the change that most lowers the worst of the
# four targets, each as a share of its limit less a margin (tiles against
# registers 9 ps, spread 18 ps, port registers 18 ps at SS and at FF), is
# kept, one a round, while one lowers it.
set register_names [dict create]
foreach pin $registers {
  dict set register_names [string range $pin 0 end-4] 1
}
set port_taps [dict create]
foreach pin [port_register_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![dict exists $register_names [$inst getName]]} {
    continue
  }
  dict set port_taps [get_full_name [get_pins [$inst getName]/CLK]] [clock_tap_of [$inst findITerm CLK]]
}
utl::report "ECO clock: [dict size $port_taps] port registers"

# Worst offset from the mean at each corner, and by tap
proc port_window {} {
  upvar #0 port_taps port_taps
  lassign [::clock_arrival::measure clk] name pins means
  set window [dict create slow 0.0 fast 0.0 taps {}]
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $port_taps $pin_name]} {
      continue
    }
    set tap [dict get $port_taps $pin_name]
    foreach corner {slow fast} {
      set offset [expr {abs([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      dict set window $corner [expr {max([dict get $window $corner], $offset)}]
      set key [list taps $tap]
      set worst [expr {[dict exists $window {*}$key] ? [dict get $window {*}$key] : 0.0}]
      dict set window {*}$key [expr {max($worst, $offset)}]
    }
  }
  return $window
}
proc window_cost {means window} {
  return [expr {max(abs([dict get $means offset_slow]) / 9.0, abs([dict get $means offset_fast]) / 9.0,
                    [dict get $means spread_slow] / 18.0, [dict get $means spread_fast] / 18.0,
                    [dict get $window slow] / 18.0, [dict get $window fast] / 18.0)}]
}
proc report_window {label window} {
  utl::report [format "ECO clock %s: port registers within %.1f ps SS, %.1f ps FF of the mean;%s" $label \
    [dict get $window slow] [dict get $window fast] \
    [join [lmap {tap worst} [dict get $window taps] { format " %s %.1f ps" $tap $worst }] ","]]
}
# A pad left out: its loads move to its input net, and back
proc bypass_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] eq $pad ? [continue] : $iterm} }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return [list $output $loads]
}
proc restore_pad {output loads} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}
set window_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f}
set window [port_window]
report_window "fine" $window
set cost [window_cost $means $window]
set bypassed 0
for {set round 0} {$round < 12} {incr round} {
  set candidates {}
  foreach root $register_roots {
    set name [$root getName]
    if {![dict exists $window taps $name] || [dict get $window taps $name] < 18.0} {
      continue
    }
    lappend candidates $root
    foreach pad_name [expr {[dict exists $::tap_pads $name] ? [dict get $::tap_pads $name] : {}}] {
      set pad [$block findInst $pad_name]
      if {$pad ne "NULL"} {
        lappend candidates $pad
      }
    }
  }
  if {![llength $candidates]} {
    break
  }
  set best ""
  set best_cost [expr {$cost - 0.005}]
  foreach cell $candidates {
    set master [$cell getMaster]
    if {[string match eco_clock_pad_* [$cell getName]]} {
      set trials bypass
      foreach size $window_sizes {
        foreach other {L SL} {
          set trial [[ord::get_db] findMaster ${size}_ASAP7_75t_$other]
          if {$trial ne "NULL" && [$trial getName] ne [$master getName]} {
            lappend trials $trial
          }
        }
      }
    } else {
      set trials [list [other_flavour $cell]]
    }
    foreach trial $trials {
      if {$trial eq "bypass"} {
        lassign [bypass_pad $cell] output loads
      } else {
        $cell swapMaster $trial
      }
      set trial_means [clock_means]
      set trial_cost [window_cost $trial_means [port_window]]
      if {$trial eq "bypass"} {
        restore_pad $output $loads
      } else {
        $cell swapMaster $master
      }
      if {$trial_cost < $best_cost} {
        set best [list $cell $trial]
        set best_cost $trial_cost
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cell trial
  if {$trial eq "bypass"} {
    lassign [bypass_pad $cell] output loads
    set cell_name [$cell getName]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr bypassed
    set change "$cell_name left out"
  } else {
    $cell swapMaster $trial
    set change "[$cell getName] now [$trial getName]"
  }
  set means [clock_means]
  set window [port_window]
  set cost [window_cost $means $window]
  utl::report [format "ECO clock: window round %d, %s, cost %.3f" $round $change $cost]
  report_window "round $round" $window
}
report_means "window" $means
report_window "window" $window
if {[info exists ::env(NLC_ECO_CLOCK_ONLY)] && $::env(NLC_ECO_CLOCK_ONLY)} {
  utl::report "ECO: NLC_ECO_CLOCK_ONLY is set, so the stage ends after the clock balance and writes nothing"
  exit
}

# Slew, capacitance, setup and hold
# Routed parasitics leave less to guess than global routing's, where 30% of
# slew in hand still left 111 pins over at sign-off (T8), so the margins here
# only cover the rerouting of the nets that change.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10
repair_design_helper
# Setup is repaired by threshold swap and sizing alone, as in the tile's ECO,
# so that no net gains a new buffer there; 15 ps covers the reroute.
repair_timing_helper -setup -setup_margin 15 -sequence "vt_swap,sizeup,swap" -skip_buffer_removal
repair_timing_helper -hold
if {[info exists ::env(NLC_HOLD_CELL)] && $::env(NLC_HOLD_CELL) ne ""} {
  source [file join [file dirname [info script]] .. common hold_paths.tcl]
}
set means [clock_means]
report_means "final" $means

# Cells beside a supply via that the route's markers name, then
# legalization of new, resized and moved cells only
set route_markers [file join $::env(REPORTS_DIR) $source_dir 5_route_drc.rpt]
eco_clear_supply_markers $block $route_markers
eco_legalize $block $before

# Nets to reroute
# The detailed route can end with a marker or two, which the ECO's route
# clears when the signal nets named there are routed again.
set touched [dict merge [eco_touched_nets $block $before] [eco_marker_nets $block $route_markers]]
foreach iterm [trim_neighbour_iterms $block $trim_neighbours] {
  set net [$iterm getNet]
  dict set touched [$net getName] $net
}
# Nets whose stored route is cut on one of their own pins
set touched [dict merge $touched [eco_pin_break_nets $block]]
utl::report "ECO: $trimmed hold buffers trimmed, $::eco_pads clock pads, $bypassed of them left out"
eco_reroute $touched $::env(REPORTS_DIR)/congestion_eco.rpt $::env(REPORTS_DIR)/eco_route_drc.rpt [file join $::env(LOG_DIR) 6_eco.log]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
