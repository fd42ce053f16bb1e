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

Release run (commit 1228e6f)
----------------------------

``make signoff`` from a clean clone of commit 1228e6f, on 2026-12-24, rebuilt both
levels and ran both whole sign-off runs with ``--record`` (runs/signoff.csv holds
their figures) and the project's own checks. 21 steps passed and 3 failed.

.. code-block:: text

   SIGNOFF PASS qht_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qht_top (not signed off): 23 passed; failed: ir, clocks, electrical, rebuilt; open: equiv, rtl, slack
   fail drop/VDD: 10.769 % (at most 1.8), 75.4 mV at u_out_stream_0.u_sram.u_macro (52.888, 23.664)
   fail drop/VSS: 13.368 % (at most 1.8), 93.6 mV at u_stub_store.u_sram0.u_macro (6.232, 23.28)
   fail slew/func/TT: 134.76 ps (at most 60), u_tap.dr_shift[11]$_DFFE_PP_/CLK; 2551 of 5473 pins over
   fail slew/func/SS: 4 pins over; worst _27459_/A2 1.16 ns (at most 0.32), _27458_/A 1.16 ns (at most 0.32)
   fail doc/scan_chains.csv: differs from build/scan/qht_top/scan_chains.csv
   fail setup/func/SS: -0.048916 ns (at least 0), u_link_rx.dec_word[1][59]$_DFF_P_/QN to
        u_stub_store.u_sram1.u_macro/wdata_in[59]; 83 of 14779 endpoints miss, by 1.265 ns in all

