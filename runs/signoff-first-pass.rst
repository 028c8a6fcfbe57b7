First full sign-off pass
========================

Tile
----

The tile after its third ECO round (E3) passes every check of ``signoff run
signoff/nlc_tile.toml`` (run ``nlc_tile`` with ``--record``, figures in
``runs/signoff.csv``)::

  SIGNOFF PASS nlc_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

==========================  ==============================================
figure                      value
==========================  ==============================================
setup slack, worst mode     +4.1 ps (SS, func)
hold slack, worst mode      +6.9 ps
power (workload, TT)        22.36 mW
static IR drop              0.91% VDD, 0.94% VSS (1% share)
die                         119.934 x 61.020 um, 7,318.4 um2
cells                       32,187 standard cells, 7.5% SLVT
==========================  ==============================================

The first run of the tile (``tile_r1``, on R1 before any ECO) had failed on
the two setup endpoints that E1 to E3 repaired, on 20 unread window inputs
(now listed under ``[[allow]]``, with their reason) and on the missing record.
Its drop was already within the share: sign-off feeds the tile over its M6
pins with the workload's activity, where the flow's own estimate (2.37% and
2.79%) had used its default activity.

The own checks on the same database: scan shift through both chains (1,145
flops each, 65 of 65 bits right), no control output unknown after reset (41
bits sampled), SLVT 7.5%, slice placement 34 of 34 groups in order and in
place, floorplan and scan targets on the placed database. The clock report
on sign-off's extracted parasitics gives insertion from 218.5 to 254.9 ps
(skew 36.5 ps) at SS and 138.3 to 162.4 ps (skew 24.1 ps) at FF.

Top, first run
--------------

The first run of the top (T7 routed, with the tiles of E3) failed these
items. It was stopped during ``drc``. Its power and drop count no tile
power, because the tile's own run was being made again at the same time::

  FAIL  electrical  slew/func/SS: 116 pins over; worst
        u_spine_row_2/return_soft[73]$_DFF_P_/D 0.5295 ns (at most 0.32)
  FAIL  slack  output_setup/func/SS: -0.32869 ns, u_tile_13/scan_out[0] to
        scan_out[26]; 23 of 421 endpoints miss
        setup/func/SS: -0.027217 ns, ring_ret_in_data[16] to
        u_ring_node.u_return_buffer.in_ready; 123 of 11585 endpoints miss
        hold/func/FF: -0.073664 ns, ring_req_in_data[31] to
        u_ring_node.u_request_buffer.tail_q[31]; 31 of 11585 endpoints miss
  FAIL  equiv, rtl  macros: 32 of 3984 macro inputs differ: u_tile_9/scan_in[0] ...
  FAIL  ir  drop/VDD: 4.6439 % (at most 2) at u_spine_row_0/_1276_ (416.583, 31.59)
            drop/VSS: 3.6589 % (at most 2) at u_spine_row_0/_1059_ (256.095, 31.32)

Their causes:

- Slew: the repair after global routing was left out (see the clock tree
  record), so the longest nets in the band kept their placement-time
  buffering.
- ``scan_out`` in ``func``: the ports carry the last flop of each chain, and
  the far tiles' chains reach the south edge after 300 ps of wire. The RTL
  change that removes the path is listed in the plan (RTL freeze).
- Ring ports: the clock tree is balanced at SS, and at FF the ring node's
  input registers are clocked up to 30 ps after the mean arrival that the
  port budgets count from. With 450 to 700 ps of latency, the 5% derating
  takes another 45 to 70 ps. Hold buffers on the ports' nets then take the
  setup slack of the paths to ``in_ready``.
- Macro inputs: every tile's ``scan_in`` is rewired to the end of its top
  chain. In ``func`` the tile ignores it, but the comparison counts a
  macro's inputs, and ``[[inserted]]`` takes only the top's own ports.
- Drop: the band's cells are fed only through M1 and M2 rails that are
  stacked up to the M7 straps every 10.8 um, with nothing on M5 and M6 in the
  band.

