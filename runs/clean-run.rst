The clean make signoff and the fixes that went into it (runs S1, F13, V13, P13, W13, C1)
=========================================================================================

T13 (the ECO stage of 85d6e67 on T12's route) left the top's sign-off
failing only on its record. No clean ``make signoff`` had run since M3, and
with two top ECO passes the run takes about nine hours, more than a working
session. This record covers the stages that make the run resumable (S1), the
runs that judged the fixes beside it (F13, V13, P13, W13) and the clean run
itself (C1).

Stages that a later invocation keeps (S1)
-----------------------------------------

``make signoff`` is now a set of rows of stages (``scripts/stage.py``): each
flow step of each level (synthesis, floorplan, placement, clock tree, global
route, detailed route, final report), the tile's ECO, each top ECO pass and
its final report, the tile's views, each sign-off run and each own check. A
stage's key is a hash of its command (the repository's root written as
``.``), its thread count, the tool versions (OpenROAD 26Q2, Yosys 0.69,
KLayout 0.30.8, signoff 1.6d, Verilator 5.046, Icarus 13.0, Python 3.11.7
and a hash of the flow's Makefile, scripts, utilities and kit folder), the
content of every file it reads, and the build token of each stage it
follows. Its stamp, in ``build/stages``, is written only when its command
has ended. The flow's steps run through the flow's own ``do-`` targets,
which read no file's date. A kept stage's line in the summary repeats its
verdict with the wall time, invocation and commit it was built in; a built
stage's line gives its wall time.

CI's stage test (``make ci-stages``, the 13th CI check) runs three small
chained stages in a scratch folder: a second call keeps all three, a new
date alone keeps them, a dry run names all three STALE after a content
change and runs nothing, the change then builds all three, a stage killed
by a signal fails with no stamp and is built on the next call while the
stage before it is kept, and a missing input fails. Given a stage that never
reads its inputs (``--bad``), the test fails at the content change, as it
must::

  FAIL stage_test/dry_run_names_stale: KEEP a (built by stage-test at 9e24d57) | KEEP b (...) | KEEP c (...)
  FAIL stage_test/new_content_builds_all: BUILT a [kept: ...] | BUILT b [kept: ...] | BUILT c [kept: ...]
  stage_test: 4 failed: dry_run_names_stale dry_run_builds_nothing new_content_builds_all result_follows_content

T13's flat timing (F13)
-----------------------

``make flat-timing`` on T13's sign-off netlists and parasitics (at 7e16cd5,
the reference register named by a session of the top alone) ended
after the last session, and was read here. Every case passes::

  func-ss       11 passed, 0 failed   setup +6.7 ps (ring_req_in_valid), hold +8.5 ps (rst_n)
  func-ff       10 passed, 0 failed   hold +8.1 ps; spine-to-tile 25.0 ps, 0 under 25 ps
  shift-ss      10 passed, 0 failed   hold +8.5 ps
  shift-ff       9 passed, 0 failed   hold +7.6 ps (scan_in[19]); spine-to-tile 25.0 ps
  scan_free-ss  12 passed, 0 failed   scan hold +9.0 ps
  scan_free-ff  10 passed, 0 failed   scan hold +7.6 ps; spine-to-tile 25.0 ps

At FF, spine-to-tile hold is 25.0 ps at ``u_spine_row_3/tile_soft[32]`` into
``u_tile_7/soft_q[12]`` (T12: +23.7 ps with 2 endpoints under), tile-to-spine
29.2 ps and scan into the tiles 28.9 ps. The margin is met with nothing to
spare, so its cause was still looked for (V13).

Hold into the tiles against the tile's views (V13)
--------------------------------------------------

The flow's hold repair keeps 10 ps at every endpoint, and the paths into the
tiles get 23 ps more as hold uncertainty on the tiles' clock pins (31 against
the clock's 8). The repair therefore held these paths 33 ps clear in the
flow's terms, and flat timing found 23.7 ps (T12) and 25.0 ps (T13). The
difference is in the tile's timing view. ``write_timing_model`` sets the
SDC's derates aside, so its setup and hold checks miss the tile's own
on-chip variation, most of it the 5% late derate on the tile's clock tree
(about 150 ps at FF). The hand-off views count each check again with the
derates (integration notes, Timing views), and the flow's views did not:

============================================  ==========  ==============
hold check at ``in_soft[12]``, FF, T13 tile   rise ps     fall ps
============================================  ==========  ==============
flow's view (write_timing_model)              85.2        93.3
counted with the derates (hand-off's way)     95.8        103.8
============================================  ==========  ==============

On T13's routed top, at FF with sign-off's func constraints and sign-off's
parasitics, hold at ``u_tile_7/in_soft[12]`` reads 33.6 ps with the flow's
view and 23.1 ps with the derated one, against 25.0 ps in flat timing: the
old view was 8.6 ps optimistic there, the new one 1.9 ps pessimistic.

Fix (60602a9): the views of a routed tile are written as the hand-off's are,
with the checks counted with the tile's derates; a placed tile (CI's early
views) has no parasitics and keeps the plain model. The flow's hold
uncertainty on the tiles' clock pins goes from 31 to 27 ps: 15 ps for flat
timing's margin over the repair's 10 ps and 4 ps for the reroute. Sign-off
of the top reads the same views, so its hold into the tiles now counts the
tile's variation as flat timing does. Not checked before the clean run:
the flow's result with the new views (the clean run's flat timing is the
figure after).

The ECO route's restart (P13)
-----------------------------

T13's second top pass stopped 10 minutes into its detailed route::

  [ERROR DRT-1231] Pin u_band_0/slice_soft_q\[110\]$_DFF_P_/D does not have access point
  ECO: u_band_0/slice_soft_q\[110\]$_DFF_P_/D had no access point; its instance's nets are routed again

The ECO had not touched that flop, its driver or its D net, nor any cell
within 3 um. The net's stored route, in the first pass's database and
already in the base route, is two M2 paths meeting at x = 168.720 um, one
of them ending there with zero extension. That point lies on a gcell line
(line 296, at a 0.570 um step) and inside the D pin's M2 shape (168.710 to
168.862 um), while every access point of the pin lies on the other side
(M3 tracks at 168.741 um and up). The router writes a wire that it clipped
at a worker's edge so. In the router's public source, a later incremental
route whose worker box has its edge on that line takes the zero-extension
end for the pin's connection, looks for the pin's access points inside its
own box, finds none, and raises DRT-1231; a worker with no marker near it
skips that step, which is why the same cut passed the first pass and
stopped the second. The tile's ECO stopped so on ``valid_q[9]/SI``, its
net cut at x = 53.010 um on a gcell line as well. Read from the databases
and the router's public source; the error was not reproduced on a small
window, and the markers at the start of the second iteration are not known.