The top passes lock, placement, size, structure, grid, design, routing, lvs,
macros, parasitics, corners, crossings, power, bench, coverage, gatesim (24 of 24),
exceptions, constrained, sdc, drc, mutants, levels and goals. ``rebuilt`` failed
because the committed chain order came from an earlier layout; commit f6b46d2
holds the order of this layout. The failing steps of the project's own checks were
the top's sign-off, ``targets-top`` (the IR drops of both levels added at 1.25
times the power, 17.3% against 3%) and flat timing (setup -49.3 ps in the top's
logic, -22.6 ps from ``thru_in`` into tile 0's bus register and -35.3 ps from
tile 7's lockup latch to ``scan_out``; hold +1.6 ps at FF).

Release bars. ``signoff run signoff/qht_tile.toml --release`` on the same layout
gave SIGNOFF PASS (28 passed) once runs/signoff.csv held the release run's
figures; a first try against the earlier figures failed ``record`` alone (power
9.61 recorded, 12.22 mW measured). ``signoff run signoff/qht_top.toml --release``
in the working tree gave SIGNOFF FAIL: equiv, rtl, ir, slack, clocks,
electrical, rebuilt, levels and record. Its levels and record failed because it
ran beside the tile's earlier run and the earlier figures, and its other
failures are those above.

Release run 1.1 (commits 188a21a and 4a693e7)
---------------------------------------------

``make signoff`` from a clean clone of commit 188a21a, on 2026-12-24, rebuilt both
levels and ran both whole sign-off runs with ``--record`` and the project's own
checks. 23 steps passed and 2 failed. The tile's layout is the same as in the
release run of 1228e6f (its DEF is identical), and it passed again:

.. code-block:: text

   SIGNOFF PASS qht_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qht_top (not signed off): 26 passed; failed: sdc; open: equiv, rtl, ir
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: [0, 0] ns against the
        mean clock arrival at SS (max above 0)
   fail drop/VSS: 2.1691 % (at most 1.8), 15.2 mV at u_stub_store.u_sram0.u_macro (6.232, 23.28)

The top now passes slack (setup +8.1 ps, hold +8.6 ps), clocks (clock-pin slew
29.4 ps at TT), electrical, rebuilt, drc with the new grid, mutants (90%, 95% of
the control mutants) and every other check but sdc and the open items. sdc failed
because the mode constraints gave ``scan_out`` an output delay of 0 outside shift,
and a budget must be above zero. The other failing step was ``targets-top``: the
worst drops of both levels added, 0.50% and 2.17%, come to 3.34% at 1.25 times the
power, against 3%. Flat timing passed (setup +9.4 ps, hold +8.6 ps at FF), as did
clock skew (29.4 ps across the hierarchy at SS, 24.1 ps at FF; 12.4 and 10.4 ps
within a tile; 9.5 and 7.2 ps between adjacent tiles' pins), both equivalence
checks, the scan, BIST, workload and TAP runs and the views.

Commit 4a693e7 gives ``scan_out`` 100 ps outside shift in the mode constraints and
changes no input of the layout but a comment, so the top was built again (the same
DEF) and its sign-off and own checks were run again on a clean clone of that
commit. 18 steps ran, and 17 passed:

.. code-block:: text

   SIGNOFF OPEN qht_top (not signed off): 27 passed; open: equiv, rtl, ir; not applicable: frozen, antenna, faults, record
   fail drop/VSS: 2.1691 % (at most 1.8), 15.2 mV at u_stub_store.u_sram0.u_macro (6.232, 23.28)

Every check that fails is on the pending list: ir, and equiv and rtl for the
rewired ``scan_in`` pins of tile 0 (193 registers undecided in rtl). The failing
own step is ``targets-top`` again (3.34% against 3%). Flat timing, clock skew,
equivalence, scan, gate-level runs and views passed with the same figures as
above. runs/signoff.csv holds the tile's figures of the first run and the top's
of the second. ``signoff run --release`` was not run on this release.

Release run 2.3
---------------

``make signoff`` was run once as one command on a clean clone of commit
``939a858`` on 2026-12-26, in 113 minutes, from an empty build folder, beside a
CI dry run on a second clean clone. The tile's DEF is release 2.0's
(``8a339b83db6e``) and the top's (``11aca589ae06``) is the work tree's and the CI
clone's. Both sign-off runs were release runs, and both passed, as did all 29
steps:

.. code-block:: text

   SIGNOFF PASS qht_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qht_top: 31 passed; not applicable: frozen, antenna, faults
   pass setup/func/SS: 0.025919 ns (at least 0), u_link_rx.entry[0][0][51]$_DFFE_PP_/QN to u_readout.offer_entry[8]$_DFFE_PP_/D
   pass hold/func/FF: 0.008067 ns (at least 0), u_fetch.engine_before[1][4][2]$_DFFE_PP_/QN to u_fetch.engine_before[1][4][0]$_DFFE_PP_/SI
   pass drop/VDD: 1.6797 % (at most 1.8), 11.8 mV at u_stub_store.u_sram0.u_macro (43.762, 74.352)
   pass drop/VSS: 1.6164 % (at most 1.8), 11.3 mV at u_stub_store.u_sram1.u_macro (56.344, 73.968)
   pass total: 149.6 mW on the run +test=worst_case, mode func, corner TT
   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   pass power_mw: 149.58, recorded as 149.31 (within 2.99)

The record had been written beforehand in the work tree from the same layout
(``signoff run --record``, DEF ``11aca589ae06``), with the tile's sign-off report
present so that the power is the block's; that run failed levels alone, since
the tile's report there predated the top's RTL change (runs/release_2_3.rst).
The own checks passed: the spare reports and their failing case, the scan
traces (32 chains of 2,649 to 2,658 flops, 0.34% apart, tile wiring 4.67%) and
shift (0 wrong bits), the tester's page (written again byte for byte), the
targets of both levels (2.726% of drop at 1.25 times the power, top SLVT share
31.8%), four-state X, BIST, planted fault, workload and TAP runs of the final
netlists, flat timing (+23.0 ps setup and +5.0 ps hold; the hop between tiles
+64.6 ps and +49.1 ps), skew (48.6 ps SS and 36.7 ps FF across the hierarchy),
the register file at SS and FF (+97.6 ps), tile_id, equivalence at both levels
and the views. The CI dry run of the same commit with an empty HOME passed 22 of
22 steps in 37 minutes.

The mutants check left 4, 12, 22 and, among the control mutants, 92. Mutant 4
changes bank 0's reset of its entry valid bits into the write of a returning
candidate's slot, which the tiles' reset empties a cycle later, so it differs
from the design only after a core reset of one cycle, which the specification
does not allow (with a one-cycle reset it adds one to STALE). A two-copy check of
the readout with resets of three cycles or more found no difference in 17
cycles; the unbounded proof did not finish.

Release run 2.2
---------------

``make signoff`` was run once as one command on a clean clone of commit
``a641aa9`` on 2026-12-26, in 118 minutes, from an empty build folder, beside a
CI dry run on a second clean clone. The tile's DEF is release 2.0's
(``8a339b83db6e``) and the top's (``aae8c77a057b``) is the work tree's and the CI
clone's. Both sign-off runs were release runs, and both passed, as did all 29
steps:

.. code-block:: text

   SIGNOFF PASS qht_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qht_top: 31 passed; not applicable: frozen, antenna, faults
   pass setup/func/SS: 0.016152 ns (at least 0), u_readout.offer_index[1]$_DFFE_PP_/QN to u_readout.offer_entry[42]$_DFFE_PP_/D
   pass hold/func/FF: 0.00996 ns (at least 0), u_mbist.write_data_bit$_DFF_P_/QN to u_fetch.engine_header[1][32]$_DFFE_PP_/SI
   pass drop/VDD: 1.7351 % (at most 1.8), 12.1 mV at rebuffer4554 (2.646, 85.59)
   pass drop/VSS: 1.5611 % (at most 1.8), 10.9 mV at u_out_stream_0.u_sram.u_macro (43.762, 23.28)
   pass total: 147 mW on the run +test=worst_case, mode func, corner TT
   pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   pass power_mw: 147.01, recorded as 147.01 (within 2.94)

The record had been written beforehand in the work tree from the same layout
(``signoff run --record``, DEF ``aae8c77a057b``), with the tile's sign-off run
present so that the power is the block's (runs/release_2_2.rst). The own checks passed: the spare reports
and their failing case, the scan traces (32 chains of 2,626 to 2,635 flops,
0.34% apart, tile wiring 4.67%) and shift (0 wrong bits), the tester's page
(written again byte for byte), the targets of both levels (2.795% of drop at 1.25
times the power), four-state X, BIST, planted fault, workload and TAP runs of the
final netlists, flat timing (+10.6 ps setup and +8.4 ps hold), skew (46.8 ps SS
and 35.1 ps FF across the hierarchy), the register file at SS and FF (+64.3 ps),
tile_id, equivalence at both levels and the views. Lock passed at both levels,
since the clone lies beside the work tree.

The mutants check left 3, 6, 12, 21 and, among the control mutants, 92. Mutant
6 (the staleness check's tag compare stuck at 1) got a test in commit
``bf2631d``, which changes the credits run of the design bench and no input of
either layout: the top's design, bench, coverage and mutants checks run again on ``e159f99`` in the work tree passed, with mutants 90.0% of all and 95.0% of control, survivors 3, 12, 21 and 92. Mutant 12 (bit 1 of r * Q0[3:0] in lane prep stuck
at 0) is equivalent, since that bit never reaches floor(r * Q0 / 64).

Release run 2.1
---------------

``make signoff`` was run once as one command on a clean clone of commit
``ebacae4`` on 2026-12-26, in 107 minutes. While the tile's sign-off ran, the
clone was fast-forwarded to ``99be11c``, which adds the top's figures to
runs/signoff.csv and changes no input of the build. Both levels were built from
an empty build folder: the tile's DEF is release 2.0's (``8a339b83db6e``) and the
top's (``9e410a38362e``) is the one that a second clean clone built. Both
sign-off runs were release runs. The tile passed, and the top passed every check
but the record:

.. code-block:: text

   SIGNOFF PASS qht_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL qht_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
   fail wire_length_um: 4.151e+05, recorded as 4.364e+05 (within 8.73e+03)
   pass setup/func/SS: 0.023238 ns (at least 0), u_fetch.pending[0][3]$_DFF_P_/QN to u_fetch.issue_place[0][1]$_DFFE_PP_/D
   pass hold/func/FF: 0.009709 ns (at least 0), u_lane_prep.prep_edge_low[1][4]$_DFF_P_/QN to u_lane_prep.prep_edge_high[1][0]$_DFF_P_/SI
   pass drop/VDD: 1.7863 % (at most 1.8), 12.5 mV at clkbuf_leaf_8__09234_ (2.754, 82.35)
   pass drop/VSS: 1.5621 % (at most 1.8), 10.9 mV at u_stub_store.u_sram1.u_macro (56.344, 73.968)
   pass total: 146.9 mW on the run +test=worst_case, mode func, corner TT
   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The record had been written by a whole run with ``--record`` on layout run 6,
and run 7 moved the port buffers into four columns. Its setup and hold figures
were taken from run 7, and its other figures were assumed to lie within 2% of
run 6's. The wire length did not: run 7's routing is 4.9% shorter. 28 of the 29
steps passed: the spare reports and their failing case, the scan traces (32
chains of 2,619 to 2,628 flops, 0.34% apart) and shift (0 wrong bits), the
tester's page (written again byte for byte), the targets of both levels (2.86%
of drop at 1.25 times the power), four-state X, BIST, planted fault, workload and
TAP runs of the final netlists, flat timing (+17.6 ps setup and +9.7 ps hold),
skew (30.0 ps SS and 28.9 ps FF across the hierarchy), the register file at SS
and FF (+64.1 ps), tile_id, equivalence at both levels and the views.

The record was then renewed from the release layout itself (``signoff run
--record --only routing,placement,power`` on the clone, commit ``bdeab6c``), and
the top's release run was repeated on the same clone and build, with nothing
else changed:

.. code-block:: text

   SIGNOFF PASS qht_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  record       18 of 18 items passed

Lock passed at both levels, since the clone lies beside the work tree. The second
run took 47 minutes.

Release run 2.0
---------------

``make signoff`` was run once as one command on a clean clone of commit
``af0d969`` on 2026-12-25, in 96 minutes. While the tile's sign-off ran, the
clone was fast-forwarded to ``0de1d07``, which adds the top's figures to
runs/signoff.csv and changes no input of the build, so that the top's release
run compared its record with them. Both levels were built from an empty build
folder, and their DEFs are the same as the work tree's (tile ``8a339b83db6e``,
top ``8d0c31fb0f14``). Both sign-off runs were release runs (``signoff run
--release``), and both passed:

