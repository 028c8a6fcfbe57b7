Two-band top (T11)
==================

T10 reached its outer tiles only through the channels between tiles, and its
channels, its slew misses and its spread of tile clocks all came from that.
The top was therefore rebuilt with two spine bands (the plan, Floorplan), on
the routed tile R3 (``build/nlc_tile/views`` written from R3's ``eco``
database, one corner a session). The tile did not change. Every figure below
names its stage and the commit that made it.

RTL (fadc983)
-------------

``nlc_band`` holds one band's receive, slicer, history, staging and transmit
registers, and eight spine rows serve one lane each. The bands swap their
decisions across the strip without a register, so latency stays 18. Sign-off's
bench passed 15 of 15 items on it (``signoff run --only lock,design,bench``:
``bench_symbols_per_cycle=8 bench_latency_cycles=18``), and again with the
``reset_arrival`` part of the design review's D1 (bd302ad). Synthesis gives
16,503 standard cells in the top's own logic (T10: 13,772), since each band
keeps the whole decision history: 2,698 and 2,627 cells in the band feet,
862 in each spine row and 4,298 in the strip's logic.

Floorplan and placement (4c0684f)
---------------------------------

The outline follows from the pin groups and the strip's cells::

  [INFO FLW-0903] nlc_top: tile 117.720 x 59.940 um, bands 66.204 um for 322 pins, strip 16.740 um for 546.4 um2 of cells
  [INFO FLW-0904] nlc_top: die 608.688 x 262.440 um (2.32:1)

The die is 159,744 um2, within the outline goal of 187,400 um2. Its ratio is
2.32:1 against the 2.5:1 asked for, because each band is as wide as its 322
pins need and not the 88 um first estimated. ``make check-floorplan
LEVEL=top`` passes its 20 checks on the placed database (2e8c685), and each of
its new checks was seen to fail on a broken copy (a tile moved or flipped, a
pin moved to the other band or the north edge, a cell between tiles, a row
between tiles).

Placed (``make top-report`` with a trial global route, ideal clocks):

==========================  ==============
item                        T11 placed
==========================  ==============
setup at SS                 +92.6 ps
hold at SS / FF             +11.2 / -19.7 ps
global route overflow       0
cells in the bands' rows    9.3% of the rows' area
==========================  ==============

``runs/top_placed_t11.png`` shows the placement, each spine row's cells in
the colour of its row and the band feet in red. The spine rows' registers
gather at the band edge that faces the Y tiles.

The scan stitch of this placement still cut the flops into tiers across both
bands, and two chains ran 2,105 and 1,642 um from flop to flop because their
strips crossed the strip between the bands. The stitch now keeps each band's
chains in its own half of the die (4c0684f). T11 itself was built with the
first stitch.

Clock tree
----------

First tree (4c0684f). The tree builder built one H-tree over all the top's
registers from the clock pin. Its branch points fell over the tiles, where no
row stands, and legalization moved them into the bands and the strip::

  Tile clocks: late leaf clkbuf_leaf_109_clk_regs at (270.8, 14.0) um, registers at 765.3 ps, 22 sinks
  Tile clocks: 408 leaf buffers, leaf means from 367.8 to 765.3 ps, pads taken as 20.3 ps

The leaf pads chased the strip's leaves with 7,141 pads, and hold repair
stopped at RSZ-0060. The run was dropped.

Second tree (df97616). The clock pin drives three taps, one at the foot of
each band and one in the strip, each register joins the tap of its area, and
the tree builder builds below each tap and each clock gate::

  Register taps: band_0 660, band_1 659, strip 766 clock pins
  Tile clocks: 375 leaf buffers, leaf means from 190.0 to 502.3 ps, pads taken as 20.3 ps
  Tile clocks: 1710 buffers, 5 on the register root, registers at 586.7 ps on average, tiles' flops at 586.8 ps

The clock report on the tree step's database (placement estimates, clock
wires as M5):

=========================  ==================  ==================
branch                     SS mean (spread)    FF mean (spread)
=========================  ==================  ==================
tiles' flops               586.8 (6.5)         401.1 (9.7)
ungated registers          586.8 (111.8)       382.6 (81.5)
all                        587.6 (113.5)       393.2 (81.5)
=========================  ==================  ==================

