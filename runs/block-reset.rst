Block reset that loses no word, and the clean run that laid it out (B1)
======================================================================

A block reset taken in mid-traffic lost words for this node. The decoder went
on executing words during the reset and dropped what they did, and it
withdrew a response that had not started, while the request input stayed
open until the packet in progress ended. A requester on the ring could
therefore lose a write without trace and wait for ever on a read, against
the requirement that no port accepts a transfer while the logic behind it is
in reset. This record covers the change (ead70d3), the bench that checks it
(515e1e7), and B1, the clean ``make signoff`` that laid the top out again
with it.

The change
----------

The block reset now holds the decoder at edges t + 3 to u + 2, so a word
that the node has taken waits and executes after the reset with its
packet's opcode and address. A response whose header has not entered the
return output buffer by edge t + 2 waits too, and is sent after the reset
with the registers' values then. The request input refuses from edge t + 3
whatever the packet state, and the rest of a cut packet waits upstream.
Since the block reset does not touch the framing state, the input can close
in mid-packet without the node losing its place. The input framing count,
which served only the boundary decision, is gone. The tile is untouched.

The bench
---------

The scoreboard now executes each word for this node at the earliest edge
that the interface allows, not as it is accepted, so a block reset can
split a packet as the design does. Three tests were added, one for each way
the old design lost a word. Each fails on the RTL before ead70d3 (its two
files put back into a scratch copy of 2b93e1d, Verilator, one test a run)
and passes on it::

  BENCH FAIL test=reset_read_taken edge 3700: ring traffic did not drain: 0 request and 0 return words unsent, 0 forwarded, 0 passing, 2 own words expected (next own 90010000)
  BENCH FAIL test=reset_slow_write edge 153: ring_req_in_ready high during the block reset
  BENCH FAIL test=reset_read_waiting edge 211: return packet 2 after the ring reset came from source 1, expected 2 (1 passing, 2 own)

========================  ==============================================  ========  ========
test                      case                                            old RTL   ead70d3
========================  ==============================================  ========  ========
``reset_read_taken``      read of ``ID`` taken at t - 1 to t + 3 of an    fail      pass
                          8-edge reset
``reset_slow_write``      write to ``COEF0`` to ``COEF3``, one word       fail      pass
                          every four cycles, header at t - 1 or t + 2,
                          and an unknown opcode cut the same way
``reset_read_waiting``    read whose response waits behind a full,        fail      pass
                          stalled return output, resets of 2 to 6 edges
========================  ==============================================  ========  ========

With the request ready check taken out in a scratch copy,
``reset_slow_write`` on the old RTL also fails on the data (``COEF0`` reads 0
where 0x1111 is written). Four existing tests held the old rule and now hold
the new one: ``block_reset``, ``reset_cases``, ``reset_alone`` and
``reset_arrival`` (cut writes are written after the reset, reads and error
responses across it are answered, and the rest of a cut forwarded packet
leaves from u + 4). All four fail on the old RTL at the request ready check.
The three new tests share a bench run with ``reset_pulse``, since sign-off's
design check allows 12 runs. The reference model executes word by word in the
same way, with a self-test of the rule (1,321 passed).

The bench has these known weaknesses:

* Its execution edges are a lower bound. A forwarded word stalled ahead of a
  word for this node delays that word beyond it, so near a block reset the
  bench could place such a word before the reset. The scenarios keep that
  pattern away from resets.
* When the bench cannot tell whether a response's header entered by edge
  t + 2 (fewer than two words left after t + 2 ahead of it), that
  response's data words go unchecked.
* It counts an unmapped read word in ``ERRORS`` when the read executes, where
  the design counts it as the word enters the return output buffer. A
  started response whose unmapped word enters after edge u + 2 is therefore
  counted by the design and not by the bench. A probe showed it, and no test
  reaches that case.

The clean run B1
----------------

The machine was replaced between sessions, and C1's build folder went with
it (``runs/clean-run.rst``). B1 is therefore a clean ``make signoff`` from an
empty build folder. The tile's rows were started at once, in a clone of
ce8dec3, since the change leaves the tile's inputs as they were. The top's
flow and ECO rows ran in a clone of 519a9f9, and the tile's sign-off in a
clone of 2b93e1d with the new bench. A last ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of 2b93e1d kept all 25 of those
stages and built the top's sign-off, its own checks, the IR split, the clock
report and flat timing. Thread counts were those of ``make signoff`` (tile
12, top 10, sign-off jobs 4 and 8). This machine is about four times as fast
as the last one (tile route 10 min against 40 min in C1, top route 33 min
against 2 h 00):

====================  ==========  ====================  ==========
stage                 wall        stage                 wall
====================  ==========  ====================  ==========
tile_synth            1:19        top_synth             0:21
tile_floorplan        0:31        top_floorplan         0:40
tile_place            2:57        top_place             1:41
tile_cts              0:56        top_cts               1:30
tile_grt              1:23        top_grt               4:27
tile_route            10:23       top_route             32:39
tile_final            1:05        top_final             3:59
tile_eco              7:37        top_eco_first         17:52
tile_views            2:37        top_eco_first_report  3:54
tile_signoff          12:51       top_eco_second        14:35
tile_checks           0:45        top_eco_final         3:41
tile_clock            0:31        top_signoff           29:02
                                  top_checks            20:10
                                  top_clock             0:31
                                  flat_timing           22:27
