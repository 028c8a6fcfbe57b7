Enns-NLC integration
====================

``nlc_top`` is a hard macro of 608.256 by 262.440 um with one clock,
``clk``. All 846 signal pins stand on M5 along the south edge, below its two
spine bands and between them, so the macro is placed with that edge facing
the equalizer and carrier recovery. Its supply pins are the M9 straps over the
whole die. Inside, sixteen copies of the tile ``nlc_tile`` stand in four rows
and four columns beside the bands, and the chip never sees them. The macro
takes a beat of eight symbols of each polarization at each edge and returns
it corrected after a fixed latency (see Latency). The ports, packets and
registers are in the interface document, and the function and floorplan in
the plan.

Each figure here comes from the release run M3, unless it names another run.
B1 (runs record block-reset), the clean run that signed off both levels with
the block reset change, gives the scan counts and the reset rules, and its
sign-off figures are in the README; the other tables are renewed from the
next release run.
T12, the closure build after it (runs record top-closure-t12), changed the
pins, the die and the timing, and its figures stand where they are named:
the outline, the pins, and these sign-off results at SS (setup +17.6 ps,
hold +1.0 ps, both met at every corner in both modes). The other tables
are renewed from the next release run. M3 was
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of d12d267 with an
empty build folder, then ``make handoff`` and ``make handoff-check`` on the
databases that it built (runs record release-1.0). M3 rebuilt the tile to
the database of R3 and the top from its RTL on that tile's routed views. The
tile passes sign-off. The top did not (Open items): in M3 it missed setup at
SS on a scan hop from ``scan_in`` and on ``rx_valid``, and hold on six ring
inputs. T12 meets both, and is not signed off either, for 18 slew pins and
one router marker. Each spine band has its own receive,
slicer, history, staging and transmit registers and a spine row for each of
its four lanes, and the bands exchange their decisions across the strip
between them without a register, so the latency stays 18 cycles.

Outline and orientation
-----------------------

==========================  ====================================================
item                        value
==========================  ====================================================
die                         608.256 x 262.440 um (159,630.7 um2), 2.32:1, origin
                            at the south-west corner (T12)
spine bands                 band 0 from x = 119.880 to 185.868 um and band 1
                            from 422.388 to 488.376 um, each 65.988 um wide
                            with its rows kept 2.052 um clear of the tiles on
                            either side (T12)
tiles                       16 of 117.720 x 59.940 um (R3), in four rows and
                            four columns (M3)
gaps between tiles          1.080 um between columns 1 and 2, 1.068 to
                            1.116 um between rows, carrying only the grid (M3)
south strip                 54 standard-cell rows from y = 0.540 to 15.120 um,
                            from band 0 to band 1 under the tiles (M3)
signal routing              M2 to M7
supply                      M8 and M9 carry only the grid, pins on M9
==========================  ====================================================

Tile k = 2 l + p serves lane l and polarization p (X = 0, Y = 1). Lane l
stands in row l mod 4 of band l div 4, with its X tile west of the band in R0
and its Y tile east of it in MY, so every tile's pin edge faces its band.
Columns 1 and 2 therefore stand back to back, and no signal of the top passes
between two tiles. The rows of tiles have their south edges at y = 17.280,
78.336, 139.344 and 200.352 um (M3).

======  ======================  ===========  ==========================================
column  x (um, M3)              orientation  tiles, rows 0 to 3 from the south
======  ======================  ===========  ==========================================
0       2.160 to 119.880        R0           ``u_tile_0``, ``_2``, ``_4``, ``_6``
                                             (X of lanes 0 to 3)
1       186.084 to 303.804      MY           ``u_tile_1``, ``_3``, ``_5``, ``_7``
                                             (Y of lanes 0 to 3)
2       304.884 to 422.604      R0           ``u_tile_8``, ``_10``, ``_12``, ``_14``
                                             (X of lanes 4 to 7)
3       488.808 to 606.528      MY           ``u_tile_9``, ``_11``, ``_13``, ``_15``
                                             (Y of lanes 4 to 7)
======  ======================  ===========  ==========================================

Standard cells stand only in the two bands and in the south strip. Each
band's receive, slicer, history, staging and transmit registers stand at its
foot above its pins, and each spine row's registers in the band beside the
row's two tiles. The strip holds the ring node, decoder, register bank, reset
synchronizers, scan ports and the clock root, and it carries every signal
that crosses between the bands.

