Quamash-HT integration notes
============================

Quamash-HT is one hardened block, ``qht_top``, in ASAP7. It holds eight tiles
``qht_tile`` in one row and the top's own logic with four SRAM register files at
the west end. The chip sees a long, flat rectangle with the stub streams entering
on the north edge, the candidate streams, resets, TAP and clocks on the south
edge, and the 288-bit duplication bus and the 32 scan chains crossing from the
west edge to the east edge. Power comes from above, through bumps on a 50 um grid.

The outline and every pin position below are read from the top's final DEF
(``build/flow_top/qht_top/results/6_final.def``) of release 2.3, whose DEF has
the SHA-256 prefix ``11aca589ae06``. Releases 2.2 (``aae8c77a057b``), 2.1 (``9e410a38362e``), 2.0
(``8d0c31fb0f14``) and 1.2 (``591583ea513e``) were made by the same floorplan and
pin scripts on the same outline. The clock arrivals come from the flat timing of
release 2.3's netlists
with the tile's. Constraint figures are those of
``constraints/`` and layout settings those of ``flow/qht_top/``.
Coordinates are in um from the die's lower left corner.

Register file views
-------------------

The four SRAMs are the kit's ``fakeregfile_128x64``. It has a Liberty view at the
typical corner only and an abstract (8.36 x 33.6 um), but no layout of its own.
The GDS of the block therefore holds four empty cells of that name, at the
places the DEF gives, which the chip's DRC and LVS must treat as black boxes.

Its one Liberty view stands in at the slow and the fast corner. The constraints
scale it by the spread of the kit's own RVT ``BUFx2`` between corners, over the
buffer's whole delay tables: 1.24 to 1.60 at SS and 0.67 to 0.77 at FF. The scale
applies to its delays and to its setup and hold checks, and never by less than
10% each way, so SS times its delays at 0.90 to 1.60 and its checks at 1.60, and
FF its delays at 0.67 to 1.10 and its checks as typical. Every path into and out
of the four SRAMs meets timing so (``make sram-corners``). The table gives the
figures with which the memory still closes. Each is the memory's own figure as
timed plus the worst slack of its pin group, in functional mode at 740.7 ps.

=================================  ===========  ===========  ===============
memory figure                      typical      SS           FF
=================================  ===========  ===========  ===============
clock to read data, at most        218 ps       446 ps       559 ps
clock to read data, at least       218 ps       7 ps         8 ps
setup, address, data and enables   50 ps        240 ps       448 ps
hold, address, data and enables    50 ps        146 ps       66 ps
=================================  ===========  ===========  ===============

The figures are release 2.3's. The binding paths are the BIST's compare of read
data into ``u_mbist.fail`` at SS (97.6 ps of slack at a clock to read data of
349 ps) and stub store 1's write data from the store's own write registers at
FF (27.8 ps of hold). A real memory whose views exceed these
figures needs the block's timing closed again. Every figure below that rests on
the register file is an estimate.

Outline
-------

========================  =========================================================
item                      value
========================  =========================================================
die                       1,237.734 x 97.740 um (120,976 um2)
tiles                     126.468 x 85.050 um each, at y = 11.52 um, x = 130.944 um
                          for tile 0 and then on a 136.32 um pitch to tile 7
channels between tiles    9.852 um
top region                the 130.944 um west of tile 0, with the four SRAMs in two
                          back-to-back pairs about x = 50 um, at the north and the
                          south edge
port buffer column        the 26.082 um between tile 7 and the east edge
========================  =========================================================

Every signal pin stands on the die's edge, 0.1 um long and as wide as its layer's
default wire.

Pins
----

Positions are pin centres along their edge. "Bit 0 first" means that bit 0 is at
the low end (south on the west and east edges, west on the north and south edges)
and the index rises from there.

=============  =================================  ====  =====  ==================  ====================  ==================================
group          pins                               bits  edge   layer               position (um)         order
=============  =================================  ====  =====  ==================  ====================  ==================================
bus in         ``thru_in[287:0]``                 288   west   M4 (177), M6 (111)  y 39.948 to 89.772    bit 0 first
scan in        ``scan_in[31:0]``                  32    west   M4 (20), M6 (12)    y 89.936 to 95.388    bit 0 first
bus out        ``thru_out[287:0]``                288   east   as ``thru_in``      y 39.948 to 89.772    bit i level with ``thru_in[i]``
scan out       ``scan_out[31:0]``                 32    east   as ``scan_in``      y 89.936 to 95.388    bit i level with ``scan_in[i]``
stream 0       ``stub0_valid``,                   65    north  M5                  x 3.996 to 58.524     valid, then bit 0 first
               ``stub0_data[63:0]``