.. code-block:: text

   SIGNOFF PASS qht_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qht_top: 30 passed; not applicable: lock, frozen, antenna, faults
   pass setup/func/SS: 0.018162 ns (at least 0), stub0_data[27] to u_link_rx.in_word[0][27]$_DFF_P_/D
   pass hold/func/FF: 0.009748 ns (at least 0), u_lane_prep.prep_edge_low[0][6]$_DFF_P_/QN to
        u_lane_prep.prep_edge_high[0][0]$_DFF_P_/SI
   pass drop/VDD: 1.7323 % (at most 1.8), 12.1 mV at clkbuf_leaf_187__09231_ (38.34, 88.29)
   pass drop/VSS: 1.6399 % (at most 1.8), 11.5 mV at clkbuf_leaf_53__09231_ (38.502, 38.34)
   pass total: 146.8 mW on the run +test=worst_case, mode func, corner TT
   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   PASS  record       18 of 18 items passed

The tile's run held it to release 1.2's layout (frozen: 224 cells added, none
removed, resized or moved, 33 nets rerouted) and read +2.63 ps of setup and
+0.46 ps of hold. The clone lies outside the folder that holds the locked
limits, so lock was not applicable there; ``signoff run --only lock`` passed at
both levels in the work tree.

28 of the 29 steps passed: the spare reports of both levels and their failing
case, the scan traces (32 chains of 2,619 to 2,628 flops, 0.34% apart) and
shift (0 wrong bits), the tester's page (written again byte for byte), the
tile's targets, four-state X, BIST, planted fault, workload (128.00) and TAP runs
of the final netlists (IDCODE 25148001), flat timing (+2.5 ps setup and +9.7 ps
hold for the whole block), skew (45.8 ps SS and 36.0 ps FF across the
hierarchy), the register file at SS and FF (+53.7 ps), tile_id, equivalence at
both levels and the views (27 items). The top's target check failed, because
it ran beside the top's sign-off and its drop item reads that run's report,
which did not exist yet:

