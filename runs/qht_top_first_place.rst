qht_top: first floorplan and placement
======================================

The top was taken from synthesis to setup repair after global and detailed
placement at 740.7 ps at the slow corner, with ideal clocks, 5% derates and 22 ps
of setup uncertainty. The tiles are black boxes timed by the slow view of the
placed tile, and the four register files by their typical view with 10% derates.
The RTL of the top and the tile changed during these runs, so cell counts move a
little from run to run.

First synthesis
---------------

Synthesis gave 20,334 cells of the top's own (the eight tiles and four SRAMs
aside), with 5,131 registers and 2,901 um2 of cell area, against the plan's
26,000 cells. A later revision of the RTL gave 22,680 cells and 5,441 registers.
The TAP resets asynchronously on ``trst_n``, so the top frees ``DFFASRHQN``, which
the tile bars.

Floorplan
---------

The top region stands at the west end, then the eight tiles in one row on a 0.192
um grid (the common multiple of the M4 to M7 pitches, so every tile pin lies on a
track of the top), then a 15 um column for the port buffers of ``thru_out`` and
``scan_out``. The outline is computed from the tile's abstract. For the tile of
124.362 x 83.7 um it is 1,190.9 x 96.4 um with 9.85 um channels, wider than the
planned 1,040 x 87 um because the tile grew from 109 x 73 um.

Placement
---------

The first run on an 84 um top region failed by 289 ps on ``scan_en`` into the
tiles: 300 ps of input delay, 350 ps of tile setup and 500 um of strip. The
tester changes ``scan_en`` only with the clocks stopped, so the layout
constraints give its paths two cycles.

With the TAP and the synchronizers' first stages kept as plain flops and a 100 um
top region, the worst path was in the candidate banks (-216 ps). The placer had
put all 2,800 bank registers into the strip, with a median x of 366 um, because
the strip is the largest free area and the chain return pulls them east:

::

    u_readout,region                 24      8.7
    u_readout,strip                2804   1023.1

Fencing only the registers into the top region left their gates in the strip and
cost -2,173 ps. Fencing every cell of the top but the return path brought the
banks home, and the five return stages then bunched at the west end (tile 7 to
stage 0 at -155 ps). Each stage now has a 20 um fence of its own, spaced evenly
from tile 7 to the top region's edge, and the tiles' reset register stands at
the middle of the strip. The gates that feed these registers join no fence,
because a shared gate such as the reset decode, once fenced with a stage, pulled
the whole reset net 800 um east (-3,409 ps).

The last misses were on ``thru_in`` into tile 0. Their input buffers found no
room near the pins in the full top region. The 16 um west of the SRAM column is
now left out of the fence. The flow's own setup repair after placement undid its
work as a loss on the fenced region, so a repair step of our own runs instead.

=====================================  ===========  ===========  ===========
run                                    WNS (ps)     TNS (ps)     hold (ps)
=====================================  ===========  ===========  ===========
84 um region, no fences                -289         -568,930     +21
``scan_en`` two cycles, 100 um region  -216         -52,420      -2
registers fenced                       -2,173       -5,079,834   +28
all cells fenced                       -155         -26,511      +26
stage fences, repair, tile grown       -63          -9,162       0
west column free, own repair           -12          -86          +20
=====================================  ===========  ===========  ===========

The last run has 4,275 um2 of cells, 3,600 um2 of them in the top region fence
(about 60% of its free rows), and a global placement overflow of 0.098. A trial
global route found 258 gcell edges over the adjusted capacity by 264 tracks in
all, most at the north edge over the east stub store, where the stream 1 pins
come in.

The remaining misses are 26 bits of ``thru_in`` at -12 ps. Of the 349 ps that the
370 ps input budget leaves, the tile's view now takes 253 to 270 ps from its
``thru_in`` pins to its registers, so the top has under 100 ps for 110 um of wire.

Early sign-off
--------------

``signoff run --early`` on the placed DEF gives SIGNOFF PARTIAL with no failing
item, with the committed constraints plus a derate of 10% on the register files,
``scan_clk`` or ``clk`` held at 0 in the modes that don't use them and budgets on
``scan_in`` and ``scan_out`` outside shift, and with a configuration that adds the
tile as a macro and a port entry for every budget. On the committed constraints
and configuration alone it fails the items ``constrained`` and ``sdc``.

Not checked
-----------

The floorplan check fails on the supply pins on M9 (above the signal limit of M7)
and on the utilization, which it takes over the whole free core (15.5%) rather
than the rows that the top uses. Clock tree, routing, the fast corner, IR drop and
the modes other than layout are not run, and the scan chains are not stitched.
