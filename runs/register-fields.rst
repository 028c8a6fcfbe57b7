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
