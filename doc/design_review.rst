Design review
=============

Before design work the plan was checked against concrete cases in area and
pin counts against the floorplan, timing budgets across the levels and
corners, the clock and power plans, and the hazards of the design. Each fault
below came with a failing case, and the plan was changed to fix it. No
requirement was eased. A second round of cases, read from the plan and the
requirements, is entered as S1 to S3. The review of the two-band floorplan is
entered as D1 to D4. None of its faults needed a change to the design, and
where the plan's text had fallen behind the design, the text was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Which window positions fall in the previous or next beat depends on the
       lane, but identical tiles had only three per-beat valid bits. At the last
       beat before a gap, lane 7 must zero positions 1 to 6 while lane 0 keeps
       them, so the outputs next to each gap were wrong.
     - high
     - The top forms one valid bit per window symbol (``in_win_valid``) and the
       tile zeroes each invalid symbol.
     - bench run ``test=gaps``
   * - R2
     - A block reset while a packet was half through the ring node cut it, so a
       later data word was parsed as a header and the ring lost its framing.
       A registered ready was also still high in the first cycle of reset, so a
       word was accepted and lost.
     - high
     - The framing state has its own reset (S2), so a block reset no longer
       cuts the framing. The request input now closes at once and the decoder
       holds until the reset ends, so no word accepted for this node is lost
       (ead70d3); the return input closes at its next packet boundary.
     - bench runs ``test=block_reset``, ``test=reset_pulse``, ``test=reset_cases``
       and ``test=reset_alone``
   * - R3
     - With ``scan_en`` held at 1 in shift mode, OpenSTA passes no edge through
       the clock gates, and with it held at 0 the scan inputs are untimed, so no
       hold repair reached the scan paths in either mode.
     - medium
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes hold it. Hold buffers for scan paths are in the cell budget.
     - sign-off check ``slack``, hold in mode ``shift`` at FF, at both levels
   * - R4
     - The spine row register drives the tile input register through wire
       alone, about 2,000 bits. With the tile's flops clocked 85 ps after the
       top's, as a stock tree did, FF hold was 65 ps short on each bit.
     - medium
     - The tiles are fed by a separate trunk after the top's tree is
       built, and the register tree is delayed at its root until the tiles'
       flops (pin arrival plus the latency in the tile's view) and the top's
       registers are clocked together at SS. Boundary paths keep 25 ps of hold
       margin at FF in flat timing.
     - ``make clock-report LEVEL=top``, and ``make flat-timing`` with hold
       across the levels at SS and FF in ``func`` and ``shift``
   * - R5
     - All stage registers, the transmit port register included, were
       clock-gated and had no reset, and ``tx_data`` kept the last beat, or X
       after reset.
     - medium
     - The transmit port register is clocked every cycle and loads zero when
       its valid is low.
     - each bench run, which checks ``tx_data`` in each cycle,
       ``make check-reset`` at both levels (four-state, Icarus), and sign-off
       check ``gatesim`` from random starts
   * - R6
     - An output uses decisions of three beats, so a commit that changes the
       slicer level cannot make one beat the first to use the new set
       everywhere.
     - medium
     - A decision keeps the level in force when its beat was sliced, and the
       map, coefficients and phase weight switch at one beat. The model does
       the same.
     - bench run ``test=commit``
   * - R7
     - The commit snapshot always equalled the shadow, because the decoder
       stalled every request during the staged swap, so about 130 flops did no
       work.
     - low
     - Writes to the shadow go on during the swap, and only a second commit
       waits.
     - bench run ``test=commit``
   * - S1
     - In ``shift`` the test enable of each clock gate is held at 1, and
       OpenSTA clocks no gated flop. In ``func`` the scan inputs are disabled.
       The shift paths between gated flops, most of the scan paths, are then
       timed in neither sign-off mode, and a hold miss left by routing or an
       ECO would pass.
     - high
     - A separate flat timing run on the extracted netlist, with ``scan_en``
       free so that the gates pass the clock, checks scan hold at SS and FF
       and shift setup at 10 ns, and fails on an unclocked scan flop.
     - ``make flat-timing``, mode ``scan_free`` at SS and FF, which
       ``make flat-bad`` shows failing on a tile whose clock is cut
   * - S2
     - With the downstream node holding ready low, a block reset waited for the
       packet in flight until a time-out, then dropped the words it held. The
       rest of the packet arrived after reset and was read as a header, so the
       framing was lost for good.
     - high
     - No time-out. The framing state is reset only by the ring reset,
       ``ring_rst_n``, common to all nodes and asserted at power-on. A block
       reset closes the return input at its packet boundary, however long
       that takes, and the request input at once, and the rest of a cut
       request packet follows after the reset.
     - bench runs ``test=reset_cases`` (request output held low through the
       block reset), ``test=ring_reset`` and ``test=reset_alone``
   * - S3
     - Packets A and B arrived back to back. When A's last word left the input
       buffer, B's header was already in it, and entering reset at that
       boundary cleared the buffer, so B's header was lost.
     - high
     - A block reset clears no buffer. The return input closes right after the
       last word of the passing packet is accepted; the request input closes
       at once (ead70d3). The words in the buffers are still forwarded or
       consumed.
     - bench run ``test=reset_cases``
   * - D1
     - The plan said that the ring inputs are not ready while the block is in
       reset. A block reset with a packet half through the node would then
       lower ready at once and leave the packet unfinished, the time-out would
       reset the node in mid-packet, and the node would take the next data
       word for a header.
     - high
     - The plan's text was out of date. The framing state has its own reset,
       ``ring_rst_n``. A block reset lowers the return input's ready once its
       packet in progress has passed and the request input's at once, and the
       rest of a cut request packet follows after the reset (the interface,
       Block reset). In the two-band top
       the ring node stays in the south strip, and neither band changes the
       ring's framing.
     - bench runs ``test=reset_alone`` (each reset alone in mid-traffic) and
       ``test=reset_arrival`` (packets on both channels arriving during a
       block reset), on the two-band top
   * - D2
     - The plan said that the ``shift`` mode of sign-off holds ``scan_en``
       at 1. No clock edge would then pass a gate, and the scan hop into a
       gated flop, such as the one from a band's spine row register to a
       tile's first scan flop, would never be timed at FF.
     - medium
     - The plan's text was out of date. The ``shift`` constraints of both
       levels leave ``scan_en`` free, and the tile's sign-off times the hop
       into each gated flop at SS and FF.
     - sign-off check ``slack``, hold in mode ``shift`` at FF, at both
       levels, and ``make flat-timing`` in modes ``shift`` and ``scan_free``
       at FF across the scan hand-offs from the bands to the tiles
   * - D3
     - The plan read 24 triplets and 120 configuration bits. A top sized from
       it would connect a 48-bit ``cfg_map`` to the 32-bit port of the routed
       tile.
     - low
     - ``TRIPLETS`` is 16 (R3), which gives each tile 104 configuration bits
       and 104 window bits.
     - the top's sign-off checks ``macros``, which holds the tile's RTL to
       the pins of its routed LEF and Liberty, and ``levels``, which asks for
       the tile's sign-off on the same RTL
   * - D4
     - If the transmit port register took its data from the staging valid
       alone, ``tx_data`` would carry a beat for one cycle after ``tx_valid``
       fell at a reset edge.
     - low
     - None needed. The transmit qualifier includes the reset register, so
       the port register already loads zero from the first reset edge.
     - each bench run, which checks ``tx_data`` in every cycle, valid or not,
       and holds it at zero while ``tx_valid`` is low. ``tx_valid`` falls at
       a reset edge in mid-traffic in ``test=block_reset``,
       ``test=reset_pulse``, ``test=reset_cases``, ``test=reset_alone`` and
       ``test=reset_arrival``, on the two-band top

These were checked and found to hold: the component widths (T_i within 108,
S_c within 3,456, E at most 702), 18 cycles of latency against 22, the window
complete by cycle 3, about 845 south pins within the spine band, ring ports
registered on both sides, and about 170 um from the spine to an outer tile.
