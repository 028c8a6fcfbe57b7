Top closure from M3's causes (G19, G20, T12)
============================================

M3, the clean ``make signoff`` of d12d267, left the top at SIGNOFF FAIL with
25 passed, and its records name a cause for each miss. This pass fixes each
at its cause, judges the result at global routing, then routes it, runs the
ECO stage and signs the top off with every group. The tile does not change.

The machine was replaced before this pass, so the tile was rebuilt first
(12 threads, from 91d9ffd, the same tile sources as R3). ``signoff run
signoff/nlc_tile.toml`` on it gave ``SIGNOFF PASS nlc_tile: 28 passed``, with
its ``record`` group passing 17 of 17 items against ``runs/signoff.csv``. The
tile's ECO stage met the same pin without an access point as in R3
(``valid_q[9]``'s SI) and its own route report ended on 199 markers (187
metal spacing, 9 shorts, 3 rechecks) between the tile's gated clock nets,
which carry the double-spacing rule, and the M2 rails. Sign-off's drc and
routing groups pass on that database. Whether R3's ECO route ended the same
way is not on record.

Fixes (f43651c, ea869a1)
------------------------

================================  ==========================================================  ==========================================================
M3's miss                         cause                                                       fix
================================  ==========================================================  ==========================================================
setup -22.0 ps at SS, func,       func mode times a chain's first scan input against the      an AND with ``scan_en`` beside each ``scan_in`` pin, as on
``scan_in[25]`` into a spine      port's 445 ps budget, and that flop stood 311 ps of wire    ``scan_out``; flat timing checks that no path from
row's SI                          away                                                        ``scan_in`` is timed in func (``make flat-bad`` shows it
                                                                                              failing on a netlist with the gate opened)
setup -3.9 ps at SS,              the pin stood at the west end of band 0's pins, 300 um      the pin moved beside ``clk`` (304.332 um), about 150 um
``rx_valid`` into band 1's        from band 1's gate                                          from either gate
receive gate
4 router shorts of ``net2809``    the tree step's clock net repair left a buffer beside the   the tree step removes those buffers, and the trunk gets a
in the middle column gap          pin between the port and the band taps, whose net then      repeater halfway to each band's foot; the squares where
                                  fed the trunk, and the router took it up the gap through    four tiles meet are closed on M2 to M6 as the gaps are;
                                  the open square where four tiles meet                       ``make check-floorplan LEVEL=top`` checks that no clock
                                                                                              net has wire in a gap, and ``make check-clock-gaps-bad``
                                                                                              shows it failing on a wire added to a gap
hold -7.6 ps at SS on six ring    repair worked on the first pass's estimate, and the ECO     a second ECO pass extracts the routed result, reads the
inputs, 20 slew pins at SS        route lengthened nets again                                 constraints on it and repairs slew and hold before routing
                                                                                              its own changes (``make top-eco`` runs both passes)
flat hold margin at FF,           the flow's extra 15 ps of hold sat on the tiles' clock      paths out of the tiles get an early derate of 0.82 on the
tile-to-spine +2.6 ps,            pins only, so paths launched in a tile had none; paths      tiles' arcs in the flow (25 ps off the fastest
spine-to-tile +18.3 ps            into the tiles came 6.7 ps short of their 25 ps             clock-to-output at FF, 195 ps), and the tiles' clock pins
                                                                                              23 ps of hold uncertainty over the clock's 8
================================  ==========================================================  ==========================================================

``make clock-report LEVEL=top`` now judges the plan's clock targets at SS and
FF: the tiles' flops against the top's registers (10 ps), the spread between
the tiles (20 ps) and every port register against the mean arrival (20 ps).
Before the tree exists on routed parasitics it must be run with
``CLOCK_WIRE_LAYER=M5``, the layer the tree was built for. With the
platform's default clock wire resistance the G19 figures came out up to
100 ps off.

Global route (G19, G20)
-----------------------

Both ran the committed flow on 10 threads to global routing, on the rebuilt
tile's views. Clock figures are ``make clock-report`` on the global-route
database with placement estimates and M5 clock wires.