stream 1       ``stub1_valid``,                   65    north  M5                  x 62.556 to 117.084   valid, then bit 0 first
               ``stub1_data[63:0]``
candidates 0   ``cand0_valid``,                   67    south  M5                  x 13.980 to 37.020    valid, bits 0 to 63, ready, credit
               ``cand0_data[63:0]``,
               ``cand0_ready``, ``cand0_credit``
candidates 1   ``cand1_valid``,                   67    south  M5                  x 62.988 to 85.980    valid, bits 0 to 63, ready, credit
               ``cand1_data[63:0]``,
               ``cand1_ready``, ``cand1_credit``
resets, TAP    ``stub_ready``, ``rst_n``,         7     south  M5                  x 90.012 to 96.012    as listed, west to east
               ``tck``, ``tms``, ``tdi``,
               ``trst_n``, ``tdo``
clocks, modes  ``scan_clk``, ``clk``,             4     south  M5                  x 669.804 to 674.316  as listed, west to east
               ``test_mode``, ``scan_en``
supply         ``VDD``, ``VSS``                   2     top    M9                  straps, see below
=============  =================================  ====  =====  ==================  ====================  ==================================

Each bus pin on the west and east edges sits on the track of the tile pin that it
feeds or that drives it, so the wires run straight along the row, and the two
edges carry the bus and the chains at the same heights. ``clk`` (x = 671.292)
stands in the channel between tiles 3 and 4.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to south
over the whole height (y 1.071 to 96.669), 1.96 um wide. ``VSS`` straps stand at
x = 2.08 + 6k um and ``VDD`` straps 3 um east of them, at x = 5.08 + 6k um (k = 0
to 205, centres). Under them, M8 straps of 1.96 um run east to west, ``VSS`` at
y = 2.08 + 6k and ``VDD`` at y = 5.08 + 6k um (k = 0 to 15). M7 straps every
5.4 um join the tiles' M6 straps, the rails of the top's rows and the SRAMs' own
grids.

The grid was designed for bumps on a 50 um grid over the die. The first bump sits
25 um in from the lower left corner, and ``VDD`` and ``VSS`` alternate in both
directions, which gives two rows (y = 25 and 75 um) of 25 bumps each, 25 of each
net. Bump (i, j) at x = 25 + 50i, y = 25 + 50j is ``VDD`` when i + j is even.
Each bump lands on a pad of 16 um, which must join every M9 strap of its net that
runs under it (two or three straps). The IR analysis feeds the bump's current in
along those straps, at points 2 um apart under the pad (the points of
``signoff/qht_top.power.toml``, written by ``make power-sources``).

The requirements allow a static drop of 3% per rail at 1.25 times the power of
the worst-case event, which is 2.4% at the workload's own power. The block spends
all of it: 1.8% in the top's grid and 0.6% in the tile's (12.6 mV and 4.2 mV at
0.7 V). The analysis takes every bump as an ideal source, so no part of the 3% is
left to the chip. The drop in the bumps, the chip's redistribution and the
package comes on top and must be budgeted by the chip. In release 2.3, at the
worst-case events' power, the tile drops 0.50% and the top 1.68% on VDD and
1.62% on VSS. Both added come to 2.73% at 1.25 times the power. The worst point
of each rail is an SRAM of the stub store (43.8, 74.4 um on VDD). The north half
of the west strip, where the rails end beside the duplication bus's port
buffers, holds those buffers and no other placed logic. The block then draws
149.6 mW, 12.22 mW in each tile and about 51.8 mW in the top. The spare
cells never toggle and add leakage alone. The requirements count
3 mW for each SRAM, and any power figure that includes the SRAMs is an estimate.

Clocks
------

The three clocks are asynchronous to each other. The constraints give every clock
a 50% duty cycle and an uncertainty of 22 ps for setup and 8 ps for hold.

==============  ===============  ======================  ==========================  ==========================
clock           period           source                  reaches                     modes
==============  ===============  ======================  ==========================  ==========================
``clk``         740.7 ps         the chip's core clock   the core tree, via the mux  functional, BIST, capture
                (1.35 GHz)
