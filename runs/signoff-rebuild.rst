Sign-off rebuild from a clean checkout (M1)
===========================================

``make signoff`` was run in a fresh clone of commit 5432bb3, with an empty
``build/`` and no ``shared`` folder beside it (so sign-off's ``lock`` reads
as not applicable there; ``signoff lock`` passes in the project folder). It
rebuilt both levels from RTL to GDS, ran ``signoff run`` on each and the
project's own checks, as make targets four at a time: the tile's sign-off
and checks beside the top's flow, the top's checks beside its sign-off. The
tile was built on 12 threads, the top on 10, sign-off with 4 (tile) and 8
(top) jobs.

Against the first full pass, the rebuild carries the changes of c8e5003:
``scan_out`` gated by ``scan_en`` in the top's scan stitch, the rails' via
stacks to M7 with a 78 nm cut pitch, M8 and M9 straps of each net every
5.4 um instead of 21.6 um, each bump feeding every M9 strap of its net under
its pad, and the tiles' ``scan_in`` pins held in ``func`` for the
comparisons. The slew repair after global routing (trials G1 to G3) came
later (42854fc) and is not in this run.

Tile
----

The rebuilt tile is the database of R1 and E3 again: detailed placement
mirrored one instance otherwise (2,667 against 2,666), and from the clock
tree on every stage's database has R1's checksum, the detailed route's
(``bf10b4cc``) included; the ECO stage gave E3's ``6_final.odb``
(``c1675f5f``) and the same three timing views. Its sign-off::

  SIGNOFF PASS nlc_tile: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, goals, faults

==========================  ==============================================
figure                      value
==========================  ==============================================
setup, func                 +4.1 ps SS, +241.9 ps TT, +280.6 ps FF; TNS 0
hold, func and shift        +20.3 ps SS, +13.1 ps TT, +6.9 ps FF
routing                     0 router violations, 0 opens, 0 shorts
layout deck                 0 judged markers (36 of 84 windows; 9,797 in
                            15 rules that stock blocks break too)
static IR drop              0.91% VDD, 0.94% VSS (1% share)
power (workload, TT)        22.36 mW
clock insertion (own)       218.5 to 254.9 ps SS (skew 36.5 ps),
                            138.3 to 162.4 ps FF (skew 24.1 ps)
die                         119.934 x 61.020 um, 7,318.4 um2
==========================  ==============================================

The own checks on the rebuilt tile all passed: scan shift through both
chains (1,145 flops each, 65 of 65 bits right), reset (0 unknown of 41
sampled control outputs), SLVT 7.5% of cells, slice placement (34 of 34
groups in bit order, none over 2 um from its place), and the floorplan and
scan targets on the placed database (core 2.001:1, 56.9% utilization at
the start and 58.7% placed, 270 pins on the east edge, which faces the
spine, two chains holding all 2,290 scan flops).

Top
---

The top was built on the rebuilt tile's views. Global routing ended without
overflow (M2 23.9%, M3 14.6%, M4 17.5%, M5 3.3%, M6 5.0%, M7 0.15%), as in
trial G1, whose database it equals up to that stage. Detailed routing took
ten passes (5,282, 1,035, 836, 49, 20, 19, 19, 2, 2 and 0 violations) in 80
minutes on ten threads, with a peak of 31.9 GB. The flow's final report on
extracted parasitics reads setup -30.2 ps (TNS -2,268.6 ps) and hold
-62.7 ps, on the ring ports; 28,338 standard cells besides 5,146 taps.

Sign-off (``signoff run signoff/nlc_top.toml``)::

  FAIL  slack       setup/func/SS: -0.037851 ns, ring_ret_out_ready to
        u_ring_node.ring_ret_out_data[24]; 211 of 11585 endpoints miss
        hold/func/SS -0.059073 ns (10 endpoints), TT -0.063976 (15), FF
        -0.06656 (32), ring_req_in_data[28] to
        u_ring_node.u_request_buffer.tail_q[28]; shift alike
  OPEN  electrical  slew/func/SS: 203 pins over; worst
        u_spine_row_2/return_soft[73]$_DFF_P_/D 0.536 ns (at most 0.32)
  OPEN  ir          drop/VDD: 3.1619 % (at most 2), 22.1 mV at
        u_spine_row_0/_1125_; drop/VSS: 2.5109 %, 17.6 mV at u_spine_row_0/_1078_
  FAIL  drc         pending/rule/V6.S.1-2-3: nothing fails under the pending row
  FAIL  record      setup_slack_ns: -0.037851, recorded as -0.32869
  SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed: drc, slack,
    record; open: ir, electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults

Lock, size, design, structure, parasitics, corners, placement, crossings,
grid, equiv, bench, exceptions, clocks, constrained, gatesim, macros, sdc,
rtl, coverage, power, mutants, lvs, routing, levels and goals passed. The
deck judged 381 of the die's 1,904 windows and took 100 minutes; 400,761
markers lie in the 18 rules that stock blocks break too.

==========================  ==============================================
figure (top)                value
==========================  ==============================================
setup, func, SS             -37.9 ps (211 endpoints, -3,757 ps in all)
setup, TT and FF; shift     met
output setup (scan_out)     met
hold, func and shift        -59.1 ps SS, -64.0 ps TT, -66.6 ps FF
slew                        203 pins over at SS, 63 at TT, 36 at FF
power (workload, TT)        392.0 mW, 34.2 mW in the top's own cells
static IR drop              3.16% VDD, 2.51% VSS (2% share)
die                         672.408 x 278.640 um, 187,359.8 um2
==========================  ==============================================

