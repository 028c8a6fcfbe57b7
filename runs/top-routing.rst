Top routing (run T7R)
=====================

The top with the T7 tree was routed on M2 to M7 with the repair after global
routing left out. Global routing ended without overflow; the channels' wires
to the outer tiles keep to M2 to M4 and hardly anything reaches M7::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2180948        613888           28.15%             0 /  0 /  0
  M3             2517914        406758           16.15%             0 /  0 /  0
  M4             2008100        304602           15.17%             0 /  0 /  0
  M5             1884284         28928            1.54%             0 /  0 /  0
  M6             1363318         25178            1.85%             0 /  0 /  0
  M7             1224650            60            0.00%             0 /  0 /  0

Detailed routing converged in seven passes (5,331, 778, 387, 10, 5, 5 and 0
violations) in 65 minutes at eight threads, with a peak of 28.5 GB. The
flow's final report on extracted parasitics reads setup -21.1 ps (TNS
-685.8 ps) and hold -65.4 ps, all on the ring's input ports, and its own drop
estimate 3.96% (its default activity, the tiles without power). The GDS
merges the tile's GDS of E3.

The routing and clock pictures of T7R showed the register tree in the band,
and the two trunks up the band's edges with a feed to each tile, the outer
tiles' feeds running along the inner tiles' edges. ``runs/top_routed.png``
and ``runs/top_clock.png`` now show the same views of M1 (the sign-off
rebuild), which has the same tree and routing layers.

Sign-off's router check passes (``routing``, 6 of 6 items), and so does its
trace of the layout to the cells' pins (``lvs``). The layout deck
(``drc``) found 46,403 V6 spacing markers in the grid's via stacks and no
other class beyond a stock block's (see the sign-off record).

Slew repair after global routing (G1 to G3)
===========================================

Trials on the top of commit c8e5003 (scan_out gated, the denser M8/M9 grid),
placed and given its tree with the tile views of E3, each global-routed on
three or four threads and read at global route with the flow's parasitics
estimates (a script of the session, not a project check). They decided the
repair after global routing that ``flow/top/config.mk`` now sets; that
setting has not been through detailed routing or sign-off yet, and the
sign-off rebuild (M1) was started before it.

===  ==========================================  ===========  ============  ===============
run  repair after global routing                 slew misses  setup, SS     cells added
===  ==========================================  ===========  ============  ===============
G1   none (as T7R and M1)                        16           -50.3 ps      0
G2   design only, the flow's margins             0 at repair  not read      25 buffers, 16 nets
G3   design only, 30% slew and 20% cap margin    0            -50.8 ps      316 buffers, 94 resized, 710 nets
===  ==========================================  ===========  ============  ===============

The 16 misses of G1 are the spine rows' ``return_soft`` inputs and the long
wire buffers before them, the nets that sign-off found 116 misses on in T7R
(worst 0.530 ns against 0.32 ns). Global-route estimates see only the worst
of them, so G2's repair at the flow's own margins would leave most of
sign-off's; G3 keeps 30% of the slew limit in hand and buffers 710 nets in
263 seconds, with setup at global route unchanged (TNS -6,766.5 ps before,
-6,791.5 ps after; hold -69.4 ps, the ring's input ports, in both). Setup at
global route reads about 30 ps worse than the routed, extracted figure of
T7R.