The macro is built and checked in R0, with the pins on the south edge.
Mirroring keeps the direction of each layer, and MY (pins on the south edge in
reverse order), MX and R180 (pins on the north edge) therefore keep the layout
legal. The neighbours must follow the pin order. A rotation by 90 degrees
would turn each layer against its preferred direction and is not allowed. The
chip routes no signal over the macro, whose M8 and M9 straps cover the whole
die.

Signal pins
-----------

Each signal pin is an M5 shape of 0.024 by 0.096 um on the die edge at
y = 0, on every fourth M5 track (0.192 um). The pins stand in three stretches
of the south edge. Pins 0 to 320 stand below band 0, from x = 122.172 to
183.612 um, pins 321 to 525 between the bands, from 278.028 to 317.196 um,
and pins 526 to 845 below band 1, from 424.764 to 486.012 um. The stretches
below the bands are centred on the bands' axes. Between the bands ``clk``
takes the M5 track nearest the middle of the die (304.140 um), the ring's
pins stand west of it, and ``rx_valid``, the resets and the scan pins east of
it. The table gives the order from west to east, as the pin report of T12
(``pin_order.rpt``, written by ``flow/top/pins.tcl``) has it. Bits of a bus
rise from west to east.

``rx_valid`` moved in T12 from the west end of band 0's stretch (122.172 um
in M3) to the track east of ``clk``. It enables both bands' receive clock
gates, and from band 0's west end it was about 300 um from band 1's gate and
missed setup there by 3.9 ps at SS in M3. The die is 0.432 um narrower than
M3's, since band 0 now takes one pin fewer.

======================  ====================================  ===  =====  ==================================
pin index               pins                                  dir  layer  x of centres in T12 (um)
======================  ====================================  ===  =====  ==================================
0                       ``tx_valid``                          out  M5     122.172
1 + 20f to 10 + 20f     ``rx_data[10f+9:10f]``, field f       in   M5     122.364 + 3.84f to 124.092 + 3.84f
                        from 0 to 15
11 + 20f to 20 + 20f    ``tx_data[10f+9:10f]``, field f       out  M5     124.284 + 3.84f to 126.012 + 3.84f
                        from 0 to 15
321 to 352              ``ring_req_in_data[0]`` to ``[31]``   in   M5     278.028 to 283.980
353                     ``ring_req_in_ready``                 out  M5     284.172
354                     ``ring_req_in_valid``                 in   M5     284.364
355 to 386              ``ring_req_out_data[0]`` to ``[31]``  out  M5     284.556 to 290.508
387                     ``ring_req_out_ready``                in   M5     290.700
388                     ``ring_req_out_valid``                out  M5     290.892
389 to 420              ``ring_ret_in_data[0]`` to ``[31]``   in   M5     291.084 to 297.036
421                     ``ring_ret_in_ready``                 out  M5     297.228
422                     ``ring_ret_in_valid``                 in   M5     297.420
423 to 454              ``ring_ret_out_data[0]`` to ``[31]``  out  M5     297.612 to 303.564
455                     ``ring_ret_out_ready``                in   M5     303.756
456                     ``ring_ret_out_valid``                out  M5     303.948
457                     ``clk``                               in   M5     304.140
458                     ``rx_valid``                          in   M5     304.332
459                     ``ring_rst_n``                        in   M5     304.524
460                     ``rst_n``                             in   M5     304.716
461                     ``scan_en``                           in   M5     304.908
462 to 493              ``scan_in[0]`` to ``[31]``            in   M5     305.100 to 311.052
494 to 525              ``scan_out[0]`` to ``[31]``           out  M5     311.244 to 317.196
206 + 20f to 215 + 20f  ``rx_data[10f+9:10f]``, field f       in   M5     363.324 + 3.84f to 365.052 + 3.84f
                        from 16 to 31
216 + 20f to 225 + 20f  ``tx_data[10f+9:10f]``, field f       out  M5     365.244 + 3.84f to 366.972 + 3.84f
                        from 16 to 31
======================  ====================================  ===  =====  ==================================

