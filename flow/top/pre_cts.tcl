# Tiles off the clock net before the tree is built

# The tree builder puts the tiles on a macro tree of their own, together with
# the clock gates, and balances it against the register tree only at the
# root. That left the tiles' clock pins 180 ps apart. The tiles are taken off
# here, and flow/top/tile_clocks.tcl joins each one back at the point of the
# built tree that matches its inside latency.
set block [ord::get_db_block]
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::tile_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::report "Took [llength $::tile_clock_pins] tile clock pins off the clock net"

# Clock wires are estimated as M5, the lowest of the layers that global
# routing gives the clock nets (flow/top/global_route.tcl), in place of the
# platform's single value of 51 ohm/um.
set_wire_rc -clock -layer M5

# Register taps
# Across the whole die the tree builder's H-tree put branch buffers over
# the tiles, where no row stands, and legalization pulled them up to 100 um
# away: the strip's registers came out 400 ps after the bands' (trial on
# T11's placement). The port therefore drives one tap at the foot of each
# band and one in the strip, each register joins the tap of the area it
# stands in, and the tree builder builds a tree below each tap and each
# clock gate.
source [file join [file dirname [info script]] geometry.tcl]
set dbu $::top_geometry::dbu
set clock_net [[$block findBTerm clk] getNet]
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set strip_y [expr {round(([::top_geometry::tile_y 0] - 6 * $::top_geometry::row_height) * $dbu)}]
set taps {}
foreach name {band_0 band_1 strip} \
  x [list {*}[lmap x0 $::top_geometry::band_x0 x1 $::top_geometry::band_x1 {expr {($x0 + $x1) / 2}}] \
          [expr {$::top_geometry::die_width / 2}]] {
  set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {round($x * $dbu)}] $strip_y
  $tap setPlacementStatus PLACED
  dict set taps $name [list $tap_net [expr {round($x * $dbu)}]]
}
set moved [dict create band_0 0 band_1 0 strip 0]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clock_tap_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set area strip
  foreach band {0 1} x0 $::top_geometry::band_x0 x1 $::top_geometry::band_x1 {
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu} {
      set area band_$band
    }
  }
  $iterm disconnect
  $iterm connect [lindex [dict get $taps $area] 0]
  dict incr moved $area
}
utl::report "Register taps: [join [lmap {name count} $moved {format {%s %d} $name $count}] {, }] clock pins"

set tree_nets [lmap {name tap} $taps {[lindex $tap 0] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
utl::report "Register taps: trees below [llength $tree_nets] nets"
