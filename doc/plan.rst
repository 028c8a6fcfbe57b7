Enns-NLC plan
=============

Enns-NLC removes the nonlinear distortion of a dual-polarization 16-QAM symbol
stream of 130 GBd. In each clock cycle it takes eight symbols of each
polarization from the MIMO equalizer, estimates the distortion of each symbol
from the tentative decisions of its neighbours, subtracts it and hands the
eight corrected symbols of each polarization to carrier recovery. It is an
ASAP7 hard macro clocked at 1.125 GHz (889 ps), built from sixteen copies of
one hardened tile, ``nlc_tile``, inside the top, ``nlc_top``. The ports, the
ring packets and the registers are in the interface document.

Function
--------

Decisions
~~~~~~~~~

Each component x of a soft symbol (signed 10 bits) is sliced against 0 and
plus or minus 2L, with L the slicer level (unsigned 9 bits):

==================  ========
condition           decision
==================  ========
x < -2L             -3
-2L <= x < 0        -1
0 <= x < 2L         +1
2L <= x             +3
==================  ========

A tie therefore goes to the decision above it. A decision keeps the level that
was in force when its beat was sliced.

Window
~~~~~~

Symbol ``k = 8 n + l`` of beat ``n`` sits in lane ``l``. For the tile of
polarization p and lane l, a(j) is the own-polarization decision of symbol
``k + j`` and b(j) the other polarization's, for j from -6 to 6. Symbol
``k + j`` belongs to beat ``n + floor((l + j) / 8)``, which is n - 1, n or
n + 1, in lane ``(l + j) mod 8``. Beats are consecutive clock cycles, valid or
not, and a(j) and b(j) are zero when the beat they fall in was not valid. For
example, at the last valid beat before a gap, lane 7 zeroes j = 1 to 6 and lane
0 keeps them.

Triplets
~~~~~~~~

Triplet i uses the index pair (m_i, n_i) of this table, in which the magnitude
of m n rises, then the sum of the magnitudes of m and n, then m, then n. A
tile with ``TRIPLETS`` triplets uses the first ``TRIPLETS`` rows.

===  ====  ====     ===  ====  ====     ===  ====  ====     ===  ====  ====
 i    m     n        i    m     n        i    m     n        i    m     n
===  ====  ====     ===  ====  ====     ===  ====  ====     ===  ====  ====
 0    -1    -1       8     1    -2      16     1    -3      24    -4    -1
 1    -1     1       9     1     2      17     1     3      25    -4     1
 2     1    -1      10     2    -1      18     3    -1      26    -1    -4
 3     1     1      11     2     1      19     3     1      27    -1     4
 4    -2    -1      12    -3    -1      20    -2    -2      28     1    -4
 5    -2     1      13    -3     1      21    -2     2      29     1     4
 6    -1    -2      14    -1    -3      22     2    -2      30     4    -1
 7    -1     2      15    -1     3      23     2     2      31     4     1
===  ====  ====     ===  ====  ====     ===  ====  ====     ===  ====  ====

The triplet product is

.. code-block:: text

   T_i = a(m) a(n) conj(a(m+n)) + a(m) b(n) conj(b(m+n))

Arithmetic
~~~~~~~~~~

The cluster map gives each triplet a cluster c from 0 to 3. With C_c the
complex coefficient (signed 8-bit I and Q), w the phase weight (signed 8 bits)
and s the soft symbol of the tile's own lane and polarization:

.. code-block:: text

   S_c = sum of T_i over the triplets mapped to c
   D   = sum over c of C_c S_c
   z   = s 2^10 + D
   E   = sum over j of (2 |a(j)|^2 + |b(j)|^2)
   th  = w E
   y   = z (2^16 + i th)
   out = saturate(round_half_even(y / 2^26))

Nothing is truncated before the last step. Rounding takes y / 2^26 to the
nearest integer, and a value exactly halfway goes to the even one. Saturation
limits each component to -512 and 511. With the coefficients, phase weight and
map at their reset value of zero, D and th are zero and out equals s. After
reset the block is therefore a fixed delay line.