==========================================  ============================  ============================
figure                                      G19 (f43651c)                 G20 (ea869a1)
==========================================  ============================  ============================
setup WNS at SS (flow's report)             -8.25 ps                      +3.39 ps
setup TNS at SS                             -43.25 ps                     0
worst setup path                            ``ring_ret_out_ready`` into   met
                                            the ring's return output
hold, worst after repair                    +9.87 ps                      +10.00 ps
overflow                                    0                             0
slew repair after global routing            168 nets, 171 buffers         159 nets, 162 buffers
hold repair after global routing            404 endpoints, 401 buffers    475 endpoints, 475 buffers
root wire buffers removed by the tree step  3                             3
tiles against registers, SS / FF            +2.4 / +15.7 ps               -3.6 / +10.2 ps
spread between tiles, SS / FF               21.0 / 10.6 ps                21.0 / 13.9 ps
port registers, worst SS / FF               +13.4 / -44.9 ps              +21.0 / -30.0 ps
port registers over 20 ps, SS / FF          0 / 288 of 931                34 / 288 of 931
==========================================  ============================  ============================

In G19 the strip's registers (the ring node's, the register bank's, the
reset synchronizers') met the mean at SS and came 45 ps before it at FF. Their
tap hung from the clock pin and took its delay from pads, which slow down at
SS about twice as much as at FF, while the bands' registers hang from 150 um
of trunk. G20 hangs the strip's tap from band 0's trunk repeater, 75 um back
along the strip (ea869a1). That took 15 ps off the strip's lead at FF and
met setup, but band 0's registers now come 14 ps after band 1's on
placement estimates, since the repeater carries the strip's tap too. The
port registers still miss 20 ps at both corners there. The ECO stage
balances each tap again on routed parasitics, so the routed run decides.

Route and ECO (T12, ea869a1)
----------------------------

G20's database was routed on 10 threads: 52 passes in 1 h 51 min at a
40.3 GB peak, ending on one marker, a metal spacing on M3 between VSS and
``net2740`` at (467.0, 91.8) um in band 1. No clock net was near the middle
column gap (``runs/top_clock_t12.png``). The flow's final report read
setup +39.9 ps at SS. The ECO stage's first pass then padded the tiles and
the taps::

  ECO clock before: ... offset +0.1 ps SS, +17.0 ps FF; tile spread 32.2 ps SS, 24.9 ps FF
  ECO clock after: ... offset -13.3 ps SS, +9.7 ps FF; tile spread 11.9 ps SS, 14.5 ps FF
  ECO: 382 cells added, 0 removed
  ECO: 0 hold buffers trimmed, 42 clock pads

It repaired 46 slew violations and 290 hold endpoints (294 hold buffers) and
its route ended on the same marker. The strip's tap came out 11.8 ps before
the tiles' flops at SS and 40.4 ps at FF, and one pad count cannot meet both.

The second pass (``flow/top/eco_pass.tcl``) extracted that route and read
what the first pass had left::

  ECO pass before: setup 19.9 ps SS, 167.2 ps FF; hold 3.4 ps SS, 7.2 ps FF; 18 slew, 0 capacitance misses
  ECO pass repaired: setup 7.9 ps SS, 169.0 ps FF; hold 10.2 ps SS, 10.0 ps FF; 0 slew, 0 capacitance misses

That confirms the cause of M3's slew and hold misses. Its detailed route of
the 165 changed nets, however, climbed to 607,250 violations halfway
through its first iteration, against 2,210 at the end of the first pass's
first iteration, and was stopped. Both passes load a routed database and
start an incremental global route the same way, but the second also
extracts parasitics in that session before routing. That difference is the
suspect, and it has not been confirmed. ``make top-eco`` is one pass again,
the second is ``make top-eco-pass`` outside ``make signoff``, and T12's
final database is the first pass's result (the ``eco`` variant, with its own
final report and GDS). Its final report read setup +16.6 ps at SS.

Sign-off (T12)
--------------

``signoff run signoff/nlc_top.toml -j 12`` on T12's ECO database, with the
rebuilt tile signed off beside it. Timing from sign-off's reports:

============  ===============  ===============  ===============
mode          SS               TT               FF
============  ===============  ===============  ===============
func setup    +17.6 ps         +113.4 ps        +166.0 ps
func hold     +1.4 ps          +2.9 ps          +6.2 ps
shift setup   +7.03 ns         +7.49 ns         +7.73 ns
shift hold    +1.0 ps          +2.9 ps          +6.2 ps
============  ===============  ===============  ===============