.. code-block:: text

   FAIL targets/ir: report .../build/signoff/qht_top/report.json: No such file or directory

Commit ``d3ffbcc`` moves that step after the top's sign-off. Run after it on the
same clone, ``make targets-top`` passed: SLVT 6.5% of the tile's cells, 24.8% of
the top's and 8.1% of the block's, hold buffers 2.41%, 3.09% and 2.46% of the
area, and the drop of both levels added at 1.25 times the power 2.792%.

In the top's mutants check control mutant 108 survived, which the bench's own
run of coverage and mutants in the work tree had seen caught by
``test=bist_traffic``, so the release run read 90% of the control mutants where
release 1.3 read 95%. Extra benches count for the mutants check but not at a
release, and of the top's runs only ``test=bist_traffic``, an extra bench,
catches it (``status counter CAND_LOST is 12, expected 0`` in the traffic after
the core reset that follows the BIST; with it, ``workload`` and ``corners`` of
the design bench pass, and so do the extra runs ``maxcand_full`` and
``maxcand_one``). The traffic alone is enough: the 30 dense events of
``bist_traffic``'s case, sent back to back from reset as a run of their own on
the design bench's mutant build, fail with the mutant (``status counter CAND_LOST
is 12, expected 0``) and pass without it. No case of the design bench's twelve
carries such traffic yet, so the survivor stands as ``bench/qht_top/mutant_108``
in signoff/pending. Run again on the same clone outside a release (``signoff run
--only mutants``), where the extra benches count, the check caught 108 with
``bist_traffic`` and read 90% of all and 95% of the control mutants, with
survivors 3, 11, 21 and 92.

