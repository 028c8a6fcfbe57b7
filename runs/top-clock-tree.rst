Top clock tree (runs T3 to T7)
==============================

The top's first tree (T3) was the flow's own, with the routed tile's views,
whose ``clk`` pin carries the tile's latency as a clock tree path (243 ps at
SS, 155 ps at FF). The tree builder put the sixteen tiles and the thirteen
clock gates on one macro tree::

  [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1506 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                   with maximum cluster diameter of 239.9 um.

The tile pins came out 335 to 515 ps after the clock port at SS, so the tiles'
flops were spread over 180 ps, and the registers behind the gates sat up to
22 buffers deep. Repair after the tree then stopped at the resizer's buffer
limit with 4,798 hold buffers and hold still at -128.7 ps (RSZ-0060).

The tiles are now taken off the clock net before the tree is built
(``flow/top/pre_cts.tcl``) and fed afterwards by ``flow/top/tile_clocks.tcl``.
Three feeds were tried, each judged from the arrivals the script prints:

=====  ================================================  ==========  ==========
run    feed                                              farthest    register
                                                         tile pin    tree delay
=====  ================================================  ==========  ==========
T4     one BUFx12f every 60 um from the port, clock      421 ps      19 pads
       wires at the platform's 51 ohm/um
T5     one BUFx24 every 150 um, clock wires as M5        382 ps      22 pads
T6     trunk up each band edge, one buffer a row, one    397 ps      20 pads
       leaf buffer a tile, clock wires as M5
=====  ================================================  ==========  ==========

A feed is wire-bound at about 0.5 ps/um at SS on M5 whatever the spacing, so
the farthest tile (outer, top row, about 440 um from the port) sets the
latency. T6 shares the trunk between the tiles of a side and keeps the port's
load to two buffers, so it was kept. Its balance at SS, from the clock report
after the tree (placement parasitics)::

  branch                                  sinks  first_ps   mean_ps   last_ps
  block nlc_tile (+243 ps inside)            16     706.1     715.1     723.6
  u_stage_gate.u_icg                        320     710.2     715.4     720.6
  ungated                                  1506     652.0     700.4     732.4
  all                                      4002     652.0     701.5     732.4

The gated branches and the tiles agree within 25 ps. The ungated registers
spread over 80 ps, because the tree's third level drives between 9 and 20
leaf buffers each, over 58 to 135 um, and the leaves under the heaviest one
(the ring node and register bank by the south pins) are clocked about 30 ps
late. That spread is what remains for hold repair: 5,393 endpoints missed the
20 ps hold margin after the tree, and the ring's input ports ended at -75.6 ps
hold at FF and -28 to -40 ps setup at SS, where the hold buffers on the port
paths took the setup slack.

The latency is large (about 700 ps at SS) because every tile is fed from the
port and the register tree is padded to the farthest tile. Sign-off's 5%
derating falls on the whole of it on the paths between the spine and the
tiles, which share only the port and the root buffer.

Leaf balancing (T7)
-------------------

T7 adds one step to T6: before the register tree is delayed, every leaf
buffer that drives registers gets pads ahead of it until its registers' mean
arrival is within one pad of the latest leaf's. It took 413 pads on 253 leaf
buffers and left the leaf means between 355.8 and 375.6 ps at SS, before the
root delay::

  Tile clocks: 413 pads on 253 leaf buffers, leaf means from 355.8 to 375.6 ps
  Tile clocks: 644 buffers, 19 on the register root, registers at 705.5 ps
               on average, tiles' flops at 715.1 ps

Hold endpoints after the tree fell from 5,393 to 4,942, and the repair after
the tree ended at -62.3 ps hold (TNS -747 ps) and -20.6 ps setup, against
-75.6 and -28.0 ps in T6. The remaining misses are again the ring's input
ports. The balance is made at SS only. The pads and the register tree are
cell delays and the tile feeds are mostly wire, so the two scale apart
between corners, and the feeds come out relatively later at FF. The repair
after global routing was stopped after 40 minutes on 20 endpoints of the
ring ports and is left out of the flow (``SKIP_INCREMENTAL_REPAIR``). T7 is
the tree that was routed.

After routing
-------------

On sign-off's extracted parasitics the register tree kept its shape (ungated
registers from 647.4 to 670.5 ps at SS), but the tile feeds came out slower
than their estimate, so the tiles' flops are now clocked after the top's
registers (``make clock-report LEVEL=top``)::

  corner  branch                          sinks   first    mean    last
  SS      block nlc_tile (+243 ps inside)    16   672.1   707.5   773.3
  SS      ungated                          1506   647.4   659.6   670.5
  FF      block nlc_tile (+155 ps inside)    16   421.7   465.7   526.5
  FF      ungated                          1506   399.0   413.4   437.9

The tiles' flops are 48 ps late on average at SS and 52 ps at FF, and the
farthest tile 103 ps and 113 ps. The feeds' estimate used M5's resistance
over straight distances, while the routed feeds run around the tiles. The
next tree should be balanced on the routed feeds (an ECO that pads the
register root again from extracted arrivals) or use feeds whose delay is
mostly cells, which also follow the registers between corners.

Leaf balancing on the SLVT netlist (C1 to C7)
---------------------------------------------

With SLVT allowed in the top (6e475e5) the netlist and its tree changed, and
the leaf balancing of T7 ran away. It padded every leaf to the latest leaf of
each round with a pad delay taken from the tile feeds, so a leaf that
overshot became the next round's target::

  C1  Tile clocks: 2838 pads on 250 leaf buffers, leaf means from 520.2 to 631.3 ps
      after the repair: setup -63.4 ps (TNS -6,488 ps), hold -38.6 ps, 505 hold buffers

The fix was found one trial at a time on the clock tree stage alone (about
six minutes each), with the leaves' means, pads and upper levels printed by
a scratch script:

=====  ==========================================================  ==================
trial  change                                                      leaf means, ps
=====  ==========================================================  ==================
C2     target fixed at the first latest leaf, pad delay measured   333.1 to 470.4
C3     a leaf below another waits for it, first round closes 70%   320.1 to 425.6
C4     each leaf's own pad delay                                   346.0 to 559.4
C5     at most two pads a leaf a round                             353.1 to 426.5
C6     legalization moves only the new buffers                     358.4 to 426.0
C7     a leaf above others takes only its lowest follower's room   317.5 to 376.8
=====  ==========================================================  ==================

The latest leaf before padding was at 368.8 ps. Up to C6 the leaves that
overshot were those below another leaf that had been padded in the same or
a later round, and C7's rule ends that. The leaves left early in C7 are
buffers on the tree's upper levels that clock one register each beside the
leaves below them (``clkbuf_3_4_0_clk_regs`` clocks a single flop about
40 ps early), so they are left as they are.

After the repair, C7 still left the ring node's hold misses (-41.4 ps),
whose registers' D pins also end the long paths from ``ring_ret_out_ready``.
``flow/common/hold_paths.tcl`` now gives each endpoint under the margin a
BUFx2 on the cell input nearest it, along its shortest path, that keeps
40 ps of setup, which is usually the data input of the register's mux. On
C7's database with placement estimates it took the worst hold from -48.8 to
+14.1 ps with 339 buffers, and setup from -39.4 to -39.6 ps. In the flow
(run T8, after repair_timing) it added 13 buffers and left::

  Hold paths: 13 buffers of asap7sc7p5t_INVBUF_LVT_SS_nldm_211120/BUFx2_ASAP7_75t_L at endpoints
  tns max -2929.32
  wns max -43.91
  worst slack min 19.62
