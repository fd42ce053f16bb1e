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
