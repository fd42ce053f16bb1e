Quamash-HT plan
===============

Quamash-HT finds track candidates for one phi sector of the outer tracker. Stubs
arrive on two 64-bit link streams, cross a systolic Hough-transform array of 24
curvature columns, and every phi cell that collects five of the six layers in an
event becomes a candidate. The top then reads the candidate's stubs back from the
stub store and sends them to the fitter on two credit-based streams.

The block is built in ASAP7 at 1.35 GHz (740.7 ps) on two levels. The hardened
tile ``qht_tile`` holds three columns and is placed eight times in one row. The top
``qht_top`` holds the link logic, the stub store, the readout, the fetch, the
output streams, the test logic and all four SRAMs. Together they come to about
330,000 cells.

This plan describes release 2.0. Besides the track finding, it has the top
register MAXCAND, which caps the candidates that each readout bank keeps of an
event, and the IDCODE ``0x2514_8001``, whose version field can be changed in
metal. Both levels carry spare cells, so that later fixes can be made in the
metal layers alone.

Everything seen at the ports (word formats, barrier rules, chain, fetch, resets,
TAP registers and the outcome wherever two requests meet) is fixed in the
interface specification. Cycle numbers here follow the convention of the
interface specification, in which a word "in cycle c" is the value that its
register holds between edge c and edge c+1.

Data flow and pipeline
----------------------

Each stream has its own path through the top, and the array has two lanes, one
for each stream, so a stub never waits for a stub of the other stream. A word is
sampled into the stream's input register, judged and written to the stub store in
the decode stage, and placed in a 7-entry hold FIFO. The EOE barrier takes words
from the two FIFO heads. For a stub, lane prep then computes the phi at column 0's
lower curvature edge and the step to the next edge (a two-stage pipelined
multiply), and the injection register drives lane 0 or lane 1 into tile 0.

From there a stub moves one column a cycle, the tile-to-tile hop included. Each
column's lane register takes the phi at the previous column's lower edge,
subtracts the step to get its own lower edge, and passes the value on, so no column
needs a multiplier. The subtractor sits between the channel and the lane
register, and it is the only logic on the hop.

============  ==========================================  =======================
cycle         stage                                       place
============  ==========================================  =======================
0             input register                              top, west side
1             decode, stub store write, hold FIFO entry   top
2 and 3       lane prep (phi at column 0, step)           top
4             injection register                          top, next to tile 0
5 to 28       lane register of columns 0 to 23            tiles 0 to 7
29            column 23's cells written                   tile 7
============  ==========================================  =======================

An unheld stub therefore has its layer bit set in the last column in cycle 29,
three cycles inside the limit of 32 cycles that the requirements set for the path
without contention.

Holding at the barrier
~~~~~~~~~~~~~~~~~~~~~~

A stub is held only behind an EOE release and its gap, or behind the other
stream's window writes. In legal traffic the worst case is a stub of event N+1
in the first cycle of its frame while the later EOE of N came in the last cycle
of N's frame. Take E as the EOE's input register cycle. The EOE is decoded in
E+1, both EOE words leave the barrier in E+2, and the gap counter blocks the heads
in E+3 to E+6. The stub, sampled in E+1, could have left in E+3 and leaves in
E+7, so it is held four cycles and its last column is written in cycle 33 of its
own count. A window write backlog behind a release is also four words long, so rule
4c of the barrier holds a stub for at most the same four cycles. Both cases stay
one cycle inside the 34 cycles that the interface specification promises.

Note that five words wait in the hold FIFO in this case. The stream's words
sampled in E+1 to E+5 fill five entries by the start of E+7, and the word sampled
in E+6 is decoded in E+7 while the head leaves. A sixth entry lets the decode
stage judge that word by the FIFO's content at the start of the cycle and still
keep it, without waiting for the barrier's decision. The ``test=paced`` run
covers this case.

A core reset can tear an event so that it opens on one stream only, and its EOE
then waits for a partner that the reset lost. The barrier aborts that event
when the next event's first word reaches a head (rule 3b), which is two cycles
after that word's input register X, so the gap ends in X+6 and the word leaves
in X+7, a cycle later than behind a release. Six words then wait while the
seventh is decoded, so the FIFO has seven entries, and the aborted event's EOE
is discarded in the gap's first cycle so that it takes none of them. The first
stubs of that next event are held five cycles, and their last column is written
in cycle 34, at the limit. The ``test=reset_core`` run covers the case with
the next event at full rate on both streams and on one.

Units
-----

Planned cell counts are the architecture's estimates, to be replaced by the
counts of the first synthesis.

=====================  =====  ===============================================================  ================
unit                   level  function                                                         planned cells
=====================  =====  ===============================================================  ================
``qht_column``         tile   lane registers and subtractor, bin and bend-window check, NPHI   11,500 each
                              cells of six set bits and addresses, extraction, readout queue,
                              bend-window registers
``qht_tile``           tile   three columns, chain register and tag counts, duplication-bus    38,000
                              register, reset register
``qht_link_rx``        top    input and decode registers, word checks, hold FIFOs, barrier     4,500
``qht_config``         top    top registers Q0, DQ and MAXCAND, window writes into the lanes   400
``qht_lane_prep``      top    phi at column 0, step, injection register, two lanes             3,500
``qht_stub_store``     top    two SRAM wrappers, write gating, the tag written into each half  600
``qht_readout``        top    five return registers, two 16-entry banks, each with its room    6,000
``qht_fetch``          top    two engines, read cap counters, staleness check, header words    3,000
``qht_out_stream``     top    output FIFO on an SRAM, credit counter, output registers         800 each
``qht_tap``            top    IEEE 1149.1 controller, IR, BYPASS, IDCODE, BIST and STATUS,     1,200
                              version field
``qht_mbist``          top    March C- on the four SRAMs, result flags                         1,700
``qht_status``         top    twelve 16-bit saturating counters and their snapshot             2,400
``qht_top``            top    units above, eight tiles, clock mux, reset synchronizer, reset   26,000 own
                              pipeline, chain return
=====================  =====  ===============================================================  ================

The top also uses five small wrappers. ``qht_clock_mux`` selects ``scan_clk`` at
the root of the core clock tree, and ``qht_reset_sync`` is the two-register
synchronizer of ``rst_n``. ``qht_sram_128x64`` wraps the macro with its BIST muxes,
and ``qht_clock_gate`` wraps the integrated clock-gating cell. ``qht_version_bit``
is one bit of the IDCODE's version field, a buffer and two tie cells (see "TAP"
below). The handshakes between ``tck`` and ``clk`` go through ``qht_sync``. None
of the wrappers is larger than a few hundred cells.

