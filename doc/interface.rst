Interface specification
=======================

``lz_cluster`` compresses 4,096-byte blocks with LZ77. Blocks arrive on a 256-bit AXI4-Stream
ingress and wait in twelve staging slots. Eight copies of the partition ``lz_engine`` compress
them, block k in engine k mod 8, and each engine is first primed with the block that arrived
before its own, so that matches can reach back into the previous block of the stream. An output
merge sends the blocks out in arrival order on a 256-bit AXI4-Stream egress, either as packed
tokens or, when the tokens would not make the block smaller, as the raw bytes. Control and
statistics registers are reached over a 32-bit APB port on its own clock.

Everything below is seen at the ports of ``lz_cluster`` or ``lz_engine``. The tokens are fixed
bit for bit, so the reference model and the testbench compare them exactly.


Clocks
------

============  =========  ========  ===========================================================
Clock         Port       Period    Logic
============  =========  ========  ===========================================================
``clk``       ``clk``    943 ps    everything except the APB slave (core domain)
``pclk``      ``pclk``   10 ns     the APB slave, asynchronous to ``clk``
============  =========  ========  ===========================================================

In scan shift both clocks run at 10 ns. ``pclk`` may stop while no APB transfer is in progress, or
stay idle from power-up. The core does not need it to run. Every signal that crosses between the two domains is
held stable while a synchronized strobe qualifies it, and every crossing path is bounded by one
core period.


Cluster ports
-------------

The sample edge of every signal is the rising edge of the clock in the third column.

====================  ===  =====  ======  ===================================================
Port                  Dir  Width  Clock   Meaning
====================  ===  =====  ======  ===================================================
``clk``               in   1      clk     core clock
``rst_n``             in   1      async   core reset, active low, at least 3 ``clk`` cycles
``pclk``              in   1      pclk    APB clock
``presetn``           in   1      async   APB reset, active low, at least 3 ``pclk`` cycles
``s_axis_tvalid``     in   1      clk     ingress beat valid
``s_axis_tready``     out  1      clk     ingress beat taken when high with ``s_axis_tvalid``
``s_axis_tdata``      in   256    clk     beat byte j on bits 8j+7 to 8j
``s_axis_tlast``      in   1      clk     last beat of a block (beat 127)
``s_axis_tuser``      in   17     clk     bits 15 to 0 block tag, bit 16 ``first``
``m_axis_tvalid``     out  1      clk     egress beat valid
``m_axis_tready``     in   1      clk     egress beat taken when high with ``m_axis_tvalid``
``m_axis_tdata``      out  256    clk     two token words, or 32 raw bytes
``m_axis_tkeep``      out  32     clk     bytes of the beat that carry data
``m_axis_tlast``      out  1      clk     last beat of a block
``m_axis_tuser``      out  17     clk     bits 15 to 0 block tag, bit 16 ``raw``
``apb_psel``          in   1      pclk    APB select
``apb_penable``       in   1      pclk    APB access phase
``apb_pwrite``        in   1      pclk    1 for a write
``apb_paddr``         in   12     pclk    byte address, word aligned
``apb_pwdata``        in   32     pclk    write data
``apb_prdata``        out  32     pclk    read data, zero on an error
``apb_pready``        out  1      pclk    transfer ends in this cycle
``apb_pslverr``       out  1      pclk    transfer failed, valid with ``apb_pready``
``scan_en``           in   1      static  scan shift enable, holds every clock gate open
``test_mode``         in   1      static  bypasses the reset synchronizers
``scan_in``           in   74     shift   chain inputs, numbered as below
``scan_out``          out  74     shift   chain outputs, numbered as ``scan_in``
====================  ===  =====  ======  ===================================================

Bit 8e+i of ``scan_in`` and ``scan_out`` is chain i of engine e (e and i from 0 to 7), and bit
64+j is chain j of the top (j from 0 to 9). Every chain is shifted by one clock only, either
``clk`` or ``pclk``. The engine chains run straight through to their ``scan_out`` bits. The top's
own chains are stitched after placement, so its ten ``scan_out`` bits are tied to 0 in the RTL.

