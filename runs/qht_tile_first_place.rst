qht_tile: first synthesis and placement
=======================================

The tile was taken from synthesis to detailed placement at 740.7 ps at the slow
corner, with 5% derates and 22 ps of setup uncertainty in the constraints. The
tile RTL was still being edited while these runs were made, so the cell counts
move a little from run to run.

First synthesis
---------------

At NPHI = 32 synthesis gave 27,642 cells with 7,973 flops and 4,506 um2 of cell
area, and a later revision of the RTL gave 28,582 cells, 8,084 flops and
4,583 um2. SLVT is 4.5% of the cells and RVT 90%, so the 35% limit on SLVT is far
off.

Core size
---------

The first core was sized with a 15% allowance over the synthesized area
(106.92 x 71.28 um). The placed design then filled 71% of it, above the 68%
planned for the routed layout:

::

    Design area 4561 um^2 60% utilization.     after the floorplan repair
    [INFO FLW-0002] 7973 flops swapped to scan flops
    Design area 5142 um^2 67% utilization.
    [INFO RSZ-0027] Inserted 452 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 447 BUFx3_ASAP7_75t_SL output buffers.
    Design area 5409 um^2 71% utilization.

The scan swap alone adds 13% and the port buffers 5%, before the clock tree and
hold repair. The core is now sized with a 25% allowance, 111.78 x 74.52 um, and
placement fills 66% of it.

tile_id
-------

The worst path of the first synthesis ran from ``tile_id`` into the column-number
compares of the bend-window writes (-193 ps by the synthesis estimate). The
ports are tied at the top, so we first cut their setup check. Early sign-off
refused that, because an input that is cut in every mode keeps no bound:

::

    FAIL  constrained  25 of 26 items passed
        fail inputs: 3 inputs are cut in every mode (give an asynchronous one a set_max_delay): tile_id[0], tile_id[1], tile_id[2]

The paths now get two cycles, with hold on the launching edge, and early sign-off
passes every item it runs.

Results
-------

==================  ============  ============
figure              first core    25% core
==================  ============  ============
core (um)           106.9 x 71.3  111.8 x 74.5
placed utilization  71%           66%
WNS (ps)            -14.2         +8.4
TNS (ps)            -28.7         0
worst hold (ps)     +11.5         -5.3
GPL overflow        0.18          0.10
==================  ============  ============

The worst paths after placement are the lane registers of the last column into
``lane1_out_data`` (+8.4 ps, a register straight to the port through the port
buffer) and ``read_select`` of column 0 through the chain arbitration into
``ro_out_data`` (+11.8 ps, 15 cells). The hold misses are on the lane inputs,
whose early budget is -15 ps, and are left to the hold repair after the clock
tree.

Not checked
-----------

Timing here uses ideal clocks and placement parasitics. The clock tree, routing,
the fast corner and the shift and capture modes are not run yet, and the scan
inputs of each flop are looped back to its own output until the chains are
stitched.
