Top closure: setup, the clock mux, the duplication bus and the clock trunk
==========================================================================

The routed top of commit acbe617, rebuilt on this machine, missed setup at SS by
64.9 ps in sign-off (319 endpoints; the flow's own timing gave -103.3 ps, TNS
-19.7 ns). Sign-off's endpoints sorted by cause:

==================================================  =========  =========  ================
class (start to end)                                endpoints  worst      logic levels
==================================================  =========  =========  ================
``u_link_rx.entry`` to ``u_readout.offer_entry``    72         -64.9 ps   37 to 42
``u_lane_prep`` to ``u_lane_prep``                  9          -41.7 ps   38 to 41
``thru_in`` to ``u_tile_0/thru_in``                 225        -31.7 ps   3
``u_fetch`` to ``u_fetch``                          7          -20.2 ps   35
``u_config`` to ``u_lane_prep``                     1          -18.4 ps   31
``scan_in`` to top flops' ``SI``                    5          -11.4 ps   4 to 5
==================================================  =========  =========  ================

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

Second round: fences, test_mode, the grid and the repair settings
-----------------------------------------------------------------

The release run (commit 1228e6f) left the top with setup at -48.9 ps, clock-pin
slew at TT of 134.8 ps, a 1.16 ns edge on ``test_mode``'s wire and a static drop
of 10.8% on VDD and 13.4% on VSS.

The first three had one cause. Reading the placed cells by x showed 1,700 cells
in a 10 um wall at the top region's east edge: clock buffers (147 leaf buffers at
x = 120 to 122 um), setup and hold buffers and the repairs' slew buffers. The
region's fence took the cells of global placement, but every cell added later
joined no group, and legalization pushed each one out of the region to its
nearest edge. A leaf buffer at x = 121 um drove sinks at x = 23 to 29 um over 21
fF of wire::

    clkbuf_leaf_46__09212_ at 121122 73710 in_slew 23.8 out_slew 28.4
        sinks bbox 23220 70470 121122 77490, wire capacitance 20.813

The fences are now removed before the first legalization, when they have served
global placement. The legalizer then moves each cell only locally.

``test_mode`` is held by case analysis in the layout's constraints, so repair
never sees its wire, and its port buffer beside the clock pins drove the 600 um to
the reset bypass in the top region. The placement now puts five repeaters along
the strip, 120 um apart.