``scan_clk``    5 ns (200 MHz)   the tester              the core tree, via the mux  scan shift
``tck``         40 ns (25 MHz)   the tester              the TAP alone               every mode
==============  ===============  ======================  ==========================  ==========================

The clock mux ``qht_clock_mux`` sits at the root of the core tree and selects
``scan_clk`` when ``test_mode`` and ``scan_en`` are both high. It is one plain mux
cell, so it must only switch while both clocks are stopped low. The core tree
feeds every tile's ``clk`` pin and every register of the top but the TAP's, which
run on ``tck``.

In the flat timing of both final netlists with their parasitics (``make
clock-skew``), ``clk`` reaches the block's 84,813 clocked flops 475.6 to 524.2
ps after the pin at SS and 276.4 to 313.1 ps at FF, in release 2.3. The skew is
48.6 ps at SS and 36.7 ps at FF across the
whole block, and at most 12.4 ps within a tile. The spare flops have their clock
pins tied and are not counted. The chip must plan its own clock at ``clk`` with these
delays, because the port budgets below count from the mean arrival at the
registers.

The TAP's handshakes with the core (BIST start and results, STATUS snapshot)
cross between ``tck`` and ``clk`` through two-register synchronizers inside the
block and need nothing from the chip.

Resets
------

==========  ==============================  =====================  ============================================  ==========================
reset       kind                            minimum length         clears                                        leaves alone
==========  ==============================  =====================  ============================================  ==========================
``rst_n``   active low, asynchronous to     4 cycles of ``clk``    every event, candidate, counter, credit,      the TAP and the
            ``clk``, two-register                                  configuration register and bend window, and   duplication bus
            synchronizer                                           the BIST engine
``trst_n``  active low, asynchronous        2 periods of ``tck``   the TAP controller (to Test-Logic-Reset) and  the core: traffic and a
                                                                   its instruction (to IDCODE)                   BIST run go on
==========  ==============================  =====================  ============================================  ==========================

When ``rst_n`` is first sampled low at edge e, the top's logic is in reset from
cycle e+2 and the tiles' from cycle e+4, and ``stub_ready``, ``cand0_ready`` and
``cand1_ready`` are low from cycle e+2. Leaving reset takes the same cycles. No
input is taken while its ready output is low. The path from ``rst_n`` to the
synchronizer is bounded to one ``clk`` period and that from ``trst_n`` to the TAP
to one ``tck`` period, both without a hold check.

In test mode the synchronizer is bypassed and ``rst_n`` acts directly, two cycles
sooner. A core reset is needed after a BIST run and after a scan session, before
functional use.

Modes
-----

=============  =============  ===========  ================  =============================================
mode           ``test_mode``  ``scan_en``  core tree clock   use
=============  =============  ===========  ================  =============================================
functional     0              0            ``clk``           normal operation
BIST           0              0            ``clk``           memory BIST, started and read through the TAP
scan shift     1              1            ``scan_clk``      load and unload of the chains
scan capture   1              0            ``clk``           capture pulses between shifts
=============  =============  ===========  ================  =============================================

In functional use the chip holds both pins low. ``scan_en`` alone, without
``test_mode``, leaves the core on ``clk`` but still switches every scan flop to
its scan input and turns the SRAMs' enables off, so it must stay low too.

Both pins change only while ``clk`` and ``scan_clk`` are stopped low, with at
least one shift period (5 ns) between a change and the next clock edge. The
layout times ``scan_en`` against one whole ``clk`` period with no delay outside
the block, so that it reaches every flop, clock gate and SRAM wrapper across the
die before the next edge. ``test_mode`` is set at the start of a test session and
cleared at its end. The scan sequence is given in the page "Scan chains and test
protocol".

Port budgets
------------

The budgets give the time that the chip may spend outside the block, counted
from the mean arrival of the port's clock at the block's registers. An input
budget of 330 ps, for example, means that the input settles at most 330 ps after
the mean arrival of the launching edge, and an output budget of 300 ps leaves the
chip 300 ps from the pin to its own register, setup included. The minimum is 0
for every port but ``scan_in`` in shift. An input may therefore change from the
mean arrival of the clock edge on, and an output changes no sooner than that
arrival, which leaves the chip's capturing register no hold margin beyond its
own skew. The inputs are driven by a ``BUFx2_ASAP7_75t_R`` and each output is
loaded with 4 fF in every check, with a 5% derate each way for on-chip
variation.