Memories
--------

All four SRAMs are ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits, 8.36 x 33.6
um, every signal pin on M4 on its west edge). Each sits behind
``qht_sram_128x64``, which holds the BIST muxes and holds both enables low during
scan shift, so shift never writes the array.

=====================  ==============================================  =================  ==============
instance               contents                                        writer             reader
=====================  ==============================================  =================  ==============
stub store 0 and 1     stubs of stream 0 and 1, as a ring of 128       decode, on accept  fetch
output FIFO 0 and 1    candidate words for output stream 0 and 1       fetch engine 0, 1  output stream
=====================  ==============================================  =================  ==============

A stub store word is the stub as it arrived. Each stream writes its accepted
stubs to one place after another, so a stub stays until 128 more have come on
its stream, which is two full events or more.

The macro comes with a Liberty view at the typical corner only and has no GDS.
Every figure that rests on it is an estimate. This includes the SRAM paths at SS
and FF (timed from the typical view with sign-off's extra derate for a
typical-only view), the SRAM share of power (3 mW each, from the requirements),
and the layout checks around the macro, which see only its abstract.

Clocks, resets and modes
------------------------

==============  ================================================  =========  ====================
clock           source                                            period     modes
==============  ================================================  =========  ====================
``clk``         port ``clk``                                      740.7 ps   func, capture, bist
``scan_clk``    port ``scan_clk``, the tile's ``clk`` in shift    5 ns       shift
``tck``         port ``tck``                                      40 ns      every mode
==============  ================================================  =========  ====================

The three clocks are asynchronous to each other. ``qht_clock_mux`` at the root of
the core tree selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both
high, and the tester stops both clocks while ``scan_en`` changes. The tiles have
no clock of their own, so in shift their ``clk`` port carries ``scan_clk``. Every
clock gate takes ``scan_en`` as its test enable.

Resets
~~~~~~

``rst_n`` resets the core and ``trst_n`` the TAP, and neither touches the other
domain. The duplication bus has no reset at all, so the neighbor sector's stubs
keep flowing through every reset and through BIST. It is a plain register chain
with no handshake, so it is the one port that keeps working in reset.

``rst_n`` passes ``qht_reset_sync`` and is then used as a synchronous reset. The
top's logic is in reset two cycles after the first low sample, and the tiles two
cycles later, because the reset passes one register in the strip under the tile
row and one in each tile. The three ready outputs are registered and fall with the
top's reset, so the link and the fitter see every port closed while the logic
behind it is in reset. While ``stub_ready`` is low the stream inputs are ignored,
and while ``candN_ready`` is low the output stream sends nothing and ignores
credits. After the release the top accepts its first word at edge e+3 (for the
first high sample at edge e). That word reaches tile 0 in cycle e+8, four cycles
after the tiles have left reset.

The core reset clears every event, candidate, counter, credit, window, top
register and the BIST engine, and it aborts a BIST run. The TAP keeps running and
keeps its instruction. The snapshot changes only on a request, so a core reset
leaves the last one for the TAP to read, and a snapshot taken during a core reset
reads zeros. The BIST register reads done, pass and fail low once the cleared
flags have crossed, two ``tck`` cycles later. Done falls two cycles before pass
and fail clear, so a capture at any moment reads either the finished run's flags
or done low.

``trst_n`` puts the controller into Test-Logic-Reset and sets the instruction to
IDCODE.
The core sees the TAP's BIST and STATUS requests fall. Because the core acts only
on a rising request, a BIST run goes on, and its flags can be read once the TAP is
back.

The minimum lengths come from the registers that each reset must clear or flush.

* ``rst_n`` must be low for at least 4 cycles of ``clk``. A level that changes
  near an edge can resolve either way in the synchronizer, so a low of L cycles
  can give as few as L-1 cycles of core reset. The top and the tiles must be in
  reset together for at least one cycle, or the tiles, still running, would send
  chain words of an old event into a top that has already left reset (and counted
  them as lost on a counter that should read zero). The tiles' reset lags the top's
  by two cycles, so the core reset must last at least 3 cycles, and ``rst_n`` at
  least 4. The same 4 cycles also flush the two registers of each ``clk``-side
  ``qht_sync``, which carry no reset.
* ``trst_n`` must be low for at least two ``tck`` periods with ``tck`` running. The
  controller itself is reset asynchronously, but the ``tck``-side registers of the
  handshakes (the acknowledgements and the BIST flags) carry no reset, and two
  edges are needed to fill them with the core's current levels. Otherwise a stale
  acknowledgement could be taken for the acknowledgement of the next start.

Modes
~~~~~

=========  ================  =====================================================  ===========
mode       clocks            case analysis                                          levels
=========  ================  =====================================================  ===========
func       clk, tck          ``test_mode`` 0, ``scan_en`` 0                         tile, top
shift      scan_clk, tck     ``test_mode`` 1, ``scan_en`` 1                         tile, top
capture    clk, tck          ``test_mode`` 1, ``scan_en`` 0                         tile, top
bist       clk, tck          ``test_mode`` 0, ``scan_en`` 0, SRAM wrappers on BIST   top
=========  ================  =====================================================  ===========

In shift the clock mux select is fixed to ``scan_clk`` and in the other modes to
``clk``. In ``test_mode`` the reset synchronizer is bypassed, so the tester drives
the core reset directly. The tile has no memory, so it has no bist mode. During
BIST the tiles run in func with idle lanes.

Event timeline and fetch deadline
---------------------------------

The readout has to fetch every kept candidate of event N before a later stub
overwrites a stub that the candidate reads. Each stream writes its stub store as a
ring of 128 places, and a write reaches the SRAM four cycles after the stub's
decode cycle. Take E as the cycle in which the later EOE of N is in the input
register. E can be the last cycle of N's frame. Event N+1's frame then runs from
E+1 to E+128, and N+2's first stub is sampled in E+129, decoded in E+130 and
written in E+134.

Say N has n stubs on a stream and N+1 has m. The place of N's k-th stub on that
stream (from 0) is written again by the 128th stub after it, which is N+2's stub
number 128 - n - m + k. Event N+2 sends at most one stub a cycle on the stream, so
that write comes in E+134+D+k at the earliest, with D = 128 - n - m. A read that
the fetch issues in cycle c reaches the store, and is judged, in c+1. A read of
N's k-th stub is therefore fresh when it reaches the store in E+133+D+k or earlier.
D is 0 only when N and N+1 both carry 64 stubs on the stream. An earlier EOE only
moves E earlier and leaves the deadline where it is, so the late EOE is the worst
case.