At SS the tiles and the registers meet, and the tiles stand within 6.5 ps of
each other (T10 on sign-off's parasitics: 67.1 ps). At FF the tiles are
18.5 ps later than the registers, against the 10 ps asked for. The hold
repair of the tree step added 6,714 hold buffers (T10: 6,195).

Global route
------------

First global route (df97616): no overflow, setup +0.5 ps at SS, and hold
-29.9 ps at SS (TNS -3,544 ps) and -17.9 ps at FF::

  u_ring_node.u_return_buffer.tail_q[22]$_DFFE_PP_/D  598.13  568.19  -29.94 (VIOLATED)

The strip's ring registers are clocked about 10 ps after the mean arrival
that their port budgets take, and the tree step had repaired their hold on
placement estimates. Their setup kept 43 ps or more, so the repair after
global routing now repairs hold as well as slew (``NLC_GRT_REPAIR`` = hold).
Second global route: 502 hold buffers, no overflow, setup +0.5 ps at SS, hold
+11.9 ps at SS and +9.9 ps at FF.

The worst setup path runs from ``rx_valid``, whose pin stands below band 0,
across the strip to band 1's receive clock gate. The gate is clocked at
304 ps, near its tap, against the mean arrival of 539 ps that the 400 ps
budget is taken from, so the 300 um of wire keeps only 0.5 ps::

  rx_valid (in)                                  943.39
  u_band_1/wire2814/Y (BUFx12f_ASAP7_75t_SL)    1027.45
  u_band_1/wire2813/Y (BUFx12f_ASAP7_75t_SL)    1081.92
  u_band_1/u_receive_gate.u_icg/ENA             1112.29
  slack (MET)                                      0.53

Detailed route and final report (df97616 to 0429c48)
----------------------------------------------------

The detailed route (12 threads) ended with no marker after 1 h 27 min and 42
passes, 259,721 vias. Its memory peaked at 48.0 GB, all but the whole of the
machine's 48 GB, in the stubborn-tile passes near the end::

  [INFO DRT-0195] Start 9th stubborn tiles iteration.
      Completing 50% with 29 violations.
      elapsed time = 00:08:13, memory = 46522.01 (MB).
  [INFO DRT-0199]   Number of violations = 0.

The flow's final report (extracted parasitics, the flow's constraints with
23 ps of hold uncertainty on the tiles' clock pins) gives setup +9.5 ps at SS
on the same ``rx_valid`` path, 12 slew misses (worst 382 ps against 320 ps on
the window inputs of ``u_spine_row_6`` and ``u_spine_row_2``), and 1,602 hold
misses, the worst at FF from a spine row register into a tile::

  Startpoint: u_spine_row_3/window_x_q[23]$_DFF_P_
  Endpoint: u_tile_7 (rising edge-triggered flip-flop clocked by clk)
  Corner: fast
    148.12   49.10   68.07 ^ tile_clock_band_0/A (BUFx24_ASAP7_75t_L)
    146.46   48.58  147.85 ^ tile_clock_band_0_upper/A (BUFx24_ASAP7_75t_L)
                          -34.79   slack (VIOLATED)

The tile trunk runs 150 um from the root to each band's foot and 157 um up
the axis to the upper branch, each on one BUFx24, with 148 ps of slew at FF.
Balanced at SS on placement estimates, the routed tiles come late at FF,
because the trunk's wire delay does not fall with the corner as the
registers' buffered tree does. Nets from the strip to the bands also take a
short cut through the gaps between tiles: 32 nets of 29,790 have wire in a
gap between tiles in
the routed DEF (``clk`` itself, ``level[4]``, ``map[3]`` and 29 repair
buffers' nets on the way from the strip to band 0), where the plan keeps the
gaps for the grid. The floorplan check sees cells only, and no routing
blockage keeps wires out of the gaps.

``runs/top_routed_t11.png`` shows the routed top (supplies hidden) and
``runs/top_clock_t11.png`` its clock nets, with ``clk`` through the gap
between columns 1 and 2 and along the gap above row 0.

Routed cells by kind (``scripts/cell_kinds.tcl`` on ``6_final.odb``; the
script failed on the first try because it did not know the register taps,
and now counts them as clock buffers):

=================================  ==========  ==========
kind                               T10         T11
=================================  ==========  ==========
logic                              9,703       11,471
sequential (flops, clock gates)    4,069       5,029
clock buffers and inverters        1,271       2,493
hold buffers                       6,195       7,216
repair buffers and repeaters       3,905       2,180
port buffers                       813         813
scan stitch cells                  64          64
standard cells                     26,020      29,266
=================================  ==========  ==========

The repeaters fell by 1,725, since no net runs through a channel. The hold
buffers rose by 1,021 and the clock cells by 1,222, of which 1,653 are leaf
pads that bring the early leaves of the separate trees below each tap and
clock gate up to the latest leaf.

Trunk repeaters, a trial that was not kept
------------------------------------------

A repeater every 40 um on the tile trunk (placement and tree only, in a
scratch build) fed the sixteen tiles within 3.4 ps of each other before any
pad, 440 ps after the clock pin at SS against 288 to 320 ps without. The
clock report on its tree-step database (placement estimates) gave tiles at
618.4 ps and ungated registers 444.5 to 676.3 ps at SS (spread 231.8 ps),
and at FF tiles 23.8 ps after the registers, against 18.5 ps without. The
estimates did not show the gain, and the change was not committed. The
routed trunk's slew, not its placement estimate, is the cause found above,
and its test needs a routed run.

Sign-off of T11 before its ECO stage
------------------------------------

``signoff run`` with every group ran on T11's routed database before any ECO
stage (``base/6_final.odb``, through a copy of the configuration that names
that database, so its record group has no row for it)::

  PASS  lvs          7 of 7 items passed, 942 s
  PASS  routing      6 of 6 items passed, 1008 s
  PASS  ir           2 of 2 items passed, 1141 s
  PASS  drc          3 of 3 items passed, 4400 s
  FAIL  slack        23 of 30 items passed, 115 s
  FAIL  clocks       5 of 10 items passed, 340 s
  FAIL  electrical   7 of 13 items passed, 114 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL nlc_top_base (not signed off): 25 passed; failed: slack, clocks, electrical, levels, record

=========================  ==========================  ==========================
item                       T10 (before its ECO)        T11 (before its ECO)
=========================  ==========================  ==========================
setup, func, SS            -29.4 ps, 14 endpoints      -13.6 ps, 1 endpoint
hold, SS / TT / FF         -27.2 / -11.8 / -13.2 ps    -37.7 / -17.7 / -21.5 ps
slew misses at SS          67                          12
port register skew at SS   passed                      112.9 ps (44.45 allowed)
macros, lvs, routing       failed (early start)        passed
drc                        passed, 376 windows         passed, 330 windows
IR drop VDD / VSS          1.54% / 1.64%               1.64% / 1.28%
power at TT                386.6 mW                    389.6 mW
=========================  ==========================  ==========================

Building on the routed tile's views removed the abstract and LVS items of
T10. The levels group failed because the tile's bench reads the top's RTL,
which changed. The tile's own sign-off was run again on the current files at
7e7cc7d with ``--record``: SIGNOFF PASS, 27 passed, with the same figures as
R3. ``make ir-split`` then passes: 0.48% tile and 1.64% top, 2.12% in all
against 3%.

The worst paths, each from sign-off's reports:

- Setup at SS, -13.6 ps: ``rx_valid`` to ``u_band_1/u_receive_gate``, the
  path described at global routing.
- Hold at SS, -37.7 ps: ``u_band_1/receive_data_q[0]`` to
  ``ring_reset_q``'s scan input. T11's chains were stitched across the halves
  of the die, and the strip's flops sit on leaves that the leaf pads made
  late. The stitch now keeps each band's chains in its half.
- Hold at FF, -21.5 ps: ``u_spine_row_3/window_x_q[23]`` into ``u_tile_7``,
  the tile trunk's lateness at FF described above.
- Port skew, 112.9 ps at SS: ``u_band_1/tx_fields[150]`` clocked at 394 ps
  against the mean of 507 ps. Each band's port registers hang from their own
  tap, and the three trees were matched on placement estimates.

The clock report on sign-off's parasitics (``make clock-report``):

=========================  ==================  ==================
branch                     SS mean (spread)    FF mean (spread)
=========================  ==================  ==================
tiles' flops               562.1 (24.7)        381.2 (28.8)
ungated registers          523.3 (193.9)       328.2 (82.9)
=========================  ==================  ==================

The tiles stand within 24.7 ps of each other at SS (T10: 67.1 ps) and
28.8 ps at FF (T10: 100.6 ps), but 38.8 ps and 53.0 ps after the registers.
On placement estimates the tree step had them together at SS.

Flat timing (``make flat-timing``, all six cases) passes tile-to-spine hold
(+50.2 ps at FF, T10 -13.5 ps) and fails spine-to-tile hold at FF (-26.6 ps,
2,645 endpoints under the 25 ps margin) and the scan hop into the tiles at FF
(-16.0 ps). Shift is now judged like scan_free and times the band-to-tile
scan hops in both, as the design review's D2 asks.

The project's own checks on the routed database all pass: scan shift through
all 32 chains (40,491 flops, 2,568 s), reset (0 unknown of 15,949 samples),
SLVT 8.6% and the floorplan check (20 of 20).

Not run on T11: its ECO stage, the hand-off views and their check, and the
clean ``make signoff``. The next build takes the stitch by halves and the
obstructions in the gaps, and needs the tile trunk and the port registers
balanced on routed parasitics: the ECO stage's balance does that on the
extracted parasitics of both corners.
