qht_tile: placed timing at NPHI 40
==================================

At NPHI = 40 the tile's first placement missed 740.7 ps at the slow corner by
40.2 ps, with 1,379 ps of TNS. Every run below uses the project flow to
detailed placement with ideal clocks, 22 ps of setup uncertainty, 5% derates
and the 190 ps input and 600 ps output budgets. Four RTL changes took the tile
to +8.8 ps and no failing path. The tile's behaviour at its ports is unchanged.

Chain choice
------------

The worst paths started at a readout queue's one-hot read pointer, went
through the eight-way head select, the cap lookup and age compare of the three
heads and the data select, and ended in ``ro_out_data`` (15 levels):

::

    g_column[2].u_column.read_select[3]$_SDFFE_PP0P_/QN   88.84
    ro_out_data[14]$_DFF_P_/D                             714.71
    data required time                                    674.50
    slack (VIOLATED)                                      -40.21

Each column now keeps a copy of its queue head in a register. A pop loads the
entry behind the head, or the pick when that entry is written in the same
cycle, and an empty queue loads the pick directly. The choice then starts at
flops, and the chain paths went to +22 ps or better.

Lane hop
--------

With the chain fixed, the hop from column 1's step bits through the 16-bit
subtractor into column 2's lane register led at -32.7 ps. Synthesis builds
the subtractor as a ripple of full adders, and the register sits at the east
pins because it drives the lane outputs:

::

    g_column[1].u_column.lane_data[0][16]$_DFF_P_/QN      54.41
    _55011_/CON (FAx1_ASAP7_75t_SL)                      371.43
    g_column[2].u_column.lane_data[0][41]$_DFF_P_/D      711.63
    slack (VIOLATED)                                      -32.70

A column's upper edge is the next column's lower edge, and the hit decode
needs it as well. Each column now registers its upper edge beside the lane
register, and the tile computes the next column's upper edge by subtracting
the step from it. The first column takes ``phi - step`` and ``phi - 2*step``
straight from the pins, so the inputs still see one adder. The lane registers
load through a select only, and the hit decode lost its own subtractor.

That exposed the last column's hit decode, fed from the same lane registers at
the east pins (-22.6 ps on the bend check into ``hit_cells``). The lane
outputs now come from copies of the last column's lane registers, loaded from
the same select, and the column's registers stay with its logic. Every lane
and hit path then had 14 ps or more.

Tag counts
----------

The last failing group was the per-tag word count, whose enable compared the
chain word's tag after the win select (-36.0 ps in that run). Each count now
ORs the wins of the heads that carry its tag, decoded from the head registers.
A winning head is never capped, so only a west word checks the cap.

Results
-------

=============================================  =========  ==========  =========  ===========
run                                            WNS (ps)   TNS (ps)    hold (ps)  area (um2)
=============================================  =========  ==========  =========  ===========
before                                         -40.2      -1,379      -5.7
queue head registers                           -32.7      -109        +3.5       6,553
column edges one column ahead                  -22.6      -284        +9.0       6,585
lane output copies                             -36.0      -210        +11.7      6,602
tag-count enables from the heads               +8.8       0           +4.9       6,613
=============================================  =========  ==========  =========  ===========

The tile now has 9,826 registers against 9,692 after the first change (the
upper edges and the output copies add 96 and 90). The worst remaining paths
are lane 1's input pins into the first column's upper edge (+8.8 ps), the
lane and duplication-bus outputs (+14 ps) and the chain into ``ro_out_data``
(+37 ps):

::

    g_column[0].u_column.lane_upper[1][15]$_DFF_P_/D  677.00  668.25   8.75 (MET)
    lane0_out_kind[1] (output)                        118.70  104.77  13.93 (MET)
    ro_out_data[0]$_DFF_P_/D                          666.46  629.47  36.99 (MET)

Checks
------

After each change the design and bench checks of both ``qht_top`` and
``qht_tile`` passed, and a lockstep simulation of the new tile against the
previous RTL, with random lane traffic, window writes, aborts, full queues,
capped tags and random chain words, matched every output in every cycle over
five seeds of 200,000 cycles each. Planted faults in the head load, the
first column's upper edge and the count enables each made it fail.

Not checked
-----------

Timing is still at placement with ideal clocks. The clock tree, routing, hold
repair and the fast corner are not run. The new head clock gate's enable comes
from the win, so its setup after the clock tree should be watched. The lane
registers' data bits are not reset, so for the first three cycles after power-up
the upper edges, and with them the lane data of idle words, can differ from the
previous RTL until the lanes have flushed.