===============================================  ==============  =========  ============  ===================================
ports                                            clock           direction  budget        modes
===============================================  ==============  =========  ============  ===================================
``stub0_*``, ``stub1_*``                         ``clk``         in         330 ps        functional, BIST, capture
``stub_ready``                                   ``clk``         out        300 ps        functional, BIST, capture
``cand0_*``, ``cand1_*`` but the credits         ``clk``         out        300 ps        functional, BIST, capture
``cand0_credit``, ``cand1_credit``               ``clk``         in         300 ps        functional, BIST, capture
``thru_in[287:0]``                               ``clk``         in         370 ps        functional, BIST, capture
``thru_out[287:0]``                              ``clk``         out        370 ps        functional, BIST, capture
``scan_in[31:0]``                                ``clk``         in         370 ps        functional, BIST, capture (idle)
``scan_out[31:0]``                               ``clk``         out        100 ps        functional, BIST, capture (idle)
``scan_in[31:0]``                                ``scan_clk``    in         750 to        scan shift
                                                                            1,250 ps
``scan_out[31:0]``                               ``scan_clk``    out        1 ns          scan shift
``tms``, ``tdi``                                 ``tck``         in         8 ns          every mode
``tdo``                                          ``tck``         out        8 ns          every mode
``rst_n``                                        ``clk``         in         one period    bounded, no hold check
``trst_n``                                       ``tck``         in         one period    bounded, no hold check
``scan_en``                                      ``clk``         in         0             layout only, held in each mode
===============================================  ==============  =========  ============  ===================================

Outside shift the tester doesn't read ``scan_out``. After a capture it strobes the
first bit before the first shift edge, a whole shift period later, so there
``scan_out`` need only settle within the cycle, and its budget of 100 ps stands
for the wire off the block. In shift, ``scan_in`` arrives
750 to 1,250 ps after the rising edge of ``scan_clk``, the tester's drive time of
1 ns with its placement accuracy of 250 ps. ``tdo`` changes on the falling edge
of ``tck``, and the TAP budgets are a fifth of the ``tck`` period.

Duplication bus
---------------

``thru_out`` equals ``thru_in`` eight ``clk`` cycles earlier, because the bus
passes one register in each tile. It has no reset and is not touched by
``rst_n``, ``trst_n`` or BIST, so the neighbor sector receives the link block's
words whatever the state of the rest of the block. Between the pins and tiles 0
and 7 the top adds only buffers, and the bus runs straight through the row at
the heights given above.

The bus registers are scan flops and sit on the chains. During a scan session
``thru_out`` therefore carries the shifted test data and not stubs, and the
neighbor sector must ignore it until the block is back in functional mode.

Routing over the block
----------------------

The tiles route on M1 to M6 and the top on M2 to M7. M8 and M9 carry the block's
power grid over the whole die. No layer is left free over the block, so the chip
routes no signal and places no metal of its own over it, and reaches the pins at
the die's edge only (M4 and M6 on the west and east edges, M5 on the north and
south edges). The chip's power connects through the bumps alone.

Test
----

The block has 32 scan chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, of 2,618 to 2,628 flops each in release 1.3
(2,627 at most in release 1.2). Each chain runs through a segment of the top's
flops and then a segment of each tile, with a lockup latch at the end of every
segment. They shift at 200 MHz on ``scan_clk``, so one load takes 13.1 us. The
page "Scan chains and test protocol" gives the protocol, the tester's timing, the
chains' parities and the chains that changed from release 1.2.
``doc/scan_chains.csv`` lists the chains of release 2.3 flop by flop. Release
1.3's order file, ``eco/eco1/scan_chains.csv``, has left the tree with ECO 1's
other files and is kept in the history at commit ``095bd77``. All are written
from the final layouts.

The TAP follows IEEE 1149.1 with a 4-bit instruction register (IDCODE 0001,
BIST 1000, STATUS 1001, BYPASS 1111 and every other code). Its IDCODE is
``0x2514_8001`` in releases 2.3, 2.2, 2.1 and 2.0, ``0x1514_8001`` in release 1.3 and
``0x0514_8001`` in release 1.2, with the manufacturer field left 0. The block has
no boundary-scan register. During a scan session ``trst_n`` holds the TAP in
Test-Logic-Reset.

