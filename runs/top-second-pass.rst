Top second pass (T8)
====================

The machine was replaced after M1, so both levels were built again from an
empty ``build/``. The tile's chain (``make tile-floorplan tile-final``,
``tile-eco``, ``tile-views`` on 12 threads) gave M1's databases once more:
the detailed route ``bf10b4cc`` and the ECO stage's ``6_final.odb``
``c1675f5f``, with the same three views. Its sign-off on this machine::

  SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

(``lock`` passes here, which the clean clone of M1 could not judge.) The own
checks passed again: scan shift through both chains, reset, Vt, slice
placement (34 of 34) and the floorplan targets, and the clock report reads
M1's figures (218.5 to 254.9 ps at SS, 138.3 to 162.4 ps at FF).

The top was built with three changes against M1:

- SLVT allowed in the top's synthesis and repair (6e475e5), for the ring
  node's setup from ``ring_ret_out_ready``. Synthesis put 1,205 of 13,350
  cells (9%) on SLVT.
- The leaf balancing of the register tree rewritten after it ran away on the
  new netlist (trials C1 to C7 in ``runs/top-clock-tree.rst``).
- The hold misses that repair leaves after the tree mended on their shortest
  paths (``flow/common/hold_paths.tcl``), with the repair after global
  routing (design only, 30% slew margin) of 42854fc.

The top's flow now runs on 14 threads.

Flow
----

Synthesis to the clock tree took under 20 minutes. Global routing ended
without overflow (M2 26.8%, M3 15.4%, M4 16.4%, M5 2.3%, M6 2.0%, M7 0.1%),
and its design repair found 800 slew misses on global-route parasitics and
inserted 335 buffers. Detailed routing reached 0 violations in 1 h 30 min on
14 threads (5,810, 1,086, 939, 56, 38, 30, then 5 for three passes, 1 and
0), with a peak of 43.7 GB. The flow's final report on extracted
parasitics::

  tns max -3341.57
  wns max -45.20            ring_ret_out_ready to u_decoder.read_address[13]
  hold violation count 2    -2.12 ps, u_spine_row_2/tile_map[17] to u_tile_9
  max slew violation count 111
  Percentage drop  : 2.48 %

Sign-off
--------

The layout deck (``drc``, about 100 minutes at the top in M1) and the
RTL-level groups (``bench``, ``coverage``, ``mutants``, ``gatesim``) were left
out, to have the layout's figures within the session::

  signoff run signoff/nlc_top.toml --only lock,size,design,structure,equiv,rtl,
    crossings,placement,macros,grid,routing,lvs,parasitics,corners,slack,clocks,
    electrical,sdc,constrained,exceptions,power,ir,levels,goals -j 8

  OPEN  electrical  slew/func/SS: 111 pins over; worst wire13983/A 0.3947 ns (at most 0.32)
  OPEN  slack       setup/func/SS: -0.052198 ns, ring_ret_out_ready to
                    u_decoder.read_address[13]$_DFFE_PP_/D; 179 of 11585 endpoints miss, by 4.552 ns in all
                    hold/func/FF: -9.6e-05 ns, u_spine_row_2/tile_map[17]$_SDFF_PP0_/QN to u_tile_9/cfg_map[17]
  OPEN  ir          drop/VDD: 3.2701 % (at most 2), 22.9 mV at u_spine_row_0/_1124_ (417.015, 30.51)
                    drop/VSS: 2.1599 % (at most 2), 15.1 mV at u_tile_1 (64.287, 32.913)
  ERROR goals       this run measured no figure bench_symbols_per_cycle (bench was left out)
  SIGNOFF FAIL nlc_top (not signed off): 20 passed; failed: goals; open: ir, slack, electrical;
    not run: bench, coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, faults, record

The goals item failed only because the run left out the bench that measures
its figures; that was a fault of the selection, not of the design. Lock,
size, design, structure, equiv, rtl, crossings, placement, macros, grid,
routing, lvs, parasitics, corners, clocks, sdc, constrained, exceptions,
power and levels passed.

