# Clock insertion delay and skew of one level, by clock branch
#
# Sourced in a session that holds the design with its clock tree built and
# parasitics set. Every register clock pin and every hardened block's clock
# pin is grouped by the clock gate it sits behind (or by the ungated tree),
# and the late arrivals in each group are reported. A block's arrival counts
# the mean latency of its own flops after its clock pin, the 'all' mean of
# the block's own clock report at the same corner (BLOCK_MEANS: master
# report ...), so that the block's row is the mean arrival at its flops. The
# latest of its flops (the largest clock tree path in its view) is reported
# on a line of its own, outside the groups and the 'all' line.
# CLOCK_REPORT names the output file. CLOCK_TARGETS, when given, holds the
# plan's clock targets in ps, and each is then judged on a PASS or FAIL line
# that names the session's corner_tag.

set report_file $::env(CLOCK_REPORT)
set corner_name $::env(CLOCK_REPORT_CORNER)
set block [ord::get_db_block]

# Clock gate that a clock pin sits behind, through buffers and inverters
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "ungated"
    }
    set master [[$driver getInst] getMaster]
    if {[string match "ICG*" [$master getName]]} {
      return [[$driver getInst] getName]
    }
    if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]]} {
      return "behind [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "ungated"
}

# Internal clock latency of each hardened block at this corner, the largest
# clock tree path value in its Liberty view (BLOCK_LIBS: master file ...)
set block_latency [dict create]
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach {master lib_file} $::env(BLOCK_LIBS) {
    set handle [open $lib_file r]
    set text [read $handle]
    close $handle
    set values {}
    foreach {match value} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text] {
      lappend values $value
    }
    if {![llength $values]} {
      utl::error FLW 9701 "Clock report: $lib_file has no clock tree path"
    }
    dict set block_latency $master [tcl::mathfunc::max {*}$values]
  }
}
# Mean latency of each block's flops, from the block's own clock report
source [file join [file dirname [info script]] .. flow common clock_levels.tcl]
set block_mean [dict create]
if {[info exists ::env(BLOCK_MEANS)]} {
  foreach {master report} $::env(BLOCK_MEANS) {
    set value [clock_report_mean $report]
    dict set block_mean $master $value
  }
}
set block_latest [dict create]

set groups [dict create]
set register_pins [dict create]
set block_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "ICG*" [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    incr block_count
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$master isBlock]} {
      if {[$mterm getName] ne "clk"} {
        continue
      }
      if {![dict exists $block_latency [$master getName]] || ![dict exists $block_mean [$master getName]]} {
        utl::error FLW 9702 "Clock report: no view latency or own clock report for [$master getName]"
      }
      set pin [get_pins [$inst getName]/[$mterm getName]]
      dict lappend block_latest [$master getName] [expr {[get_property $pin arrival_max_rise] + [dict get $block_latency [$master getName]]}]
      set inside [dict get $block_mean [$master getName]]
      set branch "block [$master getName] (+[format %.0f $inside] ps mean inside)"
    } elseif {[$mterm getSigType] eq "CLOCK"} {
      set inside 0.0
      set branch [branch_of $iterm]
    } else {
      continue
    }
    set pin [get_pins [$inst getName]/[$mterm getName]]
    if {![$master isBlock]} {
      dict set register_pins [get_full_name [$pin instance]] $pin
    }
    dict lappend groups $branch [expr {[get_property $pin arrival_max_rise] + $inside}]
  }
}

