Whole sign-off runs
===================

Both levels went through a whole ``signoff run`` on 2026-12-23, the tile on the
layout of commit ``a5bf8cf`` (routed again by the ECO of ``066d0b9``) and the top
on that of ``e0d742f`` with the tile's GDS renamed for the merge.

Tile
----

::

    SIGNOFF FAIL qht_tile (not signed off): 25 passed; failed: slack
    fail setup/func/SS: -0.001432 ns (at least 0), thru_in[68] to thru_out[68]$_DFF_P_/D

Every other check passes, among them routing (no violation), drc, lvs, equiv,
rtl, gatesim (24 of 24), coverage (100%), mutants, power (9.6 mW) and ir (0.33%).
runs/signoff.csv holds its figures.

Top
---

::

    SIGNOFF FAIL qht_top (not signed off): 16 passed; failed: gatesim, equiv, rtl,
    crossings, power, ir, drc, slack, clocks, electrical, sdc, levels, goals
    fail rule/V6.S.1-2-3: 35788 of 'Min. spacing between V6 : 45nm' at (121.68, 14.58)
    fail qht_tile: no run of its own has judged this GDS
    fail bench_event_cycles: 128.11 (at most 128)

Passed: lock, placement, size, structure, design, grid, macros, lvs, routing,
parasitics, corners, coverage, bench, constrained, exceptions and mutants. Each
failing check is listed in signoff/pending:

==========  ==============================================================
check       first failing item
==========  ==============================================================
crossings   219 crossings unlisted (the entries were added after the start)
equiv       u_tile_0's 32 ``scan_in`` pins, rewired by the scan stitching
rtl         169 registers undecided, and the same 32 pins
slack       setup -88.9 ps at SS, 358 endpoints, top's own logic
electrical  slew 1.19 ns at the clock mux's inputs
clocks      4 of 32 items
sdc         the TAP pins' budgets, 211 ps off once counted from the mean
            clock arrival
gatesim     every run fails on the final netlist (two-state); the
            event-driven runs of the same netlists pass
power, ir   not measured, since the workload fails in gatesim
drc         V6 spacing in the grid's via arrays from M2 to M7
levels      the tile in the top's GDS carries renamed via cells that the
            tile's own run did not judge
goals       bench_event_cycles 128.11 against 128
==========  ==============================================================

The next milestone starts from these.