The widths follow from the decisions. Each component of a(m) a(n) conj(a(m+n))
is at most 54, and of T_i at most 108, which fits 8 signed bits. Each triplet
goes to one cluster only, and each S_c component therefore lies within
32 x 108 = 3,456 (13 signed bits), as do the S_c together. D lies within
2 x 128 x 3,456 = 884,736 per component (21 signed bits) and z within
1,409,024 (22 signed bits). E is at most 13 x (36 + 18) = 702 (10 bits), th
within 128 x 702 = 89,856 (18 signed bits), and y within 2.2 x 10^11
(39 signed bits).

``TRIPLETS`` (16 to 32) sets the size of the tile and nothing at the ports but
the width of ``cfg_map`` and the ``ID`` register. Throughput and latency do not
depend on it. The first synthesis gave 38,505 cells at 24 triplets and 31,313
at 16, about 900 cells a triplet. ``TRIPLETS`` is 16, the count nearest the
first estimate of a tile (Size).

Pipeline
--------

Latency is 18 cycles from the receive port register (cycle 0) to the transmit
port register, constant, against the 22 that carrier recovery allows. A valid
bit travels with every beat and enables each stage register through a clock
gate. Only the transmit port register is clocked every cycle, so that it loads
zero between beats.

=======  =====  ================================================================
cycle    level  register
=======  =====  ================================================================
0        top    receive port register of each band, beside its south pins
1        top    slicer register of each band, decisions of its four lanes of beat n
2        top    decision history of each band, both bands' lanes: with both slicer registers it holds beats n-1, n, n+1
3        top    spine row register: window, window valid bits and soft symbols of the row's lane
4        tile   input register
5        tile   pair products a(m) a(n), a(m) b(n), and the energy E
6        tile   triplet products T_i, and th = w E (phase weight read here)
7        tile   scatter and first adder levels (map read here)
8        tile   cluster sums S_c
9        tile   cluster multiply, partial products (coefficients read here)
10       tile   products C_c S_c
11       tile   combine, z (the soft symbol is delayed from cycle 4)
12 - 14  tile   phase multiply
15       tile   round and saturate, output register
16       top    spine return register, beside the row
17       top    transmit staging register of each band, near its pins
18       top    transmit port register of each band
=======  =====  ================================================================

Four cycles stay in reserve for stages that placed timing may ask for. Each
band slices its own four lanes and takes the other band's decisions across the
strip without a register of its own: into its decision history (cycle 1 to 2),
and for band 1 also straight into its spine rows, since lanes 4 to 7 need
lanes 0 to 3 of beat n + 1 (cycle 2 to 3, about 550 um of wire). The two
bands' valid chains load from the same port and reset, so they agree in every
cycle and only the decisions cross. Band 0's ``tx_valid`` serves the whole
bus.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

The register bank keeps a shadow set, written by the ring, and a committed set,
loaded from the shadow by a commit. The committed set reaches each stage
through staging registers, timed so that one beat, the effective beat, is the
first to use all new fields. For the effective beat sampled into the
receive port register at edge e:

============  =====================  ================  ===================
field         top staging register   spine register    tile register
============  =====================  ================  ===================
slicer level  edge e                 (not sent)        (not sent)
phase weight  edge e + 3             edge e + 4        edge e + 5
map           edge e + 4             edge e + 5        edge e + 6
coefficients  edge e + 6             edge e + 7        edge e + 8
============  =====================  ================  ===================

The decoder executes a commit two edges after an idle node accepts its header,
and the committed set is loaded at the next edge, e - 1 (the interface,
Commit). The swap ends with the coefficients, and a second commit waits until
8 cycles after the first has executed.

With ``TRIPLETS`` at 16 each tile takes 104 configuration bits, 32 of map,
64 of coefficients and 8 of phase weight, beside its 104 window decision bits
(design review, D3).

