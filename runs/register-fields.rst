Unused register bits: the bench case register_fields
=====================================================

A one-line fault in the package, ``LEVEL_WIDTH`` set to 10 in place of 9,
passed every test of ``make ci`` at 690479f. It widens the shadow, committed
and staging copies of ``LEVEL`` and the slicer's threshold by one bit. The
interface (Register map) gives ``LEVEL`` as [8:0], and says that unused bits
read as zero and that writes to them are ignored. No case wrote ``LEVEL``
with bit 9 set: every level in the cases is below 512, and the words that
wrote header-like data to it have bit 9 clear. So the fault was never
exercised.

The case
--------

``register_fields`` (tests/gen_cases.py) tests that rule for every
configuration register. It has three rounds. Each writes all eight shadow
registers, reads them back, commits, reads the committed copy, and carries
traffic sliced at the new level:

=====  ==========================================  ================================
round  written words                               level after the commit
=====  ==========================================  ================================
1      random fields, every unused bit set, one    64 (written 0xFFFFFE40), so the
       packet of eight words                       traffic is sliced at plus or
                                                   minus 128
2      random fields, random unused bits with      100 to 159, bit 9 set in the
       ``LEVEL``'s bit 9 set, one register a       written word
       packet in reverse address order
3      0xFFFFFFFF to every register                511; ``MAP1`` reads 0 at 16
                                                   triplets
=====  ==========================================  ================================

The bench's scoreboard masks each write with the field widths that the
interface gives. The expected transmit port comes from the reference model,
which keeps the same fields. The case runs with ``error_saturation`` and
``address_range``, in the same bench run, because sign-off's design check
allows 12 runs.

Seen to fail, and to pass
-------------------------

These runs used scratch copies of the working tree at 690479f plus the new
case, each with ``signoff run signoff/nlc_top.toml --only
lock,design,bench``:

- The design as it is: bench 15 of 15 passed.
- ``LEVEL_WIDTH`` = 10: bench 14 of 15. The run of the new case fails at the
  first read-back::

    BENCH FAIL test=register_fields edge 113: ring_ret_out response word expected 00000040 seen 00000240

- ``LEVEL_WIDTH`` = 10, with the case's two reads taken out (scratch copy
  only). The fault also shows at the transmit port. With bit 9 kept, the
  threshold is above every input, every component is sliced as plus or
  minus 1, and the first output that uses a decision after the commit is
  wrong::

    BENCH FAIL test=register_fields edge 138: tx_valid 1 expected 1; tx_data field 11 (lane 2, Y, Q) expected -170 seen -171

Sign-off's mutants and coverage checks pass with the new case (``signoff
run signoff/nlc_top.toml --only mutants,coverage``, scratch copy).

What the case does not cover: the cases are generated at ``TRIPLETS`` = 16
only. So the map masks of other triplet counts, where ``MAP1`` holds fields,
are not exercised. The read-only registers are outside this case: writes to
``ID``, ``STATUS`` and ``ERRORS`` with random data are in the case ``ring``.

The clean run B2
----------------

The machine was replaced again before this case, so the build folder was
empty. B2 is a clean ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone. It was started at 690479f. The clone was moved to 8bf861b, the
commit with the new case, during the tile's detailed route. The two
commits differ only in the case, its record and the bench list of the
design file, and no tile flow stage reads any of them. Every stage from the
top's synthesis on, and both sign-off runs and all own checks, started
after the move and ran at 8bf861b. The RTL, constraints and flow scripts
are those of B1.
Thread counts were those of ``make signoff`` (tile 12, top 10, sign-off
jobs 4 and 8). The whole run took 4 h 45 min on this machine, about 1.7
times B1's 2 h 46 min: tile route 22:54 (B1 10:23), top route 57:58 (B1
32:39) and top sign-off 45:30 (B1 29:02).

B2 repeats B1 exactly, as runs at fixed thread counts do:

- Tile: SIGNOFF PASS, 27 passed, with every figure that it writes to
  ``runs/signoff.csv`` equal to B1's (setup +15.9 ps, power 22.03 mW).
- Top: SIGNOFF PASS, 29 passed, with every figure equal to B1's
  (setup +26.7 ps and hold +7.4 ps at SS, power 387.3 mW). The bench (15
  of 15) and the gate-level bench (24 of 24) each ran the new case, which
  passed.
- ``runs/signoff.csv`` came out byte for byte as B1 left it.
- The own checks match B1: 32 chains of 1,262 to 1,269 flops (40,483 in
  all), the IR split at 0.480% + 1.602% = 2.082%, and the clock report with
  the same one miss (18 of 923 port registers over 20 ps at FF, worst
  +21.5 ps at ``u_band_0/tx_fields[74]``).
- Flat timing passes all 62 checks, with the same margins: spine-to-tile
  hold 29.6 ps, tile-to-spine 28.0 ps and scan into the tiles 31.6 ps at FF.
- ``make signoff`` exits with an error, because its summary has one FAIL
  row: the clock report, on that miss, which stays in ``signoff/pending``.
