Tile closure: the last setup miss
==================================

The tile's whole sign-off run of the routed milestone failed ``slack`` alone, on
one duplication-bus endpoint at SS in func and capture, while the flow's own
final timing of the same layout had passed it:

.. code-block:: text

   fail setup/func/SS: -0.001432 ns (at least 0), thru_in[68] to thru_out[68]$_DFF_P_/D;
        1 of 19834 endpoints miss, by 0.001432 ns in all

Cause
-----

The path is the tile's thru hop: the input budget of 518 ps, the port buffer, two
hold buffers and the thru register, which the tree clocks 36 ps ahead of the
mean arrival that the budget counts from. We timed the routed tile three ways in
one session of the layout tool, each with the slow corner alone, to split the
difference:

===========================================  ==========
parasitics and constraints                   worst setup
===========================================  ==========
flow's SPEF, layout constraints              +0.58 ps
flow's SPEF, func constraints                +0.58 ps
sign-off's SPEF, layout constraints          -1.42 ps
===========================================  ==========

So the constraints agree and the extraction does not. The flow's SPEF came from
the layout tool's own extractor, sign-off's from the open extractor that it runs
on the DEF with the same rules and cut resistances. Over all 41,483 nets the two
differ as follows:

==========================  =============  ============
                            capacitance    resistance
==========================  =============  ============
layout tool's extraction    49.02 pF       13.92 Mohm
sign-off's extraction       44.50 pF       14.20 Mohm
==========================  =============  ============

The 2% of resistance that the layout tool leaves out is enough to pass a path
that sign-off fails by 1.4 ps.

Fix
---

The routed layout now goes through the same open extractor as sign-off
(``flow/common/extract.tcl``), in the ECO, whose setup and hold repair then
works on sign-off's parasitics, and for the final SPEF, which the stage timing
and the top's timing views read. On the tile it takes 16 s. The flow's stage
timing and sign-off now agree to 0.3 ps.

===========================  ============  ============  ==================
tile, routed                 flow setup    flow hold     sign-off setup/hold
===========================  ============  ============  ==================
before (layout tool's SPEF)  +1.14 ps      -0.10 ps      -1.42 / +1.14 ps
after (sign-off's SPEF)      +0.97 ps      +0.13 ps      +0.85 / +0.39 ps
===========================  ============  ============  ==================

The figures come from ``make final-tile`` (``build/flow/qht_tile/final_timing.txt``)
and ``signoff run signoff/qht_tile.toml --only slack`` on commit bd84d79.

The tile's own via cells are also renamed now in the tile's flow, right after its
GDS merge (``flow/qht_tile/gds_names.py``), where the top had renamed them in its
copy. The tile's sign-off and the top read one GDS.

What was not done
-----------------

The margin is thin: the ECO repairs setup with an 8 ps margin, but the hold
buffers that follow it leave +0.85 ps on the thru hop. The hop's window is set by
the tile's budgets (518 ps in, 420 ps out), which tile 0's crossing of the top
region needs.

Whole run
---------

``signoff run signoff/qht_tile.toml -j 6 --record`` on a clean work tree of
commit bd84d79 (the bench and power workload of that commit):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=9.6142 period_ns=0.7407 setup_slack_ns=0.000853 hold_slack_ns=0.000391 ...
   SIGNOFF PASS qht_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR drop was 0.33% (2.32 mV) at the workload's power. Its figures are in
runs/signoff.csv. The bench of later commits runs a new workload and takes
power from the worst-case events, so the tile is signed off again in the
release run.