Candidate cap
~~~~~~~~~~~~~

The top register MAXCAND (1 to 16, reset 16) sets how many candidates of an event
a bank keeps. Each bank loads a copy of it when the barrier assigns the bank to
an event, and this copy is the bank's room. An event is therefore judged by the
value in force at its release, even when a write in the next configuration frame
lands while its candidates are still coming back (they return up to 65 cycles
after the release).

The room is counted down one cycle late. A register holds last cycle's take and
its bank, the room drops by one a cycle after each kept candidate, and the bank
closes when its room equals that take. Only registers then decide whether a bank
is open. The judgement of a returning candidate is the readout's critical path,
and the versions of ECO 1 that gated the returning valid bit with the compare
missed setup by 203 to 504 ps (the record "ECO 1 on release 1.2's top", "What
failed on the way").

A MAXCAND write is judged on all of data bits 15:0, because the hold FIFO keeps
bits 7:0 only. Decode has no time left for a 16-bit compare, so the range is
judged from the input register and the verdict registered beside the decode
register. The deadline cases below take MAXCAND at its reset value.

Fetch engines
~~~~~~~~~~~~~

Each engine works on one candidate at a time and owns one output FIFO. An engine
takes a candidate in cycle s, writes its header and issues its first read in s+1,
and issues one read a cycle after that. Each stub word is written in the cycle
after its read. The FIFO has one write port, so a candidate with n stubs keeps its
engine for n+1 cycles. An engine reads a candidate's stubs on store 0 first, and
on each store in the order they were written. Each store serves one read a cycle.
When both engines want the same store, the older event's read goes first, and
among equals the engine that took its candidate first. The other engine then
reads its candidate's other store if it has a stub there.

An idle engine takes the oldest waiting candidate whose reads fall mostly on the
store that the other engine is not reading, and otherwise the oldest waiting one.
It waits, though, while all the offered candidate's reads fall on a store for
which the other engine still has two or more reads to issue. It then takes the
candidate in the cycle of the other engine's last read there, so the store stays
busy, and meanwhile the waiting engine is free for a candidate of the other store.

A candidate whose reads would take either store past 72 for its event is dropped
when an engine comes to it. An engine does not take a candidate of the newer bank
until 64 cycles after the barrier released the older event, and only while the
older bank holds no waiting candidate. The older event's last candidate can reach
its bank up to 65 cycles after the release, so it can find both engines on
candidates of the newer event and wait for one, at most seven cycles.

The deadline analysis counts on the fitter taking words at the rate we send them,
so that an engine always finds room in its FIFO. A fitter that withholds credit
delays the fetch, and the candidates that miss the deadline are counted as stale.

A bound on the fetch
~~~~~~~~~~~~~~~~~~~~

Let the kept candidates of N become ready in cycles a(1) <= a(2) <= ... with r(i)
stubs each, where ready means in the bank and, for a candidate of the newer bank,
64 cycles past the older event's release. Every read of N then reaches its store
by the largest over i of a(i) + r(i) + r(i+1) + ... + 1, whatever the order of
stores and stubs. The reason is that the fetch issues at least one read in every
cycle in which it has work:

* Take the last cycle a(i) in which a candidate becomes ready while no ready
  candidate waits or is held by an engine. An engine takes it in that cycle, and
  from then on until N's last read a ready candidate always waits or is held.
* An engine that holds reads issues one every cycle when it is the older engine
  or the only one with reads, because it gets the store of its next stub. Reads
  do not wait for FIFO room, which is taken at the take.
* A cycle in which neither engine holds a read follows a cycle in which both
  engines issued their last reads, one on each store, or else the one engine with
  work would still hold it. One engine takes a waiting candidate in that cycle.
  So every cycle without a read is paid for by a cycle with two.
* An engine waits for a hand-off only while the other engine holds two or more
  reads, and a candidate dropped at the read cap needs no more cycles than its
  reads would have.
* A candidate of N that finds both engines on candidates of N+1 waits at most
  seven cycles. This can only happen to a candidate that arrives after E+65,
  behind a train of N+1, when N has no other candidate waiting, so its bound is
  its arrival plus 14 at the most.

Counting from a(i)+1, the reads of the candidates that become ready from a(i) on
are therefore issued by a(i) + r(i) + r(i+1) + .... The sum runs over N's
candidates alone when the fetch has finished the event before N by the time N's
first candidate is ready. Otherwise it also takes in that event's candidates, and
the event before N then bounds the fetch. Its own last read reaches its store by
E+21 at the latest (the bound below, one frame earlier), and N's at most 96 reads
follow by E+117, well inside N's deadline.

Where N's candidates arrive
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted stage by stage for event N:

====================  ========================================================
cycle                 event N
====================  ========================================================
E                     later EOE in the input register
E+1                   decode, EOE enters the hold FIFO
E+2                   both EOE words leave the barrier, gap counter set to 4
E+3 to E+6            gap, nothing leaves
E+4                   EOE item in the injection register
E+5+k                 EOE in column k's lane register
E+6+k                 column k marks its cells
E+7+k to E+10+k       column k moves up to four candidates into its queue
E+8+k                 first candidate of column k can be loaded by the chain
====================  ========================================================

For tiles 6 and 7 (columns 18 to 23) the first candidates can enter the chain from
E+26 on. The chain moves one word a cycle from tile to tile and gives the west word
priority, and each tile drops its own entries of a tag once 16 words of that tag
have passed its chain register. A word in tile 7's chain register in cycle c is in
the five return registers in c+1 to c+5 and in its bank from c+6.

On its own, N's sixteenth candidate is in the bank by E+51, the latest when tile
6 sends four from column 20 and tile 7 sends twelve. Its word is then in tile 7's
chain register in E+45 (the reference model gives arrivals in E+36 to E+51).
Only words of N+1 can make N later. Say N+1's later EOE is in the input register
in cycle X. Its first candidate can be loaded in tile 0 in X+8 and is in tile 7's
chain register in X+16 at the earliest. If X is E+30 or later, that comes after
N's last word, and N's candidates arrive by E+51. If X is E+29 or earlier, N+1
sends at most 28 stubs on each stream, so D is 36 or more on both. Its words, 16
at most, hold the chain at tiles 6 and 7 for at most 16 cycles, so N's candidates
arrive by E+67.

Worst case
~~~~~~~~~~

The bound is largest when 16 candidates of six stubs arrive one a cycle as late
as the arrival window allows. The deadline is earliest for the first stub that N
wrote on a stream, with the least D:

=============================  ===============  ===========  ====================  ======
N's candidates                 last arrival     D at least   bound on last read    margin
=============================  ===============  ===========  ====================  ======
on their own                   E+51             0            E+133                 0
behind a train of N+1          E+67             36           E+149                 20
=============================  ===============  ===========  ====================  ======

So every kept candidate of legal traffic is fetched fresh with a prompt fitter,
for every order in which the candidates reach the bank and every split of their
stubs between the stores and between places. The margin of 0 cycles needs N and
N+1 to put 64 stubs each on one stream, N's 96 reads to be issued one a cycle with
no two in the same cycle, and the very last read to be of N's first stub on that
stream. The two engines read both stores at once for much of an event, so the
fetch comes in well ahead of the bound. The four-cycle delay of the store writes
is what makes the bound reach in the worst case.

Cases
~~~~~

Case A puts the first 16 candidates of N in tiles 6 and 7, every one with six
stubs, all on stream 0, and N+1 and N+2 follow back to back. N+1's EOE comes at the
end of its frame, so its candidates stay out of the way.

==============  ====================================================================
cycle           event N
==============  ====================================================================
E+23            EOE in column 18, tile 6's first column
E+26            tile 6 loads its first candidate, and one more in each later cycle
E+27 to E+38    tile 6's 12 candidates in its chain register
E+28 to E+39    the same 12 in tile 7's chain register
E+40 to E+43    tile 7's own four, after which tile 7 drops the rest of N
E+34 to E+49    the 16 candidates arrive in bank ``N[0]``
E+34            engine 0 takes the first candidate
E+40            engine 1 takes the second, in engine 0's last read
E+36 to E+107   store 0 serves 72 reads back to back for 12 candidates
==============  ====================================================================

Candidates 13 to 16 would take store 0 past its 72 reads and are dropped at the
read cap. The two engines take turns on store 0 and keep it busy in every cycle.

In case B, eight candidates of N have all their stubs on stream 0 and eight on
stream 1, all in tiles 6 and 7. Event N+1 is short. It has five stubs on each
stream in E+1 to E+5 and both EOE words in E+6, and its 16 candidates lie in tiles
0 and 1. They pass tile 6 in E+25 to E+40 as one train, and N's candidates arrive
in E+48 to E+63. In the combined case, N is case A's and N+1 has six stubs on
each stream in E+1 to E+6 and its later EOE in E+12. N's 16 candidates then arrive
in E+50 to E+65.

The script model/fetch_orders.py counts the fetch of these cases cycle by cycle
with the engine rules above, taking for each candidate the first stubs of N on
its stores and for D the least that the case allows. It also runs every order
of stores in which 16 candidates with all their stubs on one stream can reach the
bank, with five and with six stubs each, 100,000 random orders of candidates with
stubs on both stores, and a search (``--search 40``) that changes one candidate or
one arrival at a time toward a smaller margin, each in both arrival windows with
their least D. The margins show how far the two engines keep ahead of the bound.

====================================================  =====  ===================  ======
case                                                  D      last read of N       margin
====================================================  =====  ===================  ======
A                                                     0      E+107                31
B, stream 0 candidates first                          59     E+111                86
B, stream 1 candidates first                          59     E+128                69
combined                                              58     E+127                69
combined, stream 1 candidates first                   58     E+130                66
mixed candidates ahead of the capped store's (a)      68     E+136                67
every single-store order, on their own                0      E+114                22
every single-store order, behind a train              37     E+130                43
random mixed orders, on their own                     0      E+114                21
random mixed orders, behind a train                   37     E+130                42
searched mixed orders, on their own                   0      E+120                13
searched mixed orders, behind a train                 37     E+136                34
====================================================  =====  ===================  ======

The search ends on order (a) in both windows.

(a) N+1 as in the combined case with six stubs on each stream, and N's 16
candidates in this order of reads on stores 0 and 1: (3,3), (0,6), (3,3), (3,3),
(6,0), (0,6), nine of (6,0), then (3,2), whose stubs are N's first three on stream
0. With the stores written by halves, this order lost its last candidate.

The ``test=deadline`` run drives cases A and B, the combined case, case B with the
capped store's candidates behind the other store's, the combined case with the
stream 1 candidates first, and order (a) with its mirror image on the streams,
with N+2 at full rate on both streams.

Floorplan
---------

Tile
~~~~

The tile is sized for its routed area. The table gives the architecture's
estimates at NPHI = 32, with the flops counted from the registers that the
interface specification implies, beside the first synthesis at NPHI = 40.

===========================================  ==============  ======================  =================
item                                         estimate        first synthesis         routed
===========================================  ==============  ======================  =================
cell state (96 cells, 6 x 9 bits, mark)      5,280 flops     (120 cells) 6,600
readout queues (3 x 8 entries, 63 bits)      1,512 flops     not counted apart
lanes, windows, chain, bus, tag counts       880 flops       not counted apart
flops, total                                 7,700           9,500                   9,826
gates                                        30,000          23,699
cell area after synthesis                    4,900 um2       5,416 um2
routed cell area                             5,400 um2       6,770 um2 (25%)         6,949 um2
core area at 68%                             7,900 um2       9,956 um2               10,304 um2 (67.8%)
outline (core)                               109 x 72.9 um   122.2 x 81.5 um         124.31 x 82.89 um
===========================================  ==============  ======================  =================

The flops take 0.36 um2 each and the gates about 0.07 um2, which gives the 4,900
um2 after synthesis. On ASAP7, scan, the clock tree, hold buffers and repair add 8
to 24% by the routed layout. We size for 10% (5,400 um2) and at 68% get a core of
7,900 um2. At 1.5:1 with the long side east-west that is 109 x 72.9 um (270 rows
of 0.27 um). If the growth reaches 24%, the same outline would route at 76%, and
at 68% the tile would need about 115 x 77 um. The first routed tile, in the
second column's outline, came to 69.3%, so the core grew to 124.31 x 82.89 um
(2,302 sites by 307 rows), which routed at 67.8%. The die is 126.468 x 85.05 um,
and this outline is fixed at RTL freeze.

The three columns stand side by side as vertical stripes, with phi index rising
from south to north, so a stub's hit fans out north-south inside its own stripe.
Each column's lane registers and subtractor sit on its west side at mid-height and
its readout queue at the south. The duplication-bus registers sit toward the
east, where the port budgets below put them.

The west and east edges each carry 479 pins (two lanes of 45, the chain word of
69, the bus of 288 and 32 scan bits) on 72.9 um, which is 6.6 pins per um. M4 and
M6 run east-west in ASAP7. With pins on every third track (0.144 um on M4 and 0.192
um on M6) an edge has about 880 places, so 54% of them are used, and the places
under the M6 straps are left out. Every bus group keeps one order from south to
north on both edges, so that each wire across a channel runs straight. The south
edge carries ``clk``, ``rst``, ``scan_en`` and ``tile_id[2:0]``.

Top
~~~

The top region of about 85 um stands at the west end of the die, followed by the
eight tiles with a 10 um channel in front of each. A strip 10 um high runs under
the row and carries the clock trunk, the reset pipeline, ``scan_en`` and the
chain's return path with its five registers. M7 is vertical, so the top's
east-west wires in the strip and the top region use M2, M4 and M6.

* Width: 85 + 8 x (10 + 109) = 1,037 um, which is 1,040 um with the edge margins.
* Height: 10 (strip) + 72.9 (tile) + margins = 87 um.

The first placement corrected these figures (flow/qht_top/outline.py derives the
die from the tile's abstract). With the tile at 124.4 x 83.7 um for NPHI = 40, a
top region of 100 um (its first 84 um left no room for the duplication bus's
input buffers), tiles on a 134.2 um pitch (9.85 um channels, positions on the
0.192 um track grid so that tile pins meet the top's tracks), a 10.4 um strip and
a 15 um column east of tile 7 for the output port buffers, the die is 1,190.9 x
96.4 um.

The top region holds about 3,400 um2 of routed cells besides the four SRAMs
(1,124 um2 of macro). The stream inputs, the duplication-bus input, the JTAG pins
and the candidate outputs sit on the west part of the die's edges, and the
duplication-bus output and the scan outputs on the east edge.

Routing moved the SRAMs once, and the power grid moved them again. Standing in
two columns over the full height, they left only M6 for the horizontal wires
across most of the region (the macros block M2 to M4), and global routing
overflowed on the way to tile 0. A row along the region's south edge routed, but
put stub store 0 in the die's south-west corner, whose bump is VDD, and its VSS
current then had 54 to 68 um to the nearest VSS bumps (2.17% of static drop
against the top's 1.8%). The bumps alternate VDD and VSS on the 50 um grid, so the
line x = 50 um lies midway between a bump of each net in both bump rows. The
SRAMs now stand in two back-to-back pairs about that line, each macro 4 um from
its partner and with its pins facing out: the stub stores at the north edge, under
the stream pins, store 0 with its pins west and store 1 east, and the output FIFOs
at the south edge, with each candidate stream's pins beside its FIFO's pin edge.
Every macro's centre is then within 32 um of a bump of each net (55 um from the
nearest VSS bump before), and no corner of a macro is farther than 41 um. The
band of 19 um between the pairs keeps M2 and M4 across the region for the fetch,
which reads both stores and writes both FIFOs, and the 60 um east of the pairs
stay free for the way to tile 0 and the strip. Pairs with their pins facing in
across 26 um of logic (x = 28.6 to 71.4 um) were tried as well. Each macro's
centre then stood 42 um from a bump of one net, and the clock buffers in the rows
beside the north macros' pin edges dropped 2.4 to 2.5% (runs/qht_top_closure.rst,
"Third round").

Each SRAM stands on a site where no M5 track crosses its 24 nm edge pins. Where a
track did, the router dropped vias onto the pins whose M4 pads broke spacing to
the macro's own supply rails 48 nm inside, and 300 violations stayed. Each SRAM's
64 write-mask pins share one tie cell. With the top region at 120 um and a 25 um
column east of tile 7 for the 320 port buffers there, the die is 1,237.7 x 97.7
um. The duplication bus's 288 input buffers stand in a column at the region's
west edge, beside their pins, and drive the 120 um to tile 0 from there.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later fix can be made in the
metal layers alone. A cluster is a short run of unused gates and flops with their
own tie cells. A metal-only ECO takes the cells it needs from the nearest clusters
and wires them in, and leaves every cell of the base layers where it is.

Cell mix
~~~~~~~~

Every cluster holds the same cells, so an ECO can be planned from one table. The
mix follows what ECO 1 needed. Its new gates at x1 drove up to six loads and
missed setup by 27.7 ps until they were sized for their fanout, and a metal-only
change can't resize a spare. The two-input gates are therefore x2, ``INVx3`` and
``BUFx4`` are there as stronger drivers, and the ``AOI22`` and ``OAI22`` are x1,
the strongest of the library. Of ECO 1's 17 readout flops, 12
came out as ``SDFHx2`` in SLVT. At SS an ``SDFHx1`` in LVT launches 23 to 38 ps
later into 6 to 12 fF, so the spare flop is an ``SDFHx2``, and every spare gate
and flop is SLVT, the flavor that ECO 1's cells needed.

=========================  ============  ============  ==========================================
cell                       in the tile   in the top    use in a fix
=========================  ============  ============  ==========================================
``INVx1``, ``INVx3``       1 each        1 each        polarity, a small delay, a stronger driver
``BUFx4``                  1             1             repeater on a long wire
``NAND2x2``, ``NOR2x2``    2 each        2 each        any function of two inputs
``AOI22x1``                2             2             a select or an enable term
``OAI22x1``                1             1             the same in the other polarity
``XOR2x2``                 2             2             count and compare bits
``SDFHx2`` (scan flop)     1             2             a state bit
``TIELOx1``, ``TIEHIx1``   1 each        1 each        the cluster's own tie-offs
=========================  ============  ============  ==========================================

A cluster is 7.5 um of row (about 2.0 um2), or 8.9 um (2.4 um2) with the top's
second flop. Every gate input is tied to the cluster's ``TIELOx1``. A spare flop
has D, SI, SE and CLK on the same net, so it never toggles and stands on no clock
net and no chain. Outputs are left open, the ``TIEHIx1``'s included.

Cells are named ``spare_<cluster>_<cell>_<index>``, with the cluster numbered from
0, the cell named without its flavor suffix and the index counted from 0, and the
cluster's tie net is ``spare_<cluster>_tie_low``. For example,
``spare_12_NAND2x2_1`` is the second NAND2 of cluster 12. The index is needed
because a cluster holds two of several cells and an instance name must be
unique. The measurement scripts and a later ECO find the spares by these names.

At the top, the clusters are inserted after global placement and the scan
stitching, and before the clock tree. Each goes to the stretch of free row nearest to its grid
point that holds it whole, and a grid point with no such row within half a pitch
(one on an SRAM) is left out. The detailed placer then legalizes the clusters with
the rest. Every spare cell and tie net is dont_touch, so repair keeps them,
flops included. The tree builder stops on a dont_touch flop, so the clock tree's
hooks free the spare flops while it runs and hold them again before the repair
that follows. The tile's clusters go into its fill after routing (see "Effect on
the other targets").

Clusters at each level
~~~~~~~~~~~~~~~~~~~~~~

The floorplan check judges the tile's ceiling of 68% on the standard cells' share
of the core and reports the taps beside it, and the spares are judged the same
way. Release 1.2's routed tile stands at 67.4% of its 10,304 um2 core, which
leaves about 60 um2, and the spares take about half of that. Sixteen clusters on
a 4 x 4 grid, about 31 x 21 um apart, come to about 33 um2 (0.5% of the tile's
cell area) and bring the tile to about 67.7%.
No point of the core is more than half a pitch from a cluster in either direction,
so every tile cell stands within about 26 um (Manhattan) of one.

The top region is about 130 x 96 um less 1,124 um2 of SRAMs, and its rows are at
36.7%. Its clusters stand on a 10 x 9 grid at 12.0 x 10.6 um, less the points on
an SRAM, which leaves about 80 clusters and about 190 um2 and moves the region to
about 38.5%. The pitch is set by a change of ECO 1's size, 19 flops and 135 gates
at the readout banks. With two flops, two ``AOI22`` and two ``XOR2`` a cluster,
such a change finds its flops in the nearest 10 clusters and its AOI and XOR gates
in the nearest 12 to 16, all within about 30 um. The strip under the tiles gets a
cluster about every 100 um.

=====================  =======================  ==============  ==========  ===============
region                 grid                     pitch           clusters    spare area
=====================  =======================  ==============  ==========  ===============
tile core              4 x 4                    31 x 21 um      16          about 33 um2
top region             10 x 9, less the points  12.0 x 10.6 um  about 80    about 190 um2
                       on an SRAM
strip under the tiles  11 x 1                   about 100 um    11          about 26 um2
=====================  =======================  ==============  ==========  ===============

The spare report (``scripts/spare_report.py``, run by ``make spare-report-tile``
and ``make spare-report-top``) reads each level's final DEF. It gives the spare
cells by type, their area as a share of the level's cell area, the largest
distance from a logic cell to the nearest cluster and, at the top, the spare
capacity by type within 30 um of the readout banks (see the spare report in
runs/release_2_0.rst). It fails unless every spare input is tied, no spare output
drives a load, no spare flop is on a clock net or a chain, and the four buffers of
the version field stand on tie nets. ``make spare-report-fail`` shows it failing on
a copy of the tile's DEF with one spare input left open. Its figures are the
targets of the spare rows in the results table of the Quamash-HT overview
("Targets and results").

A spare 25 um away adds about 5 fF of wire to each net it joins, so metal-only
changes suit paths with room. The plan of every metal-only ECO gives the setup
slack of its paths at the flow's timing before the change. A change on paths with
less than about 50 ps of setup slack at SS is made as a base-layer ECO, as ECO 1
was.

Effect on the other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares count in the tile's utilization, in the SLVT share (about 6.5% of the
tile's cells and 22.6% of the top's, against 6.0% and 20.1% in release 1.3) and in
the cell counts. The targets check reports them apart from the hold buffers and
the scan flops. They are on no chain, so the chain lengths, the lockup latches and
the shift simulation are unchanged in kind. Their outputs drive nothing, so the
equivalence check and the gate-level runs see no difference. They never toggle
and add leakage only.

The tile's RTL does not change, and its margins are small (+0.85 ps setup and
+0.39 ps hold at sign-off). It was laid out again with the spares in its flow,
like the top, and that layout missed hold by 4.98 ps at FF on the duplication
bus, between ``thru_in`` and its ``thru_out`` register. Those paths must arrive
within a window of about 9 ps between the input budget's setup at SS and its
hold at FF, and the smallest buffer that the hold repair may use adds about 11
ps at FF and 25 ps at SS, so the repair can't place a path inside it. The spares
therefore go into release 1.2's tile instead, by a scripted ECO into the fill
(``flow/common/spare_eco.tcl``, ``make spares-tile``). Every start cell keeps its
place and every wire stays but for the tie nets and a few that the router moves
aside, and sign-off's frozen check holds the tile to release 1.2's layout. Each
spare cell takes the nearest fill that holds it, so a tile cluster spreads over
up to about 10 um of neighbouring rows. The record of release 2.0 gives the
figures (runs/release_2_0.rst).

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO on release 2.0 changes wires and vias only. Its sign-off
configuration's ``[frozen]`` table holds ``base_layers`` (the same cells in the
same places, fill included), the ports, the pins and the outline, and its goals
for cells_added, cells_removed and cells_moved are all zero. The ECO script finds
the spares it uses by name, takes their inputs off the tie net and wires them in.
A bit of the IDCODE's version field is changed the same way (see "TAP"). The first
such ECO is the job after release 2.0.