Every other check passed in that run: lock, size, design, structure,
parasitics, corners, placement, crossings, grid, exceptions, clocks,
constrained, bench, macros, sdc, gatesim, coverage, power, routing, mutants
and lvs.

Top, second run
---------------

The second run (``nlc_top``, with ``--record``) was made after the tile's
own run had passed, so it counts each tile's power from that run. Timing,
slew and the comparisons failed exactly as in the first run, and lock, size,
design, structure, parasitics, corners, placement, crossings, grid,
exceptions, clocks, constrained, bench, macros, sdc, gatesim, coverage,
power, routing, lvs, mutants, levels and goals passed (23 in all; its
figures are in ``runs/signoff.csv``). The layout deck took 91 minutes on 381
of the die's 1,904 windows and found one class that stock blocks do not
have::

  FAIL  drc  rule/V6.S.1-2-3: 46403 of 'Min. spacing between V6 : 45nm' at
        (262.03, 7.02) in nlc_top ...; stock blocks have none (in the grid's
        via arrays, give add_pdn_connect a wider -cut_pitch)

The band's rails join the M7 straps through one ``add_pdn_connect`` from M2
to M7, whose V6 arrays use pdngen's default pitch. Only the tiles' M6 to M7
connect was given a wider cut pitch. The fix is in the top's grid script, at
the next floorplan.

==========================  ==============================================
figure (top)                value
==========================  ==============================================
setup, func, SS             -27.2 ps (123 endpoints, -1,356 ps in all)
output setup, func          -328.7 ps SS, -141.2 ps FF (scan_out)
hold, func and shift        -66.1 ps SS, -73.7 ps FF (ring ports)
power (workload, TT)        391.9 mW, 34.2 mW in the top's own cells
static IR drop              6.05% VDD, 5.11% VSS (2% share)
die                         672.408 x 278.640 um, 187,359.8 um2
==========================  ==============================================

The drop now
includes the tiles' current and is worst at the tiles' pins::

  FAIL  ir  drop/VDD: 6.051 % (at most 2), 42.4 mV at u_tile_0 (192.861, 33.297)
            drop/VSS: 5.1071 % (at most 2), 35.8 mV at u_tile_1 (64.287, 32.913)

The top's grid reaches each tile only through M7 straps of 0.544 um every
10.8 um onto the tile's M6 pins, and the M9 bumps stand 50 um apart per
rail, so the tiles' 358 mW (16 x 22.36 mW) crosses about 100 um of M7 and
M8 to the nearest bump. Wider and denser M7 straps over the tiles, and M8
straps under each bump row, are the first changes to try at the next
floorplan.

Own checks of the top
---------------------

On the routed top (T7) with the tiles of E3:

- Scan shift through all 32 chains passes (1,270 flops a chain with its
  tile, 65 of 65 bits right at each output). It needs about 40 minutes, so
  its time-out is 90 minutes.
- No control output is unknown after reset (15,949 output bits sampled).
- SLVT 0% of 28,436 standard cells.
- Floorplan: outline 2.42:1, 846 pins on the south edge, tiles R0 and MY,
  channels 8.68 um, signals up to M7, 32 chains with 3,986 scan flops; the
  supply pins are on M8 and M9, because this layout's floorplan predates
  ``flow/top/post_pdn.tcl``.

Flat timing (``make flat-timing``) on both levels' sign-off netlists and
SPEF ran, and is not conclusive: every session fails its parasitics check,
because 2,360 of the top's loaded drivers (nets in the spine rows, whose
names contain the row's hierarchy) are not annotated from the top's SPEF.
With those nets at zero wire delay it reads spine-to-tile hold of -103.1 ps
at SS and -132.9 ps at FF in func (outer tile ``u_tile_3``) and -54.3 ps at
FF in shift, against the 25 ps margin. The tiles' late clock above points
the same way, but the figures wait for a complete annotation.