Setup and hold now pass at every corner in both modes (M3: setup -22.0 ps
and hold -7.6 ps at SS). The worst setup path runs from
``ring_req_out_ready`` into the ring's request output, the worst hold at
SS from ``ring_ret_in_data[0]`` into the strip's return buffer, and at FF
from ``rx_data[315]`` into band 1's receive register. Hold keeps only 1.0 ps
at SS. The slack group failed only on the two pending rows for setup and
hold, under which nothing fails any more, and they are removed. Slew stays
open: 18 pins at SS (worst 0.381 ns at ``u_spine_row_2/_864_/B``) and one
at TT (0.327 ns), the very figure that the second ECO pass found before its
route failed.

The clock group passed (10 of 10), so every register on a port path lies
within sign-off's skew limit at every corner. The routing group is open on
the one marker that the route and the ECO's reroute left (VSS and
``net2740`` on M3 at (467.0, 91.8) um); the four shorts of M3 in the middle
column gap are gone.

Own checks (T12)
----------------

``make checks check-floorplan check-clock-gaps-bad LEVEL=top`` on T12's
ECO database passed: scan shift through all 32 chains (1,262 to 1,269
flops, 40,491 in all, every bit right) through the new ``scan_in`` gates, no
control output unknown after reset (0 of 15,949 samples), SLVT 9.0% of the
standard cells, the floorplan and pin targets (20 of 20, ``rx_valid`` in
the middle group), and::

  PASS clock_gaps: no clock wire in a gap (1515 routed clock nets, 19 gaps and crossings between tiles on M1 to M6)
  FAIL clock_gaps: 1 clock nets with wire in a gap: clk on M4 at (61.01, 77.77) um (1515 routed clock nets, 19 gaps and crossings between tiles on M1 to M6)

The second line is the bad-input case, with a wire added to ``clk`` in a
gap. The check could not be run on M3's database, which went with the old
machine.

The top's standard cells (``scripts/cell_kinds.tcl``):

==========================  =======  =======
kind                        M3       T12
==========================  =======  =======
logic                       11,471   11,471
flops and clock gates       5,029    5,029
clock buffers               1,911    1,749
hold buffers                6,368    6,542
repair buffers, repeaters   2,200    2,199
port buffers                813      813
scan stitch cells           64       96
all                         27,856   27,899
==========================  =======  =======

The 32 new cells are the ``scan_in`` gates. The clock buffers include 862
leaf pads (M3 1,026) and 42 ECO pads.

Clock report (T12)
------------------

``make clock-report LEVEL=top`` on sign-off's parasitics::

  FAIL clock_report/tiles_vs_registers/SS: tiles' flops -13.2 ps from the top's registers (late mean 582.3 ps at 16 tiles, 595.5 ps at 5003 registers), target 10 ps
  PASS clock_report/tile_spread/SS: 15.0 ps between the 16 tiles' mean flop arrivals (574.6 to 589.7 ps), target 20 ps
  PASS clock_report/port_registers/SS: 931 port registers, worst u_ring_node.u_return_output.count_q[0]$_SDFF_PP0_ at +14.5 ps from the mean 556.4 ps (midway between early and late), 0 over 20 ps
  PASS clock_report/tiles_vs_registers/FF: tiles' flops +4.2 ps from the top's registers (late mean 387.7 ps at 16 tiles, 383.5 ps at 5003 registers), target 10 ps
  PASS clock_report/tile_spread/FF: 18.3 ps between the 16 tiles' mean flop arrivals (381.2 to 399.6 ps), target 20 ps
  FAIL clock_report/port_registers/FF: 931 port registers, worst u_ring_node.u_return_output.out_data[18]$_SDFFE_PP0P_ at -20.7 ps from the mean 359.1 ps (midway between early and late), 4 over 20 ps

The spread between tiles now meets 20 ps at both corners (M3 22.4 ps at
FF). The ECO pads the taps to the count that leaves the smaller largest
offset of the two corners, and one pad delays SS about twice as much as FF,
so the tiles ended 13.2 ps early at SS to stay 4.2 ps late at FF. The
strip's registers still come early at FF. ``make clock-report-bad`` failed
all three judgements at 0.1 ps, as it must.

