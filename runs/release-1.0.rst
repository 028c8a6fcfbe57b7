Release 1.0: the clean run M3, its hand-off and the release bars
===============================================================

M3 is the release run of 1.0 and the last run of the two-band top's
closure. ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of
d12d267 with an empty build folder, from 07:34 on 23 December. The clone
had only the two locked limits files in a lock folder beside it, so that
sign-off compares them (in M2 that check was not applicable). It had no
other folder beside it. M3 is the first routed build of f6fa9b4's clock
changes: the band taps hang from the tile trunk's feet, and the tree step
and the ECO balance each tap on its own against the tiles' mean latency
(runs record two-band-second-pass, G16 to G18). After it, ``make handoff``
and ``make handoff-check`` ran on the databases that it built, and then
``signoff run --release`` for each level. Every figure below comes from M3's
own logs and reports, unless it names another run.

Tile
----

The tile rebuilt R3's database. Its ECO database is byte for byte M2's, and
its figures equal R3's. make signoff's tile steps, with the tool's verdict
line::

  PASS tile_flow
  PASS tile_floorplan
  PASS tile_eco
  PASS tile_views
  PASS tile_checks
  PASS tile_signoff: SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS tile_clock

lock now passes (2 of 2 files equal). The tile's own checks pass: scan
shift through both chains (1,109 flops each, 65 of 65 bits right), reset
(0 unknown of 41 samples), SLVT 4.8% of the cells, slice placement (34 of 34
groups), and the floorplan targets (2.000:1 core at 57.3% from synthesis).
The tile's clock report: 218.9 to 272.6 ps at SS (mean 238.6, skew
53.7 ps), 137.9 to 172.2 ps at FF (mean 152.6, skew 34.3 ps).

Timings: the tile's flow took 59 minutes on 12 threads, its ECO stage
29 minutes, the views 2, and its sign-off (4 jobs) 25.

Top
---

The top's flow ran on 10 threads from 09:02 (``top_flow`` and
``top_power_sources`` passed at 11:10). Its global route gave G18's
figures again: setup -29.0 ps at SS on global-route
estimates, 186 hold buffers, no overflow. The detailed route took 1 h 39 min
at a peak of 44.3 GB and ended, after 60 passes, on 4 markers, all shorts
of one clock net with the routing obstructions of the gap between the middle
tile columns (below). The ECO stage balanced the clocks on sign-off's
measure (tiles at their mean latency) and repaired slew, setup and hold::

  ECO clock before: registers 533.2 ps SS, 307.5 ps FF; tiles' flops 539.6 ps SS, 329.2 ps FF; offset +6.4 ps SS, +21.7 ps FF; tile spread 36.0 ps SS, 28.1 ps FF
  ECO clock after: registers 587.2 ps SS, 334.3 ps FF; tiles' flops 579.4 ps SS, 348.3 ps FF; offset -7.8 ps SS, +14.0 ps FF; tile spread 14.9 ps SS, 17.8 ps FF
  ECO: 422 cells added, 0 removed (0 hold buffers trimmed), 48 clock pads, 812 nets to reroute

It found 39 slew violations and 379 hold endpoints (335 hold buffers), and
its setup repair left one endpoint, ``rx_valid`` into band 1's receive gate,
at -5.9 ps on its own estimate. Its route of the 812 nets ended on the same
4 markers. The flow's final report after the ECO reads -8.8 ps at SS.

The 4 markers are shorts of ``net2809`` on M2, M3 and M6 near (304.8,
78.4) um. In M3 that net is the slew repair's buffer beside ``clk``
(``wire2809``) to the buffers of both bands' tile trunks between tile rows 0
and 1 (``max_length2808`` beside the pin, which feeds band 0, and
``wire2807`` at (424.8, 71.3) um in band 1). The router took it up the gap
between the middle tile columns and east between rows 0 and 1;
``runs/top_clock_m3.png`` shows it as the long wire across tile 8's
north edge. In M2 a net of the same name took the same way to band 1's
register tap. The record of M2 said that this net no longer exists from
f6fa9b4, which was wrong: the net came back with the trunk's feed.