Below each band the fields of the two buses alternate, receive field f,
transmit field f, receive field f + 1 and so on, each field's ten bits
together. Field f = 4 l + 2 p + q holds component q of lane l and
polarization p on both buses, so each receive field sits next to the transmit
field of the same lane, polarization and component, as the equalizer and
carrier recovery number them. Fields 0 to 15 (lanes 0 to 3) stand below
band 0, which serves those lanes, and fields 16 to 31 (lanes 4 to 7) below
band 1. For example, ``rx_data[159:150]`` (lane 3, Y, Q) occupies pins 301 to
310 and ``tx_data[159:150]`` pins 311 to 320, at the east end of band 0's
stretch, and ``rx_data[169:160]`` (lane 4, X, I) occupies pins 526 to 535 at
the west end of band 1's. ``tx_valid`` serves the whole bus and stands at the
west end of band 0's stretch, and ``rx_valid`` beside ``clk``.

The control ring's two channels have a two-entry buffer at each input and
another at each output. ``ring_req_in_ready`` and ``ring_ret_in_ready`` are
registered from the input buffers' fill. The outputs are driven from the head
of their output buffers, and ``ring_req_out_ready`` and ``ring_ret_out_ready``
reach only those buffers, not the forwarding, the merge or the decoder.
With ready held high a word taken at an edge is driven on the matching output
from the next edge, one word per cycle. Under back-pressure a channel holds up
to four words inside the node, two in its output buffer and two in its input
buffer, before its input ready falls.

Supplies
--------

The supply pins are the macro's M9 straps, 1.6 um wide, running north to
south over the whole core (y from 0.531 to 261.909 um in M3). VSS and VDD
alternate every 2.7 um, starting with VSS at x = 0.2 to 1.8 um and VDD at 2.9
to 4.5 um, which gives each net a strap every 5.4 um. The floorplan database
of M3 has 113 VSS and 112 VDD strap shapes as pins, the last VSS strap at
x = 605.0 to 606.6 um. In M3's sign-off the macro draws 387.6 mW at TT in the
sustained workload, of which each tile draws 22.03 mW.