The memory BIST runs March C- on all four SRAMs at ``clk`` speed. The BIST
instruction starts it with Update-DR and bit 0 set, and Capture-DR of the same
register reads done, pass and one fail bit per SRAM. A run takes about 1,300
``clk`` cycles, about 1 us. Starting BIST holds the three ready outputs low until
the next core reset. The interface specification gives the registers bit by bit.
The BIST passes on the final netlists in simulation, with the project's own model
of the register file in place of the SRAMs.

Release 2.3
-----------

Release 2.3 changes the top's stub store and lays the top out again. The tile is
release 2.0's. For the chip:

* With a fitter that takes words at the rate they are sent, a legal event keeps
  every candidate, for every order in which its candidates reach the bank and
  every split of their stubs between the streams. Each stream's stub store is
  written as a ring of 128 places, so a stub stays until 128 more have come on
  its stream, and the stores' writes wait four cycles in registers (the
  interface specification, "Word checks" and "Fetch"; the plan's "Event
  timeline and fetch deadline").
* The 8-bit stub address that lane items carry is ``{stream, place}``. Nothing
  outside the top sees it.
* The IDCODE is still ``0x2514_8001``, so the TAP can't tell release 2.3 from
  releases 2.2, 2.1 and 2.0.
* Ports, pins, outline, power grid and bump plan are unchanged. The top's
  netlist, SPEF and timing views are written again, and the figures above are
  release 2.3's.
* For the tester, the top's chain segments are stitched again, and doc/scan.rst
  lists the changes from release 2.2.

Release 2.2
-----------

Release 2.2 changes the top's RTL in two places and lays the top out again. The
tile is release 2.0's. For the chip:

* After a core reset that tears an event so that it opens on one stream only,
  the link accepts every word of the next events, even at one word a cycle on
  both streams. The hold FIFOs have seven entries (interface specification,
  "Hold FIFOs and the EOE barrier").
* With a fitter that takes words at the rate they are sent, a legal event keeps
  every candidate for every order of candidates whose stubs all lie on one
  stream. Staleness is judged per stub store entry. Events whose candidates mix
  both streams' stubs in some orders can still lose a candidate as stale, which
  release 2.3 mends.
* The IDCODE is still ``0x2514_8001``, so the TAP can't tell release 2.2 from
  releases 2.1 and 2.0.
* Ports, pins, outline, power grid and bump plan are unchanged. The top's
  netlist, SPEF and timing views are written again (``make views``), and the
  clock arrivals, power and drop figures above were release 2.2's.
* For the tester, the top's chain segments are stitched again, and doc/scan.rst
  lists the changes from release 2.1.

Release 2.1
-----------

Release 2.1 changes the top's RTL in two places and lays the top out again. The
tile is release 2.0's. For the chip:

* The link recovers from an EOE whose partner was lost to a core reset or a link
  error, so a reset of the core alone, in mid-traffic, no longer needs a second
  one. The interface specification's rules 3b, 4c and 4d give the barrier's
  behaviour. Legal traffic is handled as before.
* A core reset leaves the STATUS snapshot as it was, and a snapshot requested
  during a core reset reads zeros. Done, pass and fail of the BIST change two
  cycles apart, so a TAP read never mixes moments.
* The IDCODE is still ``0x2514_8001``, so the TAP can't tell release 2.1 from
  release 2.0.
* Ports, pins, outline, power grid and bump plan are unchanged. The top's
  netlist, SPEF and timing views were written again.
* For the tester, the top's chain segments were stitched again (three flops
  more).

Release 2.0
-----------

Release 2.0 is a full-layer revision of both levels. Its function is release
1.3's, with MAXCAND and each bank's copy of it now in the RTL, and both levels are
laid out again from that RTL with spare cells. For the chip:

* The configuration stream has the top register MAXCAND at address 0x02 (1 to 16,
  reset 16), as in release 1.3. Firmware that never writes it sees release 1.2's
  behaviour. A write of 0 or above 16 is rejected and counted in PERR0 or PERR1,
  and an event is judged by the value in force at its release (the interface
  specification, "Readout chain").
* The IDCODE is ``0x2514_8001``. Its version field (bits 31:28) comes from tie
  cells, so that a metal-only revision can change it.