Each input is driven by a BUFx4_ASAP7_75t_R and each output drives 4 fF. Measured from the mean
clock arrival at the registers, the ingress ports (``s_axis_*``) have 400 ps outside the
cluster, the egress ports (``m_axis_*``) 380 ps, and the APB ports 4.5 ns in either direction.
The reverse handshake ports ``s_axis_tready`` and ``m_axis_tready`` take the budget of their
own interface.


Ingress
-------

A beat is taken at a ``clk`` edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
Beat n of a block carries block bytes 32n to 32n+31, byte j of the beat on ``s_axis_tdata`` bits
8j+7 to 8j. A block is exactly 128 beats with ``s_axis_tlast`` on beat 127. The tag and the
``first`` bit are taken from ``s_axis_tuser`` on beat 0, and ``s_axis_tuser`` is ignored on the
other beats.

Every staging bank is written 128 bits a cycle, so after each beat taken ``s_axis_tready`` is low
for at least one cycle, and a block takes at least 256 cycles. A block claims a free staging slot
with its first beat. A partial block holds that slot until it is dropped. The remainder after a
beat 127 without ``s_axis_tlast`` takes no slot, and is taken whatever the free slots and ``CTRL``
bit 0. ``s_axis_tready`` is also held low before the first beat of a block while no
slot is free, while ``CTRL`` bit 0 is 0, and while the core is in reset. A block already begun is
always taken to its end.

A stream with wrong framing is handled as follows:

- A beat with ``s_axis_tlast`` before beat 127 ends a partial block. The partial block is dropped,
  nothing is sent on egress for it, ``DROPPED`` is incremented, and the next beat starts a new
  block.
- A block whose beat 127 has ``s_axis_tlast`` low is closed by that beat and compressed as usual.
  The beats that follow, up to and including the next beat with ``s_axis_tlast`` high, are
  dropped as one partial block and counted in ``DROPPED``.

Only complete blocks are numbered, so a dropped partial block neither takes an engine nor breaks
the chain of priming.


Block order and priming
-----------------------

Complete blocks are numbered k = 0, 1, 2 and so on in arrival order, starting again from 0 after
every core reset. Block k is compressed by engine k mod 8 and leaves the egress in order of k.
Block k is primed with block k-1, its tail, unless k is 0 or block k has ``first`` set. A primed
block can take matches from its tail. An unprimed block takes matches only from its own earlier
bytes.

A staging slot is released when all three of the following hold: the block's own engine has
taken all 256 words of it, the next block's engine has taken it as a tail (or the next block has
``first`` set), and the merge is done with it (a compressed outcome has been reported, or the raw
send has ended).


Compression rules
-----------------

Let B be the block and, for a primed block, T its tail. The string D = T followed by B gives
block byte B[p] the absolute position p and tail byte T[t] the position t - 4096. Every engine
keeps its own hash table, and the table is carried from one block to the next in that engine.

The hash of the four bytes b0 to b3 that start at position q, with x = b0 + 2^8 b1 + 2^16 b2 +
2^24 b3 and rotl8(v, n) the 8-bit rotation of v left by n bits, is:

::

   bucket[7:0]    = b0 ^ rotl8(b1, 3) ^ rotl8(b2, 6) ^ rotl8(b3, 1)
   verifier[19:0] = x[31:12]

The table has four ways of 256 buckets. An entry is a 12-bit position and a 20-bit verifier.
Position q is inserted into way q mod 4 at bucket hash(q), with the position value q mod 4096,
and overwrites the entry there. A core reset clears every entry to position 0 and verifier 0.
The table is never cleared between blocks, so a block sees the entries that earlier blocks in
the same engine left behind. Positions 4,093 to 4,095 have fewer than four bytes to hash, so
they are never inserted and never looked up.

Priming inserts tail positions t = 0 to 4,092 in increasing order, with the position value t and
the hash of T[t] to T[t+3].

The block is then processed position by position, p = 0 to 4,095, with the following result.

1. For p up to 4,092 the four entries of bucket hash(p) are read. The entry of way k gives the
   distance d_k = (p - position_k) mod 4096. It is a valid candidate when its verifier equals
   that of p, 1 <= d_k <= 4,032, and d_k is within the valid history, which is p + 4,096 for a
   primed block and p for an unprimed one.