The specification allows 3% static drop per rail, 2% to the top and 1% to the
tile, because the two drops add. Sign-off measures it from ideal sources on
the M9 straps under 16 um bump pads, on a 50 um lattice per rail, with VDD at
(25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j) um, which on
the outline gives 60 bumps per rail (``signoff/nlc_top_power.toml``, which
M3's ``make top-power-sources`` wrote again unchanged). Each pad feeds the straps of its
net that run under it, at points 2 um apart. No share is left for the chip's
grid. The bumps must stand on that lattice straight on the straps, and any
drop between a bump and the M9 straps comes on top of the 3%.

In M3's sign-off the top's drop is 1.64% on VDD and 1.27% on VSS, within its
2% share. The tile has 0.46% on VDD and 0.48% on VSS, within its 1% share.
Together they make 2.12% of the 3%, which ``make ir-split`` passes.

Clock insertion
---------------

The clock reaches the tiles' flops and the top's registers long after the
``clk`` pin, which drives a trunk for the tiles and three taps for the top's
registers. In the trunk, a root buffer beside ``clk`` drives a buffer at the
foot of each band, mirrored about the pin. Up each band's axis, one buffer
between the two lower rows and one between the two upper rows each drive a
buffer at their two rows, and each row buffer drives a leaf buffer at each
edge of the band, beside the row's X and Y tile. The feeds are padded to the
latest one. Of the three register taps, one takes the registers of each band
and one those of the strip, and a tree stands below each tap and below each
clock gate. The leaf buffers of these trees are padded until each leaf's
registers are clocked within one pad of the latest leaf's, and the three taps
are then delayed alike until the mean arrival at the top's registers equals
the mean arrival at the tiles' flops, on placement estimates of the slow
corner. After routing, the ECO stage pads the tiles and the taps again on the
extracted parasitics at SS and FF. From f6fa9b4 each band's tap hangs from the
tile trunk's buffer at that band's foot and each tap is balanced on its own
(the plan, Clock trees), as in M3.

On sign-off's parasitics of M3, after its ECO stage, ``make clock-report``
gives these arrivals after the edge at ``clk``, with each tile at its mean
latency (238.6 ps inside the tile at SS, 152.6 ps at FF):

====================================  =========================  =========================
sinks                                 SS (ps), M3                FF (ps), M3
====================================  =========================  =========================
tiles' flops (pin plus mean inside)   573.9 to 591.0, mean       383.6 to 406.0, mean
                                      581.7, spread 17.1         393.0, spread 22.4
top's registers, 5,003                565.7 to 620.5, mean       359.9 to 403.5, mean
                                      589.8                      384.3
all sinks, 5,019                      mean 589.8                 mean 384.4
====================================  =========================  =========================

The tiles' flops come 8.1 ps before the registers at SS and 8.7 ps after
them at FF. The tile's own tree reaches its flops 218.9 to 272.6 ps after
its clock pin at SS (skew 53.7 ps) and 137.9 to 172.2 ps at FF (skew
34.3 ps).

The port budgets count from one register, the one whose clock, taken midway
between its early and late arrival, is nearest the mean of the top's own
registers (the tiles' flops reach no port and are not counted). Sign-off
and flat timing both count from it. A budget therefore assumes that the neighbour's port
register is clocked at the same time as that reference register, midway
between its early and late arrival. The chip's tree must reach ``clk`` that
much earlier than the neighbours' port registers, at both corners, and any
mismatch comes out of a budget. A neighbour clocked later costs setup at the
macro's inputs and hold at its outputs, and one clocked earlier costs hold at
the inputs and setup at the outputs. All minimum budgets are 0 ps. The inputs
therefore hold for a neighbour that launches at the reference register's
clock with no delay at all, and a neighbour clocked earlier must make up the
difference with its clock-to-output and wire delay. The macro pays for the
0 ps with hold buffers. In M3 the routed top holds 6,368 of them. The reference
register is found at each corner on sign-off's parasitics. In M3's sign-off it is
``u_band_1/history_y_q[9]`` at SS (early 524.3 ps, late 607.1 ps); the
hand-off's own extraction finds other registers (Hand-off views). The hand-off views carry the insertion and the
reference register (Hand-off views).

Port budgets
------------

A budget is the share of the period that the outside takes. For an input it
covers the neighbour's register and the wire, and for an output the wire and
the neighbour's setup. Each is counted from the reference register above and
holds in both modes. The period is 889 ps in ``func`` and 10 ns in
``shift``, with 27 ps of setup and 8 ps of hold uncertainty and 5% derating
on cells and wires.

===================================================  =====  ===========  ===========
ports                                                dir    max (ps)     min (ps)
===================================================  =====  ===========  ===========
``rx_valid``, ``rx_data``                            in     400          0
``tx_valid``, ``tx_data``                            out    355          0
``ring_req_in_valid``, ``ring_req_in_data``,         in     445          0
``ring_req_out_ready``, ``ring_ret_in_valid``,
``ring_ret_in_data``, ``ring_ret_out_ready``
``ring_req_in_ready``, ``ring_req_out_valid``,       out    445          0
``ring_req_out_data``, ``ring_ret_in_ready``,
``ring_ret_out_valid``, ``ring_ret_out_data``
``rst_n``, ``ring_rst_n``                            in     445          0
``scan_in``                                          in     445          0
``scan_out``                                         out    445          0
``scan_en``                                          in     200          0
===================================================  =====  ===========  ===========

Each input is driven by a BUFx4_ASAP7_75t_L and each output loads 4 fF, and
in sign-off ``clk`` is driven by a BUFx4_ASAP7_75t_L as well. ``scan_en``
gets 200 ps because it reaches all flops and clock gates of the top and of
the sixteen tiles, and this leaves about 250 ps for its distribution. The
resets get half the period to their synchronizers in the strip beside the
south pins, and their metastability is left to the synchronizers. The ring's
inputs and outputs get half the period each. ``rx_valid`` stands below band 0
and also reaches band 1, so the macro's share of its period includes the wire
across the strip.

Sign-off of M3 gives the macro's own slack on each port group against these
budgets, the worst port of the group, in ``func`` (``shift`` gives the same
hold, and its setup has the 10 ns period). A negative figure is a miss of
the macro, which the chip must make up from its share of the period.

=========================  =============  =============  =============  =============
ports                      setup SS (ps)  hold SS (ps)   setup FF (ps)  hold FF (ps)
=========================  =============  =============  =============  =============
``rx_valid``               -3.9           +78.7          +127.9         +21.3
``rx_data``                +86.3          +60.9          +268.1         +15.4
``tx_valid``               +333.3         +139.4         +404.0         +84.1
``tx_data``                +311.1         +84.8          +401.0         +46.8
``ring_req_in_data``       +6.6           -6.6           +167.3         +12.0
``ring_req_in_valid``      +36.4          +2.3           +182.5         +18.0
``ring_req_in_ready``      +151.2         +209.2         +303.5         +86.5
``ring_req_out_data``      +236.5         +119.1         +356.7         +31.4
``ring_req_out_valid``     +270.0         +119.8         +372.7         +32.9
``ring_req_out_ready``     +31.8          -4.9           +164.6         +15.3
``ring_ret_in_data``       +22.1          -7.6           +177.7         +11.8
``ring_ret_in_valid``      +51.0          +7.0           +185.2         +21.7
``ring_ret_in_ready``      +149.0         +217.5         +310.3         +83.4
``ring_ret_out_data``      +222.6         +119.3         +350.2         +31.9
``ring_ret_out_valid``     +248.9         +140.1         +364.3         +41.3
``ring_ret_out_ready``     +24.7          -0.6           +170.4         +19.0
``rst_n``                  +127.9         +42.2          +234.0         +39.5
``ring_rst_n``             +125.6         +45.2          +231.8         +42.1
``scan_in``                -22.0          +1.5           +178.7         +2.7
=========================  =============  =============  =============  =============

These figures are sign-off's, as ``make handoff-check`` lists them beside
the wrapper's (Hand-off views). At SS the macro misses setup on
``scan_in[25]`` into band 1's spine row 4 by 22.0 ps (a scan hop that func
mode also times) and on ``rx_valid`` into band 1's receive clock gate by
3.9 ps. It misses hold on the ring's inputs by up to 7.6 ps, because the
strip's ring registers are clocked up to 102 ps after the reference
register's early clock and the minimum budget is 0 ps. A neighbour that
launches those inputs with 8 ps or more of clock-to-output and wire delay
meets them. At FF every port meets its budget. In ``shift``, ``scan_en``
keeps 7.14 ns of setup at SS.

Reset sequence
--------------

``rst_n`` resets the block and ``ring_rst_n`` the ring node's framing. Both
are asynchronous, active low, and pass through two-flop synchronizers, and
everything behind them is reset synchronously, so ``clk`` must run for the
reset to take effect. In the table, ``t`` is the first edge at which a reset
is sampled low and ``u`` the first edge at which it is sampled high again.

=========  ====================================================  ==============================================
edge       ``rst_n``                                             ``ring_rst_n``
=========  ====================================================  ==============================================
t          first edge sampled low                                first edge sampled low
t + 3      every register with a reset value takes it,           buffers, packet counters and the decoder's
           ``tx_valid`` and ``tx_data`` are 0, the decoder       packet cleared, both ready and both valid
           holds, the request input closes, the return input     outputs low
           closes at its next packet boundary
t + 4      ``ring_req_in_ready`` low
u + 2      last edge in reset                                    last edge in reset
u + 3      first beat accepted (it leaves at u + 21), the        ready outputs rise
           decoder executes again, ready outputs rise at the
           earliest
u + 4      first ring word accepted at the earliest              first ring word accepted
=========  ====================================================  ==============================================

At power-on both resets are held low with ``clk`` running, ``ring_rst_n`` on
all nodes of the ring at once and with the ring quiet. A level held low for
two clock periods is sampled low at one edge at least, which is all that
either reset needs, and the outputs are defined from edge ``t + 3``. The two
may be released in either order. After power-on ``rst_n`` may be asserted
alone at any time, in mid-traffic. The request input then closes at once,
the words that the node has accepted for itself execute after the reset, and
each read that it has accepted is answered. The return input closes once its
passing packet ends, however long a neighbour holds that packet back. Beats
sampled from edge ``t - 15`` to ``u + 2`` are lost. ``ring_rst_n`` is asserted only
together with the rest of the ring, because it cuts packets.

Scan
----

Each flop is a scan flop without asynchronous reset, and the macro has 32
chains. Chain k runs from ``scan_in[k]`` through a share of the top's scan
flops, then through chain k mod 2 (1,109 flops in R3) of tile k div 2, and
reaches ``scan_out[k]`` through an AND with ``scan_en`` beside the port, so
``scan_out`` is low in operation. The stitch takes each chain's share from the
half of the die where its tile stands. Chains 0 to 15 therefore serve the
tiles of band 0 and chains 16 to 31 those of band 1, and no chain crosses the
strip between the bands. In B1 the top has 4,995 scan flops, so each chain
holds 1,262 to 1,269 flops (15 chains of 1,262, 1 of 1,263, 14 of 1,268 and
2 of 1,269), and all 40,483 scan flops (the top's 4,995 and 16 x 2,218 in
the tiles) are on a chain. The kit's scan flop has only an inverted output,
and each flop inverts. A chain of an even number of flops therefore delivers
the true value of what it was given, and one of an odd number the inverse.
The flow's reports list each chain in shift order (the top's and the tile's
``scan_chains.txt``).