* Ports, pin shapes and places and the outline are unchanged from release 1.2, so
  the tables above stand. The power grid and the bump plan are unchanged as well.
* Both levels carry clusters of spare cells for later fixes in metal (below).
  Their inputs are tied and their outputs open, so they are invisible at the
  ports and add only leakage.
* Every cell of both levels is placed and routed again, so the timing views, the
  netlists and the SPEF are written again from the new layouts (``make views``).
  The port budgets are unchanged. The clock arrivals, power and drop figures above
  are release 1.2's until release 2.0's sign-off gives its own.
* For the tester, the chains are stitched again in the new layouts. They hold the
  flops of MAXCAND and the banks' room, as release 1.3's did, and no spare flop.
  Their lengths and order come from the chain trace of the new layouts ("Scan
  chains and test protocol").

Spare cells
~~~~~~~~~~~

Every cluster holds the same cells, all SLVT (``_ASAP7_75t_SL``), so an ECO can be
planned from one table. The plan ("Spare cells") gives the reasons for the mix and
the rules for a metal-only fix.

===========  =====  ===================  ===================================================
cell         drive  in a cluster         connection as built
===========  =====  ===================  ===================================================
``TIELOx1``  x1     1                    drives the cluster's tie net
``TIEHIx1``  x1     1                    output open, for a fix that needs a constant 1
``INVx1``    x1     1                    input tied low, output open
``INVx3``    x3     1                    input tied low, output open
``BUFx4``    x4     1                    input tied low, output open
``NAND2x2``  x2     2                    inputs tied low, output open
``NOR2x2``   x2     2                    inputs tied low, output open
``AOI22x1``  x1     2                    inputs tied low, output open
``OAI22x1``  x1     1                    inputs tied low, output open
``XOR2x2``   x2     2                    inputs tied low, output open
``SDFHx2``   x2     1 in the tile, 2 in  D, SI, SE and CLK tied low, outputs open, on no
                    the top              clock net and no chain
===========  =====  ===================  ===================================================

A cluster is 7.5 um of row, or 8.9 um with the top's second flop. The clusters
stand on a grid over each region. At the top each cluster stands at the free
stretch of row nearest to its grid point. The tile's clusters went into the fill
of its routed layout, so each of their cells stands in the fill nearest to the
grid point, up to about 10 um from the others:

=====================  ========================  =================  =========  ===========================
region                 grid                      pitch              clusters   numbers
=====================  ========================  =================  =========  ===========================
tile core              4 x 4                     about 31 x 21 um   16         0 to 15
top region             10 x 9, less the points   12.0 x 10.6 um     82         0 to 81
                       on an SRAM
strip under the tiles  11 x 1                    about 101 um       11         82 to 92
=====================  ========================  =================  =========  ===========================

Clusters are numbered from 0, row by row from the south-west corner of each
region. Every cell is named ``spare_<cluster>_<cell>_<index>``, with the cell
named without its flavor suffix and the index counted from 0
(``spare_12_NAND2x2_1`` is the second NAND2 of cluster 12), and the cluster's tie
net is ``spare_<cluster>_tie_low``. The clusters as built, the numbers of the top's
clusters and the spare capacity near the readout banks are measured on the final
layouts (see the spare report in runs/release_2_0.rst). A tile's spares are part
of the tile's own layout, so a fix that uses them changes all eight tiles.

The four bits of the IDCODE's version field are ``u_tap.u_version_28`` to
``u_tap.u_version_31``. Each is a ``BUFx2`` (``u_buffer``) whose input sits on one
of the bit's own two tie cells (``u_tie_low``, ``u_tie_high``), and a bit is
changed by moving that input to the other tie net.

Open items at hand-off
----------------------

In release 1.2 both levels pass their whole sign-off run and the release bars,
and signoff/pending holds no row for the routed block. What the chip must still
allow for:

* Every power and drop figure that includes the SRAMs counts each at the kit's
  model's 7.4 mW, where the specification counts 3 mW. No run used 3 mW, so
  these figures are pessimistic estimates.
* The top's VDD drop (1.73%) is within 0.07 points of its 1.8% share, so a chip
  grid or bump plan weaker than the one assumed above will use up the margin.
* The register file's timing rests on its typical view scaled by the kit's own
  spread between corners. A real memory must meet the SS and FF figures of
  "Register file views" above.