The drc item failed only on the pending row of the first pass's V6 spacing,
under which no marker falls any more, and record only on the setup figure
that the first pass had recorded (-328.7 ps, the ``scan_out`` path); the row
is gone, and the run's figures were recorded again with ``--record`` over
the checks that give them (bench, size, placement, routing, power, slack,
exceptions, sdc).

What changed against the first full pass (T7R):

- ``scan_out`` in ``func``: met. The gate with ``scan_en`` holds the ports
  at 0 outside shift (-328.7 ps at SS before).
- ``equiv`` and ``rtl``: pass, with the tiles' ``scan_in`` pins held at 0
  under ``[[inserted]]``; the two rows that had called this a limit of the
  tool are gone.
- Static drop: 3.16% VDD and 2.51% VSS (6.05% and 5.11% before). The worst
  is now in the spine band (``u_spine_row_0``), whose rails reach the M7
  straps every 10.8 um through stacked vias; the tiles' pins read 2.31% and
  2.16% in sign-off's voltage file. Both still miss the top's 2% share.
- Layout deck: no judged marker. The V6 arrays of the rails' stacks now
  stand 46 nm apart (78 nm cut pitch), where the deck wants 45; the
  first pass had 46,403 V6 markers there.
- Slew: 203 pins over at SS (116 before), the same nets from the tiles'
  ``out_soft`` through long wires to the spine rows' ``return_soft``
  registers, worst 0.536 ns against 0.32 ns. M1 has no repair after global
  routing; trial G3 gives the flow that repair.
- Ring ports: setup -37.9 ps at SS (211 endpoints, -3,757 ps in all, from
  ``ring_ret_out_ready`` to ``ring_ret_out_data``), against -27.2 ps and
  123 endpoints before; hold -59.1 ps at SS and -66.6 ps at FF (10 and 32
  endpoints, ``ring_req_in_data`` to the request buffer). At FF the request
  buffer's register is clocked at 440 ps on its late path against 360 ps on
  the early path of the register at the mean arrival, which the port budgets
  count from; the hold buffers that the gap calls for sit on nets that the
  setup paths from ``ring_ret_out_ready`` cross (a 47 ps hold buffer on the
  worst one).

``runs/top_routed.png`` and ``runs/top_clock.png`` show M1's routing with
the supplies hidden and its clock nets alone; ``runs/top_grid.png`` shows
the supply grid from M7 to M9 over the south-west corner, 120 x 60 um (M9
straps upright, M8 across, M7 over the tile).

Own checks of the top
---------------------

On the routed top of M1 with the rebuilt tiles, all passed:

- Scan shift through all 32 chains (1,269 or 1,270 flops each with the
  tile's chain, every one of the 40,626 flops on a chain; 65 or 66 bits
  right at each output). The tracer and the floorplan check follow each
  chain through its ``scan_out`` gate.
- No control output unknown after reset (15,949 output bits sampled).
- SLVT 0% of 28,338 standard cells.
- Floorplan: core 2.42:1, 846 pins on the south edge, 16 tiles R0 and MY,
  channels 8.68 um, signals up to M7, supply pins on M9 only (the M8 pins of
  the first pass are gone), 32 chains holding all 3,986 scan flops.

The IR split fails: tile 0.941%, top 3.162%, 4.103% in all against 3%.

The clock report on sign-off's extracted parasitics (``make clock-report
LEVEL=top``), late arrivals:

==============  ===========================  ===========================
corner          top registers (ungated)      tiles' flops (pins + inside)
==============  ===========================  ===========================
SS              635.0 to 677.3, mean 651.1   668.1 to 783.7, mean 701.6
FF              392.1 to 430.5, mean 408.6   419.6 to 537.1, mean 459.7
==============  ===========================  ===========================

The tiles' flops are clocked about 51 ps after the top's registers on
average at both corners, and the latest tile 100 to 130 ps after them: the
tree was balanced on placement estimates, and the routed feeds to the
tiles come out slower than estimated.

Flat timing (``make flat-timing``, the last step of ``make signoff``) now
reads every loaded driver of both levels annotated from their SPEF. Against
the 25 ps boundary margin (at FF, as the plan asks; at SS the script asks for 0):

==============================  ==================  ==================  ==================
item                            func                shift               scan_free
==============================  ==================  ==================  ==================
spine to tile hold, SS          +8.0 ps             +10.4 ps            +8.0 ps
spine to tile hold, FF          -49.8 ps (473)      -35.5 ps (373)      -49.8 ps (473)
tile to spine hold, FF          +25.9 ps            +38.0 ps            +25.9 ps
top into tile scan input, FF    -28.2 ps (8)        no path (gated)     -28.2 ps (8)
tile scan_out to port, FF       no path             no path (gated)     +27.8 ps
hold inside the top, FF         -60.8 ps (ring)     -57.2 ps (tx_data)  -57.2 ps (tx_data)
scan hold at SI pins, FF        --                  --                  -28.2 ps (243)
==============================  ==================  ==================  ==================

(Endpoints below the margin in brackets; setup at SS in func: -55.0 ps,
ring ports.) The spine-to-tile misses at FF follow from the tiles being
clocked about 51 ps after the top's registers. The script fails its
``scan_out_of_tile`` item in ``func`` with "no timed path": the ``scan_out``
gate now holds those ports in ``func`` by design, and the script still
expects a path there. That item is a fault of the script, listed as a
miss; the path is timed in ``scan_free``, where it passes.