Shift runs at 100 MHz (10 ns) on ``clk``. On the tester ``scan_en`` is held
at 1 for the whole shift, which opens all clock gates and the ``scan_out``
gates. A bit set up on ``scan_in[k]`` before edge n is on ``scan_out[k]``
after edge n + L - 1, for a chain of L flops, so 1,269 edges load or unload
every chain in B1. The shift constraints leave ``scan_en`` free rather than
holding it at 1, because the timer passes no edge through a clock gate whose
test enable is held at 1 and would leave the scan hop into every gated flop
untimed. Sign-off therefore times each scan hop at the shift period with hold
at SS and FF. The inputs and outputs keep their 445 ps budgets and
``scan_en`` its 200 ps. The values of ``rst_n`` and ``ring_rst_n`` do not
matter while shifting. After scan, both resets are applied before operation.
In B1's sign-off shift setup keeps 6.87 ns at SS, and shift hold equals
func's. The shift simulation passes through all 32 chains of B1 (40,483
flops, every bit right), and the tile's own shift check on B1's tile shifted
65 of 65 bits right on each of its two chains.

Latency
-------

A beat sampled at edge t (``rx_valid`` high) leaves on ``tx_data`` with
``tx_valid`` high from edge t + 18, for one cycle, against the 22 cycles
that carrier recovery allows. The latency is constant and does not depend on
the configuration, on gaps in the beat stream or on commits, and the macro
has no backpressure. ``tx_data`` is 0 in each cycle in which ``tx_valid`` is
low.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases,
the top's from ``build/nlc_top/results/asap7/nlc_top/eco`` and the tile's
from ``build/nlc_tile/results/asap7/nlc_tile/eco``. Each OpenROAD session
runs on two threads and logs into ``build/handoff/logs``, and a failing
session stops the target with the last 20 lines of its log. The chip needs
the top's folder. The tile's folder serves a rebuild or a check of the tile.