====================  ==========  ====================  ==========

The top's global route had no overflow and read setup +9.9 ps at SS. Its
detailed route ended on 0 violations after 39 iterations, and the final
report read setup +13.5 ps. The first ECO pass balanced the clock (tiles'
flops 7.5 ps before the registers at SS and 7.6 ps after at FF, spread 17.3
ps at both corners), kept one window change (``eco_clock_pad_28`` to
``BUFx6f`` SLVT, which took the port registers from 18.8 and 20.9 ps to 19.8
and 20.0 ps at SS and FF by its own estimate), found five cut routes on pins
and routed its 1,177 nets to 0 violations. The second pass read setup
+26.3 ps and hold +8.0 ps (SS) and +6.8 ps (FF) before repair, and +10.6 and
+10.0 ps after it, with 60 cells added and 117 nets routed to 0 violations.

Results
-------

Both sign-off runs end SIGNOFF PASS (``runs/signoff.csv`` renewed from
them):

===================  ====================  ====================
figure               tile                  top
===================  ====================  ====================
verdict              27 passed             29 passed
setup SS / TT / FF   +15.9 / +240.6 /      +26.7 / +117.6 /
                     +280.4 ps             +167.9 ps
hold SS / TT / FF    +26.9 / +16.0 /       +7.4 / +7.5 / +9.4 ps
                     +8.1 ps               (shift FF +9.3 ps)
shift setup SS                             +6.87 ns
slew pins, markers   0, 0                  0, 0
IR drop VDD / VSS    0.46 / 0.48%          1.60 / 1.34%
power (TT)           22.03 mW              387.3 mW
cells                30,833                27,982 and 16 tiles
die                  117.720 x 59.940 um   608.3 x 261.9 um, 2.32:1
===================  ====================  ====================

The top's worst setup path runs from ``ring_req_out_ready`` into the request
output buffer, and its worst hold from ``ring_ret_in_data[20]`` into the
return input buffer (``runs/b1_worst_paths.txt``). The IR split is 0.480% +
1.602% = 2.082%, within 3%. The own checks pass at both levels: 32 chains of
1,262 to 1,269 flops (4,995 of the top's own, 40,483 in all) shifted with
every bit right, 0 of 15,949 control outputs unknown after reset, SLVT 8.7%
at the top and 4.8% in the tile, the floorplan, pins and clock gaps, and the
tile's 34 slice groups.

Flat timing passes every case:

=============  ================  ========================================
case           checks            figures
=============  ================  ========================================
func, SS       11 passed         setup +15.9 ps (inside ``u_tile_5``),
                                 hold +7.4 ps
func, FF       10 passed         hold +9.0 ps; spine-to-tile 29.6 ps,
                                 tile-to-spine 28.0 ps, scan into the
                                 tiles 31.6 ps, 0 under 25 ps
shift, SS      10 passed         setup +6.85 ns, hold +7.4 ps
shift, FF       9 passed         hold +9.0 ps; boundary as func
scan_free, SS  12 passed         scan hold +7.8 ps
scan_free, FF  10 passed         scan hold +9.0 ps; boundary as func
=============  ================  ========================================

Spine-to-tile hold at FF is 29.6 ps, against 25.0 ps on T13 (F13), now that
the tile's views carry its derated checks (V13).

The clock report meets the tiles against the registers (-4.0 ps at SS,
+9.4 ps at FF) and the spread between tiles (17.8 and 18.9 ps), and misses
the port registers' window at FF::

  FAIL clock_report/port_registers/FF: 923 port registers, worst u_band_0/tx_fields[74]$_SDFF_PN0_ at +21.5 ps from the mean 346.3 ps (midway between early and late), 18 over 20 ps
  PASS clock_report/port_registers/SS: 923 port registers, worst u_band_0/tx_fields[74]$_SDFF_PN0_ at +17.9 ps from the mean 534.6 ps (midway between early and late), 0 over 20 ps

The ECO's window step estimated 20.0 ps at FF, about 1.5 ps under what
sign-off's parasitics give, and found no further change among the taps and
their pads. The registers that set the window are band 0's transmit port
registers, which hang on nine leaf buffers of band 0's register tap
(``clkbuf_leaf_21`` to ``clkbuf_leaf_29``), and the step does not try leaf
buffers. The row stays in ``signoff/pending``.

A trial on a copy of B1's build folder added the leaf buffers that drive a
port register within 2 ps of the limit to the step's candidates, each tried
in its other threshold flavour. By the ECO's own estimate it took the window
from 19.8 and 20.0 ps to 18.9 and 19.0 ps at SS and FF, with two leaf
buffers (``clkbuf_leaf_24`` of band 0's tap and ``clkbuf_leaf_19`` of the
strip's) moved to SLVT. With the estimate about 1.5 ps under sign-off's at
FF, that leaves the worst register near 20.5 ps, still over, so the trial
was not taken into the flow and B1 was not run again. The leaf buffers are
BUFx24 already, so a stronger step needs a change of the tree below the taps.