A clean clone of ``0de1d07`` ran ``.ci/run`` with an empty HOME beside the
release run: 21 of 22 steps passed in 29 minutes. The lock step failed for the
same reason as above, since that clone also lay outside the folder with the
locked limits.

Release run 1.3 (ECO 1)
-----------------------

On 2026-12-25 the work tree was built from an empty build folder, step by step
as ``make signoff`` takes them: the tile and release 1.2's top to GDS (the
top's DEF again ``591583ea513e``), the ECO (``make eco1-final``, DEF
``502e4415018f``), the tile's and the ECO top's whole sign-off runs with
``--record``, and the project's own checks of the ECO top in its patched copy.
The ECO's inputs are those of commit ``feae51d``. ``make signoff`` was not run
as one command on a clean clone in this release; a clean clone of ``feae51d``
passed ``.ci/run`` with an empty HOME (25 steps, 55 minutes beside three
sign-off runs), and a clean clone of ``4f59d38``, whose later commits hold only
records and documents, passed it alone in 26 minutes.

.. code-block:: text

   SIGNOFF PASS qht_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qht_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS qht_top_eco1: 31 passed; not applicable: antenna, faults, record
   pass setup/func/SS: 0.011701 ns (at least 0), u_link_rx.open_tag[1][2]$_DFFE_PP_/QN to
        u_link_rx.entry[1][0][18]$_DFFE_PP_/D
   pass hold/func/FF: 0.008351 ns (at least 0), u_readout.bank_room[1][4]$_DFF_P_/QN to
        u_readout.bank_room[0][4]$_DFF_P_/SI
   pass drop/VDD: 1.737 % (at most 1.8), 12.2 mV at _27066_ (38.772, 77.49)
   pass drop/VSS: 1.6264 % (at most 1.8), 11.4 mV at u_stub_store.u_sram1.u_macro (56.344, 73.968)
   pass total: 147.9 mW on the run +test=worst_case, mode func, corner TT
   pass frozen: ports, pins, outline, placement, M8, M9, V7, V8: 0 changes (except allows 8)
   pass goals: cells_added 154 (at most 200), cells_removed 8 (10), cells_moved 0 (0),
        nets_rerouted 388 (400)

The release runs on the same layouts, ``signoff run --release`` for each level,
passed too:

.. code-block:: text

   SIGNOFF PASS qht_top_eco1: 32 passed; not applicable: antenna, faults   (--release)
   PASS  record       18 of 18 items passed, 0 s

The own checks on the ECO top all passed: scan trace (32 chains, 2,618 to 2,628
flops, 0.38% apart) and shift (0 wrong bits), targets (SLVT 20.1% of the top's
cells, hold buffers 2.99% of its area, both levels' drop at 1.25 times the power
2.797%), four-state X, BIST, planted fault, workload (128.00) and TAP runs of the
final netlists (IDCODE 15148001), flat timing (+7.4 ps setup and +4.8 ps hold
for the whole block), skew (32.3 ps SS, 36.6 ps FF across the hierarchy), the
register file at SS and FF (+44.9 ps), tile_id, equivalence to the patched RTL
and the views (27 items). The top's rtl check notes that 81 of 21,335 compare
points rest on random runs. The mutants check passed (90% of all, 95% of the
control mutants) with the same four survivors as release 1.2.

The first whole run of the ECO configuration stopped at mutants: the reassign
case's watcher named the readout inside the design, which the mutant runs'
flattened netlist lacks, so the bench did not build there. The watcher now
binds to the readout module (commit ``27ec9d1``), and release 1.2's
configuration passed coverage and mutants with it. The second start failed
design at once, since the ECO's design description named a plan in the patched
copy, which holds no documents; it now names the project's own.

Release run 1.2 (commit b8b7cd8)
--------------------------------

A first ``make signoff`` on a clean clone of commit a46279d, on 2026-12-24, gave
SIGNOFF PASS for the tile (27 passed) and for the top (30 passed), and 25 of the
26 own steps passed. ``targets-top`` failed on one item of the floorplan check,
which still asked for the SRAM pairs to face each other, as the release 1.1
floorplan had them. Commit b8b7cd8 replaces that item with the new floorplan's
rules (each SRAM's centre within 35 um of a bump of each net, and no macro in
front of a pin edge) and changes nothing else that the build reads. On that
clone ``signoff run signoff/qht_tile.toml --release`` gave SIGNOFF PASS (28
passed). The machine was then replaced while the top's release run was going,
and that run's logs were lost.