=====================================  ===================================  =====================================================
file                                   in ``build/handoff/nlc_top``         notes
=====================================  ===================================  =====================================================
layout                                 ``nlc_top.gds``                      the tiles' layout merged in
abstract                               ``nlc_top.lef``                      written with the occupied layers bloated
netlist                                ``nlc_top.v``                        without taps, fill and decaps, ``nlc_tile`` as a cell
parasitics                             ``nlc_top_SS.spef``, ``_TT``,        the kit has one set of extraction rules, so the three
                                       ``_FF``                              files hold the same values
timing views                           ``nlc_top_ss.lib``, ``_tt``,         nominal delays, setup and hold with the level's
                                       ``_ff``                              derates, the clock latency as the clock tree path
clock reference                        ``nlc_top_ss_clock.tcl``, ``_tt``,   the budgets' reference register and its early and
                                       ``_ff``                              late clock at each corner
constraints                            ``nlc_top_func.sdc``,                the sign-off modes as the timer holds them on the
                                       ``nlc_top_shift.sdc``                routed layout, reference registers found at SS
=====================================  ===================================  =====================================================

The top's flow and its sign-off read the tile through views of the same
kind, written from the routed tile with its final report's parasitics
(``make tile-views``): their setup and hold checks are counted with the
tile's derates as the hand-off's are. Views written by
``write_timing_model`` alone set the derates aside, and their hold check at
``in_soft[12]`` was 10.6 ps short at FF (85.2 against 95.8 ps on T13's
tile), so that the top held the paths into the tiles about 10 ps short of
what flat timing finds.

