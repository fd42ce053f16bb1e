Quamash-HT interface
====================

This page gives what is seen at the ports of ``qht_top`` and ``qht_tile``, the
word formats, the configuration and TAP registers, and the outcome wherever two
requests meet on one resource. The testbench and the reference model are written
from it. Cycle numbers count rising edges of ``clk``. A word "in cycle c" is the
value that the register concerned holds between edge c and edge c+1. The page
describes release 2.0.

Top ports
---------

============================  =====  ======================================================
port                          dir    use
============================  =====  ======================================================
``clk``                       in     core clock, 740.7 ps
``rst_n``                     in     core reset, active low, asynchronous to ``clk``
``scan_clk``                  in     shift clock, 5 ns
``scan_en``                   in     scan shift enable
``test_mode``                 in     test mode: clock mux and reset bypass
``scan_in[31:0]``             in     scan chain inputs
``scan_out[31:0]``            out    scan chain outputs
``stub0_valid``               in     stream 0 word valid
``stub0_data[63:0]``          in     stream 0 word
``stub1_valid``               in     stream 1 word valid
``stub1_data[63:0]``          in     stream 1 word
``stub_ready``                out    the link logic accepts words (registered)
``cand0_valid``               out    output stream 0 word valid (registered)
``cand0_data[63:0]``          out    output stream 0 word (registered)
``cand0_credit``              in     one credit returned by the fitter on stream 0
``cand0_ready``               out    output stream 0 is out of reset (registered)
``cand1_valid``               out    output stream 1 word valid
``cand1_data[63:0]``          out    output stream 1 word
``cand1_credit``              in     one credit returned on stream 1
``cand1_ready``               out    output stream 1 is out of reset
``thru_in[287:0]``            in     stub-duplication bus from the link block
``thru_out[287:0]``           out    stub-duplication bus to the neighbor sector
``tck``                       in     TAP clock, 40 ns
``tms``                       in     TAP mode select
``tdi``                       in     TAP data in
``trst_n``                    in     TAP reset, active low, asynchronous
``tdo``                       out    TAP data out, changes on the falling edge of ``tck``
============================  =====  ======================================================

``thru_out`` equals ``thru_in`` eight cycles earlier (one register in each tile).
The bus has no reset and is not affected by ``rst_n``, ``trst_n`` or BIST.

Stub stream words
-----------------

Each stream carries one 64-bit word in every cycle in which ``stubN_valid`` is
high. Bits 63:62 give the word type.

====  ======================
type  word
====  ======================
00    stub
01    end of event (EOE)
10    configuration
11    reserved, always rejected
====  ======================

Stub word:

=======  ======  =====================================================
bits     field   meaning
=======  ======  =====================================================
63:62    type    00
61:59    tag     event number modulo 8
58:56    layer   0 to 5; 6 and 7 are rejected
55:42    phi     azimuth, unsigned, 16384 units across the sector
41:32    r       radius, unsigned
31:27    bend    signed (two's complement), -16 to 15
26:0     user    not used by the block, carried to the fitter unchanged
=======  ======  =====================================================

EOE word: bits 63:62 are 01 and bits 55:48 hold the 8-bit event number. The
other bits are ignored. Its tag is the event number modulo 8.

Configuration word: bits 63:62 are 10. Bit 61 selects the target.

======  ==========  =====================================================
bits    field       meaning
======  ==========  =====================================================
61      target      0: top register, 1: bend window of one column and layer
60:56   column      window target: column 0 to 23; 24 to 31 are rejected
55:53   layer       window target: layer 0 to 5; 6 and 7 are rejected
52:48   bend_lo     window target: lowest accepted bend, signed
47:43   bend_hi     window target: highest accepted bend, signed
55:48   address     register target: register address
15:0    data        register target: register value
======  ==========  =====================================================

Top registers:

=======  =======  ========  ===========  ===========================================
address  name     bits      reset value  meaning
=======  =======  ========  ===========  ===========================================
0x00     Q0       data 7:0  -96          signed curvature of column 0's lower edge
0x01     DQ       data 5:0  8            unsigned curvature width of one column
0x02     MAXCAND  data 4:0  16           candidates kept of an event, 1 to 16
=======  =======  ========  ===========  ===========================================

Any other address is rejected. A write to MAXCAND is judged on all of data bits
15:0 at decode, because the hold FIFO keeps bits 7:0 only, and a value of 0 or
above 16 is rejected like any other word out of range. MAXCAND takes bits 4:0 of
an accepted write. A block that never writes it keeps 16 candidates of an event.
Every bend window resets to bend_lo = -16 and bend_hi = 15, which accepts every
bend. A window with bend_lo above bend_hi accepts nothing. Bits outside the
target's fields are ignored, and Q0 and DQ take data bits 7:0 and 5:0 without
judging bits 15:8 and 15:6.

Events and frames
-----------------

The link sends events in frames of 128 cycles, in step on both streams. In
the frame of event N each stream carries at most 64 stub words of event N and
then one EOE word with number N, with any idle cycles between words, so the EOE
can come in the frame's last cycle. Both streams together carry at most 120
stubs. Event numbers rise by one from each event to the next, across
configuration frames. Only after a core reset may the next event take any
number. Configuration words are sent only in frames of their own, which carry no
stub and no EOE on either stream. Such traffic is called legal below. The block
never refuses a legal word while ``stub_ready`` is high, and injects every stub
of a legal event into the array within 34 cycles of its input register.

Event rate
----------

The block keeps up with one legal event in every frame for as long as the link
sends them, so the latency from an event's first stub at the input to the last
word of its candidates at the output stays bounded. The testbench reports this
as the event interval (``FIGURE event_cycles``, ``bench_event_cycles`` in
sign-off), which must be at most 128 cycles.

The latency itself depends on the event. In the workload a light event takes
98 to 112 cycles and a dense one 155 to 164, so the mean interval between the
ends of unlike events drifts with their contents even when nothing builds up.
The workload case therefore repeats a period of eight events, tags included,
and event n+8 carries the words of event n. The interval is measured from the
last candidate word of event 8, the first event of the second period, to the
last candidate word of the final event, whose index lies a whole number of
periods later, and divided by the number of events between them. The first
period warms the block up, and the two events meet it in the same state, so
their latencies are equal and the interval reads 128.00 while the block keeps
pace. Any latency that builds up inside the window counts in full. A run whose
two events do not carry the same candidates gives no figure and fails. The test
``workload_late`` shows the window's reach: the fitter takes no word for 320
cycles after the link's last word, the final event ends that much later, and
the test fails unless the interval reads above 128.

Word checks
-----------

Each stream has an input register (cycle c for a word sampled at edge c) and a
decode register (cycle c+1). Decode judges the word against the stream's own
state: ``open`` (an event is open on the stream), ``tag`` and ``count`` of the
open event, and ``expect`` (the tag that the next event must have, or none).
Reset leaves ``open`` low and ``expect`` at none.

==============================================  ===========  ===========================================
word at decode                                  verdict      state after
==============================================  ===========  ===========================================
type 11                                         rejected
stub, layer 6 or 7                              rejected
stub, open, tag = ``tag``, ``count`` < 64       accepted     ``count`` + 1
stub, open, tag = ``tag``, ``count`` = 64       rejected
stub, open, tag = ``tag`` + 1 (mod 8)           accepted     new event: ``tag`` = stub tag, ``count`` = 1
stub, open, any other tag                       rejected
stub, not open, ``expect`` none or = tag        accepted     ``open``, ``tag`` = stub tag, ``count`` = 1
stub, not open, ``expect`` set and not = tag    rejected
EOE                                             accepted     not ``open``, ``expect`` = EOE tag + 1
configuration, fields in range                  accepted     not ``open``, ``expect`` none
configuration, a field out of range             rejected
MAXCAND, data 0 or above 16                     rejected
any word while the hold FIFO holds 7 words      rejected
==============================================  ===========  ===========================================

A rejected word is neither written to the stub store nor sent on, and adds one
to the stream's protocol-error counter. A 65th stub is therefore rejected, and so
is an early word of a later event (for example a stub of event N+2 while event N
is open), which would be taken for a stub of event N.

Each stream's stub store is written as a ring of 128 places. An accepted stub
goes to the place after the stream's previous accepted stub, whatever its
event, and the place counter starts at 0 after a core reset. The stub's 8-bit
address is ``{stream, place[6:0]}``. The write reaches the SRAM four cycles after
the decode cycle, so a stub is overwritten by the 128th accepted stub after it
on its stream, four cycles after that stub's decode.

Hold FIFOs and the EOE barrier
------------------------------

Each stream has a 7-entry hold FIFO. An accepted word enters it at the end of
its decode cycle and can leave from the head from cycle c+2 on. Decode judges
the FIFO's fill at the start of the cycle. After an EOE release and its gap, a
stream sending in every cycle has five words waiting while the sixth is decoded.
An abort by rule 3b comes when the next event's first word reaches a head, which
can be a cycle after the latest release, and then six words wait while the
seventh is decoded, so the seventh entry is what keeps that legal word. Every
cycle the barrier looks at both heads and decides what leaves, at most one word
per stream. A word that leaves in cycle b is in the lane-prep stages in cycles b
and b+1 and in the injection register in cycle b+2, so an unheld word is
injected in cycle c+4.

The barrier keeps ``cur`` (the tag of the event now in the array, or none),
``drop[s]`` for each stream (a tag whose remaining words are to be discarded, or
none) and a gap counter. For a tag t, "newer" means (t - ``cur``) mod 8 is 1, 2
or 3, and "older" means it is 4 to 7. In each cycle, in this order:

1. While the gap counter is above zero, it counts down, and rule 2 alone is
   applied.
2. For each stream with ``drop[s]`` set and a stub or EOE at its head: if the
   head's tag equals ``drop[s]`` the head is discarded and that stream does
   nothing else in the cycle, otherwise ``drop[s]`` is cleared and the head is
   judged below.
3. With ``cur`` set:

   a. A stub or EOE head with an older tag is discarded.
   b. If a head is a stub or EOE with a newer tag, or a configuration word, or
      an EOE of tag ``cur`` with another word behind it while the other hold
      FIFO is empty, the event ``cur`` is aborted: an ABORT item carrying tag
      ``cur`` leaves on both lanes, both ``drop[s]`` become ``cur``, ``cur``
      becomes none, the gap counter is set to 4, and nothing else leaves. A
      discard by rule 3a on the other stream can happen in the same cycle.
   c. Otherwise every stub head of tag ``cur`` leaves into its lane. If both
      heads are EOE words of tag ``cur`` they leave together: with equal
      numbers as an EOE item on both lanes (the event is released), with
      different numbers as an ABORT item of tag ``cur`` on both lanes. In both cases ``cur``
      becomes none and the gap counter is set to 4. An EOE head whose partner
      has not arrived waits.

4. With ``cur`` none:

   a. Two EOE heads with equal numbers leave as an EOE item on both lanes (an
      event with no stubs is released), and the gap counter is set to 4. With
      different numbers, the older one (by 8-bit number: older when
      (other - this) mod 256 is 1 to 127, and stream 0's when they differ by
      128) is discarded.
   b. A configuration head leaves, on its own lane for a window write, and
      both streams' configuration heads can leave in one cycle. Top register
      writes take effect for every stub that leaves after them.
   c. A stub head may start an event only when the other stream's hold FIFO
      held no configuration word ahead of its first stub at the start of the
      cycle. If both heads are stubs of one tag that may start, both leave. If
      their tags differ, the older one (stream 0's if they differ by 4) is
      discarded and its stream's ``drop[s]`` set to that tag. The starting
      stub leaves, and ``cur`` becomes its tag.
   d. An EOE head that meets no EOE head on the other stream waits for its
      partner only while it is the only word in its hold FIFO, or while a stub
      of the other stream starts an event in the cycle. Otherwise it is
      discarded.

Every discarded word adds one to the discard counter, and every ABORT to the
abort counter. A released event adds one to the event counter, and its number is
recorded for the readout (see below). Legal traffic never causes a discard or an
ABORT. Both EOE words of an event come within its frame, so in legal traffic an
EOE's partner has entered the other hold FIFO before the next word of its own
stream has entered its own. An EOE with a word behind it and no partner in sight
has therefore lost its partner, to a core reset or a link error, and rules 3b
and 4d end the wait for it. Rule 2 works in the gap, so the EOE of an event
aborted by rule 3b leaves its hold FIFO in the gap's first cycle and takes no
entry that the next event's words need. Rule 4c keeps the last window writes of
one stream from being overtaken by the next event's stubs on the other lane, so
every event is judged with one set of windows. A configuration word behind a
stub was sent after that stub, so it does not hold back the other stream's
stubs, and if it reaches the head while an event is open, it aborts that event
by rule 3b. Outside the gap the barrier waits only for the link. In a cycle in
which no word leaves or is discarded and no event is aborted, one hold FIFO is
empty and the other is empty or holds a single EOE.

Lane prep and lanes
-------------------

For a stub, lane prep computes, with the Q0 and DQ values current when it left
the hold FIFO:

* ``phi_cell = floor(phi * NPHI / 32)``, which spreads the sector's 16384 phi
  units over exactly NPHI cells of 512 units (with NPHI = 40, ``phi + floor(phi / 4)``);
* ``step = (r * DQ) >> 6``, unsigned, at most 1007;
* ``p0 = phi_cell - floor(r * Q0 / 64)``, signed (phi at column 0's lower edge);
* the lane phi ``p0 + step``, 16-bit signed.

Q0 and DQ are therefore given in curvature units that already include the factor
NPHI / 32. NPHI is 40.

The lane phi on a lane word is always the phi at the lower curvature edge of
the column before the one that receives it. Each column's lane register loads
``lo = in.phi - in.step`` from the word it receives, and passes its own lane
register on unchanged. Column k therefore holds ``lo_k = p0 - k * step``. No
value leaves the 16-bit range: ``p0 + step`` is at most 23,600 and the upper
edge of column 23 at least -26,200.

Lane word (``laneN_in_*``, ``laneN_out_*`` at the tile):

========  ========  =============================================================
field     bits      meaning
========  ========  =============================================================
valid     1         an item is present
kind      2         0 stub, 1 EOE, 2 window write, 3 ABORT
data      42        as below
========  ========  =============================================================

==========  ======  ============================================================
kind        bits    fields of ``data``
==========  ======  ============================================================
stub        41:26   phi, signed, at the previous column's lower edge
stub        25:16   step
stub        15:13   layer
stub        12:8    bend
stub        7:0     stub address ``{stream, place}``
EOE         2:0     tag; other bits 0
window      17:13   column
window      12:10   layer
window      9:5     bend_lo
window      4:0     bend_hi
ABORT       2:0     tag of the aborted event; other bits 0
==========  ======  ============================================================

The EOE item on lane 0 and on lane 1 is always in the same cycle, and so is the
ABORT item. After either, both lanes are idle for at least 4 cycles.

Column
------

Column k (``k = 3 * tile_id + j`` in tile ``tile_id``, ``j`` = 0 to 2) has NPHI
phi cells. Each cell holds, for each layer 0 to 5, a set bit and the 8-bit stub
address that set it. ``bin(x) = floor(x / 512)``, and a bin is a cell when it
lies in 0 to NPHI-1.

A stub in column k's lane register in cycle t (``lo = lo_k``, ``hi = lo - step``)
hits the cells ``bin(lo)`` and ``bin(hi)`` (one cell when they are equal, none
that is outside the column) when ``bend_lo <= bend <= bend_hi`` for the column's
window of the stub's layer. For each hit cell whose bit for that layer is clear,
the bit is set and the stub address kept, at the end of cycle t+1. A bit that is
already set keeps its first address. When both lanes hit one cell and layer in
the same cycle, lane 0's address is kept.

An EOE item in the lane register in cycle t starts extraction. In cycle t+1 the
column marks every cell with at least five of its six layer bits set. In each of
the cycles t+2 to t+5 the marked cell with the lowest phi index is moved into
the column's readout queue and unmarked. At the end of cycle t+5 every set bit
of the column is cleared. At most four candidates per column and event are
taken, lowest phi index first. Further marked cells are dropped and not counted.
An ABORT item in cycle t clears every set bit at the end of cycle t+1 without
extraction. A window write in cycle t for this column takes effect for stubs in
the lane register from cycle t+1 on.

A candidate is ``{tag, column, phi index, layer mask, address of layer 5 ..
layer 0}``, with address 0 for a layer whose bit is clear. The readout queue has
8 entries. A candidate that finds the queue holding 8 entries at the start of
the cycle is dropped and not counted, even when the head leaves in that cycle.

Readout chain
-------------

Chain word (``ro_in_*``, ``ro_out_*`` at the tile): ``ro_valid`` and 68 bits of
``ro_data``:

=======  ==========================
bits     field
=======  ==========================
67:65    tag
64:60    column
59:54    phi index
53:48    layer mask
47:0     addresses, layer 5 in 47:40 down to layer 0 in 7:0
=======  ==========================

Each tile's chain register loads, every cycle, the west word when it is valid.
Otherwise it loads the head of one of its three readout queues: the head of the
oldest event (tag a is older than tag b when (b - a) mod 8 is 1 to 3), and of
the lowest column among equals. Where the heads' tags do not order (two tags
four apart, or three tags), the choice is free; legal traffic never has more
than two events in a tile's queues. The tile counts, for each tag, the words that its chain register
loads. When an EOE or ABORT item of tag t is in its first column's lane-0
register, the count of tag (t + 4) mod 8 is cleared, and a word of that tag
loaded in the same cycle is not counted. The clear runs four events ahead
because the chain is faster than the lanes: words of an event pass a tile
before the event's EOE reaches that tile's first column. Each queue head whose
tag has a count of 16 or more is removed and dropped in that cycle, and is not
a choice for the chain. The chain has no backpressure.

From tile 7 the chain returns to the top through five registers. The top keeps
two banks of 16 entries, one for each event parity. When the barrier releases
event n, bank ``n[0]`` takes tag ``n[2:0]`` and number n, and any entries still
waiting there are dropped (counted as lost). A returning candidate is written
into the bank of its tag's parity when that bank holds its tag and has taken
fewer than 16 candidates since it was assigned; otherwise it is dropped and
counted as lost. So the first 16
candidates of an event to reach the top are kept.

Each bank also takes a copy of MAXCAND when it is assigned, so an event is
judged by the value in force at its release. The copy matters because an event's
candidates return up to 63 cycles after its release, by which time a write in
the next configuration frame can have landed. A bank keeps at most its
copy's number of candidates. The copy is counted down one cycle after each
candidate that the bank keeps, and the bank is full when the copy equals the
count of last cycle's take, so a later candidate of the event is dropped and
counted as lost. With MAXCAND at 5, for example, the first five candidates of
an event to reach the top are kept and the rest add to CAND_LOST. A candidate
that returns in its bank's assignment cycle is judged with the new copy, which
is at least 1, so the cap never drops it.

A candidate that returns in the cycle of a release into its bank is judged
against the bank as that release leaves it, with tag ``n[2:0]`` and a count of 0.
It is kept under event n when it carries that tag, and dropped and counted as
lost otherwise.

The banks tell events apart by tag alone, so releases that come faster than the
candidates return can put a candidate under a later event of its tag. With b the
cycle in which event n is released, a candidate from column k = 3T + j (tile T,
j = 0 to 2) reaches the banks in cycle b + 19 + 2T + j when nothing is ahead of
it on the chain, and up to 63 cycles after the release when other candidates
are. The gap counter holds every release at least 5 cycles after the one
before, so event n+8, the next of the same tag, is released in cycle b + 40 at
the earliest. When eight releases fall within a candidate's return time, the
candidate is kept under event n+8's number. Legal traffic releases one event a
frame (128 cycles) and never does this. The test ``reassign`` drives it on
purpose, with a candidate that returns in cycle b + 43 behind twelve others.

Fetch
-----

The fetch serves the older bank (that of the event released earlier) before the
newer. It takes a candidate of the newer bank only when the older bank has no
waiting candidate and at least 64 cycles have passed since the older event was
released, because the older event's last candidates can reach the top up to 63
cycles after its release, behind the newer event's in the chain. It has two engines, engine 0 writing output FIFO 0 and engine 1 writing
output FIFO 1, each working on one candidate at a time. An idle engine whose
FIFO has room for the candidate's words takes a waiting candidate. Which of the
event's waiting candidates it takes, and which engine takes it, is free, so a
candidate may go out on either stream, and the order of candidates on a stream
is free. The words of one candidate are always contiguous on one stream.

A candidate needs one read for each set layer bit, on the stub store of that
address's stream. Each store serves at most 72 reads for one event. A candidate
whose reads would pass that on either store is dropped whole and counted at the
read cap. Each store serves one read a cycle, and an engine reads a candidate's
stubs on store 0 before those on store 1, and on each store in the order they
were written. A read is stale when its place has been written again since the
candidate's own stub was written there (a write in the same cycle counts). The
store counts its writes and keeps, for each tag, the count at the first stub
of the newest event with that tag, which tells how far each place of that event
lies behind the newest write. The engine writes the header word and
the stub words into its FIFO, and they become visible to the output stream only
when every read of the candidate was fresh. A candidate with a stale read is
dropped whole and counted as stale.

Candidate words
---------------

A candidate is a header word followed by one stub word for each set layer bit,
layer 0 first. A stub word is the 64-bit stub word as it arrived.

=======  ===============  ==================================
bits     field            value
=======  ===============  ==================================
63:62    type             11
61:54    event            event number
53:49    column           0 to 23
48:43    phi index        0 to NPHI-1
42:37    layer mask       five or six bits set
36:34    stub words       number of words that follow
33:0     0
=======  ===============  ==================================

Output streams and credits
--------------------------

Each output stream sends one word in a cycle in which its FIFO holds a visible
word and its credit counter is above zero, and the counter then falls by one.
Each cycle with ``candN_credit`` high adds one credit. The counter is 8 bits and
resets to zero. The fitter grants credits only while it sees ``candN_ready``
high, and after each rise of ``candN_ready`` at most the free places of its
buffer. Each word that leaves its buffer returns one credit. When
``candN_ready`` falls, the fitter discards a candidate that it holds only in
part; a word that it receives while ``candN_ready`` is low is not valid. At most
255 credits may be outstanding.

Resets and ready outputs
------------------------

``rst_n`` passes a two-register synchronizer to give the core reset. When
``rst_n`` is first sampled low at edge e, the top's logic is in reset from cycle
e+2 and the tiles' logic from cycle e+4, and ``stub_ready``, ``cand0_ready`` and
``cand1_ready`` are low from cycle e+2. When ``rst_n`` is first sampled high at
edge e, the top leaves reset in cycle e+2, the tiles in cycle e+4, and the three
ready outputs are high from cycle e+2. A word sampled at edge e+3 or later, while
``stub_ready`` is high, is judged as any other. ``rst_n`` must stay low for at
least 4 cycles of ``clk``. Words and credits that arrive in the cycles before
``stub_ready`` or ``candN_ready`` falls may be lost. While ``stub_ready`` is low
the stream inputs are ignored, and while ``candN_ready`` is low
``candN_valid`` is low and ``candN_credit`` is ignored.

A core reset clears every event, candidate, counter, credit, configuration
register and window, and the BIST engine. It does not touch the TAP, which keeps
running and keeps its instruction.

``trst_n`` resets the TAP asynchronously: the controller goes to
Test-Logic-Reset and the instruction to IDCODE. It must stay low for at least two
``tck`` periods. It does not touch the core: traffic and a BIST run go on.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts directly, so the
top is in reset, and its ready outputs are low, from the cycle e in which
``rst_n`` is sampled low, and the tiles from cycle e + 2, two cycles sooner than
in functional mode. While ``test_mode`` and ``scan_en`` are both high, ``clk`` is
ignored and the core runs on ``scan_clk``. The tester stops both clocks while
``scan_en`` changes; the chains and the rest of the test protocol are in the page
"Scan chains and test protocol".

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
0001. After Test-Logic-Reset the instruction is IDCODE.

===========  ====  ====================  ==================================================
instruction  code  data register         use
===========  ====  ====================  ==================================================
IDCODE       0001  32 bits               0x2514_8001 (see below)
BIST         1000  8 bits                start and read the memory BIST
STATUS       1001  192 bits              snapshot of the twelve status counters
BYPASS       1111  1 bit                 every other code also selects BYPASS
===========  ====  ====================  ==================================================

The IDCODE's fields:

=======  ================  ==========
bits     field             value
=======  ================  ==========
31:28    version           2
27:12    part number       0x5148
11:1     manufacturer      0
0        fixed             1
=======  ================  ==========

Data registers shift least significant bit first. BIST register: Capture-DR
loads bit 0 done, bit 1 pass, bits 5:2 fail (stub store 0, stub store 1, output
FIFO 0, output FIFO 1), bits 7:6 zero. Update-DR with bit 0 set starts a BIST
run, if the previous start has been acknowledged by the core. A start during a
run is ignored. A start after done begins a new run, which clears done, pass
and fail.

The start crosses to ``clk`` as a level request through ``qht_sync``. The
request rises at the rising edge of ``tck`` that ends Update-DR. A ``trst_n``
before that edge cancels the start, and one within two ``clk`` cycles after it
may cancel it. The core starts BIST on a rising edge of the synchronized
request and acknowledges by returning the synchronized level, and the TAP clears
its request once it sees the acknowledgement. A start whose request rises while the core is in reset is lost,
and done then stays low. A core reset during a run aborts it and clears done,
pass and fail. Done, pass and fail cross back through ``qht_sync`` and are stable
while done is high. Done rises two cycles after pass and fail have settled, and
falls two cycles before they clear, so a capture never reads done high with the
flags of another moment.

A BIST run takes about 1,300 cycles of ``clk`` and tests all four SRAMs with
March C- (write 0; up: read 0, write 1; up: read 1, write 0; down: read 0, write
1; down: read 1, write 0; read 0) on all 64 bits of every word. Starting BIST
takes the SRAMs from the functional logic and holds ``stub_ready``,
``cand0_ready`` and ``cand1_ready`` low until the next core reset, which must be
given before functional use.

STATUS: Update-IR to STATUS requests a snapshot, which crosses and returns in the
same way. Capture-DR loads the snapshot, which changes only on a request: a core
reset leaves it as it was, and a snapshot requested during a core reset reads
zeros. At least four ``tck`` cycles must pass between Update-IR and Capture-DR,
that is, at least four controller states between them (for example
Run-Test/Idle three times and Select-DR-Scan). Counter i occupies bits
16i+15:16i. Every counter is 16 bits, saturates at 0xFFFF and resets with the core.

====  ==========  ====================================================================
i     name        counts
====  ==========  ====================================================================
0     STUBS0      stub words accepted on stream 0
1     STUBS1      stub words accepted on stream 1
2     PERR0       words rejected on stream 0
3     PERR1       words rejected on stream 1
4     EVENTS      events released by the barrier
5     ABORTS      ABORT items sent into the array
6     DISCARDS    words discarded at the barrier, both streams
7     CAND_IN     candidates kept in the readout banks
8     CAND_LOST   candidates dropped at the banks (full, over MAXCAND, wrong tag, or not fetched in time)
9     CAP_DROP    candidates dropped at the read cap
10    STALE       candidates dropped by the staleness check
11    CAND_OUT    candidates made visible to the output streams, both streams
====  ==========  ====================================================================

Tile ports
----------

============================================  =====  =====  ==========================================
port                                          dir    edge   use
============================================  =====  =====  ==========================================
``lane0_in_valid``, ``lane0_in_kind[1:0]``    in     west   lane 0 word from the west
``lane0_in_data[41:0]``                       in     west   lane 0 word from the west
``lane1_in_*``                                in     west   lane 1 word from the west
``ro_in_valid``, ``ro_in_data[67:0]``         in     west   chain word from the west
``thru_in[287:0]``                            in     west   duplication bus
``scan_in[31:0]``                             in     west   scan chain inputs
``lane0_out_*``, ``lane1_out_*``              out    east   lane registers of the tile's last column
``ro_out_valid``, ``ro_out_data[67:0]``       out    east   chain register
``thru_out[287:0]``                           out    east   duplication-bus register
``scan_out[31:0]``                            out    east   scan chain outputs
``clk``                                       in     south  clock
``rst``                                       in     south  core reset from the top, active high
``scan_en``                                   in     south  scan shift enable
``tile_id[2:0]``                              in     south  tile number, tied at the top
============================================  =====  =====  ==========================================

Every tile output comes straight from a register. ``rst`` passes one register in
the tile before it acts. In the RTL ``scan_out`` is driven low; the scan
stitching of the layout connects the chains.

Where requests meet
-------------------

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
both lanes hit one cell and layer in a cycle    lane 0's address is kept
a stub hits a cell and layer already set        the first address stays
both lanes write one window in a cycle          lane 0's value is written
both streams write one top register in a cycle  stream 0's value is written
chain: west word and a local queue entry        the west word goes; the entry waits
chain: several local queues                     oldest event, then lowest column
more than four candidates in a column           the four lowest phi indexes are taken
more than 16 candidates of an event             the first 16 to reach the top are kept
more than MAXCAND candidates                    the first to reach the top, up to MAXCAND
                                                as it stood at the event's release, are kept
a candidate returns as its bank is reassigned   judged against the bank as the release
                                                leaves it
output stream a candidate takes                 free (engine and FIFO with room)
order of candidates on a stream                 free; a candidate's words are contiguous
configuration against traffic                   configuration only between events; a stub
                                                never starts an event while the other
                                                stream's FIFO holds configuration
BIST against functional access                  BIST wins; functional use needs a core reset
==============================================  ===============================================

Earlier releases
----------------

Releases 1.2 and 1.3 differ from release 2.0 in MAXCAND and the IDCODE alone:

=======  ==============================================  ===============  ================================
release  MAXCAND                                         IDCODE           built as
=======  ==============================================  ===============  ================================
1.2      none, address 0x02 is rejected as an unknown    ``0x0514_8001``  full layout
         register, and 16 candidates of an event are
         kept
1.3      as in release 2.0                               ``0x1514_8001``  ECO on release 1.2's layout
=======  ==============================================  ===============  ================================