2. The valid candidate with the smallest distance d is chosen. On equal distances the lowest
   way wins. Equal distances only arise between entries still holding their cleared value.
3. The match length L is the number of leading bytes i, from 0 to LMAX - 1, for which D[p-d+i]
   equals B[p+i], counting stops at the first difference, and LMAX = min(``MATCH_BYTES``,
   4,096 - p). Bytes at or beyond p may be compared, so overlapping matches are allowed. Only the
   chosen candidate is compared, and no other way is tried when it fails.
4. Position p is then inserted, so its entry is visible to the lookup of p+1 and every later
   position.
5. The token decision is greedy. A position below the end of the current match is covered and
   gives no token. Otherwise a chosen candidate with L of at least 4 gives a match token (d, L)
   that covers positions p to p+L-1, and anything else gives a literal token of B[p]. The cover
   starts at 0 in every block.

Every position from 0 to 4,092 is looked up and inserted, whether covered or not and also after
the output buffer has overflowed, so the table follows these rules whatever the tokens.

``MATCH_BYTES`` is a parameter of ``lz_engine`` between 8 and 24, set to 24 in the RTL and never
overridden at the instance. It limits the length of one token to between 4 and 24 bytes and
leaves the token format unchanged.

The largest offset is 4,032 rather than 4,095 because the window is written ahead of the
lookups. The window holds 4,096 bytes, and block bytes can be written up to 63 positions ahead
of the oldest position whose window read is still pending, so a tail byte more than 4,095 - 63 =
4,032 positions back may already have been overwritten.


Tokens
------

================  ======  ======================================================================
Token             Bits    Fields, least significant bit first
================  ======  ======================================================================
literal           9       bit 0 = 0, bits 8 to 1 the byte
match             18      bit 0 = 1, bits 12 to 1 the offset d (1 to 4,032), bits 17 to 13 L - 4
================  ======  ======================================================================

Tokens are concatenated into one bit stream, least significant bit first, in position order.
Stream bit i is bit i mod 128 of token word i div 128. The bits after the last token in the last
word are zero. For a block with nbits of tokens, nbytes = ceil(nbits / 8) and nwords =
ceil(nbits / 128).

A block is sent compressed when nbytes is less than 4,096, that is when nbits is at most 32,760.
Otherwise it is sent raw. The output buffer holds 256 words (32,768 bits). When a token would
pass bit 32,768 the engine stops writing tokens, flags the block raw, and still completes every
lookup and insert. A block of 32,761 to 32,768 bits fits the buffer but is still sent raw.


Egress
------

A beat leaves at a ``clk`` edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
While ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, every other egress output is held
stable. ``m_axis_tuser`` carries the block's tag and its ``raw`` flag, unchanged over all beats
of the block, and ``m_axis_tlast`` marks the block's last beat.

=============  ====================  ==========================================================
Block          Beats                 Data
=============  ====================  ==========================================================
compressed     ceil(nwords / 2)      beat n carries token word 2n on bits 127 to 0 and word 2n+1
                                     on bits 255 to 128, zero above an odd last word
raw            128                   exactly the ingress beats of the block
=============  ====================  ==========================================================

``m_axis_tkeep`` is all ones on every beat except the last beat of a compressed block, where its
low nbytes - 32 (beats - 1) bits are set, a number from 1 to 32. ``BYTES_OUT`` adds up the set
``m_axis_tkeep`` bits, which gives nbytes for a compressed block and 4,096 for a raw one.


APB registers
-------------

Every register is 32 bits, lives in the core domain, and is reset by the core reset only.

