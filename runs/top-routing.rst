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

``runs/top_routed.png`` shows the routing with the supplies hidden, and
``runs/top_clock.png`` the clock nets alone: the register tree in the band,
and the two trunks up the band's edges with a feed to each tile, the outer
tiles' feeds running along the inner tiles' edges.

Sign-off's router check passes (``routing``, 6 of 6 items), and so does its
trace of the layout to the cells' pins (``lvs``). The layout deck
(``drc``) found 46,403 V6 spacing markers in the grid's via stacks and no
other class beyond a stock block's (see the sign-off record).
