Equivalence of the placed netlists
==================================

The equivalence check compares each level's placed netlist (written from
``3_place.odb``) with its RTL. We hold ``scan_en`` low and take ``scan_out`` off
both sides, because the chains are not stitched yet and the placed flops loop SI
to their own QN. At the top ``test_mode`` is also held low, the eight tiles are
black boxes compared at their ports, and the SRAMs are compared at their pins.

Tile
----

``make equiv-tile`` passes on the current placement, which was made from the
committed tile RTL. The check itself takes 13 to 52 s with 4 threads.

To see the target fail we swapped the ``A1`` and ``B`` inputs of one AO21 gate in
the netlist copy and ran the target again. It failed after 9 minutes with no
answer rather than a counterexample. That still counts as a failure, because
only a proven match passes.

Top
---

``make equiv-top`` fails. The check finds no relation between the registers
within its budget (14 minutes as a whole, also with ``rst_n`` and ``trst_n``
held low for 8 cycles). Of 5,463 register bits in the reference, 22 have no
partner in the netlist. These are constant or unread bits of
``u_lane_prep.prep_edge_low`` and ``u_lane_prep.prep_step``, plus one merged bit
of ``u_fetch.engine_header``. We also tried hints from a rerun of the top's
synthesis, which gave the same netlist. The hints could not be read, because
its stages do not define ``qht_tile``. Because the top fails as a whole, the bad
input was not tried there.

=====  ==============================  =====================
level  current placed netlist          bad input
=====  ==============================  =====================
tile   pass (13 to 52 s)               fail, no answer (9 min)
top    fail, no answer (14 min)        not run
=====  ==============================  =====================

Sign-off's equiv and rtl checks of the top
------------------------------------------

The scan stitching drives tile 0's 32 ``scan_in`` pins from the top's own chain
segments, which the RTL ties. Sign-off's ``[[inserted]]`` table took top-level
ports only under ``ports``, so these two checks stayed open as tool rows through
release 1.1. Its ``hold`` takes an instance pin too. With scan_en at 0 a tile's
``scan_in`` reaches nothing, as the tile's own configuration states, so
``signoff/qht_top.flow.toml`` now holds ``u_tile_0/scan_in*`` at 0 in the compared
mode. Both checks then pass on the routed top of commit 7276dae (``--only
equiv,rtl``), with these notes::

    PASS  equiv        6 of 6 items passed, 18 s
            note: compared only with scan_en = 0, test_mode = 0, u_tile_0/scan_in* = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
    PASS  rtl          7 of 7 items passed, 144 s
            note: compared only with scan_en = 0, test_mode = 0, u_tile_0/scan_in* = 0
            note: not a full proof: 82 of 21278 compare points rest on 20000 random cycles
                  (u_lane_prep.prep_step[0][10], u_lane_prep.prep_step[0][11], u_lane_prep.prep_step[0][7] and 79 more)

The rtl check's 82 points are the restructured adds of ``u_lane_prep``, which the
random runs settle and no proof covers. Scan outputs and the scan mode itself are
not compared by either check. The scan shift simulation and the chain trace test
them.
