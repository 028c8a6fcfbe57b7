Enns-NLC interface
==================

``nlc_top`` takes eight symbols of each polarization in each cycle on
``rx_data`` and returns them corrected on ``tx_data``. A control ring writes
and reads its configuration registers. Inside, sixteen tiles ``nlc_tile``
compute the correction. All ports are synchronous to the rising edge of
``clk`` unless the table says otherwise. An edge number counts rising edges
of ``clk``, and a signal "sampled at edge t" is its value just before that
edge.

Top ports
---------

=============================  =====  ======  ==========================================================
port                           dir    width   meaning
=============================  =====  ======  ==========================================================
``clk``                        in     1       core clock, 889 ps in operation, 10 ns during scan shift
``rst_n``                      in     1       block reset, active low, asynchronous, synchronized inside
``ring_rst_n``                 in     1       control ring reset, active low, asynchronous, synchronized inside
``rx_valid``                   in     1       a beat is present on ``rx_data``
``rx_data``                    in     320     eight symbols of each polarization
``tx_valid``                   out    1       a beat is present on ``tx_data``
``tx_data``                    out    320     eight corrected symbols of each polarization, zero when not valid
``ring_req_in_valid``          in     1       request channel from the upstream node
``ring_req_in_ready``          out    1       registered from the fill of the request input buffer
``ring_req_in_data``           in     32
``ring_req_out_valid``         out    1       request channel to the downstream node, from the request output buffer
``ring_req_out_ready``         in     1       reaches only the request output buffer
``ring_req_out_data``          out    32
``ring_ret_in_valid``          in     1       return channel from the upstream node
``ring_ret_in_ready``          out    1       registered from the fill of the return input buffer
``ring_ret_in_data``           in     32
``ring_ret_out_valid``         out    1       return channel to the downstream node, from the return output buffer
``ring_ret_out_ready``         in     1       reaches only the return output buffer
``ring_ret_out_data``          out    32
``scan_en``                    in     1       scan shift enable, 0 in operation
``scan_in``                    in     32      scan chain inputs
``scan_out``                   out    32      scan chain outputs, low while ``scan_en`` is 0
=============================  =====  ======  ==========================================================

Bus packing
-----------

Symbol ``k = 8 n + l`` of beat ``n`` is lane ``l``. The field index
``f = 4 l + 2 p + q`` (lane ``l``, polarization ``p`` with X = 0 and Y = 1,
component ``q`` with I = 0 and Q = 1) places each signed 10-bit component at
bits ``[10 f + 9 : 10 f]`` of ``rx_data`` and ``tx_data``. For example, the Q
component of lane 3, polarization Y is field 15 at bits ``[159:150]``.

Receive and transmit
--------------------

A beat is taken at each edge at which ``rx_valid`` is sampled high, and the
block has no backpressure. The beat sampled at edge ``t`` is on ``tx_data``
with ``tx_valid`` high from edge ``t + 18``, for one cycle. Beats may arrive
at consecutive edges, which gives eight symbols of each polarization per
cycle. ``tx_data`` is zero in each cycle in which ``tx_valid`` is low,
including after reset.

Control ring
------------

Both channels use valid/ready handshakes. A word moves at an edge at which
valid and ready are both sampled high. A sender keeps valid high and the word
unchanged until it has moved, on the ports of this block as on those of its
neighbours.

Each channel has a two-entry buffer at its input and another at its output.
An input buffer's ready is registered from its fill. An output's valid and
data are driven from the head of its output buffer, and the buffer's room is
decoded from its registered fill alone. ``ring_req_out_ready`` and
``ring_ret_out_ready`` therefore reach only that buffer, and the forwarding,
the merge and the decoder do not see them. With the downstream ready held
high, a word accepted at an edge is driven on the matching output from the
next edge at the earliest, and each channel carries one word per cycle. When
the downstream node holds ready low, the output buffer takes up to two words.
Words bound for that output then wait in the matching input buffer, which
fills in turn and lowers its ready. The return channel therefore holds at
most four words inside the node, and the request channel five with the
decoder's register.