Flat timing (T12)
-----------------

``make flat-timing`` on sign-off's netlists and parasitics:

==============================  =====================  =====================
case                            T12                    M3
==============================  =====================  =====================
tile-to-spine hold at FF        +28.3 ps, 0 under 25   +2.6 ps, 246 under 25
spine-to-tile hold at FF        +23.7 ps, 2 under 25   +18.3 ps, 39 under 25
scan into the tiles at FF       +33.4 ps               +27.1 ps
flat setup at SS                +15.9 ps (in a tile)   -30.3 ps
flat hold at SS, func           -8.7 ps, 40 endpoints  -2.1 ps, 4 endpoints
flat hold at SS, shift          -9.1 ps, 42 endpoints  not in M3's record
``scan_in`` paths in func       none timed             (check new)
==============================  =====================  =====================

The paths out of the tiles keep the margin now that the flow derates the
tiles' arcs. The hold misses at SS are on the top's own input ports (ring
and scan inputs into the strip), which sign-off passes by 1.0 ps. Flat
timing takes the port budgets from the register nearest the mean of all
40,491 flops, most of them in the tiles, which sit 13.2 ps before the top's
registers at SS, so its input hold is about 10 ps tighter than sign-off's.
Closing the clock offset at SS closes both.

Verdict (T12)
-------------

::

  PASS  drc          3 of 3 items passed, 3480 s
  PASS  clocks       10 of 10 items passed, 474 s
  OPEN  routing      5 of 6 items passed, 1579 s
  OPEN  electrical   9 of 13 items passed, 122 s
  FAIL  slack        30 of 32 items passed, 160 s
        fail pending/setup/func/SS: nothing fails under the pending row nlc_top:slack:setup/func/SS: remove the row
        fail pending/hold/*: nothing fails under the pending row nlc_top:slack:hold/*: remove the row
  FAIL  record       16 of 17 items passed, 0 s
        fail setup_slack_ns: 0.017559, recorded as -0.021985 (within 0.0178)
  SIGNOFF FAIL nlc_top (not signed off): 26 passed; failed: slack, record; open: routing, electrical; not applicable: frozen, antenna, rebuilt, faults

Both fails are bookkeeping. The slack group fails only on the two rows of
``signoff/pending`` under which nothing fails any more, and they are
removed. The record group compares against ``runs/signoff.csv``, which M3's
``--record`` run wrote, and setup moved from -22.0 to +17.6 ps. The file is
renewed only by a ``--record`` run of a clean ``make signoff``, which this
is not. Run again alone after the rows were removed (``signoff run
signoff/nlc_top.toml --only slack``, its own output folder), the slack group
gave ``PASS slack 30 of 30 items passed``.
Everything else passes, with lock, lvs, ir (1.59% VDD, 1.29% VSS), power
(387.3 mW at TT with the sixteen tiles), levels, goals, equiv, bench,
gatesim, mutants and coverage. ``make ir-split``: tile 0.481%, top 1.591%,
2.071% in all against 3%.

What was not run
----------------

- No clean ``make signoff``. T12 is a flow build in a clone of ea869a1 on
  the rebuilt tile, and its ECO database is the first pass's result copied
  into the ``eco`` variant after the second pass was stopped.
- ``signoff run --release`` at either level, and the hand-off (``make
  handoff``, ``make handoff-check``) on T12.
- The refactor of the tile's ECO script into shared steps (``flow/common/
  eco_steps.tcl``) was checked by running the tile's ECO stage again on 12
  threads: its ``6_final.odb`` is byte for byte the one the old script
  wrote (MD5 958f3119...).

Weaknesses found
----------------

- Sign-off times the top against the tile's views, which carry one
  clock-to-output arc per corner, the late one. Hold on paths launched in a
  tile is therefore optimistic in the top's sign-off by up to the spread
  between the tile's early and late arcs (20 to 24 ps at SS on the
  hand-off views). Flat timing sees both trees and is the check that
  stands for it; the flow's early derate of the tiles' arcs keeps the
  margin there.
- The second ECO pass's route fails as described above, with its cause
  unconfirmed.
- The strip's registers stay early at FF against the tiles, because pads
  are the only delay that the tree step and the ECO add.