Routed cells by kind (``scripts/cell_kinds.tcl`` on the ``eco`` database):

==============================  ======  ======  ======
kind                            M3      M2      T10
==============================  ======  ======  ======
logic                           11,471  11,471
flops and clock gates            5,029   5,029
clock buffers and inverters      1,911   1,995
  of them leaf pads              1,026   1,130
hold buffers                     6,368   7,025   6,195
repair buffers and repeaters     2,200   2,207   3,905
port buffers                       813     813
scan stitch cells                   64      64
standard cells                  27,856  28,604  26,020
==============================  ======  ======  ======

The whole design is 16 x 30,832 + 27,856 = 521,168 cells, besides 5,986
taps and end caps and 123,378 fill and decap cells in the top.
``runs/top_routed_m3.png`` pictures the routed top and
``runs/top_clock_m3.png`` its clock nets.

The top's sign-off (``signoff run signoff/nlc_top.toml -j 8 --record``),
groups as the tool printed them::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 20 pins over; worst u_spine_row_6/window_y_q[6]$_DFF_P_/D 0.3858 ns (at most 0.32), wire9019/Y 0.3819 ns (at most 0.32)
        fail slew/shift/SS: 20 pins over; (the same)
  FAIL  slack        27 of 30 items passed
        fail hold/func/SS: -0.00758 ns (at least 0), ring_ret_in_data[4] to u_ring_node.u_return_buffer.out_data[4]$_DFFE_PP_/D; 6 of 13632 endpoints miss, by 0.03331 ns in all
        fail hold/shift/SS: -0.00758 ns (at least 0), ring_ret_in_data[4] to u_ring_node.u_return_buffer.out_data[4]$_DFFE_PP_/D; 6 of 18677 endpoints miss, by 0.03331 ns in all
        fail setup/func/SS: -0.021985 ns (at least 0), scan_in[25] to u_spine_row_4/return_soft[13]$_DFF_P_/SI; 2 of 13632 endpoints miss, by 0.02592 ns in all
  FAIL  clocks       10 of 11 items passed
        fail pending/port_skew/*: nothing fails under the pending row nlc_top:clocks:port_skew/*: remove the row
  OPEN  routing      5 of 8 items passed
        fail rules/Short/M2: 1 in build/signoff/nlc_top/routing/violations.txt: net2809 and obstruction: ... at 304.846 78.381 um
        fail rules/Short/M3: 1 ... net2809 and obstruction: ... at 304.821 78.365 um
        fail rules/Short/M6: 2 ... net2809 and obstruction: ... at 303.800 77.904 um, ...
  PASS  lock, size, structure, design, placement, parasitics, corners, crossings, equiv, bench, rtl, grid, power, macros, exceptions, constrained, sdc, coverage, gatesim, lvs, ir

The port registers' clocks now lie within 44.45 ps of the mean arrival at
every corner, so the pending row for port skew has nothing under it and is
removed. The ring inputs, M2's worst setup miss, pass at SS, and
``rx_valid`` came from -14.0 ps to -3.9 ps.

==========================  ============  ============  ============
figure (M3 top)             SS            TT            FF
==========================  ============  ============  ============
setup, func                 -22.0 ps      +79.5 ps      +127.9 ps
setup, shift                +7.14 ns      +7.59 ns      +7.82 ns
hold, func and shift        -7.6 ps       +3.5 ps       +2.7 ps
static drop                 1.64% VDD, 1.27% VSS (TT)
==========================  ============  ============  ============

- Setup at SS: ``scan_in[25]`` into ``u_spine_row_4/return_soft[13]``
  (SI) in func mode, and ``rx_valid`` into band 1's receive gate at
  -3.9 ps, TNS -25.9 ps. The scan input
  runs 311 ps from its pin in the strip to band 1's spine row 4, and that
  row's registers are clocked 79 ps before the reference register
  (``u_band_1/history_y_q[9]``, 607 ps at SS), from which the 445 ps budget
  counts.
- Hold at SS: ``ring_ret_in_data[4]`` into the strip's return buffer, 6
  endpoints, TNS -33.3 ps. The minimum input budget is 0 ps from the
  reference register's early clock (524 ps), and the return buffer is
  clocked 102 ps after it, since f6fa9b4 balances the strip's tap to the
  bands. M2's hold passed with +13.3 ps. The ECO's hold repair works on its
  own estimate with a 10 ps margin, and left these six.
- Excerpts of the worst paths at SS and FF are in ``runs/m3_worst_paths.txt``
  (``scripts/worst_paths.py``).

The layout deck passed (drc 3 of 3, 4,007 s), as did levels and goals. The
verdict, and the rest of make signoff's summary::

  FAIL top_signoff: SIGNOFF FAIL nlc_top (not signed off): 25 passed; failed: slack, clocks; open: routing, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  PASS ir_split
  PASS top_clock
  FAIL flat_timing (build/signoff_logs/flat_timing.log)

Power at TT is 387.6 mW with the sixteen tiles. ``make ir-split``: 0.481%
in the tile, 1.637% in the top, 2.117% in all, against 3%. ``runs/signoff.csv``
is renewed from M3 (``--record``).

The top's own checks passed (20 of 20 floorplan targets, 32 chains of 1,262
to 1,269 flops with every bit right, 0 unknown of 15,949 reset samples,
SLVT 9.0%).

The clock report on sign-off's parasitics, tiles at their mean latency:

==================================  ===========  ===========
M3 routed, after its ECO stage      SS (ps)      FF (ps)
==================================  ===========  ===========
tiles' flops, mean                  581.7        393.0
spread between tiles                17.1         22.4
top's registers, mean               589.8        384.3
tiles after registers (mean)        -8.1         +8.7
==================================  ===========  ===========

The 10 ps target between the tiles and the registers is met at both
corners; the 20 ps spread is missed at FF by 2.4 ps.

Flat timing (make signoff's own step, all six cases): no path between the
levels is below 0. At FF tile-to-spine hold is +2.6 ps (246 endpoints under
the 25 ps margin), spine-to-tile +18.3 ps (39 under), scan into the tiles
+27.1 ps, alike in func, shift and scan_free. The top's own misses read
-30.3 ps (setup, ``scan_in[25]``) and -2.1 ps (hold, ``ring_ret_in_data[4]``)
at SS flat. The step therefore fails.

Release bars
------------

``signoff run signoff/nlc_tile.toml --release -j 3 --out
build/signoff_release/nlc_tile`` ran on M3's tile beside the top's ECO stage
and sign-off, in 31 minutes::

  SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Beside the groups of the run above, it passed record (M3's figures against
``runs/signoff.csv``, which the tile's ``--record`` run of M3 had left
unchanged).

The top's ``signoff run --release`` was not made. The release run's first
hours and the session's time were taken by make signoff itself, and a top
sign-off takes about 70 minutes (the deck alone 67), more than was left when
make signoff ended. It would fail in any case, since an open item fails the
release bars. The top's verdict of 1.0 is therefore the one above.

Hand-off
--------

``make handoff`` (17 min 34 s on two threads) and ``make handoff-check``
ran on M3's databases while the top's deck was running; the checks read
sign-off's finished timing reports. 90 passed, 12 failed: output hold
optimistic by 18.2 ps at SS and 10.5 ps at FF, input hold at SS optimistic
by 6.1 ps, and shift's ``scan_en`` setup pessimistic by 17.9 ps at SS and
13.2 ps at FF, each in func and shift and as port and group. The integration
notes (Hand-off views) give the table.

Not checked: the top's release bars, and a hold ECO on sign-off's
parasitics for the six ring inputs, which was not attempted.