set out [open $report_file w]
puts $out "# late clock arrival at $corner_name by branch (ps; a block's pins count its inside latency), scripts/clock_report.tcl"
puts $out [format "%-56s %6s %9s %9s %9s %9s" branch sinks first_ps mean_ps last_ps skew_ps]
set all {}
foreach branch [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $branch]
  lappend all {*}$arrivals
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%-56s %6d %9.1f %9.1f %9.1f %9.1f" $branch [llength $arrivals] $first $mean $last [expr {$last - $first}]]
}
set first [tcl::mathfunc::min {*}$all]
set last [tcl::mathfunc::max {*}$all]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts $out [format "%-56s %6d %9.1f %9.1f %9.1f %9.1f" all [llength $all] $first $mean $last [expr {$last - $first}]]
set registers {}
set blocks {}
dict for {branch arrivals} $groups {
  if {[string match "block *" $branch]} {
    lappend blocks {*}$arrivals
  } else {
    lappend registers {*}$arrivals
  }
}
if {[llength $registers]} {
  set registers_first [tcl::mathfunc::min {*}$registers]
  set registers_last [tcl::mathfunc::max {*}$registers]
  set registers_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $out [format "%-56s %6d %9.1f %9.1f %9.1f %9.1f" "registers (every branch but the blocks)" [llength $registers] $registers_first \
    $registers_mean $registers_last [expr {$registers_last - $registers_first}]]
}
dict for {master arrivals} $block_latest {
  set block_first [tcl::mathfunc::min {*}$arrivals]
  set block_last [tcl::mathfunc::max {*}$arrivals]
  puts $out [format "%-56s %6d %9.1f %9.1f %9.1f %9.1f" "latest flop of each $master (+[format %.0f [dict get $block_latency $master]] ps)" \
    [llength $arrivals] $block_first [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $block_last [expr {$block_last - $block_first}]]
}
close $out
utl::report [format "Clock report at %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner_name [llength $all] $first $last $mean [expr {$last - $first}]]

# Plan's clock targets
if {![info exists ::env(CLOCK_TARGETS)] || $::env(CLOCK_TARGETS) eq ""} {
  return
}
set targets $::env(CLOCK_TARGETS)

proc verdict {name passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock_report/$name/$::corner_tag: $text"
}

# Tiles against the registers, late arrivals as in the table
set limit [dict get $targets tiles]
if {![llength $blocks] || ![llength $registers]} {
  verdict tiles_vs_registers 0 "[llength $blocks] tile and [llength $registers] register clock pins found, no figure"
} else {
  set blocks_mean [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
  set offset [expr {$blocks_mean - $registers_mean}]
  verdict tiles_vs_registers [expr {abs($offset) <= $limit}] [format "tiles' flops %+.1f ps from the top's registers (late mean %.1f ps at %d tiles, %.1f ps at %d registers), target %g ps" \
    $offset $blocks_mean [llength $blocks] $registers_mean [llength $registers] $limit]
}

# Spread between the tiles
# A tile whose clock pin is left open is missing from the arrivals, so the
# spread counts only when every tile is there.
set limit [dict get $targets spread]
if {$block_count < 2 || [llength $blocks] != $block_count} {
  verdict tile_spread 0 "[llength $blocks] of $block_count tiles clocked, no figure"
} else {
  set spread [expr {[tcl::mathfunc::max {*}$blocks] - [tcl::mathfunc::min {*}$blocks]}]
  verdict tile_spread [expr {$spread <= $limit}] [format "%.1f ps between the %d tiles' mean flop arrivals (%.1f to %.1f ps), target %g ps" \
    $spread [llength $blocks] [tcl::mathfunc::min {*}$blocks] [tcl::mathfunc::max {*}$blocks] $limit]
}

# Port registers
# The scan ports carry data only in shift, at the 10 ns period, and are left
# out. A register's clock is taken midway between its early and late arrival
# and held against the mean of the top's registers taken the same way, by
# mean_clock_arrival, the procedure that sign-off's port budgets use.
set limit [dict get $targets ports]
set port_registers [dict create]
foreach pin [port_register_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_pins $name]} {
    dict set port_registers $name [dict get $register_pins $name]
  }
}

set mean [mean_clock_arrival clk]
set worst_name ""
set worst 0.0
set over 0
dict for {name pin} $port_registers {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    utl::error FLW 9705 "Clock report: port register $name has no clock arrival"
  }
  set offset [expr {($early + $late) / 2 - $mean}]
  if {abs($offset) > $limit} {
    incr over
  }
  if {$worst_name eq "" || abs($offset) > abs($worst)} {
    set worst_name $name
    set worst $offset
  }
}
if {![dict size $port_registers]} {
  verdict port_registers 0 "no port register found, no figure"
} else {
  verdict port_registers [expr {$over == 0}] [format "%d port registers, worst %s at %+.1f ps from the mean %.1f ps (midway between early and late), %d over %g ps" \
    [dict size $port_registers] $worst_name $worst $mean $over $limit]
}