``build/handoff/nlc_tile`` holds the same files for the tile and, besides,
the slice placement script, its check with the verdict helper that the check
sources, and the places that the placement assigned.

The hand-off of 1.0 was written by ``make handoff`` from M3's databases, on
two threads in 17 min 34 s. Its reference registers, from its own
extraction at each corner, are ``u_spine_row_0/tile_coef[55]`` at SS (early
515.0, late 587.6 ps, mean 551.3 ps), ``u_band_1/slice_soft_q[150]`` at TT
(400.1 to 461.1 ps) and ``u_spine_row_2/tile_coef[52]`` at FF (336.9 to
383.2 ps). Sign-off found ``u_band_1/history_y_q[9]`` at SS (524.3 to
607.1 ps) on its own parasitics. ``make handoff-check`` read the views as
the chip will and gave 90 passed, 12 failed. Every LEF abstract loads
beside the kit's LEF and its pins match the netlist's ports, every Liberty
loads with the netlist, the GDS matches the LEF outline, the slice check
passes on the routed tile, and the wrapper with the port budgets meets
sign-off's figure within 5 ps on all other checks. The twelve failures are
three weaknesses of the Liberty view, each failing in func and shift and as
the worst at any port and at its port group:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 10 34

   * - check
     - corner
     - wrapper (ps)
     - sign-off (ps)
     - error
     - which way it errs
   * - hold at the outputs (``tx_data[152]``)
     - SS
     - +103.0
     - +84.8
     - +18.2
     - optimistic: the view's clock-to-output arc is the late one, so the
       chip would see 18.2 ps more output hold than the macro has
   * - hold at the outputs (``ring_req_out_data[26]``)
     - FF
     - +41.9
     - +31.4
     - +10.5
     - optimistic by 10.5 ps, as above
   * - hold at the inputs (``ring_ret_in_data[4]``)
     - SS
     - -1.5
     - -7.6
     - +6.1
     - optimistic: the view's hold check holds one input and one clock slew
       where sign-off follows each path's own; at FF the two agree within
       5 ps
   * - setup at ``scan_en`` in ``shift``
     - SS
     - +7126.7
     - +7144.7
     - -17.9
     - pessimistic: the view's arc ends at the macro's pin, where sign-off
       times it into ``u_tile_7``'s pin
   * - setup at ``scan_en`` in ``shift``
     - FF
     - +7806.2
     - +7819.4
     - -13.2
     - pessimistic by 13.2 ps, as above

The chip should therefore time hold at the macro's outputs, and its inputs
at SS, with the netlist and the SPEF of ``build/handoff/nlc_top`` rather
than with the Liberty view, or take 18.2 ps (SS) and 10.5 ps (FF) off the
view's output hold and 6.1 ps off its input hold at SS. The scan enable's
error costs nothing at the shift period. The mode SDCs were not loaded
with the netlist and SPEF in a check, the SPEF files are checked only for
presence, TT is loaded but not timed, and the tile has no wrapper timing.

From 2cb781a each corner has an early view beside the late one, whose
clock-to-output and input-to-output arcs come from the level's earliest
paths, and the input checks are counted without the driving cell's delay.
On T12's databases ``make handoff-check`` gave 288 passed and 0 failed over
both levels, with no error in the optimistic direction. Two pessimistic
errors stand, both listed in ``handoff.mk``. In ``shift`` the view's setup
arc of ``scan_en`` ends at the macro's pin, 13.6 ps (SS) and 12.7 ps (FF)
short of sign-off's figure. In ``func`` the top's views keep the
``scan_in`` arcs of shift, because a timing model holds no logic for
``scan_en`` to gate, while sign-off times no path from ``scan_in`` in that
mode. The chip therefore sees setup and hold checks at ``scan_in`` in func
that the macro does not need.