Fix (0eb2d18): before each ECO route (the tile's and both top passes), a
net with a zero-extension wire end on a gcell line inside one of its own
pins, on the pin's layer, joins the nets to reroute, so that its wires are
destroyed and it is routed again on its guides, as the retry did after a
full failed route. The search takes about 10 s. It names only
``u_band_0/receive_data_q[110]`` on T13's base and first-pass databases,
none on the second pass's result (whose retry rerouted it), and on the
tile's routed base ``valid_q[9]/SI`` and three more pins on the same kind
of edge (``u_phase.rotate_carry_q[5]/SI``, ``u_phase.rotate_sum_q[56]/SI``,
``u_triplets.g_triplet[5].pair[27]/D``). The retry stays in the route as a
fallback. Not checked before the clean run: a route with the fix.

The port registers' window in the ECO (W13)
-------------------------------------------

T13's clock report met the tiles against the registers and the spread, and
missed the port registers at SS: 287 of 931 more than 20 ps from the mean,
worst +29.0 ps at ``u_ring_node.u_return_output.count_q[0]``. By tap, on
T13's routed top with sign-off's parasitics, the strip's registers came
+19.9 to +28.5 ps from the mean at SS and -11.4 to -4.1 ps at FF; the bands'
taps stayed within 15.5 ps at both corners. The ECO had padded the strip's
tap against the tiles' flops alone (+10.7 ps SS, +40.8 ps FF before them),
and two whole pads of 16.5 ps SS and 8.8 ps FF left it 23.6 ps late at SS
and 21.6 ps early at FF: the strip's branch has less cell delay than the
tiles' and bands', so a whole pad more or fewer misses one corner or the
other.

Fix (b99c2b1): after the fine step, the ECO reads the port registers'
window as the clock report does (each register midway between its early
and late arrival against the mean of the top's registers, by
``mean_clock_arrival``'s procedure, at SS and FF). The pads of a tap whose
port registers come within 2 ps of the limit are tried at other sizes
(BUFx2 to BUFx6f) and flavours and left out, and the tap in its other
flavour; the change that most lowers the worst of the four targets, each as
a share of its limit less a margin (tiles against registers 9 ps, spread
18 ps, port registers 18 ps at SS and at FF), is kept, one a round, while
one lowers it.

W13 ran the first pass's clock steps on T12's routed base (T13's own
input), with ``NLC_ECO_CLOCK_ONLY`` set so that it stops before repair and
route. The ECO's figures before the new step equal sign-off's on T13 (29.0
against 29.0 ps at SS), so the step fails before it, as it should::

  ECO clock fine: port registers within 29.0 ps SS, 16.1 ps FF of the mean; clock_tap_band_0 16.1 ps, clock_tap_band_1 5.7 ps, clock_tap_strip 29.0 ps
  ECO clock: window round 0, eco_clock_pad_38 left out, cost 1.123
  ECO clock round 0: port registers within 15.3 ps SS, 20.2 ps FF of the mean; ... clock_tap_strip 20.2 ps
  ECO clock: window round 1, eco_clock_pad_39 now BUFx4_ASAP7_75t_SL, cost 1.046
  ECO clock window: registers 576.8 ps SS, 372.9 ps FF; tiles' flops 570.4 ps SS, 382.3 ps FF; offset -6.4 ps SS, +9.4 ps FF; tile spread 17.8 ps SS, 14.8 ps FF
  ECO clock window: port registers within 18.8 ps SS, 17.0 ps FF of the mean; clock_tap_band_0 16.9 ps, clock_tap_band_1 6.5 ps, clock_tap_strip 18.8 ps

==============================  ===============  ===============
ECO estimate, before the route  T13's ECO        W13
==============================  ===============  ===============
port registers, SS / FF         29.0 / 16.1 ps   18.8 / 17.0 ps
tiles against registers         -8.4 / +8.5 ps   -6.4 / +9.4 ps
spread between tiles            17.8 / 14.8 ps   17.8 / 14.8 ps
==============================  ===============  ===============

The strip's registers and the ring inputs pull opposite ways, so setup was
read after the step, before repair (flow constraints, the ECO's
parasitics): worst +15.0 ps at ``u_ring_node.request_input_remaining_q[7]``
from ``ring_req_in_valid``, the endpoint where sign-off read T13's worst
(+6.7 ps after hold repair). T13's own ECO found no setup miss at its 15 ps
margin at the same point, so the window did not take the ring inputs below
the repair's margin there. Not checked: the figures after repair and route,
which only the clean run gives; the FF side of the window has 1 ps to
spare, and tiles against registers at FF 0.6 ps.

The clean run (C1), first session
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone under
``/var/cache``, with an empty build folder (a link to a new folder) and the
locked limits beside it:

- invocation 20261224T150950Z at fd22bf2, started 15:09 UTC, 8 minutes into
  the session; stopped by a script once ``tile_final`` was stamped (16:17),
  because the fixes V13, P13 and W13 had been committed in the meantime
  and P13 changes the tile's ECO;
- invocation 20261224T161717Z at 7b20335 in a new clone on the same build
  folder, started 16:17. It kept the seven tile flow stages of the first
  invocation and built the rest.

Memory peaked at about 35 GB in the top's detailed route (10 threads).
Stages so far, in order, with their wall times (``build/stages``):

======================  ==========  =======================================
stage                   wall        built in
======================  ==========  =======================================
tile_synth              0:04:10     fd22bf2, kept at 7b20335
tile_floorplan          0:01:50     fd22bf2, kept
tile_place              0:09:21     fd22bf2, kept
tile_cts                0:02:40     fd22bf2, kept
tile_grt                0:04:54     fd22bf2, kept
tile_route              0:40:16     fd22bf2, kept
tile_final              0:03:53     fd22bf2, kept
tile_floorplan_check    0:00:02     7b20335 (its scripts changed), PASS
tile_eco                0:26:00     7b20335
tile_views              0:07:33     7b20335
tile_checks             0:01:59     7b20335, PASS
tile_signoff            0:27:33     7b20335, SIGNOFF PASS, 27 passed
tile_clock              0:01:26     7b20335, report
top_synth               0:00:55     7b20335
top_floorplan           0:01:30     7b20335
top_place               0:04:52     7b20335
top_cts                 0:03:34     7b20335
top_grt                 0:09:21     7b20335
top_route               2:00:31     7b20335
top_final               0:08:55     7b20335
top_power_sources       0:00:02     7b20335
======================  ==========  =======================================

The tile
~~~~~~~~

The rebuilt tile's ECO found the four cut routes of P13 again on its base
(the tile's route repeats T13's tile's), routed them with the 35 hold
buffers' nets, and its detailed route ended on 0 violations with no pin
left without access point, in 26 minutes, without a second route::

  ECO: _00279_ is cut on valid_q\[9\]$_SDFF_PN0_/SI at (53.010, 13.617) um on M2; its wires are routed again
  ...
  ECO: 80 nets to reroute
  [INFO DRT-0199]   Number of violations = 0.
  ECO: detailed route done after 0 pins without access

Its views carry the derated checks (``in_soft[12]`` hold 95.8 ps rise and
103.8 ps fall at FF, ``view checks: 904 model checks, recounted within
0.0001 ps``). Sign-off with ``--record``: SIGNOFF PASS, 27 passed (setup
+15.9 ps at SS, hold +8.07 ps, 22.03 mW; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record). The own checks pass: both chains
shifted, no control output unknown after reset, SLVT 4.8%, 34 slice groups
in place, floorplan and scan targets.

The top, to its first ECO pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's route took 2 h 00 min and ended on 1 marker after 60 iterations
(T12's ended on 1 as well); the final report reads setup +38.1 ps, TNS 0.
The first ECO pass's clock steps, on the route's extraction::

  ECO clock before: registers 547.8 ps SS, 357.2 ps FF; tiles' flops 549.1 ps SS, 370.1 ps FF; offset +1.2 ps SS, +12.9 ps FF; tile spread 32.2 ps SS, 27.8 ps FF
  ECO clock fine: registers 589.4 ps SS, 380.5 ps FF; tiles' flops 581.7 ps SS, 388.2 ps FF; offset -7.6 ps SS, +7.7 ps FF; tile spread 13.7 ps SS, 11.9 ps FF
  ECO clock fine: port registers within 22.5 ps SS, 22.4 ps FF of the mean; clock_tap_band_0 22.5 ps, clock_tap_band_1 11.2 ps, clock_tap_strip 19.1 ps
  ECO clock: window round 0, eco_clock_pad_41 now BUFx6f_ASAP7_75t_SL, cost 1.193
  ECO clock: window round 1, eco_clock_pad_35 now BUFx6f_ASAP7_75t_L, cost 1.176
  ECO clock: window round 2, eco_clock_pad_40 now BUFx2_ASAP7_75t_SL, cost 1.170
  ECO clock window: registers 586.9 ps SS, 379.8 ps FF; tiles' flops 581.7 ps SS, 388.2 ps FF; offset -5.2 ps SS, +8.5 ps FF; tile spread 13.7 ps SS, 11.9 ps FF
  ECO clock window: port registers within 21.1 ps SS, 21.0 ps FF of the mean; clock_tap_band_0 21.0 ps, clock_tap_band_1 8.9 ps, clock_tap_strip 21.1 ps

On this route the root rounds gave band 0's tap a second pad, and its
registers, not the strip's alone, set the window. The window step lowered
the worst from 22.5 to 21.1 ps and then found no single change that lowers
the cost: the port registers' window is still over its 20 ps in the ECO's
own estimate at both corners, a miss of about 1 ps; the clock report on
sign-off's parasitics gives the figure that counts, after the second pass. Setup after the step stayed above the repair's
15 ps margin (``No setup violations found``); after hold repair the pass
reads setup +6.3 ps and hold +10.0 ps. The pass found the same cut route
as T13's second pass, and one more, before its route::

  ECO: u_band_0/receive_data_q\[110\] is cut on u_band_0/slice_soft_q\[110\]$_DFF_P_/D at (168.720, 9.837) um on M2; its wires are routed again
  ECO: net2787 is cut on u_band_1/tx_fields\[4\]$_SDFF_PN0_/SE at (426.930, 2.745) um on M2; its wires are routed again
  ECO: 0 hold buffers trimmed, 41 clock pads, 0 of them left out
  ECO: 879 nets to reroute

A dry run in a third clone (1d92255, records only since 7b20335) on the
same build folder, with the same ``SIGNOFF_ARGS=--record``, names 21 of the
30 stages KEEP and the first ECO pass and everything after it STALE (no
stamp yet). The same with one line added to ``flow/top/eco.tcl`` keeps the
same 21; with one line added to the ECO steps that the tile's ECO also
reads, it keeps 8, the tile's flow stages and its floorplan check. Without
``--record`` the tile's sign-off run is STALE too, since its command is
part of its key.

The first pass's detailed route ended on 0 violations after 55 minutes, with
no pin left without access point and no second route (peak 19.2 GB)::

  [INFO DRT-0199]   Number of violations = 0.
  ECO: detailed route done after 0 pins without access

The run went on to the first pass's final report when this record was
written (20:34 UTC).

The end of C1
~~~~~~~~~~~~~

The machine was replaced before the next session, and C1's build folder
went with it, so the run ended in its top's first ECO pass. Its clock
report and flat timing were never measured. The next clean run, B1
(``runs/block-reset.rst``), started from an empty build folder with the
block reset change and signed off both levels. Its tile is the same as
C1's by every sign-off figure (setup +15.9 ps, hold +8.07 ps, 22.03 mW).
