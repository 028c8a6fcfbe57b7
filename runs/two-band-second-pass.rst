Two-band top, second pass (M2 and trials G12 to G15)
====================================================

This pass ran the first clean ``make signoff`` of the two-band top (M2), and
beside it, on the machine's spare cores, four trials of the top judged at
global routing (G12 to G15) against the causes that T11 left open. The trials
were built on R3's routed views, as M2's top is: M2's tile came out with
R3's ``6_final.odb`` (checksum ``f433de3c``), so both tops read the same
tile. Every figure names its run, its stage and the commit that made it.

M2: clean make signoff at 5509ae7
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 5509ae7 with
an empty build folder and no ``shared`` folder beside it, from 00:19. Its
tile (12 threads) passed every step: flow, floorplan, ECO, views, own
checks, clock report, and sign-off (SIGNOFF PASS, 26 passed; record not
applicable in a recording run). Its top's flow (10 threads) passed: global
routing as G12 (-43.5 ps, 557 hold buffers, no overflow), then a detailed
route of 1 h 54 min that ended with 4 markers after 54 passes, at a peak of
44.7 GB. Its ECO stage balanced the clocks on the measure of 5509ae7
(tiles' latest flop at SS, earliest at FF)::

  ECO clock before: registers 516.0 ps SS, 293.7 ps FF; tiles' flops 558.8 ps SS, 314.3 ps FF; offset +42.8 ps SS, +20.6 ps FF
  ECO clock after: registers 584.0 ps SS, 327.3 ps FF; tiles' flops 590.8 ps SS, 329.5 ps FF; offset +6.8 ps SS, +2.2 ps FF; tile spread 17.1 ps SS, 15.6 ps FF
  ECO: 404 cells added, 0 removed (0 hold buffers trimmed), 35 clock pads, 780 nets to reroute

The ECO route of the 780 changed nets ended, as the main route had, on the
same 4 markers. The final report and GDS merge followed.

Routed cells by kind (``scripts/cell_kinds.tcl`` on the ``eco`` database;
the script first stopped on the ECO's 35 ``eco_clock_pad`` cells, which it
did not know, and knows them from 4f88649):

==============================  ======  ======  ======
kind                            M2      T11     T10
==============================  ======  ======  ======
logic                           11,471  11,471
flops and clock gates            5,029   5,029
clock buffers and inverters      1,995   2,493
  of them leaf pads              1,130   1,653
hold buffers                     7,025   7,216   6,195
repair buffers and repeaters     2,207   2,180   3,905
port buffers                       813     813
scan stitch cells                   64      64
standard cells                  28,604  29,266  26,020
==============================  ======  ======  ======

Top sign-off (``signoff run signoff/nlc_top.toml -j 8 --record``), groups as
the tool printed them::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 23 pins over; worst u_spine_row_2/window_x_q[3]$_DFF_P_/D 0.4012 ns (at most 0.32), wire9707/Y 0.397 ns (at most 0.32)
  FAIL  slack        29 of 31 items passed
        fail pending/hold/*: nothing fails under the pending row nlc_top:slack:hold/*: remove the row
        fail setup/func/SS: -0.023163 ns (at least 0), ring_req_out_ready to u_ring_node.u_request_output.tail_q[11]$_DFFE_PP_/D; 18 of 13632 endpoints miss, by 0.2905 ns in all
  FAIL  clocks       9 of 11 items passed
        fail pending/slew/func/TT: nothing fails under the pending row nlc_top:clocks:slew/func/TT: remove the row
        fail port_skew/func/SS/clk: 0.062486 ns (at most 0.04445), u_ring_node.u_return_output.count_q[0]$_SDFF_PP0_/CLK at 0.619, mean 0.5566; 290 of 953 port registers over
  FAIL  routing      5 of 8 items passed
        fail rules/Short/M2: 1 in build/signoff/nlc_top/routing/violations.txt: net2809 and obstruction: ... at 304.846 78.381 um
        fail rules/Short/M6: 2 ... net2809 and obstruction: ... at 303.800 77.904 um, ... at 303.827 60.432 um
  PASS  lvs, ir, macros, equiv, bench, gatesim, mutants, coverage, grid, power, crossings, corners, parasitics, design, rtl, structure, size, placement, exceptions, constrained, sdc

Two of the failures are rows of signoff/pending at 5509ae7 under which
nothing fails any more (hold, and the clock slew at TT): they are removed.

==========================  ============  ============  ============
figure (M2 top)             SS            TT            FF
==========================  ============  ============  ============
setup, func                 -23.2 ps      +76.8 ps      +128.6 ps
setup, shift                +7.15 ns      +7.61 ns      +7.85 ns
hold, func and shift        +13.3 ps      +13.8 ps      +8.4 ps
static drop                 1.64% VDD, 1.20% VSS (TT)
==========================  ============  ============  ============

The worst setup paths at SS run from the ring's inputs into the strip: the
strip's registers are clocked at 571 ps against the reference register's
595.5 ps (``u_spine_row_5/tile_coef[6]``), since the ECO of 5509ae7 padded
the three taps alike. ``rx_valid`` into band 1's receive gate reads
-14.0 ps. Excerpts at SS and FF are in ``runs/m2_worst_paths.txt``.

The 4 router markers are shorts of ``net2809``, the slew repair's buffer chain
from the clock pin to band 1's register tap, with the routing obstructions
of the gap between the middle tile columns (x = 304 um): the chain was
routed up that gap and between two rows of tiles. This record first said
that the net no longer exists in G16 to G18. That was wrong: M3, routed from
f6fa9b4, has a net of the same name on the same way, the slew repair's
buffer from the clock pin to the tile trunk's buffers, with the same 4
shorts (runs record release-1.0). ``runs/top_routed_m2.png`` and ``runs/top_clock_m2.png``
picture the routed top and its clock nets; the clock picture shows the
chain in the gap.

The clock report of 794cb38, run on M2's database and sign-off parasitics
(the tiles at the mean latency of M2's own tile clock report):

==================================  ===========  ===========
M2 routed, after its ECO stage      SS (ps)      FF (ps)
==================================  ===========  ===========
tiles' flops, mean                  572.3        386.6
spread between tiles                18.2         19.6
top's registers, mean               583.8        373.7
tiles after registers (mean)        -11.5        +12.9
==================================  ===========  ===========

The layout deck ran on 330 of the die's 1,647 windows in 77 minutes and
passed with no judged marker (639,184 markers in 16 rules that stock blocks
break too are not judged). levels and goals passed. The verdict::

  SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed: routing, slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Power at TT is 388.1 mW with the sixteen tiles. ``make ir-split`` passes:
0.481% in the tile, 1.637% in the top, 2.117% in all. The top's own checks
passed: scan shift through all 32 chains (1,262 to 1,269 flops, 40,491 in
all, every bit right), reset (0 unknown of 15,949 samples), SLVT 8.8% of the
standard cells, and the floorplan targets (bands, tile grid and gaps of
1.07 to 1.12 um, rows, no cell outside the bands and the strip, pin groups,
``clk`` at the middle).

Flat timing, the clone's ``make flat-timing`` on M2's databases and sign-off
parasitics, started beside the sign-off's last group into a folder of its
own (make signoff's own flat-timing step follows the sign-off), all six
cases::

  FAIL boundary/spine_to_tile/func/ff: hold 11.1 ps, u_spine_row_3/window_x_q[33]$_DFF_P_/QN -> u_tile_7/window_other_q[33]$_DFF_P_/D, 275 endpoints below 25 ps
  FAIL boundary/tile_to_spine/func/ff: hold 23.7 ps, u_tile_11/u_round.result[5]$_SDFF_PN1_/QN -> u_spine_row_5/return_soft[25]$_DFF_P_/D, 6 endpoints below 25 ps
  FAIL boundary/scan_into_tile/func/ff: hold 23.4 ps, u_spine_row_7/window_y_q[50]$_DFF_P_/QN -> u_tile_15/u_triplets.triplet_q[1][27]$_DFF_P_/SI, 2 endpoints below 25 ps
  FAIL setup/func/ss: worst -11.9 ps, ring_req_out_ready -> u_ring_node.u_request_output.tail_q[11]$_DFFE_PP_/D, 13 endpoints below 0
  PASS hold/func/ff: worst 8.4 ps
  PASS boundary/spine_to_tile/func/ss: hold 71.0 ps

Shift and scan_free give the same boundary figures. make signoff's own
flat-timing step, on the same inputs, was still running when the session
stopped, so make signoff printed no summary of its own. No path between the levels is below
0; the 25 ps margin at FF is missed by up to 13.9 ps, because the tiles'
flops come 12.9 ps after the registers at FF. T11 read -26.6 ps there.

What was not checked: the hand-off views and handoff-check were not run
on M2, and no trial of G12 to G18 was routed.

Trials judged at global routing
-------------------------------

Each trial is the committed flow on four or three threads, from the placed
database on, stopped after global routing. The flow's own global-route
report gives setup and hold (global-route parasitics, both corners); the
clock means come from a session that routes the database globally again and
takes the mean arrival at the tiles' flops (pin plus the tile's mean latency
of 238.6 ps at SS and 152.6 ps at FF, scaled by the derates at FF) against
the mean of the top's registers, as the clock report now does. The clock
means of such a session are estimates, not sign-off figures.

G12, the flow of 5509ae7 as it stands (4 threads). Global routing without
overflow, setup -43.5 ps at SS on one endpoint, hold met after 557 hold
buffers. M2's own global route, on 10 threads, gave the same -43.5 ps and
557 buffers. The endpoint is band 1's receive clock gate, whose enable comes
from ``rx_valid``::

  rx_valid (in)                                   953.45
  u_band_1/wire2800/A (BUFx12f_ASAP7_75t_SL)     1006.24   slew  98.8
  u_band_1/wire2799/A (BUFx12f_ASAP7_75t_SL)     1104.48   slew 195.6
  u_band_1/u_receive_gate.u_icg/ENA              1181.77
  u_band_1/u_receive_gate.u_icg/CLK               330.0 after the edge
  library setup time                              -53.79
  slack (VIOLATED)                                -43.54

The input budget counts from the port registers' reference, clocked at
549 ps, while the gate, at the root of its own subtree, is clocked at
330 ps, 220 ps earlier, and the slew repair's two buffers leave 300 um of
wire with slews up to 196 ps. On placement estimates after the tree the same
path read -14.0 ps.

G13, setup repair after global routing (``repair_timing -setup`` ahead of the
hold repair). ``repair_timing`` found the endpoint and made no move in four
passes (RSZ-0062, "Unable to repair all setup violations"), so the trial was
stopped during its hold repair and not kept.

G14, pads moved ahead of clock gates (f24c000, first form). The leaf buffers
of the register tree carry pads that level the leaves' arrivals. Where every
leaf below a gate carries pads, the count they share was moved ahead of the
gate's clock pin: the registers keep their arrival and the gate is clocked
that much later. Applied to every gate, it moved pads ahead of 19 gates (338
pads fewer), and the tree step then read setup +9.9 ps. At global routing
setup was +3.6 ps, but hold repair inserted 1,275 buffers against G12's 557,
the leaf means having spread from 477.4 to 499.2 ps to 475.8 to 505.7 ps.

G15, the same, only for gates whose enable keeps under 50 ps of setup on
placement estimates (f24c000 as committed). One gate qualified, band 1's
receive gate (enable slack -41.5 ps), clocked 2 pads later with 30 pads
taken off its 16 leaves. At global routing: no overflow, setup +1.7 ps
(``ring_req_out_ready`` into the ring node's request output), hold +9.7 ps
after 572 hold buffers, the ``rx_valid`` path met. The clock means of G15
read +6.6 ps at SS and +24.7 ps at FF (tiles after registers).

Clock report, tile latency (794cb38)
------------------------------------

The clock report counted each tile's flops at the largest clock tree path of
its view, its latest flop, and set that against the mean of the top's
registers. The tile's own clock report on R3 puts its flops 238.6 ps after
``clk`` on average at SS (218.9 to 272.6) and 152.6 ps at FF (137.9 to
172.2), against view paths of 259.6 and 164.0 ps. The report now takes the
mean, from the tile's clock report among its views, and adds a line for all
of the level's registers. It fails when the tile's report is missing
(FLW-9703, seen on a wrong path). T11 read again on its sign-off parasitics:

==================================  ===========  ===========
T11 routed, before its ECO stage    SS (ps)      FF (ps)
==================================  ===========  ===========
tiles' flops, mean                  541.1        369.7
tiles' latest flops, mean           562.1        381.2
top's registers, mean               505.9        323.8
tiles after registers (mean)        +35.2        +45.9
==================================  ===========  ===========

ECO balance on the mean (4d1a8a3)
---------------------------------

The ECO stage balanced the tiles' latest flop at SS and their earliest at FF
against the registers' mean, so its figures did not match the clock
report's. It now balances the means, as the report does. Its clock part was
run on T11's routed database and stopped before its route::

  ECO clock before: registers 505.9 ps SS, 282.5 ps FF; tiles' flops 541.1 ps SS, 330.0 ps FF; offset +35.2 ps SS, +47.6 ps FF
  ECO clock: root round 0, 5 pads on the register roots, 12.8 ps SS and 5.2 ps FF a pad
  ECO clock after: registers 604.2 ps SS, 325.4 ps FF; tiles' flops 589.5 ps SS, 352.0 ps FF; offset -14.7 ps SS, +26.6 ps FF; tile spread 17.3 ps SS, 13.1 ps FF

(FF arrivals in the ECO are early ones, hence 282.5 against the report's
323.8.) A pad delays SS about twice as much as FF, while the tiles lead the
registers by 12 ps more at FF than at SS, so no count of pads meets 10 ps at
both corners on T11: that needs the two paths built alike.

Register taps on the tile trunk (G16)
-------------------------------------

The tree step balances the register taps against the tiles on placement
estimates. Read on T11's tree-step database and again on its sign-off
parasitics, the tile trunk agrees within 16 ps at both corners, but the band
taps do not::

  pin                          SS placed   SS routed   FF placed   FF routed
  u_tile_0/clk                   330.4       314.2       233.9       221.1
  clock_tap_band_0/A             264.8       191.2       202.5       134.5
  clock_tap_band_1/A             243.7       166.9       182.4       113.4
  clock_tap_strip/A              135.9       118.5        86.8        72.5

Each band tap was fed from the clock pin by a wire of its own, 150 um to the
band's foot, which the slew repair after global routing buffered
(``wire2809``, ``wire2807``). The band registers so came 74 ps (SS) and
68 ps (FF) earlier than the tree step had balanced them, which is most of
T11's offset. In G16 each band's tap hangs from the tile trunk's buffer at
that band's foot, so that the wire from the root to the foot is one net for
the band's tiles and registers, and the tree step and the ECO pad the taps
(and the ECO the trunk's branch buffers) instead of the clock pin's sinks.
At global routing the registers' mean stayed where the tree step put it
(580.0 ps placed, 577.6 ps routed globally), and the clock means read
-29.6 ps at SS and +2.3 ps at FF. The tree step then still balanced the
tiles' latest flop (+259.6 ps) against the registers, 21 ps late at SS,
and G16 took 5 register pads for it; the rx_valid gate was clocked 1 pad later
only, and setup read -11.9 ps on that path.

G17, G16 with the tree step balancing the tiles' mean flop (the tile's
clock report among its views, 238.6 ps at SS) instead of its latest: 4
register pads instead of 5, registers at 562.1 ps and tiles' flops at
561.6 ps on placement estimates. At global routing: no overflow, 467 hold
buffers, and clock means of -11.5 ps at SS and +11.4 ps at FF (spread
between tiles 15.0 and 15.4 ps), against G15's +6.6 and +24.7 ps and T11's
routed +35.2 and +45.9 ps. Setup read -13.5 ps, on ``ring_req_out_ready``
into the strip's ring request output register: the three taps were padded
alike, and the strip's tap, still fed from the clock pin, put its registers
at 501 ps, 80 ps before the port registers' reference (580.7 ps), which the
ring's input budget counts from.

G18, G17 with each tap padded on its own (f6fa9b4): the tree step pads each
tap until its registers' mean meets the tiles' flops, and the ECO does the
same per tap on routed parasitics, or pads the trunk's four branch buffers
when the tiles come early. The tree step gave the strip's tap 3 pads
(766 registers at 547.5 ps) and each band's 4 (560.8 and 562.4 ps), against
the tiles' 561.6 ps. At global routing: no overflow, 186 hold buffers
(G12: 557), clock means -7.7 ps at SS and +13.5 ps at FF, spread between
tiles 25.5 and 23.3 ps before the ECO's tile pads. Setup read -29.0 ps,
``rx_valid`` into band 1's receive gate again: its reference register now
sits at 561.5 ps, and the gate, whose least-padded leaf had one pad, was
clocked only one pad later. A second global route of the same database
read -1.3 ps on that path, so its figure moves by some 30 ps with the route
of one 300 um net. The per-tap ECO was run on T11's database as far as its
clock balance (T11 has the old taps, fed from the clock pin)::

  ECO clock: root round 0, clock_tap_band_0 +72.5 ps SS, +58.7 ps FF before the tiles' flops, 5 pads
  ECO clock: root round 0, clock_tap_band_1 +82.0 ps SS, +70.1 ps FF before the tiles' flops, 6 pads
  ECO clock: root round 0, clock_tap_strip +5.6 ps SS, +51.0 ps FF before the tiles' flops, 2 pads
  ECO clock after: registers 595.3 ps SS, 320.9 ps FF; tiles' flops 572.2 ps SS, 344.8 ps FF; offset -23.1 ps SS, +23.9 ps FF

On T11's structure the strip's tap leads the tiles by 5.6 ps at SS and
51.0 ps at FF, which no pad count mends; G16 to G18 remove that structure.
f6fa9b4 commits G16 to G18 as the flow of the next build. None of them was
routed in detail.

Summary of the trials at global routing
---------------------------------------

=====  ========  ===========  ============  =================  ===============
trial  commit    setup SS ps  hold buffers  clock means ps     worst setup path
                                            (SS / FF)
=====  ========  ===========  ============  =================  ===============
G12    5509ae7   -43.5        557           not read           rx_valid gate
G13    G12 +     -43.5        (stopped)     not read           rx_valid gate
       setup
       repair
G14    f24c000   +3.6         1,275         not read           ring input
       (all
       gates)
G15    f24c000   +1.7         572           +6.6 / +24.7       ring input
G16    G15 +     -11.9        498           -29.6 / +2.3       rx_valid gate
       taps on
       feet
G17    G16 +     -13.5        467           -11.5 / +11.4      ring input
       mean
G18    f6fa9b4   -29.0        186           -7.7 / +13.5       rx_valid gate
=====  ========  ===========  ============  =================  ===============

Not run in this pass
--------------------

- No trial was routed in detail: the detailed route of the top needs up to
  40 GB on 10 threads, and M2's ran at the same time. The trials' clock means
  are global-route estimates.
- A repeater trunk for the tiles (T11's trial, not kept) was not tried again.