=========  ==============  ======  ==========  =================================================
Address    Name            Access  Reset       Meaning
=========  ==============  ======  ==========  =================================================
0x000      ``ID``          RO      0x4C5A4331  identifier
0x004      ``CTRL``        RW      0x00000003  bit 0 ingress enable, bit 1 clock gating enable
0x008      ``STATUS``      RO      0x000000C0  bit 0 core busy, bits 7 to 4 free staging slots
0x00C      ``BLOCKS_IN``   RO      0           complete blocks taken on ingress
0x010      ``BLOCKS_OUT``  RO      0           blocks whose last beat has left the egress
0x014      ``RAW_BLOCKS``  RO      0           blocks sent raw
0x018      ``BYTES_OUT``   RO      0           sum of the set ``m_axis_tkeep`` bits
0x01C      ``DROPPED``     RO      0           partial ingress blocks dropped
0x020      ``MATCHES``     RO      0           match tokens over all blocks
0x024      ``CLEAR``       WO      0           writing 1 to bit 0 clears 0x00C to 0x020
0x028      ``SCRATCH``     RW      0           no effect
=========  ==============  ======  ==========  =================================================

``CTRL`` bit 0 at 0 holds ``s_axis_tready`` low between blocks. ``CTRL`` bit 1 drives every
engine's ``cfg_gate_en``, so 0 keeps all engine clocks running. The other ``CTRL`` bits read 0.
``STATUS`` bit 0 is high while any block is in flight, from its first beat on ingress until its
last beat on egress, and bits 7 to 4 give the number of free staging slots, 12 after a core
reset. A partial block counts as in flight from its first beat to its ``s_axis_tlast``. The
remainder after a beat 127 without ``s_axis_tlast`` does not. All other ``STATUS`` bits read 0. ``MATCHES`` adds up each engine's ``stat_matches`` for
every block, compressed or raw. The counters wrap at 2^32. ``CLEAR`` reads 0. An address outside
the map reads 0, ignores a write, and gives no error. A write to a read-only register is ignored
and gives no error. ``apb_paddr`` bits 1 and 0 are ignored.

A write to ``CLEAR`` takes precedence over a counter event in the same ``clk`` cycle, which is
then not counted. A read returns the register as it stood at one ``clk`` edge of the access, so
whether it includes an event near that edge is free. Each counter and ``STATUS`` bit 0 takes its
event into account within four ``clk`` cycles: ``BLOCKS_IN`` and ``DROPPED`` the beat that
completes or drops the block, ``BYTES_OUT`` each egress beat, and ``BLOCKS_OUT``, ``RAW_BLOCKS``
and ``MATCHES`` the block's last egress beat.


APB transfers
-------------

The slave runs on ``pclk`` and reaches the core registers through a four-phase handshake. At the
setup phase (``apb_psel`` high, ``apb_penable`` low, sampled at ``pclk`` edge S) the slave holds
the address, direction and write data and raises a request. The core synchronizes the request
through two flops, performs the access when it sees the request rise, holds the read data and
raises an acknowledge. The slave synchronizes the acknowledge through two flops and, once it has
seen it, watches the core-in-reset status for three more ``pclk`` cycles before it ends the
transfer and drops the request. The core drops the acknowledge when it sees the request low. Each
crossing takes less than one ``pclk`` period in the core domain, so a transfer without error ends
at edge S+7 with ``apb_pready`` high in the cycle before, eight ``pclk`` cycles in all. No
transfer takes longer.

A core-in-reset status is taken from the core reset register and synchronized to ``pclk`` through
two flops. An access that meets a core reset ends with ``apb_pslverr`` set, returns 0 on a read,
and leaves every register as the reset left it. The following rules guarantee this:

1. The slave launches no request while it sees core-in-reset set. An access whose setup phase
   finds it set ends at S+1 with ``apb_pslverr`` set.
2. If core-in-reset is seen set at any time from the setup phase until three ``pclk`` cycles
   after the acknowledge was sampled, the transfer ends with ``apb_pslverr`` set at once, without
   waiting for the acknowledge.
3. After its reset ends, the core performs a request only once it has seen the request low, so a
   request left high from before the reset is never taken as new.

The three-cycle watch covers the latency of the status crossing. Without it a read acknowledged
just before a core reset would return the cleared read data, zero, without an error. Rules 1 and
3 together keep a write launched just before the stretched reset ends from being performed while
the slave reports an error.


Engine ports
------------

Every input of ``lz_engine`` is registered at its pin and every output comes straight from a
register, all on the ungated ``clk``. The paths between the top and the engines are therefore
flop to flop. The engine's boundary budget is 60% of the period outside for inputs (566 ps of
input delay) and 75% for outputs (707 ps of output delay), with the top's drivers and loads.