Resets
------

``rst_n`` and ``ring_rst_n`` each enter a two-flop synchronizer behind a
wrapper. The block reset then loads, at edge t + 2, a register beside the
ring node and the register bank, one in each band and one in each row, and
each of them resets its own registers at edge t + 3, the row's register those
of its tiles. Both levels and both bands therefore enter and leave reset at
one edge. A reset sampled low at a single edge still clears all valid bits,
because no part can pass a beat on to another that has already left reset.
Datapath registers carry no reset. Valid, control and configuration registers
do. The transmit port register of each band loads zero from edge t + 3,
because its qualifier includes the band's reset register, so ``tx_data`` is
zero in the cycle in which ``tx_valid`` falls (design review, D4).

The ring node's framing state is reset only by ``ring_rst_n``. A block reset
closes the request input at once and the return input at its next packet
boundary, and holds the decoder until it ends (the interface, Block reset), so
that no node downstream or upstream loses its place in the packet stream, and
no word for this node acts on the register bank in reset. The ring node
stands outside both bands, which leave the ring's framing as it was (design
review, D1).

Clocks, modes and scan
----------------------

There is one clock, ``clk``, named ``clk`` in the constraints of both levels.

======  ===========  ==========  ================================================
mode    period       scan_en     use
======  ===========  ==========  ================================================
func    889 ps       0           operation
shift   10 ns        free        scan shift on the same clock port
======  ===========  ==========  ================================================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with 27 ps of setup and 8 ps of hold uncertainty and 5% derating.

Each flop is a scan flop without asynchronous reset. Clock gates are the
kit's integrated clock gate behind the ``nlc_clock_gate`` wrapper, with the
test enable tied to ``scan_en``, which opens all gates during shift. Each tile
has two scan chains. Top chain k (0 to 31) runs through a share of the top's
scan flops and then chain k mod 2 of tile k div 2 (the integration notes,
Scan, give the counts), whose ``scan_out`` pin reaches the top's
``scan_out[k]`` through an AND with ``scan_en`` beside the port, so that the
ports stay low outside shift.
Each ``scan_in[k]`` likewise reaches its chain's first flop through an AND
with ``scan_en`` beside its pin. A chain's first flop can stand 300 um from
the pin, and without the gate func mode timed that scan input against the
port's budget at 889 ps (-22.0 ps at SS in M3). The
kit's scan flop has only an inverted output, and each stage inverts the
shifted value. Scan flops replace the plain ones after the floorplan, and the
chains are stitched by location after global placement. Placed timing
therefore counts both.

OpenSTA passes no edge through a gate whose test enable is held at 1, so a
held ``scan_en`` would leave the scan hop into every gated flop untimed. The
flow's constraints and the ``shift`` mode of both levels therefore leave
``scan_en`` free, and only ``func`` holds it, at 0. With the gates open,
repair fixes the hold of the scan paths at FF, and sign-off times each scan
hop at the shift period with hold at SS and FF. The tile's sign-off covers
the hop into each of its gated flops. On the tester ``scan_en`` is 1 for the
whole shift. With ``scan_en`` free the flow would also time the top's scan
ports at 889 ps, which no mode asks for. The ports carry data only in shift,
at 10 ns. The flow's constraints therefore give paths from ``scan_en`` and
``scan_in`` and to ``scan_out`` a setup of 11 cycles (9.78 ns, inside the
shift period) and keep their hold check at the launch edge. The sign-off
modes have no such exception. The hand-offs between the levels, such as the
hop from a band's spine row register to a tile's first scan flop, are timed
by the flat timing run on the extracted netlists (design review, S1 and D2).

Clock trees
~~~~~~~~~~~

