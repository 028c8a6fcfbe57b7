Top ECO on T12's route (E13, T13)
=================================

T12 left the top's sign-off open on 18 slew pins at SS and one router
marker, with the clock report missing the tiles against the registers at SS
(-13.2 ps) and four strip registers at FF. Each of these is an ECO-stage
matter, so this pass changes only the ECO stage and runs it again on T12's
routed database (``base`` of ea869a1, on the tile rebuilt for T12). The top
is not routed again.

The second pass's route (E13)
-----------------------------

T12's second ECO pass extracted the first pass's route in its own session
and then repaired and routed there. Its detailed route climbed to 142,932
violations at 20% of the first iteration and 607,250 at 50%, where it was
stopped. The first pass had reached 2,210 after its first iteration. Both
took up the whole die (243,121 and 242,651 guides, 28,509 and 28,431 nets),
so the guides were not the difference.

E13 ran the same pass on the same database with one change: it reads the
SPEF that the first pass's final report had extracted in a session of its
own, and extracts nothing itself. Its figures before repair equal the
extracting run's to the tenth of a picosecond (setup 19.9 ps SS, hold
3.4 ps SS, 18 slew misses), so the parasitics are the same::

  ECO pass before: setup 19.9 ps SS, 167.2 ps FF; hold 3.4 ps SS, 7.2 ps FF; 18 slew, 0 capacitance misses
  ECO pass repaired: setup 7.9 ps SS, 169.0 ps FF; hold 10.2 ps SS, 10.0 ps FF; 0 slew, 0 capacitance misses
  ECO: 78 cells added, 0 removed
  ECO: 165 nets to reroute

==========================  ======================  ======================
detailed route              T12, extracted in the   E13, SPEF read
                            same session
==========================  ======================  ======================
first iteration, 20%        142,932                 123
first iteration, 50%        607,250                 367
after the first iteration   stopped                 795
after the second            stopped                 111
==========================  ======================  ======================