The power grid fed each bump's current into one 1.6 um M9 strap at one point,
and the M8 and M9 straps were 1.6 um wide at pitches of 12.5 and 25 um. Even the
east end of the die, with the least current, dropped 12 mV, and the top region
50 to 75 mV. M8 and M9 carry nothing but power, so both now hold pairs of 1.96 um
straps every 6 um, near the kit's limits of 2 um width and 1 um spacing, and
sign-off's feed points lie on every strap of a bump's net under a 16 um pad. Two
local drops remained. The buffers in the channels between tiles (8.6 W/mm2 under
tile 0's east edge) sat 17 mV down with M7 straps every 10.8 um, which M7 every
5.4 um removed. Each SRAM's 10 mA passed between its M5 and M6 straps through two
cuts a crossing, and wider straps there took 2 mV off the SRAM pins.

The rest of the setup margin came from the layout tool's own repair settings
(tools/README.rst), given to every session that repairs.

==============================================  =========  =========  ========  =========  ==============
top layout                                      flow       sign-off   sign-off  clock pin  static drop
                                                setup      setup      hold      slew, TT   VDD / VSS
==============================================  =========  =========  ========  =========  ==============
release, commit 1228e6f                         -70.9 ps   -48.9 ps   +1.6 ps   134.8 ps   10.8 / 13.4%
fences gone, test_mode, M8 and M9 every 6 um    -37.8 ps   +7.4 ps    +9.2 ps   25.8 ps    2.42 / 2.65%
and M7 every 5.4 um (a trial repair aim)        -31.4 ps   -1.0 ps    +10.9 ps  --         1.91 / 2.51%
and SRAM grid, wider M8 and M9, pad points      -11.5 ps   -9.5 ps    +7.8 ps   33.1 ps    1.56 / 2.15%
and M7 every 2.7 um                             stopped    --         --        --         --
tool settings in placement and after the tree   -3.7 ps    +13.5 ps   +9.6 ps   26.9 ps    1.57 / 2.17%
and in every repair session, commit 188a21a     +8.0 ps    +8.1 ps    +8.6 ps   --         1.56 / 2.17%
==============================================  =========  =========  ========  =========  ==============

The flow's figures are ``final_timing.txt`` of ``make final-top``. Sign-off's are
``--only slack,clocks,electrical`` and ``--only power,ir`` runs of the top's
configuration. A run with ``--only`` in a folder of its own doesn't find the
tile's own run, so for the drop these runs took a trial copy of the
configuration that adds the tile's 12.22 mW of the release run by
``power.macro_mw``; the release run below takes it from the tile's run itself.
The trial repair aim of the third row (the layout tool's table-only aim) cost
setup and was dropped. A ``--only drc`` run of the fourth row's layout passed,
with the new straps and via arrays.

VSS still drops 15.2 mV (2.17%) at ``u_stub_store.u_sram0`` in the die's
south-west corner, against 12.6 mV. The bumps alternate in both directions and
the corner's bump is VDD, so the corner's two SRAMs (7.4 mW each by the kit's
model, where the specification counts 3 mW) and their logic draw VSS current from
bumps 50 to 80 um away. The minimum drop of any cell there is 11 to 13 mV, so the
drop lies in the M8 and M9 straps on the way, which are already near the kit's
widest and closest. The next step, M7 straps every 2.7 um, left the ECO's router
searching for access to pins past them (5,663 cells repaired and 10,326 nets
routed again before it was stopped), and was not kept. A trial with the SRAM row
moved from the south edge into the middle of the region (26 um higher, between
the two rows of bumps) passed VSS but dropped 15.0 mV (2.15%) on VDD at the
region's west edge, and its placement left one chain's lockup latch 260 ps from
tile 0, so the row stays at the south edge.

Third round: the SRAMs from the bump map, the crosstalk buffers and the register file's corners
-------------------------------------------------------------------------------------------------

Release 1.1 left the top open on VSS drop alone: 2.17% (15.2 mV) at
``u_stub_store.u_sram0.u_macro`` in the die's south-west corner. The ten worst
instances of that layout (``scripts/ir_worst.py`` on sign-off's
``ir/VSS.voltage.csv``) were the SRAM and the fill and end-cap cells of the
corner's first rows, at 13.3 mV even where no current flows, so the corner's whole
grid stood that far down::

    VSS  u_stub_store.u_sram0.u_macro    6.232  23.280  15.18 mV  2.169%
    VSS  FILLER_1_2                      1.782   1.620  13.32 mV  1.903%
    VDD  u_out_stream_0.u_sram.u_macro  52.888  23.664  10.95 mV  1.564%
    VDD  u_out_stream_1.u_sram.u_macro  87.286  23.664  10.07 mV  1.439%

The four grid changes so far had added metal. This round moved the load
instead. The bumps alternate on the 50 um grid, so x = 50 um lies between a VDD
and a VSS bump in both bump rows, about 25 um from each. Two floorplans were
tried on the same netlist, each with the crosstalk setting below:

* pairs with their pins facing in across 26 um of logic, centred on x = 50 um
  (macros at x = 28.6 and 63.0 um, stub stores north, output FIFOs south). Each
  macro's centre stood 42 um from a bump of one net. VDD dropped 2.36% and VSS
  2.55%, both at clock buffers in the short rows beside the north macros' pin
  edges (``clkbuf_leaf_86__09212_`` at 61.8, 89.1 um), which the rows' end caps
  show as row segments ending at the macros.
* pairs back to back about x = 50 um, pins facing out (macros at x = 39.6 and
  52.0 um). Every macro's centre is within 32 um of a bump of each net. Both nets
  pass.

The second is kept. Its worst point moved from the corner to the logic at stub
store 0's pin edge, where the write and read paths' buffers stand in the row
segments that end at the macro, 36 um from the nearest VDD bump::

    VDD  _27066_                        38.772  77.490  12.14 mV  1.734%
    VDD  rebuffer1689                   38.853  77.490  12.14 mV  1.734%
    VDD  rebuffer28781                   1.458  85.590  11.94 mV  1.706%
    VSS  u_stub_store.u_sram1.u_macro   56.344  73.968  11.37 mV  1.625%
    VSS  u_out_stream_0.u_sram.u_macro  43.762  23.280  10.93 mV  1.562%
    VSS  u_stub_store.u_sram0.u_macro   43.762  73.968  10.19 mV  1.456%

The chains' 32 lockup latches into tile 0 stand at x = 120 to 125 um, within 11 um
of the tile's west edge (119 to 123 um before), and all 32 chains trace end to
end with 0.34% between them. The duplication bus's way to tile 0 keeps 15.3 ps of
setup and 32.0 ps of hold in flat timing.

The crosstalk buffers came from the layout tool's own repair, which by default
buffers nets into and over hardened blocks against what switching neighbours
could do to their edges, with no aim at sign-off set (RSZ-9972, 7,076 nets at
global routing, and 250 after placement). Sign-off's timing and limits have no
crosstalk term, and no report asked for these buffers, so the setting is off
(tools/README.rst). Every slew, capacitance and timing limit still passes without
them. Global routing's repair then added 2 buffers in place of 7,201.

The register file had a typical view with 10% on its delays. Scaled by the kit's
own spread between corners (1.24 to 1.60 at SS, 0.67 to 0.77 at FF, on delays and
checks), the release 1.1 layout missed at SS by 46.3 ps, on the BIST's compare of
read data into ``u_mbist.fail``. The new floorplan met it by 10.8 ps with the old
constraints, and a layout that took the scaled figures as its own target met it
by 44.9 ps, so the constraints now carry them (doc/integration.rst, "Register file
views"). ``make sram-corners`` was seen to fail on a wrong SRAM instance name, a
missing SPEF, a cut SPEF, a false path on one SRAM's enables and a derate file
without its FF line.

==============================================  =========  =========  ========  ========  ===========  ============  ==============
top layout                                      flow       sign-off   sign-off  power,    logic        flat hop      static drop
                                                setup      setup      hold      block     instances    setup         VDD / VSS
==============================================  =========  =========  ========  ========  ===========  ============  ==============
release 1.1 layout, shared scan budgets         +7.6 ps    +18.0 ps   +9.7 ps   160.6 mW  37,778       19.9-39.5 ps  1.57 / 2.17%
crosstalk cures off                             +7.4 ps    +15.9 ps   +10.4 ps  146.8 mW  28,958       75.8-100.0    1.56 / 2.17%
and pairs facing in about x = 50 um             +7.1 ps    +16.1 ps   +10.1 ps  147.3 mW  29,193       --            2.36 / 2.55%
and pairs back to back about x = 50 um          +7.7 ps    +17.4 ps   +9.9 ps   147.5 mW  29,122       84.7-118.1    1.69 / 1.61%
and the register file's corner derate           +9.7 ps    +16.3 ps   +10.4 ps  147.8 mW  28,639       80.3-107.1    1.73 / 1.63%
==============================================  =========  =========  ========  ========  ===========  ============  ==============

Logic instances are the final DEF's components without fill, taps and end caps
(the tiles and SRAMs count one each). The flat hop is the worst setup slack of each
pair of adjacent tiles in ``make flat-timing``, at SS. Sign-off's figures are
``--only power,ir,slack,electrical`` runs with the tile's 12.22 mW given by
``power.macro_mw`` in a trial copy of the configuration. The trials ran on four
threads, and the kept floorplan gave the same layout on six.

The ten worst instances of each net in the release 1.2 layout (``python3
scripts/ir_worst.py build/signoff/qht_top/ir 10`` after ``make signoff`` on a
clean clone of b8b7cd8). On VDD they are the cells and end caps of the rows that
end at stub store 0's pin edge (x = 38 to 39 um), and on VSS three of the SRAMs,
then the clock and input buffers in the rows north of stub store 1::

    VDD: worst 10 instances
      instance                                          x um     y um     mV      %
      _27066_                                         38.772   77.490  12.14  1.734
      rebuffer1689                                    38.853   77.490  12.14  1.734
      PHY_EDGE_ROW_282_1_Right_1810                   38.988   77.490  12.13  1.733
      PHY_EDGE_ROW_283_1_Right_1811                   38.988   77.490  12.13  1.733
      hold43767                                       38.475   77.490  12.12  1.731
      rebuffer31681                                   38.502   77.490  12.12  1.731
      hold43907                                       38.205   77.490  12.05  1.721
      FILLER_283_684                                  38.043   77.490  11.99  1.714
      load_slew5483                                   37.962   77.490  11.99  1.714
      rebuffer28781                                    1.458   85.590  11.94  1.706
    VSS: worst 10 instances
      instance                                          x um     y um     mV      %
      u_stub_store.u_sram1.u_macro                    56.344   73.968  11.37  1.625
      u_out_stream_0.u_sram.u_macro                   43.762   23.280  10.93  1.562
      u_stub_store.u_sram0.u_macro                    43.762   73.968  10.19  1.456
      clkbuf_11_9__f__09212_                          63.504   85.860  10.18  1.454
      input442                                        61.317   85.860  10.13  1.448
      rebuffer28892                                   61.452   85.860  10.13  1.448
      PHY_EDGE_ROW_313_3_Left_1711                    61.128   85.860  10.13  1.447
      PHY_EDGE_ROW_314_3_Left_1712                    61.128   85.860  10.13  1.447
      _27202_                                         63.180   85.860  10.07  1.438
      rebuffer28894                                   61.722   85.860  10.04  1.434