====================  ===  =====  ======  ===================================================
Port                  Dir  Width  Clock   Meaning
====================  ===  =====  ======  ===================================================
``clk``               in   1      clk     core clock
``rst_n``             in   1      clk     synchronous reset, active low, from the top's pipeline,
                                          low for at least 32 cycles
``lane_a_valid``      in   1      clk     a lane A word for this engine
``lane_b_valid``      in   1      clk     a lane B word for this engine
``lane_a_data``       in   128    clk     lane A word, byte j on bits 8j+7 to 8j
``lane_b_data``       in   128    clk     lane B word
``lane_a_tail``       in   1      clk     the lane A word belongs to a priming tail
``lane_b_tail``       in   1      clk     the lane B word belongs to a priming tail
``fetch_credit``      out  1      clk     one pulse per word taken out of the input buffer
``out_valid``         out  1      clk     ``out_data`` holds a drained word
``out_data``          out  128    clk     drained output-buffer word, zero when not valid
``drain_read``        in   1      clk     read one output-buffer word
``drain_addr``        in   8      clk     word address of the read
``drain_release``     in   1      clk     one-cycle pulse, the merge is done with the buffer
``cfg_gate_en``       in   1      clk     clock gating allowed
``stat_done``         out  1      clk     the block is finished, held until the release
``stat_raw``          out  1      clk     overflow or nbytes of 4,096 or more, with ``stat_done``
``stat_bytes``        out  13     clk     nbytes, with ``stat_done``
``stat_words``        out  9      clk     nwords, with ``stat_done``
``stat_matches``      out  12     clk     match tokens in the block, with ``stat_done``
``stat_busy``         out  1      clk     the engine is not idle, low in reset, high during the
                                          hash clear
``scan_en``           in   1      static  scan shift enable, holds the clock gate open
``test_mode``         in   1      static  test mode
``scan_in``           in   8      shift   chain inputs, stitched after placement
``scan_out``          out  8      shift   chain outputs, tied to 0 in the RTL
====================  ===  =====  ======  ===================================================

The lane ports, the return ports and ``cfg_gate_en`` are common to all engines except for the
per-engine strobes ``lane_a_valid``, ``lane_b_valid``, ``drain_read`` and ``drain_release``. The
top registers a lane word in the west band and once more in the band before the engine's pin
register. The return bus of each band is the OR of its four engines' ``out_valid`` and
``out_data``, which is why an engine drives zeros when it has no drained word.


Engine protocol
---------------

**Lanes and credits.** A word for the engine is presented for one cycle with the engine's strobe
on one lane, never on both lanes in the same cycle. The engine has no back-pressure beyond its
credits. Its input buffer holds 8 words, and the sender starts with 8 credits after reset, spends
one per word and regains one per ``fetch_credit`` pulse. A block is delivered as 256 tail words
(``lane_*_tail`` high) when it is primed, then 256 block words (``lane_*_tail`` low), each group
in word order, word n holding bytes 16n to 16n+15. The first word of a delivery tells the engine
whether the block is primed. Words for the next block may arrive as soon as the previous block's
256th word has been sent, and wait in the input buffer until the engine can use them.

**Priming and lookup.** Priming writes the tail into the window and inserts four positions a
cycle, one into each way, so the 4,093 tail inserts take 1,024 cycles. The first lookup follows
at most 1,040 cycles after the first tail word leaves the input buffer, when the words come
without waiting. Lookup then takes one position a cycle. The chain from the lookahead register to
the token decision is exactly nine cycles (hash, table read, verify and way select, window
address, window read, align, compare, length, decide). An engine thus turns a primed block round
in about 1,040 + 4,096 + 20 = 5,156 cycles.

**Completion.** ``stat_done`` rises once every lookup is done and either the last token word has
been written or the buffer has overflowed. After an overflow, ``stat_bytes`` and ``stat_words``
count the tokens before the one that overflowed, and ``stat_matches`` counts every match token of
the block. ``stat_raw``, ``stat_bytes``, ``stat_words`` and ``stat_matches`` are valid while
``stat_done`` is high. They and ``stat_done`` hold until the release. While ``stat_done`` is high
the engine may take and prime its next block, but writes no token and starts no lookup of it.