Power grid
----------

The tile uses M1 and M2 rails along the rows, vertical M5 straps and horizontal M6
straps, and has its power pins on M6. We start with straps on a 10.8 um pitch (40
rows) and set their width from the first IR-drop run. The top adds M7, M8 and M9
straps and feeds them from bumps on a 50 um grid over the whole block, VDD and
VSS alternating. The IR analysis takes the bump positions as its sources.

The requirements allow 3% static drop per rail at 1.25 times the power of the
worst-case event, which is 2.4% at the workload's own power. The drops of the two
levels add, so we split the 2.4% into 1.8% for the top and 0.6% for the tile. The
top gets the larger share because it carries the current of all eight tiles from
bumps of one net about 70 um apart, while no cell of a tile is more than a few um
from an M6 strap that the top feeds from above. At 0.7 V the shares are 12.6 mV
and 4.2 mV. Power is taken from the bench's worst-case events (``test=worst_case``:
full stub rate, every cell of every column hit, the duplication bus toggling in
every cycle), and the drops of the two levels, measured at that power, are added
and scaled by 1.25 for the requirement.

As built, the top joins its M2 rails straight to M7 straps every 5.4 um, with a
cut pitch of 78 nm on the via stacks (pdngen's default arrays broke V6 spacing),
and the tiles' M6 straps to M7 the same way. M8 and M9 carry only power, so both
hold pairs of 1.96 um straps every 6 um, near the kit's limits of 2 um width and
1 um spacing. Each bump lands on a 16 um pad over two or three M9 straps of its
net. The SRAMs have M5, M6 and M7 straps of their own. The top meets its share on
VDD but not on VSS, whose current reaches the SRAMs in the south-west corner from
bumps 50 to 80 um away, because the corner's bump is VDD (runs/qht_top_closure.rst).

Clock tree
----------

The ``clk`` pin and the clock mux sit on the south edge at the middle of the tile
row, in the channel between tiles 3 and 4 (x of about 566 um). From there a
symmetric trunk in the strip branches to the middle of each half of the row, then
of each quarter, and then to each tile's clock pin. The top region gets a ninth branch from the west
side, and every branch has the same wire length and the same number of buffer
stages. The balance then holds at SS and at FF alike, because it never trades wire
against buffers, whose delays scale differently across corners.

The top's registers are balanced to the tiles' registers, that is to the tile's
clock pin plus the insertion delay from the tile's timing view. Adjacent tiles'
clock pins must be within 40 ps of each other, which the hop needs (see below),
and the top's own port registers within 37 ps of the mean of its registers at both
corners. The whole hierarchy stays within the 120 ps that the requirements allow.

As built, the tree is the tree builder's own from the clock mux, with the tiles'
clock pins as sinks that carry the insertion delay of the tile's timing view, a
skew bound of 25 ps and register clock edges held under 60 ps. Each tile builds
its tree from its ``clk`` pin the same way (latency 220 ps at SS, skew 12.4 ps).
The skew script measures the balance on the flat design (see the design review,
R7).

The mux is an ``OA22x2`` beside the clock pins, with its two select gates next to
it. Synthesis gives it as an ``OA222`` with a consensus term, which puts ``clk``
on two of its pins. The timer then launches through the slower and captures
through the faster, 33 ps on every path at SS, so the floorplan swaps it. The
tester stops both clocks while the select changes, so the consensus term guards no
edge.

The symmetric trunk was built by script and tried on the routed top (the top's
closure record in runs/). It brought the eight tiles' clock pins within 7 ps of
each other at SS. Its long wires and large buffers, though, tracked the corners
differently from the top's own tree under it, tile 7's outputs needed 117 ps of
hold buffers at FF, and the top's setup got 8 ps worse. So the tree builder's tree
stands, whose adjacent tile pins lie 11.7 ps apart.

Port budgets
------------

The top's budgets come from the requirements: 330 ps input delay on the streams,
300 ps output delay on the candidate streams, and 370 ps each way on the
duplication bus. The credit and ready signals take the candidate interface's 300
ps. That leaves the top 389 ps from a stream pin to its input register and 419 ps
from an output register to its pin. The duplication bus gets 349 ps on each side,
in which its wires cross the top region to tile 0 or leave tile 7 at the east
edge.

The tile's budgets come from the hop between adjacent tiles, where every tile
output is a register and the receiving tile's subtractor is the only logic. The
channel wire takes about 30 ps and the adjacent skew 40 ps. The two budgets must
add up to at least the period plus the channel and the skew, less one
uncertainty (789 ps). Otherwise the flat hop could fail while both tiles pass
their own checks. We split them so that the sending side keeps some room, since
its register drives the pin straight through a port buffer:

* The output delay is 600 ps. It leaves the sending tile 740.7 - 600 - 22 = 119 ps
  for its clock-to-output and the wire to its pin.
* The input delay is 119 + 30 + 40 = 189 ps, rounded to 190 ps. It leaves the
  receiving tile 740.7 - 190 - 22 = 529 ps for the subtractor and setup, which is
  plenty for a 16-bit prefix subtractor.

The scan hop leaves a lockup latch, which opens on the falling edge. ``scan_out``
therefore takes 200 ps, so the sending side has 519 ps from the rising edge, half
of it behind the latch, and ``scan_in`` takes 588 ps (519 + 30 + 40), which
leaves 131 ps from the pin to the first scan flop. Nothing leaves the latch before
the falling edge, so the minimum input delay of ``scan_in`` is 300 ps. At the top,
``scan_out`` leaves tile 7's latch. The tester reads it only in shift, and after a
capture it strobes the first bit a whole shift period later, so outside shift
``scan_out`` need only settle within the cycle (an output delay of 100 ps for the
wire off the block).

The south inputs ``rst`` and ``tile_id`` come across the strip from the top's
registers, with no channel skew, and take 150 ps.

``thru_in`` takes 518 ps. In tile 0 it comes from the top's port, which keeps 370
ps outside the block, and crosses about 110 um of the top region, so the tile may
spend only 200 ps from its pin to the bus register. Together with the 600 ps
output budget this put the bus registers at the tile's east edge, with no setup
slack left for hold repair on the way in. ``thru_out`` needs less than 600 ps,
because it feeds either the next tile's 518 ps ``thru_in`` or the top's 370 ps
port behind the column east of tile 7 (370 + about 50 ps for the column and the
port buffer). It takes 420 ps, and 518 + 420 = 938 ps is well above the hop's 789.

For hold, the same hop gives the tile a minimum input delay of -15 ps (a
fast-corner clock-to-output of about 25 ps less the 40 ps skew, an estimate until
the tile's timing view exists). The register-to-register bits (chain, bus, scan)
need that much delay inside the tile, which the router's hold repair adds. The
flat timing of the whole block checks the hop directly.

Test
----

Scan
~~~~

The design uses 32 scan chains. Each starts with a segment of the top's flops in
placement order and then runs through tiles 0 to 7, entering each tile at
``scan_in[i]`` on its west edge and leaving at ``scan_out[i]`` on its east edge.
Every tile has 32 segments, each a band of flops ordered west to east, so the
segments differ by at most one flop. A lockup latch (``DLLx1``) ends every segment
of the top and of every tile, which covers each crossing between the tiles' and the
top's clock trees. The TAP's own flops stay out of the chains.

As built in release 1.2, each tile segment holds 307 or 308 flops and each top
segment 163 or 164. A segment runs west to east in its band and, in the top,
returns from the far east of the strip toward tile 0, so that its first and last
flops stand next to the port or latch that they meet (the scan flops' SI checks
are timed in every mode, and a port or latch has only part of a period). The
chains hold 2,618 to 2,627 flops (0.34% apart), one load takes 13.1 us at 200 MHz,
and the chain wiring is 4.68% of the tile's routed wire length. The synchronizers'
first stages stay out of the chains. In the RTL the tile's ``scan_out`` is driven
low, and the scan stitching of the layout connects the chains. The chain order and
the tester's protocol are in the page "Scan chains and test protocol", which the
chain trace writes from the final layouts. Release 2.0 stitches its chains again
in its own layouts, with the flops of MAXCAND and of the banks' room among them.
The spare flops stay off every chain.

TAP
~~~

``qht_tap`` is an IEEE 1149.1 controller with a 4-bit instruction register and the
IDCODE, BIST, STATUS and BYPASS data registers that the interface specification
lists in its TAP section. It runs on ``tck`` in every mode. ``tdo`` changes on the
falling edge.

The IDCODE is ``0x2514_8001``. Its version field (bits 31:28, 2 in release 2.0)
comes from four instances of ``qht_version_bit``, ``u_tap.u_version_28`` to
``u_tap.u_version_31``. Each is a ``BUFx2`` (``u_buffer``) whose input sits on one
of the bit's own two tie cells (``u_tie_low``, ``u_tie_high``). A metal-only
revision changes a bit by moving the buffer's input to the other tie net, so all
three cells must come through synthesis and layout as they are. Synthesis keeps
them by a dont_touch attribute in the RTL. That attribute does not reach the
layout database, where timing-driven placement removes buffers on tie nets,
dead-logic removal takes the unused tie cell and tie repair replaces the other.
The layout therefore marks the twelve cells and their nets dont_touch from the
floorplan on. The spare report checks that the four buffers exist, each with its
input on a tie net, and that they read version 2.

BIST
~~~~

``qht_mbist`` runs March C- on all four SRAMs at once at the core clock, on all 64
bits of every word. March C- has ten operations per word. We give each read and
each write its own cycle to avoid a read and a write of one address in the same
cycle on the 1R1W macro, so a run takes 10 x 128 = 1,280 cycles plus a few of
pipeline, about 1,300.

The start crosses from ``tck`` to ``clk`` as a level request through ``qht_sync``.
The core starts on the rising edge of the synchronized level and returns that
level as the acknowledgement, and done, pass and fail cross back the same way,
each bit through its own synchronizer. Their paths may differ by up to one
``clk`` period, so no two of the flags change within two cycles of each other:
pass is loaded two cycles before done rises, and a core reset or a new start
clears done two cycles before pass and fail. The STATUS snapshot uses the same
handshake. The ``clk``-side synchronizers and the
edge detector keep running through a core reset, so a request that rises while the
core is in reset is seen as already high afterwards, and that start is lost, as
the interface specification requires.

Sizing parameter
----------------

``NPHI`` is the number of phi cells per column, 32 in the plan, and 16 to 40 are
accepted. It moves the size and not the throughput. From the estimates above a
column is about 2,500 cells plus 280 for each phi cell, so a tile is about 11,000
+ 840 x NPHI cells and the block about 114,000 + 6,720 x NPHI. NPHI = 32 gives
329,000 cells. NPHI is set after the first synthesis so that the eight tiles and
the top come nearest 330,000 cells, and the measured counts and the choice go into
the table below.

=============================  ==================  ==================  ==================
figure                         plan (NPHI = 32)    first synthesis 32  first synthesis 40
=============================  ==================  ==================  ==================
cells per tile                 38,000              28,582              33,199
flops per tile                 7,700               8,084               9,500
cell area per tile             4,900 um2           4,583 um2           5,416 um2
cells of the top, own          26,000              21,678              21,678
cells, whole block             330,000             250,334             287,270
=============================  ==================  ==================  ==================

NPHI is 40, the largest accepted value, because it brings the block nearest
330,000 cells. Even so the tile stays about 13% under its estimate and the top's
own logic about 17% under, so the block has about 287,000 cells. We do not pad
the design to close the gap. The counts come from the first synthesis at the slow
corner (runs/runs.csv). The top's own count was taken with the tiles as black
boxes and does not change with NPHI.

Lane prep scales each stub's phi by NPHI / 32, so the sector's 16,384 phi units
always span exactly NPHI cells of 512 units and every cell of a column can be hit.

RTL freeze
----------

The RTL of release 1.2 was frozen at commit ``a70ed78``. Both levels had gone from
it through scan, clock trees, routing and GDS and through a whole sign-off run,
and none of those runs called for an RTL change. An RTL change needs a reason from
a report, a review or a failing test, named in its commit message. The tile's
outline (126.468 x 85.05 um) and its pins are fixed with it, since the top is
built around the tile's abstract.

Release 2.0 reopens the frozen RTL because, as a full-layer revision, it takes in
ECO 1 and the IDCODE's version field. ECO 1 (release 1.3) was a set of patches
applied to a copy of the sources and a script on release 1.2's layout. Its RTL
patches (MAXCAND in ``qht_config``, the range flag in ``qht_link_rx``, each bank's
room in ``qht_readout`` and their wiring in ``qht_top``) are now part of the RTL,
and its patches to the reference model, the bench and the cases went into those
in the same way. The version field comes from tie cells and reads 2. Nothing else
in the RTL changes, so release 2.0 has release 1.3's function, and the tile's RTL
is release 1.2's. Both levels are laid out again from this RTL, now with spare
cells, and both are signed off at the same locked limits.

ECO 1's own files have left the tree. They stay in the history up to commit
``095bd77``, and ECO 1's record stays in runs/. Release 1.2 (commit ``b8b7cd8``)
and release 1.3 (commit ``feae51d``) can still be built from their own commits,
and their records stay in runs/ as well.

The design's own bench keeps at most twelve runs, the most that sign-off allows,
and sign-off's gate-level check repeats every one of them on every final netlist.
MAXCAND is therefore exercised inside one of the twelve, the configuration run
(``test=config``), so that the final netlists run it too. The five directed
MAXCAND cases (``test=maxcand_one``, ``maxcand_mid``, ``maxcand_full``,
``maxcand_switch`` and ``maxcand_reject``) stay as extra runs.