Request packets
~~~~~~~~~~~~~~~

A request packet is a header word followed by ``count`` data words, except a
read, which is its header alone, whatever its hop.

=========  ===========  ==========================================================
bits       field        meaning
=========  ===========  ==========================================================
31:28      opcode       1 write, 2 read, 3 commit, any other value is unknown
27:24      hop          0 for this node, otherwise the number of nodes still to pass
23:16      count        data words that follow the header, 0 to 255
15:0       address      first register address
=========  ===========  ==========================================================

A node that receives a packet with ``hop`` not zero forwards it on
``ring_req_out`` with ``hop`` decremented by one and all other bits and words
unchanged. A packet with ``hop`` zero is consumed.

* **Write.** Data word ``i`` is written to address ``address + i``. A word for
  an unmapped or read-only address is dropped and counted. After the last word
  of a write that dropped any word, one error response is sent.
* **Read.** ``count`` gives the number of registers to read, and no data words
  follow the header. One read response is sent.
* **Commit.** The shadow set is committed (see Commit). Any data words are
  consumed and ignored. No response is sent.
* **Unknown opcode.** The header and its ``count`` data words are consumed, the
  error counter is incremented once, and one error response is sent after the
  last data word.

A write with ``count`` 0 writes nothing and sends nothing. Addresses do not
wrap, and the part of an address range beyond 0xFFFF is unmapped.

Return packets
~~~~~~~~~~~~~~

Return packets have the same framing, a header followed by ``count`` data
words. A node forwards each packet that arrives on ``ring_ret_in`` unchanged
and consumes none. The responses that the node sends have this header:

=========  ===========  ==========================================================
bits       field        meaning
=========  ===========  ==========================================================
31:28      kind         9 read response, 15 error response
27:24      code         0 no error, 1 unknown opcode, 2 unmapped or read-only address
23:16      count        data words that follow (the read's count, 0 for errors)
15:0       address      the request's address
=========  ===========  ==========================================================

A read response carries one data word for each address, in address order.
Each data word carries the register's value at the edge at which the word
enters the return output buffer, which is before it leaves on
``ring_ret_out``. A read's response header enters one edge after the read
executes at the earliest, and each later word of the response enters at the
next edge at which the buffer has room. An unmapped address reads as zero, is counted, and sets
``code`` to 2 in the header. The header leaves first, and the code is
therefore decided from the whole address range at the start of the read.

The node merges its responses with passing return traffic at packet boundaries
only, as words enter the return output buffer. When a passing packet (its
header at the head of the return input buffer) and a response of this node are
both waiting at a boundary at which the output buffer has room, the one that
did not win the previous contest goes first. Only a boundary at which both are
waiting is a contest, and a packet that goes alone leaves the order unchanged.
The first contest after a ring reset goes to the passing packet, and a block
reset leaves the order as it was.

Processing order
~~~~~~~~~~~~~~~~

Consumed packets are processed one at a time, in arrival order, one word per
cycle. A packet with a response (a read, or any packet that ends in an error
response) holds the decoder until the last word of its response has left on
``ring_ret_out``, and a commit that waits for a staged swap (see Commit) holds
it too, as does a block reset (see Block reset). A write, read or commit in a
later packet therefore sees the effect of an earlier one. The decoder executes
a word for this node at the earliest two edges after the word reaches the head
of the request input buffer and one edge after the word before it, and never
while it is held. A header accepted at edge ``t`` by an idle node therefore
executes at ``t + 2``. The decoder takes the next word for this node into a
one-word register of its own, even while it is held. While the decoder is held
and that register is full, the next word for this node waits at the head of
the request input buffer, and so do the words behind it, forwarded ones
included. A forwarded word can therefore leave before the packet that holds
the decoder and the word in its register. ``ring_req_in_ready`` falls once
the buffer is full. A forwarded word at the head does not wait for the
decoder. It leaves whenever the request output buffer has room, whether the
decoder is held or not. A forwarded word that waits for room in the request
output buffer holds the consumed packets behind it in the same way.

Register map
------------

Addresses are word addresses. Unused bits read as zero, and writes to them are
ignored.

================  ==============  ======  ============  ==================================================
address           name            access  reset         contents
================  ==============  ======  ============  ==================================================
0x0000            ``ID``          RO      0x4E4C43nn    block code in [31:8], ``TRIPLETS`` in [7:0]
0x0001            ``STATUS``      RO      0             [0] a commit's staged swap is in progress
0x0002            ``ERRORS``      RO      0             [15:0] errors counted, saturating at 0xFFFF
0x0010            ``LEVEL``       RW      128           [8:0] slicer level L, unsigned (shadow)
0x0011            ``PHASE``       RW      0             [7:0] phase weight w, signed (shadow)
0x0012            ``COEF0``       RW      0             [7:0] I and [15:8] Q of C_0, signed (shadow)
0x0013            ``COEF1``       RW      0             C_1, as ``COEF0`` (shadow)
0x0014            ``COEF2``       RW      0             C_2, as ``COEF0`` (shadow)
0x0015            ``COEF3``       RW      0             C_3, as ``COEF0`` (shadow)
0x0016            ``MAP0``        RW      0             cluster of triplet i (0 to 15) in [2i+1:2i] (shadow)
0x0017            ``MAP1``        RW      0             cluster of triplet i (16 to 31) in [2i-31:2i-32] (shadow)
0x0020            ``LEVEL_A``     RO      128           committed copy of ``LEVEL``
0x0021            ``PHASE_A``     RO      0             committed copy of ``PHASE``
0x0022 to 0x0025  ``COEF0_A``     RO      0             committed copies of ``COEF0`` to ``COEF3``
0x0026            ``MAP0_A``      RO      0             committed copies of ``MAP0`` and ``MAP1``
0x0027            ``MAP1_A``      RO      0
================  ==============  ======  ============  ==================================================

Map bits of triplets at or above ``TRIPLETS`` read as zero and ignore
writes. Addresses not in the table are unmapped. ``ERRORS`` counts one for an
unknown opcode (at its header), one for each write word dropped (as it is
consumed) and one for each unmapped word of a read (as its data word enters
the return output buffer).

Commit
------

A commit copies the whole shadow set, in one cycle, into the committed copy
that the ``_A`` addresses read. The datapath then takes all fields from the
committed copy at one beat, the effective beat. That beat and all later ones
use the new map, coefficients and phase weight at each stage, and earlier
beats use the old ones. The slicer level switches at the same beat, and the
effective beat is the first one sliced with the new level. Outputs next to
it (up to six symbols either side) use decisions of both levels, because each
decision keeps the level in force when its beat was sliced.

When the commit header is accepted at edge ``t`` by an idle node (empty
request input buffer, no packet in progress, decoder free), the decoder
executes it at edge ``t + 2`` and the effective beat is the one sampled on
``rx_data`` at edge ``t + 4``, two edges after the header executes. Each word
that waits ahead of the header in the buffer delays its execution by one edge.
If the decoder is held at the edge at which the header would execute, the
header executes at the first edge after the hold ends, one edge later for
each word for this node that is still ahead of it in the buffer then.
A forwarded word ahead of it that leaves the input buffer at edge ``F`` delays
it to ``F + 2`` (see Processing order). A response holds the decoder up to
and including the edge at which its last word leaves on ``ring_ret_out``. A
header waiting behind a response whose last word leaves at edge ``L``
therefore executes at ``L + 1``, and its effective beat is sampled at
``L + 3``.

The staged swap lasts 8 cycles after the commit executes, and ``STATUS[0]``
reads 1 during it. For a commit that executes at edge ``X``, a ``STATUS``
data word that enters the return output buffer at edges ``X + 2`` to
``X + 9`` reads 1. A commit that
reaches the decoder less than 8 cycles after the previous one executed waits,
holding the decoder, and executes 8 edges after it. Its effective beat is
then 8 beats after the previous one's. Writes to the shadow and reads go on
during the swap, unless such a commit waits ahead of them.

Reset
-----

Each reset input passes through a two-flop synchronizer. In this section
``t`` is the first edge at which a reset input is sampled low and ``u`` the
first edge after that at which it is sampled high again.

Block reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~

* Every register that has a reset value takes it at edge ``t + 3`` and holds
  it through edge ``u + 2``, the committed and shadow registers included.
* ``tx_valid`` and ``tx_data`` are zero from edge ``t + 3`` until beats flow
  again. Beats sampled at edges ``t - 15`` to ``u + 2`` are lost, and the beat
  sampled at edge ``u + 3`` is the first one accepted. It leaves at
  ``u + 21``.
* The request input closes for the whole reset, whatever the packet in
  progress at it: ``ring_req_in_ready`` is low at edges ``t + 4`` to
  ``u + 3``. The rest of a packet cut there, however many of its words come
  after edge ``u + 2``, waits upstream and is accepted from edge ``u + 4``.
  The node does not accept a word that it then loses. Forwarded words in its
  buffers still leave by the hop rule (see Processing order).
* The decoder is held at edges ``t + 3`` to ``u + 2`` and executes no word
  then. A word that it executes by edge ``t + 2`` acts as usual, and the
  reset then returns what it wrote or counted to the reset values. A word for
  this node that was accepted and not executed by edge ``t + 2`` executes
  from edge ``u + 3``, with the opcode and address of its packet's header
  even when the header executed before the reset. A packet cut by the reset
  therefore keeps the effect of its words executed after it: a write's later
  words are written, and the last word of an unknown opcode sends an error
  response whose count the reset cleared. Every read that the node accepts
  is answered.
* ``ring_ret_in_ready`` is low at every edge after the one that accepted the
  last word of the passing packet in progress at its input, or from edge
  ``t + 4`` when none is in progress after edge ``t + 3``, through edge
  ``u + 3``; when that last word comes after edge ``u + 2``, it stays high. A
  response of this node that has started is sent whole meanwhile, and its
  data words are not specified, but its length is. A response whose header
  has not entered the return output buffer by edge ``t + 2`` waits, and its
  header enters from edge ``u + 3``, so that its data words carry the
  registers' values after the reset.
* Both ready outputs rise at edge ``u + 3`` at the earliest, so a word offered
  in the cycle after that edge is accepted at edge ``u + 4``.

Ring reset (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring reset is common to all nodes of the ring and is asserted at power-on
with the ring quiet. At edge ``t + 3`` it clears the node's framing state,
which is the input and output buffers, the packet counters and the decoder's
packet in progress. A commit that the decoder has taken but that still waits
for a staged swap is cleared with them. Both ready outputs and both valid
outputs are low from edge ``t + 3``, and the ready outputs rise at edge ``u +
3``, or later while a block reset holds them low (see Block reset). A word
that the decoder executes at edge ``t + 3`` still writes or counts, and the
commit or response that it would start is lost. The register bank, the
datapath and a staged swap in progress are not affected, and ``rx`` and
``tx`` carry on.

A block reset alone does not reset the framing state, and the ring therefore
has a separate reset. During a block reset the return input stays open until
the passing packet at it ends, for as long as a neighbour holds that packet
back, with this node's datapath already in reset.

Conflicts
---------

Where two requests can meet on one register or one resource, the outcome is
fixed by the design and given here.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests that meet
     - outcome
   * - a write and a read of one register
     - They cannot meet in one packet, because a packet carries one opcode and
       reaches each address at most once. Between packets the arrival order
       decides. A read in a later packet returns the written value, and a
       write in a later packet cannot change an earlier read's data, because
       the read holds the decoder until its response has left.
   * - write, then commit (later packet)
     - The commit includes the write.
   * - commit, then write (later packet), or any write to the shadow during
       the staged swap
     - The write stays in the shadow until the next commit. The swap takes
       all fields from the committed copy loaded at the commit, and the write
       does not reach it.
   * - data words of a commit packet
     - Consumed and ignored, not written (see Request packets).
   * - read of a shadow register during a swap
     - Returns the shadow, including writes made during the swap.
   * - read of a committed copy after a commit
     - Returns the new value, even while the swap is in progress.
   * - read of ``STATUS`` after a commit
     - 1 while the swap is in progress (see Commit), 0 otherwise. A read that
       directly follows the commit reads 1.
   * - a second commit while one is pending
     - It waits as Commit describes, holding the decoder and the words behind
       it. A third commit waits for the second in the same way, and no two
       commits execute at one edge.
   * - read of ``ERRORS`` in the cycle it counts or saturates
     - While a response is sent, the decoder is held, and the only counts are
       the unmapped words of that response, each at the edge at which it
       enters the return output buffer. The ``ERRORS`` word is mapped and
       adds no count at its edge. A read returns the counts made before it and
       none of its own. At 0xFFFF the counter stays, and it does not wrap.
   * - response of this node and passing return packet
     - Whole packets, alternating (see Return packets).
   * - consumed and forwarded packets in the request input buffer
     - Arrival order, except that a forwarded word can pass the packet that
       holds the decoder and the word in the decoder's register (see
       Processing order).
   * - a packet arriving during a block reset
     - Its words wait upstream from edge ``t + 4`` until ``ring_req_in_ready``
       rises again, whether or not a packet is in progress at the input. The
       words accepted by edge ``t + 3`` are executed as Block reset
       describes.
   * - commit and block reset
     - A commit whose header executes by edge ``t + 2`` takes effect as
       usual, or is dropped if it still waits for a swap at edge ``t + 3``. A
       commit header not executed by edge ``t + 2`` executes from edge
       ``u + 3``. Either way the reset returns the committed copy and the
       shadow to their reset values at edge ``t + 3`` (see Block reset).
   * - response of this node and block reset
     - A started response is sent whole, and one not yet started waits and is
       sent after the reset (see Block reset).
   * - commit waiting for a swap and ring reset
     - The waiting commit is lost, and a swap that has started completes (see
       Ring reset).
   * - commit and the beat stream
     - A commit does not stall or drop a beat. The effective beat is fixed as
       Commit describes, whether or not it is valid.

Tile ports
----------

The tile is driven only by the top. At each edge it loads the beat ports into
its input register and the configuration ports into a configuration
register.

====================  =====  ==========  ===================================================
port                  dir    width       meaning
====================  =====  ==========  ===================================================
``clk``               in     1
``rst_n``             in     1           synchronous block reset from the top's pipeline
``in_valid``          in     1           the beat is valid
``in_win_valid``      in     13          bit j + 6 qualifies window symbol j
``in_win_own``        in     52          own-polarization decisions, symbol j in [4j+27:4j+24]
``in_win_other``      in     52          other-polarization decisions, same layout
``in_soft``           in     20          soft symbol, I in [9:0], Q in [19:10]
``cfg_map``           in     2 TRIPLETS  cluster of triplet i in [2i+1:2i]
``cfg_coef``          in     64          C_c, I in [16c+7:16c], Q in [16c+15:16c+8]
``cfg_phase``         in     8           phase weight w
``out_valid``         out    1           the result is valid
``out_soft``          out    20          corrected symbol, I in [9:0], Q in [19:10]
``scan_en``           in     1
``scan_in``           in     2
``scan_out``          out    2
====================  =====  ==========  ===================================================

A decision is coded in four bits. Bit 0 is the sign of I (1 for negative),
bit 1 its magnitude (1 for 3, 0 for 1), bit 2 the sign of Q and bit 3 its
magnitude. The bits of a symbol whose valid bit is 0 may hold anything, and
the tile takes that symbol as zero.

The result of a beat loaded into the tile's input register at edge ``t``
leaves the tile's output register at edge ``t + 11``. The tile reads the
phase weight for the stage register of cycle 6, the map for cycle 7 and the
coefficients for cycle 9 (the plan, Pipeline). The beat loaded at edge ``t``
therefore uses the value on ``cfg_phase`` at edge ``t + 1``, on ``cfg_map``
at edge ``t + 2`` and on ``cfg_coef`` at edge ``t + 4``.