**Drain.** While ``stat_done`` is high and the block is compressed, the merge reads words 0 to
nwords - 1 in any order with ``drain_read`` and ``drain_addr``, at most one a cycle. A read
presented in cycle c appears on ``out_valid`` and ``out_data`` in cycle c+3 (pin register, macro
read, output register). In every other cycle ``out_valid`` and ``out_data`` are zero.

**Release.** When the drain or the raw send of the block is done, the merge pulses ``drain_release``
for one cycle, no earlier than the cycle after the last read. ``stat_done`` is low from cycle c+2
for a release presented in cycle c, and the engine may write tokens of its next block from then on.

**Clock gate.** The engine's clock gate is an ICGx2 or stronger behind a wrapper, with its test
enable on ``scan_en``. It is open during reset and the hash clear, while a block is in progress,
while the output buffer is not released, while a lane word or a credit is in flight, and whenever
``cfg_gate_en`` is 0. The gate enable register and the port registers run on the ungated clock,
so a lane strobe at the pin opens the gate before its word is written. Gating changes no port
value and no cycle count given here.


Shared resources
----------------

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Resource
     - Requests
     - Outcome
   * - staging bank (single port)
     - ingress write, lane A read, lane B read (a raw send is a lane read for the merge)
     - An ingress write never meets a read, because a slot is read only after the last word of its block is written and is written again only after its release. Should both coincide, the write takes the port. Lane B yields to lane A on the same bank or the same destination, and the read that yields is issued in a later cycle. Ingress never waits for a read.
   * - lanes
     - words for different destinations
     - Each lane picks among eligible destinations round robin, so the interleaving between destinations is free. Words to one destination stay in order, and engine deliveries start in block order.
   * - hash-table row
     - an insert and a lookup of a later position
     - The lookup sees the insert, as in the compression rules. The macro would return the old row, so the engine forwards the insert in logic.
   * - hash-table bank
     - the four priming inserts of one cycle
     - They never meet, because position q goes to way q mod 4 and way k is bank k.
   * - window row
     - a lane word written and a lookup read in the same cycle
     - The read returns D as the compression rules define it. The write-ahead of at most 63 bytes keeps every byte a lookup can reach unchanged. Words are written 16-byte aligned, so a write in the same cycle can share a row only with bytes that the read does not use, and no forwarding is needed.
   * - output buffer (single port)
     - token write, drain read
     - They never meet. Tokens are written only while ``stat_done`` is low, and drain reads come only while it is high.
   * - band return bus
     - ``out_data`` of four engines
     - The merge drains one engine at a time, so at most one engine drives a non-zero word onto a band.
   * - counter register
     - ``CLEAR`` write, counter event
     - The clear wins and the event is not counted.
   * - any register
     - APB read, core update
     - The read returns the value at one ``clk`` edge of the access, so the order is free.

An APB access that meets a core reset, and an APB reset during a handshake, are given under
Resets.


Resets
------

Both resets are asynchronous inputs and are synchronized before use. Every flip-flop in the
design has a synchronous reset. ``rst_n`` passes a two-flop synchronizer on ``clk`` and then a
stretcher, whose output register ``core_reset`` is set while the synchronized
input is low and for 32 ``clk`` cycles after it rises. ``core_reset`` reaches each engine through
two more register stages (west band, then band) as the engine's ``rst_n``. ``presetn`` passes a
two-flop synchronizer on ``pclk``. With ``test_mode`` high both synchronizers are bypassed, and the
stretch still holds ``core_reset`` for 32 cycles after ``rst_n`` rises: ``core_reset`` clears at
edge 33 to 34 and the first ingress beat is taken at edge 34 to 35.

The latencies below count rising edges of the named clock from the first one after the reset
input changes, taking that edge to sample the new level. When the change comes too close to that
edge the synchronizer may resolve one edge later, so each figure is a window of two edges.

