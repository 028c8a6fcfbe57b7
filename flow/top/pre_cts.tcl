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