The tile's tree is the one that the flow builds after placement, with the
branches of the clock gates balanced against the ungated flops. On the routed
tile (R3) it puts the flops 218.9 to 272.6 ps after the ``clk`` pin at SS,
238.6 ps on average, and 137.9 to 172.2 ps at FF, 152.6 ps on average (the
tile's clock report on its routed parasitics). The timing views carry
clock tree paths of ``clk`` (the latest 259.6 ps at SS and 164.0 ps at FF),
and the tile's clock report is written with them for the mean.

At the top, the tile's flops must be clocked with the spine registers that
talk to them (design review, R4). Each tile pin must therefore see the clock
earlier than the top's registers by the tile's latency. The tree builder would
put the tiles on one macro tree together with the clock gates and balance it
against the registers only at the root, which left the tile pins 180 ps
apart. The tiles are therefore taken off the clock net before the tree is
built and fed afterwards by a trunk of their own. A root buffer beside the
clock pin, at the middle of the south edge, drives a repeater halfway along
the strip towards each band and, through it, a buffer at the band's foot,
mirrored about the pin. The tree step's clock net repair buffers the wire
from the pin to the band taps before the trunk exists, and in M3 one such
buffer stayed beside the pin and fed the trunk. Its net ran up the middle
column gap, where the router left four shorts, so the tree step now removes
those buffers and the pin drives the root and the strip's tap directly. Up each band's axis, one buffer between the
two lower rows and one between the two upper rows each drive a buffer at
their two rows' clock pins, and each row buffer drives a leaf buffer at each
edge of the band, beside the row's X and Y tile. Both tiles of a row so get
equal short wires across the band. The lower rows' feeds are padded to the
upper rows'.

The registers hang from three taps: one at the foot of each band for the
registers in that band, and one in the strip for the registers between the
bands. The strip's tap hangs from band 0's trunk repeater, 75 um back along
the strip, so that its feed holds about the same share of wire as the bands'
feeds. Hung from the clock pin, its registers came 45 ps before the mean at
FF on the first global route of these changes (G19), while at SS they met it,
because pads slow down at SS about twice as much as wire. Each band's tap hangs from
the tile trunk's buffer at that band's foot (f6fa9b4), so that the 150 um
from the root to the foot is one net, driven by one buffer, for the band's
tiles and registers alike. Fed from the clock pin on a wire of its own, as
in T11 and M2, that feed was buffered by the slew repair after global
routing, and the band registers came about 70 ps earlier than the tree step
had balanced them (runs/two-band-second-pass.rst). The tree builder builds
a tree below each tap and below each clock gate. Built from the clock pin
alone, its H-tree put branch buffers over the tiles, where no row stands,
and legalization pulled them up to 100 um away, so the strip's registers
came 400 ps after the bands' (the first tree of T11).

The leaf buffers of the register tree are padded from below, at most two pads
a round, until each leaf's registers are clocked within one pad of the latest
leaf's. A clock gate stands at the root of its own subtree and is clocked
that subtree's delay before its registers, so where a gate's enable keeps
under 50 ps of setup on placement estimates, the pads that all its leaves
share are moved ahead of the gate (f24c000). Each tap is then delayed on its
own until its registers' mean arrival meets the tiles' flops, on placement
estimates of the slow corner. The tiles' flops are taken at the tile's mean
latency after its pin, the mean of the tile's own clock report, which is
written with its views (238.6 ps at SS and 152.6 ps at FF on R3); the
clock report and the ECO stage take the same mean. After routing, the ECO
stage (``make top-eco``) measures the means and the tiles' arrivals on the
extracted parasitics, late at SS and at FF as the clock report takes them,
pads each tile to the latest, pads each tap (or, when the tiles come early,
the trunk's four branch buffers) to the count that leaves the smaller
largest offset of the two corners, and then swaps single cells between LVT
and SLVT while that brings the worse corner closer: the pads, and the
trunk's buffers below the feet. A whole BUFx4f pad is about 16 ps at SS and
8 ps at FF, which left T12 13.2 ps from the registers at SS whichever count
it chose. A pad's flavour is about 3 ps at SS and 1.5 ps at FF, and a tile's
own pad moves the tiles' mean by a sixteenth of that, a row buffer by an
eighth of its own step. The taps are padded against the tiles' flops alone,
and the strip's branch holds less cell delay than the others, so in T13
its two pads left its registers, the ring's port registers among them, up
to 29.0 ps after the mean at SS and 11 ps before it at FF. The ECO
therefore reads the port registers' window too, as the clock report does,
and tries the pads of a tap near the limit at other sizes and flavours and
left out, keeping the change that most lowers the worst of the three
targets at both corners (on T12's base 29.0 to 18.8 ps at SS and 16.1 to
17.0 ps at FF, before the route; run W13). The first pass
then repairs hold, slew and capacitance and routes the changed nets again.
Those nets come out longer than the repair saw, because a net that the
repair creates has no parasitics until it is routed (the repair reads the
route's SPEF and has no estimate for new nets). In T12 that left 18 slew
misses on 83 um window nets driven by HB1xp67 repeaters of that repair, a
cell of the dont-use list that the ECO sessions did not load. The second
pass therefore repairs slew and hold once more on the first pass's own
extraction, which the final report writes in a session of its own, and
routes its few changes. Extracted in the same session as the route, its
detailed route climbed to 607,250 violations in T12. A pad delays SS about
twice as much as FF, so the pads meet both corners only where the tiles'
and the registers' paths hold alike shares of wire and cells, which is what
the shared foot is for.

``make clock-report LEVEL=tile`` (or ``top``) gives insertion and skew by
clock branch at SS and FF.

The port budgets count from one clock arrival at each corner: that of the
top register nearest the mean arrival of the top's own registers, each
taken midway between its early and late clock. Every port path starts or
ends at one of these registers, and the tiles' flops reach no port, so this
is the arrival that the integration notes ask the chip to balance its
neighbours' port registers to. Sign-off's constraints find it with the
sign-off tool's ``at_mean_arrival``, where the tiles are macros. Flat timing
names the same register from a session of the top alone
(``scripts/port_reference.tcl``). Over the flat netlist's 40,491 flops the
mean moved by the tiles' offset, and at FF the reference became a tile's
flop. On T12's sign-off netlists naming the top's register took flat hold
at SS on the ring and scan inputs from -8.7 ps (func) and -9.1 ps (shift)
to +1.4 and +1.0 ps, the figures sign-off reads.

Size
----

The first estimate was 28,000 cells a tile and 16,000 in the logic of the top
level, 464,000 in all. At ``TRIPLETS`` = 16 the tile synthesizes to 31,313
cells (run S2, and again in the rebuild M1) and the logic of the top level to
13,350 (the synthesis of run T8 at 7433702). The planned size is therefore
16 x 31,313 + 13,350 = 514,358 cells, about 514,000, as synthesized.

Placement, the clock trees and repair add cells. Routed, the tile has 32,187
standard cells (M1) and the top 28,967 (T8), 543,959 in all, with taps and
fill left out. Both stay within the sign-off ceilings of twice the first
estimate (56,000 a tile, 32,000 in the top). ``scripts/cell_kinds.tcl`` counts
each level by kind of cell from its master and instance names (``NLC_DB``
names a database, or a netlist with ``NLC_LEF`` naming the LEF files):

=================================  ===========  ===========  ===========  ===========
kind                               top, synth   top, routed  tile, synth  tile, routed
=================================  ===========  ===========  ===========  ===========
logic                              9,351        9,350        28,988       26,840
sequential (flops, clock gates)    3,999        3,999        2,325        2,325
clock buffers and inverters        0            1,353        0            477
hold buffers                       0            9,415        0            1,520
repair buffers and repeaters       0            3,973        0            776
port buffers                       0            813          0            245
scan stitch cells                  0            64           0            4
standard cells                     13,350       28,967       31,313       32,187
taps and end caps                  0            5,146        0            876
fill and decaps                    0            153,466      0            33,479
=================================  ===========  ===========  ===========  ===========

Since the tile's triplet register lost bit 0 (5ddbec0), the tile synthesizes
to 29,978 cells and routes to 30,832 (R3), and the top's logic synthesizes to
13,772 and routes to 26,020 (T10). The planned size is now
16 x 29,978 + 13,772 = 493,420 cells as synthesized, and 519,332 routed. The
table above and the paragraphs below explain the growth on M1 and T8.

The tile grows by 874 cells (3%). The flow removes 2,163 of the buffers that
synthesis put in and ties constants with 16 tie cells in place of one, and
the logic shrinks by 2,148. Against that, the clock tree adds 477 buffers
and dummy loads, hold repair 1,520 buffers (798 of them on the tile's inputs,
the rest behind the tile's flops), repair 776 buffers (770 of them during
placement), and the port buffers 245.

The top grows by 15,617 cells, more than doubling, while its logic and flops
stay as synthesized. Most of the growth is hold buffers, each a BUFx2 of about
10 ps at FF. A port's hold check counts the early clock of the register that
the budgets refer to against the late clock of the receiving register, and the
timer credits no common clock path between them. The 5% derating therefore
falls on the whole latency of about 400 ps at FF, and with the 8 ps
uncertainty and the flop's hold time, a receive bit needs about 67 ps of data
delay against its 0 ps minimum budget. On ``rx_data[5]`` in T8, seven hold
buffers and the port buffer give it, with 21.4 ps to spare. Of the 9,415 hold
buffers, 2,135 sit on the receive bus (6.7 a bit), 541 on the ring's data
inputs and 149 on ``scan_in``. Most of the other 6,590 follow the top's flops,
3,691 of them on scan hops alone, where neighbouring flops of a chain can sit
on branches of the tree that are clocked up to 39 ps apart at FF.

Repair adds 3,787 repeaters on the long nets of the band and to the tiles,
171 slew buffers and 15 buffers from timing repair. The clock tree has 523
cells from the tree builder and 830 from the tile feeds and the leaf and
root pads of the register tree (Clock trees). The port buffers (813) and the
scan stitch (32 input buffers and 32 ``scan_out`` gates) make up the rest.

Floorplan
---------

Tile
~~~~

The tile is 2:1 with its pins on the east edge in the master orientation, at
58% starting utilization. The synthesized tile (Size) covers 3,947 um2, and
the core needs 3,947 / 0.58 = 6,805 um2, which at 2:1 is 116.7 by 58.3 um.
Rounded up to whole rows (0.27 um) and sites, the core is 117.774 by 58.860 um
(218 rows) at 56.9%, and four rows of margin make the die 119.934 by
61.020 um. The 270 pins stand on M4 at a pitch of 0.192 um along the east
edge, outputs and soft symbol at the south end, then the phase weight, reset,
the window symbol by symbol, map, coefficients and scan, with the clock in the
middle of the edge. Inside, input registers line the east edge, the triplet
array fills the east half, the scatter and cluster adders the middle, and four
cluster slices run east to west in the west half, one band of rows per
cluster. The slice script gives each cluster-sum, multiply and combine
register a site in bit order within its band. The phase multiply and rounding
sit near the east edge beside the output pins. The tile routes on M2 to M6.

Top
~~~

Sixteen tiles stand in four rows and four columns, with two spine bands
running south to north, band 0 between columns 0 and 1 and band 1 between
columns 2 and 3. Band b serves lanes 4b to 4b + 3, one lane to a row, with
the lane's X tile west of the band (R0) and its Y tile east of it (MY), so
every tile's pin edge abuts a band. Tile 2l + p serves lane l and polarization
p:

=====  ====================================  ====================================
row    band 0: west (X, R0), east (Y, MY)    band 1: west (X, R0), east (Y, MY)
=====  ====================================  ====================================
r      ``u_tile_<2r>``, ``u_tile_<2r+1>``    ``u_tile_<2r+8>``, ``u_tile_<2r+9>``
       (lane r)                              (lane r + 4)
=====  ====================================  ====================================

Columns 1 and 2 stand back to back, and no signal of the top passes between
two tiles. The gaps between tiles carry only the grid and are 1.08 um, which
keeps the tiles' edge shapes apart. A south strip of standard-cell rows runs
under the tiles from band 0 to band 1. It holds the ring node, decoder,
register bank, reset synchronizers, scan ports and the clock root, and it
carries every signal that crosses between the bands.

The sizes follow from the tile and the pin groups (``flow/top/geometry.tcl``).
A band takes its pins at one M5 pin every fourth track (0.192 um) with 2 um
kept clear either side. Band 0 takes 321 pins (``tx_valid`` and fields 0 to
15 of both buses), so each band is (321 + 1) x 0.192 + 4 = 65.9 um wide. The
strip holds 546 um2 of synthesized cells, which we allow twice over (scan
flops, hold and repair buffers) at 30% density across the 236.5 um between the
bands, above four rows kept for the port buffers: 16.74 um. With the tile of
R3 (117.720 by 59.940 um), gaps of 1.08 um, 2.16 um of margin and the core
two rows inside the south and north edges, the die is 608.256 by 262.440 um
(159,631 um2, 2.32:1, against the outline goal of 187,400 um2). The ratio
comes out under the 2.5:1 asked for, because the pins need narrower bands than
first estimated (about 88 um); we did not widen the bands to reach the ratio.

The south edge carries, below band 0, ``tx_valid`` and the fields 0 to 15 of
both buses interleaved in bit order (receive field 0, transmit field 0,
receive field 1 and so on, each field's bits together), and below band 1 the
fields 16 to 31 in the same way. Between the bands, the clock pin stands at
the middle of the edge, the ring's 136 pins to its west, and ``rx_valid``,
both resets and the scan ports to its east. ``rx_valid`` enables both bands'
receive clock gates, which are clocked about 116 ps before their registers.
At the west end of band 0's pins it stood 300 um from band 1's gate and
missed setup there by 3.9 ps at SS (M3), so it stands beside the clock pin
from T12 on. The order comes from the port lists of
the neighbours, and ``flow/top/pins.tcl`` derives the groups from the port
list. Each band's receive, slicer, history, staging and transmit registers
stand at its foot above its pins, and each row's spine registers in the band
beside the row. The top routes on M2 to M7, and M8 and M9 carry only the grid.

Power
~~~~~

The tile's grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps. The top's grid has rails in the bands and the strip only, M7 straps of
0.544 um joining the M6 straps of each tile, and M8 and M9 straps of 1.6 um,
with its supply pins on M9. On each of M7, M8 and M9 the two nets alternate,
a strap of each net every 5.4 um. Static IR
drop is shared out as 2% to the top and 1% to the tile, 3% in all, because the
two drops add. Sign-off feeds the top at bump sites on M9, each rail's bumps
on a 50 um pitch, VDD and VSS alternating, with the source points along the M9
straps under each 16 um pad.

RTL freeze
----------

The RTL was frozen at commit 992a507. The outlines of the first full pass,
which the sign-off rebuild M1 kept, joined the limits as the largest die of
each level (7,320 um2 for the tile, 187,400 um2 for the top). The outline is
derived from the synthesized cell area (Floorplan), so the tile's smaller
triplet register (5ddbec0) made both dies smaller from R2 and T10 on:

======  ==========================  =============  ====================
level   die                         area           runs
======  ==========================  =============  ====================
tile    119.934 x 61.020 um (2:1)   7,318.4 um2    P2 to R1, E1 to E3,
                                                   M1
tile    117.720 x 59.940 um (2:1)   7,056.1 um2    R2, R3
top     672.408 x 278.640 um        187,359.8 um2  T1 to T9, M1
        (2.41:1)
top     663.552 x 274.320 um        182,025.6 um2  T10
        (2.42:1)
top     608.688 x 262.440 um        159,744.1 um2  T11, two bands
        (2.32:1)
======  ==========================  =============  ====================

A later RTL change needs a reason from a report, a review or a failing test,
and is listed here with it:

=========  ====================================  ==========================================
commit     change                                reason
=========  ====================================  ==========================================
8821528    a two-entry output buffer at each     sign-off T8: setup -52.2 ps at SS from
           ring output, its room decoded from    ``ring_ret_out_ready`` through the merge
           its own fill                          and the decoder to its read address
b4f44fc    the ring inputs' packet boundary      placement of T9: ten cells from
           decoded beside the framing count      ``ring_req_in_valid`` and
                                                 ``ring_req_in_data`` to the ready register
9d5e776    no address wrap past 0xFFFF in the    bench case address_range: a write at
           decoder                               0xFFF8 changed ``LEVEL``
5ddbec0    bit 0 of the tile's triplet register  routed tile M1: 32 flops held a constant
           dropped, the zero put back at its     zero, 16 of them with D tied low
           output
416655c    the ring input buffers' storage       global routing of T9: setup -15.7 ps at SS
           loads from the fill, pop and the      from ``ring_ret_in_valid`` through the push
           registered ready, not from the push   into 64 storage enables
fadc983    the top in two spine bands: each      T10 with one central band: its channels
           band has its own receive, slicer,     were sized to their demand (8.62 of
           history, staging and transmit         8.64 um), its ECO route left 5,264
           registers, a spine row serves one     markers there, the band-to-outer-tile
           lane, and the bands exchange their    nets carried 67 slew violations, and the
           decisions across the strip;           outer tiles' channel clock feeds left
           latency stays 18                      44 ps of spread between tiles
ead70d3    a block reset holds the decoder and   a read accepted as the block reset began
           closes the request input at once; a   was never answered, and a write's words
           response not yet started waits for    accepted during the reset acted on
           the reset's end                       nothing (the requirements: no port
                                                 accepts a transfer while the logic
                                                 behind it is in reset)
=========  ====================================  ==========================================

The full pass showed that the top's ``scan_out`` ports carried the last flop
of each chain in ``func``, where sign-off timed that path from the far tiles
to the south edge at 889 ps (-329 ps at SS). The RTL ties the ports, and the
chains exist only after scan insertion. The fix therefore belongs to the scan
stitch and not to the RTL. It is the AND with ``scan_en`` beside each
``scan_out`` port (Clocks, modes and scan), which holds the ports constant in
``func`` and leaves them timed only in ``shift``.

Build and sign-off run
----------------------

``make signoff`` builds both levels from the RTL to GDS, ECO included, and
judges them: sign-off of each level, the own checks, the clock report and
flat timing. With two top ECO passes it took 2 h 46 min on 15 cores in B1,
and about four times as long on the machine before, more than one working
session. It is therefore made of stages that a later invocation keeps. A stage is one step of the flow (synthesis,
floorplan, placement, clock tree, global route, detailed route and final
report at each level), one top ECO pass or its final report, the tile's ECO,
the views, one sign-off run or one own check. Its key is a hash of its
command, its thread count, the tool versions (OpenROAD, Yosys, KLayout,
signoff, Verilator, Icarus, Python and the content of the flow's scripts and
kit), the content of every file it reads and the build tokens of the stages
it follows. A stage is kept when its stamp holds the same key and its
outputs exist; otherwise it is built, gets a new token, and every stage
after it is built too. A file's date is never read, so a fresh clone with
the build folder back keeps every finished stage, and a stage stopped
midway has no stamp and is built again. Where it is unclear whether a stage
reads a file, the file counts as its input: the tile's flow stages read all
of the tile's RTL and flow scripts, so a change there rebuilds the tile and
with it the whole top, and a change to a script that both ECO stages read
does the same. ``make signoff-dry`` shows which stages a run would keep.