**Core reset alone.** It clears every core register: the slot allocator, arbiter, merge and
every engine, and all APB registers (``CTRL`` to 0x00000003, the counters and ``SCRATCH`` to 0).
Every block in flight is dropped without output, and the block count starts again at 0, so the
next block is unprimed whatever its ``first`` bit says. The macros are not cleared, but every
engine clears its hash table after its reset ends, and no other macro word is read before it is
written. The APB slave is not reset, and an access that meets the core reset ends as the APB
rules above state.

Inside an engine, ``rst_n`` is sampled by the pin register, so the engine's outputs and every
register on the ungated clock take their reset values at the second edge at which ``rst_n`` is
low at the pin. The clock gate opens on reset one edge later, so the registers behind it are reset
by the third edge. After the first edge e at
which the pin register samples ``rst_n`` high, the engine clears one row of every hash bank at each
of the edges e+1 to e+128 and takes its first word out of the input buffer at edge e+129 at the
earliest. Lane words that arrive during the clear wait in the input buffer.

==========================================================  ===================================
Event after ``rst_n`` falls                                 ``clk`` edge
==========================================================  ===================================
``core_reset`` set                                          3 to 4
last ingress beat that can still be taken                   3 to 4
``s_axis_tready`` and ``m_axis_tvalid`` low                 from the cycle after edge 3 to 4
engine ``rst_n`` pin low                                    after edge 5 to 6
engine outputs at their reset values                        after edge 7 to 8
every engine register at its reset value                    after edge 8 to 9
core-in-reset seen by the APB slave                         2 to 3 ``pclk`` edges after
                                                            ``core_reset`` is set
==========================================================  ===================================

==========================================================  ===================================
Event after ``rst_n`` rises                                 ``clk`` edge
==========================================================  ===================================
``core_reset`` clears                                       35 to 36
first ingress beat taken                                    36 to 37
engine ``rst_n`` pin high                                   after edge 37 to 38
engine hash clear                                           39 to 166, or 40 to 167
first lane word taken out of an engine's input buffer       167 to 168 at the earliest
first APB setup phase performed without error               third to fourth ``pclk`` edge after
                                                            ``core_reset`` clears, 52 to 74 ns
                                                            after ``rst_n`` rises
==========================================================  ===================================

The stretch keeps ``core_reset`` set for more than 32 ``clk`` cycles (30.2 ns) even after a
three-cycle ``rst_n`` pulse. That is longer than three ``pclk`` periods, so the APB slave always
sees a core reset. The first APB window follows from ``core_reset`` clearing 32.1 to 33.9 ns after
``rst_n`` rises, one ``pclk`` period at most to the first sampling edge, and two more edges
through the status synchronizer.

A core reset during an ingress block drops the part already taken. Because ``s_axis_tready`` is
low during the reset, an AXI4-Stream source holds its current beat and sends the rest of the
block afterwards. The ingress starts a fresh block at the first beat after the reset, so the
remainder, which ends with ``s_axis_tlast`` before 128 beats, is dropped as a partial block and
counted in ``DROPPED``. The next block is taken whole as block 0. On egress a block that was
partly sent is not finished. The egress receiver must drop any partial packet it was receiving
when the core reset occurred, since no ``m_axis_tlast`` will end it.

**APB reset alone.** It clears only the ``pclk`` side of the APB slave: the transfer state, the
request, the acknowledge synchronizer and the APB outputs. No core register changes. The slave
leaves its reset at ``pclk`` edge 3 to 4 after ``presetn`` rises, and the first setup phase that
it takes is sampled at that edge. A transfer whose setup phase fell before that edge is taken at
its access phase instead, at the first edge out of reset, and ends seven edges later, so it
completes rather than hangs. ``apb_pready`` is low from edge 3 to 4 after ``presetn``
falls, and a transfer that was in progress never completes. Its request is dropped. If the core
had already seen the request rise, the access is performed, so such a write takes effect, and
otherwise it is lost. The bus master cannot tell which of the two happened. The slave launches no
new request until it sees the acknowledge low, so a request left over from before the APB reset
can never be mistaken for the next one.

**Scan shift.** In the ``shift`` mode ``scan_en`` and ``test_mode`` are both high, both clocks run
at 10 ns, every clock gate is open, and the chains shift one flop per cycle. Chains hold at most
700 flops and never mix clocks.