On B1's databases the same check gave 282 passed and 6 failed, none of them
optimistic. The view's func setup at ``scan_in`` comes 12.7 ps short of
sign-off's figure at SS, and its setup at ``ring_ret_in_data`` 56.2 ps
short at SS and 27.6 ps at FF, in func and in shift. Both are over the
10 ps allowed and not listed, and the cause of the second has not been
looked into. These views were written for the check only, and the hand-off
of release 1.0 stands until the next release.

Tile router report
------------------

The tile's ECO route report lists about 200 markers (199 on T12's tile, 201
on T13's), among them eight or nine shorts. None breaks a rule of the kit
where it can be measured on the final database (``make route-markers``):
about 80 are the clock nets' own double spacing, met at the kit's 0.018 um
(60 of them BUFx24 and ICGx1 clock pins beside the M1 rail, in the cells'
own layout), about 100 name shapes that stand 0.032 um or more apart, and
14 to 17 name a net with no shape on that layer within 0.2 um. Both routes
stopped once on a pin without an access point and were run again in the
same session, and the report appears to carry the first route's markers.
Sign-off's routing, drc and lvs pass on T12's tile. The classification and
its figures are in the run record of the tile's ECO.

Slice placement and its check
-----------------------------

The tile's cluster-sum, multiply and combine registers stand in bit order.
Each group lies along one row or one column of its slice band, and no register
is more than 2 um from the place assigned to it. ``flow/tile/slice_place.tcl``
places them. It is a hook of the tile's flow (``POST_RESIZE_TCL``) and runs in
``make tile-place`` after resizing, while the slice regions of the floorplan
still stand. It forms 34 groups of 628 registers, gives each group the row or
column that moves it least from global placement, fixes the registers in bit
order and writes the assignment to ``slice_places.txt`` in the tile's
placement reports. It needs the flow's session and regions, so it is of use
only in a rebuild of the tile.

``scripts/check_slices.tcl`` checks a placed or routed tile against that
assignment::

  NLC_DB=build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb \
  NLC_SLICES=build/nlc_tile/reports/asap7/nlc_tile/base/slice_places.txt \
    openroad -exit -no_init scripts/check_slices.tcl

It prints one PASS or FAIL line for each group, with its line, direction and
largest distance, and a last line ``N passed, M failed``. It exits with 1 on
any failure, on a missing or unreadable input, on an unparsed line of the
table and on a crash. ``make check-slices`` runs it with the tile's placed
database by default, and ``make check-slices
CHECK_TILE_DB=build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb`` checks
the routed tile, as ``make signoff`` does. On the routed tile of M1, rebuilt
at 7433702, all 34 groups pass, with no register moved from its place. The
check reads an OpenDB database, which the hand-off does not carry.

Open items
----------

The top is not signed off. M3, the clean ``make signoff`` at d12d267 and
the release run of 1.0, routed it, ran its ECO stage and signed it off with
every group (runs record release-1.0). signoff/pending lists each open item
with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - state in M3
     - for the chip
   * - timing in ``func`` and ``shift``
     - Setup -22.0 ps at SS from ``scan_in[25]`` into band 1's spine row 4
       (a scan hop, timed in func mode too) and -3.9 ps from ``rx_valid``
       into band 1's receive clock gate, TNS -25.9 ps. Hold -7.6 ps at SS on
       6 endpoints from the ring's inputs into the strip, alike in shift;
       +3.5 ps at TT and +2.7 ps at FF. 20 slew misses at SS.
     - The budgets stand. At SS the macro misses ``scan_in``'s setup budget
       by 22.0 ps, ``rx_valid``'s by 3.9 ps, and the ring inputs' hold
       budget by up to 7.6 ps (Port budgets).
   * - clock of the tiles against the registers
     - Clock insertion gives M3's figures. The port registers' clocks lie
       within sign-off's limit at every corner.
     - inside the macro
   * - routing
     - 4 shorts of one clock net (the slew repair's buffer from ``clk`` to
       the tile trunks' buffers between rows 0 and 1, routed through the gap
       between the middle tile columns) with that gap's routing
       obstructions; lvs passes.
     - inside the macro
   * - hand-off views
     - Written from M3. ``make handoff-check``: 90 passed, 12 failed, the
       three weaknesses of the Liberty view in Hand-off views.
     - Time output hold, and input hold at SS, with the netlist and SPEF, or
       take the errors given there off the view's figures.