``make signoff`` was then run again on a clean clone of commit b8b7cd8, on a new
machine, and all 26 steps passed (2 hours 16 minutes). Both layouts are the same
as in the first run (the top's DEF has the SHA-256 prefix ``591583ea513e`` in
both), and so are the figures, which runs/signoff.csv holds.

.. code-block:: text

   SIGNOFF PASS qht_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qht_top: 30 passed; not applicable: frozen, antenna, faults, record
   pass setup/func/SS: 0.016274 ns (at least 0), thru_in[182] to u_tile_0/thru_in[182]
   pass hold/func/FF: 0.010436 ns (at least 0), u_readout.entry_major[0][9]$_DFFE_PP_/QN to
        u_readout.entry_major[0][4]$_DFFE_PP_/SI
   pass drop/VDD: 1.7337 % (at most 1.8), 12.1 mV at _27066_ (38.772, 77.49)
   pass drop/VSS: 1.6246 % (at most 1.8), 11.4 mV at u_stub_store.u_sram1.u_macro (56.344, 73.968)
   pass total: 147.8 mW on the run +test=worst_case, mode func, corner TT
   pass slew/func/TT: 27.05 ps (at most 60), u_out_stream_0.cand_data[30]$_DFFE_PP_/CLK

The own steps gave flat timing of +8.1 ps setup (``u_tile_7/thru_out[50]`` to its
port) and +5.2 ps hold for the whole block, 80.3 to 107.1 ps of setup on the
tile-to-tile hop, clock skew of 32.3 ps (SS) and 36.5 ps (FF) across the
hierarchy, both levels' drop added at 1.25 times the power of 2.793%, the
register file met at SS by 44.9 ps (read data into ``u_mbist.fail``), and 32
chains traced with 0.34% between them. The top's rtl check notes that 81 of
21,278 compare points rest on random runs (82 in the run of a46279d).

Surviving mutants. The top's mutants check passed (90% of all, 95% of the
control mutants) with four survivors. Each was examined for a better test, and
none was found that the specification allows:

==========  ==============================================  ==================================================
mutant      change                                          finding
==========  ==============================================  ==================================================
3           reset constant of ``u_readout.entry_valid``     The mutated netlist takes bank 0's write while
                                                            ``rst`` is high. The first reset edge clears
                                                            ``bank_live`` and the link's held flags, so from
                                                            the second reset cycle on the write mask is zero.
                                                            On the workload with ``rst_n`` low for one cycle
                                                            the mutant read STALE = 1 against 0, and with two
                                                            or four cycles nothing differed. The specification
                                                            asks for at least four cycles, and at one cycle
                                                            the good design already loses two candidates, so
                                                            no case was added.
11          bit 1 of ``in_r * q0[3:0]`` stuck at 0          The product is added to the upper product shifted
                                                            by 4, and only bits 18:6 of the sum are read, so
                                                            bit 1 reaches nothing. The mutated and the good
                                                            lane preparation, simulated side by side over all
                                                            1,024 radii and 256 Q0 values, differed in no
                                                            cycle (bit 6 stuck, as a check of the sweep,
                                                            differed in 122,881).
20, 92      a column cell's clock gate enabled in every     With no hit the set bits reload themselves, and an
            cycle                                           address reloads only while its set bit is low,
                                                            when it is not read. Argued from the RTL, not
                                                            simulated.
==========  ==============================================  ==================================================

The one-cycle reset cases and the sweep were scratch runs and are not in the
repository. No formal proof of 11 was finished.

Release bars. ``signoff run signoff/qht_tile.toml --release`` on the second
clone, beside its tile run, gave SIGNOFF PASS (28 passed), and ``signoff run
signoff/qht_top.toml --release`` on the same clone, after ``make signoff``, gave
SIGNOFF PASS (31 passed, record among them: its 18 figures agree with those that
``make signoff`` wrote to runs/signoff.csv). Release 1.2 is signed off at both
levels.

.. code-block:: text

   SIGNOFF PASS qht_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qht_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  record       18 of 18 items passed

Lock passed at both levels, since the clone lies beside the work tree. The second
run took 47 minutes.
