Top closure: setup, the clock mux, the duplication bus and the clock trunk
==========================================================================

The routed top of commit acbe617, rebuilt on this machine, missed setup at SS by
64.9 ps in sign-off (319 endpoints; the flow's own timing gave -103.3 ps, TNS
-19.7 ns). Sign-off's endpoints sorted by cause:

==============================================  =========  =========  ================
class (start to end)                            endpoints  worst      logic levels
==============================================  =========  =========  ================
``u_link_rx.entry`` to ``u_readout.offer_entry``  72       -64.9 ps   37 to 42
``u_lane_prep`` to ``u_lane_prep``                9        -41.7 ps   38 to 41
``thru_in`` to ``u_tile_0/thru_in``               225      -31.7 ps   3
``u_fetch`` to ``u_fetch``                        7        -20.2 ps   35
``u_config`` to ``u_lane_prep``                   1        -18.4 ps   31
``scan_in`` to top flops' ``SI``                  5        -11.4 ps   4 to 5
==============================================  =========  =========  ================

Two causes were common to many classes and one was a single class.

Clock mux
---------

Every path of the top began with the same 30 ps that no logic explains. Synthesis
made the clock mux an ``OA222x2`` with a consensus term, so ``clk`` reached the
root of the tree through two pins, ``C2`` at 63 ps and ``B2`` at 30 ps at SS. The
timer launches through the slower pin and captures through the faster, and
reconvergence pessimism removes nothing past the mux's input, so every register
path of the top, and every path into and out of a tile at the top, lost 33 ps.
The same pins gave ``electrical`` its 1.2 ns edges: the mux is kept as it is, so
its input nets were never repaired, and the placer had put its select gates far
away.

The floorplan now swaps the mux for an ``OA22x2``, one pin for each clock, which
is the same function without the consensus term. The tester stops both clocks
while the select changes, so the term guarded no edge. The select gates stand
beside the mux. With that alone (and the V6 cut pitch and the TAP budgets, which
change no path), sign-off's setup went from -64.9 to -27.5 ps and 194 endpoints,
and ``electrical`` failed only on ``cand0_credit``'s missing port buffer.

Duplication bus into tile 0
---------------------------

``thru_in`` has 148 ps from the top's 370 ps budget to tile 0's 518 ps. Repair
had put each bit's input buffer beside tile 0, so the port's own driver pulled the
120 um wire across the top region (46 ps at the port, 150 ps of slew, and then
three buffers). The buffers now stand at their ports, sized ``BUFx6f``, in the top
region's fence (outside it, legalization had put them back beside the tile) and
kept there. The class left the failing list in the next run.

Clock trunk
-----------

The plan's symmetric trunk was built by script: from the mux, BUFx16f buffers
every 70 um halve the row twice and reach each tile's clock pin with the same
wire and stage count, and the top's own sinks hang on a tap beside the root for
the tree builder. The eight tiles' pins came within 7 ps of each other (291 to 297
ps at SS), against 11.7 ps between adjacent pins with the tree builder's tree.
But the trunk's long wires and large buffers track the corners differently from
the top's tree. Tile 7's outputs arrived early enough at FF that the flow gave
``thru_out`` three hold buffers (117 ps at SS), and the bus out of tile 7 then
failed setup by 32.5 ps. Sign-off's setup got worse, from -27.5 to -35.5 ps and 246
endpoints. The trunk was taken out, and the tree builder's tree stands.

Port buffers
------------

The port buffering step passes ``test_mode`` and ``cand0_credit`` by, and their
wires were left with edges of 0.8 to 1.2 ns. The placement now gives every port
that meets logic a buffer ahead of legalization, so that the later repairs see
its wire, and the routed ECO puts one back where a repair folded it away.

Runs
----

================================================  ============  =====================  ===================
top layout                                        flow setup    sign-off setup         sign-off endpoints
================================================  ============  =====================  ===================
rebuilt from acbe617                              -103.3 ps     -64.9 ps               319
OA22 clock mux, select gates, V6 cut pitch         -36.6 ps     -27.5 ps               194
and the scripted trunk                             -38.2 ps     -35.5 ps               246
tree builder, bus buffers at their ports           -73.9 ps     -62.4 ps               92
================================================  ============  =====================  ===================

The flow's figures are the final stage timing of ``make final-top``
(``final_timing.txt``), sign-off's are ``signoff run signoff/qht_top.toml --only
slack,electrical``. The last run met every ``thru_in`` path and cut the failing
endpoints to 92 (TNS 2.07 ns), but its worst path, in the readout's offer
selection, came out 35 ps worse than in the run before. Placement differs from
run to run by that much in the top region's logic.

What was not done
-----------------

The readout's offer selection (``u_link_rx.entry`` to ``u_readout.offer_entry``,
34 to 40 levels) and the lane prep's second stage (three adds in one cycle) remain
the top's own setup misses. A register on the barrier's release ahead of the
readout would take the link's barrier logic off the offer path, but it moves the
release by one cycle against the candidates, which the cycle-exact reference model
would have to follow, so it was not made under the RTL freeze. The top region's
scan chain segments put ``scan_in`` paths into the first flops' ``SI`` pins, which
sign-off times in every mode, and they miss by up to 11 ps.