==========================  ====================================  ====================================
figure (top)                M1                                    T8
==========================  ====================================  ====================================
setup, func, SS             -37.9 ps (211 endpoints, -3,757 ps)   -52.2 ps (179 endpoints, -4,552 ps)
setup, TT and FF            met                                   +80.0 ps TT, +152.5 ps FF
hold, SS / TT / FF          -59.1 / -64.0 / -66.6 ps (ring)       +11.9 / +15.5 / -0.1 ps (one path)
slew over 0.32 ns           203 SS, 63 TT, 36 FF, worst 0.536 ns  111 SS, 24 TT, 3 FF, worst 0.395 ns
static drop VDD / VSS       3.16% / 2.51%                         3.27% / 2.16%
power (workload, TT)        392.0 mW (34.2 in the top's cells)    392.9 mW (35.1 in the top's cells)
standard cells              28,338                                28,967
==========================  ====================================  ====================================

What this pass settled and what it did not:

- The ring node's hold misses are gone: the delays that
  ``hold_paths.tcl`` puts on the data inputs of the ring registers' muxes
  hold at every corner. One spine-to-tile path misses by 0.1 ps at FF.
- Setup at the ring ports is worse, -52.2 ps against -37.9, although SLVT
  was allowed. The path runs from ``ring_ret_out_ready`` through the send
  decision and the decoder's response handshake into ``read_address``, in
  the 444 ps that the port's budget leaves. It is the same logic as M1's
  worst path with another endpoint, and no repair after routing ran on it.
- Slew misses fell from 203 to 111 at SS with the repair after global
  routing, and the worst from 0.536 to 0.395 ns. The 30% margin on
  global-route parasitics is not enough for the routed long nets.
- The drop is unchanged in kind: the worst VDD cell is again in the spine
  band (``u_spine_row_0``), and the tiles' pins read 2.31% in sign-off's
  voltage file, over the top's 2% share before the band's own rails add
  theirs.
- Not run on T8: the layout deck, bench, gate-level bench, mutants and
  coverage, and the handoff views. M1's results stand for those.

Own checks on T8
----------------

The IR split fails as in M1 (tile 0.941%, top 3.270%, 4.211% in all against
3%). The clock report on sign-off's parasitics (late arrivals, ps)::

  corner  branch                          sinks   first    mean    last
  SS      block nlc_tile (+243 ps inside)    16   679.8   703.8   741.9
  SS      ungated                          1506   620.5   663.1   674.5
  FF      block nlc_tile (+155 ps inside)    16   425.1   461.1   508.6
  FF      ungated                          1506   385.2   413.2   423.9

The tiles' flops are still clocked after the top's registers, by 41 ps at SS
and 48 ps at FF on average (51 ps at both in M1). The register tree is
balanced on placement estimates and comes out faster once routed, as in M1.

Flat timing was run for four of its six cases (``make -f flat.mk
flat-func-ff flat-scan_free-ff flat-shift-ff flat-func-ss``) on sign-off's
netlists and parasitics. Spine-to-tile hold at FF reads -17.2 ps (350
endpoints under the 25 ps margin in func and scan_free, 297 in shift),
against -49.8 ps in M1, from ``u_spine_row_2/tile_coef[8]`` into
``u_tile_9``. Tile-to-spine hold is +36.8 ps, the scan hand-off into the
tiles +3.7 ps (8 endpoints under 25 ps), and the func item for ``scan_out``
now passes with no timed path. Setup at SS in func is -68.1 ps at the ring
ports. The cases shift-ss and scan_free-ss had not finished when the session
closed.

The Vt check passes: 1,333 of 28,967 standard cells (4.6%) are SLVT. The
scan shift simulation passes through all 32 chains (33 passed, 0 failed, in
40 minutes). The reset and floorplan checks had not finished when the
session closed.
