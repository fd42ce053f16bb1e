Routed tile
===========

The tile went from the placed database through scan stitching, the clock tree,
global and detailed routing, a hold ECO and GDS, and then through a whole sign-off
run. Figures are from the layout of commit ``a5bf8cf`` with the ECO of ``066d0b9``,
and the sign-off run that ended at 20:20 on 2026-12-23 (the same figures as a run an
hour earlier).

First pass
----------

The first routed tile missed setup by 7.2 ps and hold by 10.1 ps at FF, on 19
duplication-bus endpoints, and sign-off failed ``electrical`` on 24 ``scan_in``
ports without a buffer.

The duplication bus has 518 ps of input delay (set by tile 0, whose ``thru_in``
comes from the top's port) and had the 600 ps output budget of the lane hop, so
its register was held at the east edge with 200 ps of input path for the whole
width of the tile. OCV on a 240 ps clock tree puts about 40 ps between the port's
reference register and a register at the far side, and hold repair then had no
setup slack left to take. ``thru_out`` only needs 420 ps: it feeds either the next
tile's 518 ps ``thru_in`` or the top's 370 ps port behind the column east of tile
7, and 518 + 420 is well over the 789 ps of a hop. With that budget the register
moved inward and repair closed hold.

Setup repair had removed the scan input buffers that the stitching adds, since it
saw nothing to gain from them. They are now kept from repair.

The routed utilization was 69.3%, over the 68% that the requirements give, so the
core grew to 124.31 x 82.89 um, 1.5:1.

=========================  =============  =============
figure                     first route    now
=========================  =============  =============
setup (flow, SS)           -7.2 ps        +1.2 ps
hold (flow, FF)            -10.1 ps       -0.1 ps
core                       122.2 x 81.5   124.3 x 82.9
routed utilization         69.3%          67.8%
router violations          0              0
=========================  =============  =============

Sign-off
--------

``signoff run signoff/qht_tile.toml`` passed 25 checks and failed ``slack`` alone::

    fail setup/func/SS: -0.001432 ns (at least 0), thru_in[68] to thru_out[68]$_DFF_P_/D;
    1 of 19834 endpoints miss, by 0.001432 ns in all
    SIGNOFF FAIL qht_tile (not signed off): 25 passed; failed: slack

The same path misses in capture mode. Hold passes at every corner (+1.1 ps at FF).
The path carries two hold buffers, and the flow's own extraction saw +1.2 ps on
it, so the ECO's setup repair did not act. It is listed in ``signoff/pending``.

Other figures of that run: 33,973 cells at synthesis, 6,949 um2 of cells placed,
274,050 um of wire, 9.6 mW on the workload, IR drop 0.33% (limit 0.6%, fed over
the M6 pins), clock skew 12.4 ps, latency 220 ps at SS, coverage 100% of lines and
branches, mutants 100% and 95%, gate-level simulation 24 of 24.

Not yet run: the tile's routed views at FF against the top's hold (see the flat
timing), and a sign-off run with the power fed from the bumps over the tile.
