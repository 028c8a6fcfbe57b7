Tile ECO repair (run E1)
========================

The first sign-off run of the routed tile (R1 at d3f326e, sign-off run
``tile_r1``) failed setup at SS on two endpoints, the same two that the
flow's final report showed::

  FAIL  slack   29 of 30 items passed
    fail setup/func/SS: -0.014194 ns (at least 0),
    u_slice[3].u_cluster.product[6]$_DFF_P_/QN to u_combine.combine[21]$_DFF_P_/D;
    2 of 4599 endpoints miss, by 0.02137 ns in all

Every other timing, layout and power check passed there, so the tile was not
routed again. ``make tile-eco`` (``flow/common/eco_repair.tcl``) repairs the
routed database instead. It reads ``6_final.odb`` with the extracted SPEF at
both corners, removes the fill, repairs setup with a 5 ps margin and hold with
the flow's 10 ps, legalizes only new and resized cells, destroys the wires of
every net whose pins changed, and routes them again. The result is the
``6_1_fill`` stage of the variant ``eco``, so the flow's own final report and
GDS merge follow.

Two attempts crashed inside the resizer (segmentation fault in
``UnbufferMove`` and in buffer estimation on a net without routes). The stage
therefore repairs setup by sizing, threshold swap and pin swap only
(``-sequence vt_swap,sizeup,swap -skip_buffer_removal``). That was enough::

  [INFO RSZ-0051] Resized 22 instances: 10 up, 0 up match, 0 down, 12 VT
  [INFO RSZ-0043] Swapped pins on 1 instances.
  [INFO RSZ-0032] Inserted 37 hold buffers.
  ECO: 37 cells added, 0 removed, 128 nets to reroute

Detailed routing ran all its passes over the die again, although only 128
nets had lost their wires (580, 256, 246, 3 and 0 violations, 50 minutes at
four threads).

==========================  ==============  ===============
figure                      R1              E1
==========================  ==============  ===============
setup WNS at SS             -14.2 ps        +6.4 ps
setup TNS at SS             -28.5 ps        0
router violations           0               0
cells added                                 37 hold buffers
==========================  ==============  ===============

The figures are the flow's final reports, on parasitics extracted from the
routed database.

Slice registers (E2, E3)
------------------------

The slice check on E1 failed: three product registers that the repair had
sized up were moved by the legalizer, up to 4.3 um and out of bit order::

  FAIL slice3 product.I: ... bit 6 at (32.724 44.550) is outside region
       slice3; bit 6 is 4.320 um from its place; bits 6 and 7 out of order

E2 kept every register that the slice script places untouchable during the
setup repair. The slices held, but the repair could not then size the
product registers, which drive six loads each from an SDFHx1, and the
repaired tile read -5.1 ps setup at SS after extraction
(``u_slice[0].u_cluster.product[0]`` to ``u_combine.combine[21]``). Hold
repair also stopped once on an untouchable register (RSZ-3009), so
registers are freed for it.

E3 lets the repair size slice registers, with a 15 ps setup margin for the
difference between the ECO's estimate and the extraction (about 10 ps in
E2). A register that it sizes up keeps its origin when the larger cell does
not reach the next slice register in its row, and is sized back otherwise;
the other cells that it now overlaps are legalized around it::

  ECO: 18 slice registers sized up in place, 1 sized back
  ECO: 35 cells added, 0 removed, 167 nets to reroute

Router markers of the ECO route (T12's tile, T13's tile)
--------------------------------------------------------

The tile's ECO route report ends on 199 markers on the tile rebuilt for T12
and on 201 on T13's tile, whose ECO sets the dont-use list (35 hold buffers
in BUFx2 where T12's tile had 34 HB4xp67). Sign-off's drc, routing and lvs
pass on T12's tile. ``scripts/route_markers.py`` (``make route-markers``)
reads each marker and measures, on the final database, the smallest gap
between the shapes of its two sources within 0.2 um of it, against the
kit's spacing (0.018 um on M1 to M3, from the technology LEF's SPACING) and
the clock nets' non-default rule (0.036 um). A marker is "kit" when the gap
is below the kit's spacing or the nets overlap, "ndr only" when it meets
the kit's and misses the rule's, "clear" when it meets both, and
"unmeasured" when a named source has no shape on that layer within 0.2 um.

========================================  ============  ============
class (type, layer, sources)              T12's tile    T13's tile
========================================  ============  ============
kit                                       0             0
ndr only: M1, clock cell pin at the rail  60            60
ndr only: M2, clock via or wire at a      22            21
rail or signal, 0.027 um
clear                                     103           103
unmeasured                                14            17
========================================  ============  ============

Every "ndr only" marker on M1 is a BUFx24 or ICGx1 clock pin 0.018 um from
the M1 rail, which is the cell's own layout, so only the project's rule
flags it. The nine shorts of T12's report (eight on T13's) measure 0.032 to
0.198 um apart where their shapes are found, and none overlaps. Most
markers do not match the final database. In both runs the route stopped
once on DRT-1231 (``valid_q[9]``'s SI had lost its access point), and the
stage destroyed that cell's nets and routed again in the same session. The
second route started from the first one's markers (612 after its first
iteration, against 396 for the first route) and then kept exactly 199
through 60 iterations of no work. We read the report as the first route's
markers carried over, which the router's own check on a fresh session of
the final database would confirm; that check was not run. The
"unmeasured" markers name a net whose nearest shape on that layer is 0.21
to 1.6 um away, so ``make route-markers`` fails on both tiles, as it must on
a marker it cannot place. ``make route-markers-bad`` fails on a wire laid
over a rail and on a report line that does not parse.