Extraction in the routing session is therefore the cause. E13 was stopped
in its third iteration, when a pin that the pass had not touched
(``u_band_0/slice_soft_q[110]``'s D) lost its access point and the stage
destroyed that cell's nets and began a second route, since T13 below runs
both passes in full. ``make top-eco`` now runs the two passes in turn
(variants ``eco_first`` and ``eco``), with the final report of the first
between them.

Why the first pass missed slew
------------------------------

``scripts/slew_nets.tcl`` lists the pins over the limit on a routed,
extracted database with each net's wire by layer, its slew on a placement
estimate of the same pins, and whether the net was in the earlier route
(``runs/t12_slew_nets.txt``, on T12's ``eco``). The 18 pins lie on ten nets.
Every one was created by the first pass, nine of them driven by an
HB1xp67 that its slew repair had put on an 83 um window net:

==============================  ===========  ========  ============  ============
net                             driver       wire um   SS ps         estimate ps
==============================  ===========  ========  ============  ============
``u_spine_row_2/net9229``       HB1xp67      84.0      380.5         281.4
``net9260``                     HB1xp67      84.4      374.4         280.4
``net9218``                     BUFx2        165.8     369.9         309.6
``net9225``                     HB1xp67      83.4      351.8         281.4
==============================  ===========  ========  ============  ============

The nets run on M5 or M3 almost entirely, as the estimate assumes, so the
layers are not the cause. The pass read the route's SPEF, and a net that
it creates has no parasitics until it is routed. OpenROAD says so
(``EST-0027 no estimated parasitics. Using wire load models``) and the kit
has no wire load model, so the repair saw these nets without wire. It also
sized them with cells of the dont-use list, which the stage scripts set in
each session and the database does not keep, and the ECO sessions did not
set it. T12's ECO added 45 HB1xp67 and 294 HB4xp67 at the top, and the
tile's ECO 34 HB4xp67. Every ECO session now sets the dont-use list, and
the second pass repairs the first pass's own extraction.

The router marker
-----------------

The marker is a metal spacing on M3 of 14 nm, against 18 nm, between the
VSS via stack that joins the M2 rail at y 91.8 um to the M7 strap at
x 467.1 um and the VIA23 that lands on ``u_spine_row_5/window_y_q[1]``'s
SE pin. That flop is an SDFHx1 (MX), whose SE pin is an M2 bar along the
cell's top edge, 18 nm below the rail. The stack's M3 shapes reach from
466.852 to 467.348 um, and the router placed the pin's access at
467.001 um, under them, in the route and again in the ECO's reroute. The
router takes its access points by cell and track offset, not by the
supply's vias above, so rerouting the net alone cannot move it. The ECO
stage now reads the route's markers, and for one between a supply and a
signal net it moves the signal's cell along its row past the supply's
shapes on the marker's layer (here 0.216 um west, four sites and six M3
tracks, so the access point keeps its offset), before legalization and
the reroute of the cell's nets.

The clock balance
-----------------

T12's ECO measured the registers' and tiles' means at FF on early arrivals,
and read +9.7 ps at FF where the clock report, on late arrivals, read
+4.2 ps. With both corners loaded, ``arrival_max_rise`` gives the slow
corner only, so the stage now reads each pin's late arrival at each corner
from its paths, as the clock report does. On T12's ECO database the
stage's means then equal the report's: -13.2 ps at SS and +4.2 ps at FF.

After the whole pads, a fine step swaps single cells between LVT and SLVT
while the larger of the two offsets falls by 0.05 ps or more, with the
tiles' spread held within 18 ps. The candidates are the ECO's pads and the
trunk's buffers below the feet, judged on the tiles' arrivals alone, and in
the first three rounds also the taps' pads, judged on all 5,003 registers.
A row buffer in SLVT moved the tiles' mean about 0.5 ps at SS and 0.15 ps at
FF, a tile's own pad about 0.2 and 0.1 ps. After a netlist edit every slack
query costs some 50 ms, so the stage brings the timing up to date once per
batch of pins; per pin, a first attempt ran for 11 minutes on its first
means.

=====================  =====================  =====================
T13's first pass       offset SS (ps)         offset FF (ps)
=====================  =====================  =====================
before                 +0.1                   +12.1
tiles padded           +34.4                  +30.5
taps padded            +0.2                   +11.3
fine step, 28 rounds   -8.4                   +8.5
=====================  =====================  =====================

T13 (two passes on T12's route)
-------------------------------

T13 is ``make top-eco`` of 85d6e67 (both passes) on T12's routed ``base``,
10 threads, in 3 h 14 min, run in a clone whose build folder links T12's
``base`` and the tile rebuilt for T12.

The first pass added 39 clock pads, 46 slew buffers and 310 hold buffers,
now from the allowed cells, and moved ``u_spine_row_5/window_y_q[1]``
0.216 um west, where it stayed through legalization (465.912 um). Its
detailed route ended on 0 violations (T12's first pass: 1). On its own
extraction the second pass read::

  ECO pass before: setup 9.7 ps SS, 163.8 ps FF; hold 6.1 ps SS, 9.3 ps FF; 1 slew, 0 capacitance misses
  ECO pass repaired: setup 9.7 ps SS, 163.8 ps FF; hold 10.1 ps SS, 10.0 ps FF; 0 slew, 0 capacitance misses

so one slew miss was left where T12's first pass had left 18. The second
pass's route stopped once on the same pin as E13 (``slice_soft_q[110]``'s
D), destroyed that cell's nets and routed again, and its report ends on 91
markers. As in the tile's ECO, the second route started from the first
one's markers.

Sign-off of T13
---------------

``signoff run signoff/nlc_top.toml -j 8`` in the T13 clone (7e16cd5's
checks, the pending rows of b54d920), 1 h 12 min, drc 4,297 s::

  FAIL  electrical   13 of 14 items passed
    fail pending/slew/*: nothing fails under the pending row nlc_top:electrical:slew/*: remove the row
  FAIL  routing      6 of 7 items passed
    fail pending/rules/*: nothing fails under the pending row nlc_top:routing:rules/*: remove the row
  FAIL  record       16 of 17 items passed
    fail setup_slack_ns: 0.006734, recorded as -0.021985 (within 0.0178)
  SIGNOFF FAIL nlc_top (not signed off): 27 passed; failed: routing, electrical, record

Slew and routing now fail only on their pending rows, under which nothing
fails, so both rows are removed. The record is renewed only by a
``--record`` run. drc, lvs, slack, clocks, ir, power and the other groups
pass, and the router violations that sign-off counts are 0.

=========================  ===================  ===================
figure                     T12                  T13
=========================  ===================  ===================
setup, func, SS            +17.6 ps             +6.7 ps
setup, func, FF            +166.0 ps            +164.3 ps
hold, func, SS             +1.4 ps              +8.5 ps
hold, shift, FF            +6.2 ps              +7.6 ps
slew pins over, SS / TT    18 / 1               0 / 0
router markers (sign-off)  1                    0
cells placed (sign-off)    27,899               27,940
power, TT                  387.3 mW             387.3 mW
=========================  ===================  ===================

Setup at SS fell by 10.9 ps, to a ring input, because the registers are now
clocked later against the tiles. The top's ECO route report ends on 91
markers; ``make route-markers`` on it finds 0 that break a kit rule, 36 of
the clock nets' double spacing alone, 31 that no longer stand and 24 that
name a net with no shape nearby.

Clock report on sign-off's parasitics (``make clock-report LEVEL=top``):

======================================  ===================  ===================
target                                  SS                   FF
======================================  ===================  ===================
tiles' flops against registers, 10 ps   -7.8 ps (T12 -13.2)  +9.2 ps (T12 +4.2)
spread between tiles, 20 ps             16.4 ps              16.3 ps
port registers, 20 ps from the mean     287 of 931 over,     0 over, worst
                                        worst +29.0 ps       +15.2 ps (T12 4 over)
======================================  ===================  ===================

The tiles now meet the registers at both corners. The port registers miss
at SS: the strip's ring registers come up to 29.0 ps after the mean,
because the stage pads each tap against the tiles' flops alone, and the
strip's tap took two whole pads. The port registers' window is not yet in
the stage's cost.

Not checked in T13: flat timing and the scan shift of the own checks were
still running when this record was written, so T13's flat figures and
its clock pictures are not here, and no hand-off was written from it.
