Release 2.0
===========

Release 2.0 is the block's full-layer revision after release 1.3. ECO 1's
change (MAXCAND and each bank's room) is now in the RTL, the IDCODE is
``0x2514_8001`` with a version field that a metal-only revision can change, and
both levels carry spare cells for later fixes in metal. The top was laid out
again from the new RTL with its spares in the flow. The tile's RTL did not
change, and its spares went into the fill of release 1.2's routed tile by a
scripted ECO, for the reason given below. Figures come from the work tree at
commit ``af0d969`` (the flow's timing, the own checks, the tile's whole sign-off
run with ``--record`` and the top's sign-off checks run one group at a time) and
from ``make signoff`` on a clean clone (see "The release run").

The bench
---------

ECO 1's model, bench and cases are now the project's own, and MAXCAND runs
inside the design bench's configuration run (``test=config``): MAXCAND 3 from
stream 1 in the cycle of stream 0's DQ write against two events over it, 12
from stream 0 beside a window write, and 16 again against an event that 12 would
cut (CAND_LOST 30). On an RTL copy whose readout ignores the bank's room the run
fails (``BENCH FAIL: 10 errors, first: cand0: unexpected candidate``). The five
MAXCAND runs and the reassignment run stay as extra runs.

Every bench that reads the IDCODE expects ``0x2514_8001``. On a copy of the RTL
with release 1.3's version (1) every one of them fails:

=============================  ====================================================
run                            first error on the copy
=============================  ====================================================
all 22 runs of qht_tb          ``after trst_n: IDCODE read 15148001, expected 25148001``
tap_tb                         ``captured 15148001, expected 25148001``, then
                               ``TAP FAIL: 3 wrong answers of the TAP``
xcheck_tb                      ``IDCODE read 15148001, expected 25148001``
=============================  ====================================================

``test=bist_traffic`` now runs under ``qht_bist_watch_tb``, whose watcher is
bound into each register file. From the cycle in which the BIST takes the
memories until the STATUS read, each must take exactly the 640 writes of March
C- in order. The RTL copy that let functional writes through whenever the BIST
was not writing passed the old test, because its three stray writes land before
the March sweep rewrites those addresses and so no output can show them. It now
fails (``3 writes into a register file under test were not the BIST's``). The
watcher binds to the register file's module, which the flattened mutant builds
keep, so it also judges there.

The tile's mutant 97, the reset term of a column cell's clock-gate enable
inverted, survived release 1.3's draw. ``test=reset_core`` now also cuts events
whose cells hold four layers (cells 0 to 19) or five (cells 20 to 39) in every
column, each followed by an event of the same tag parity that sets the missing
layers and alone makes no candidate. Mutant 97 keeps the stale bits through the
reset, so that event makes candidates, and the tile's mutants check catches all
30 and all 20 control mutants. tb/tap_tb.sv shares the port list and DUT
instance of qht_tb (tb/qht_dut.svh).

At the top, coverage is 100% of lines and 99.6% of branches. In the bench's own
run of coverage and mutants in the work tree, the mutants check caught 90% of all
and 95% of control mutants, as in release 1.3; in the release run control mutant
108 survived as well (see "The release run"). The
survivors are 3, 11, 21 and 92, where release 1.3's draw left 3, 11, 20 and 92:
mutant 20 of this draw is caught, and 21 is a cell clock-gate enable held at 1,
the kind that 20 and 92 were, whose extra clocking reaches no output.

The tile
--------

The tile was first laid out again with its 16 clusters inserted after global
placement, as the top's are. Placement and the tree came out as in release 1.2
(placed -25.6 ps with ideal clocks), but after routing the hold repair found 69
endpoints short at FF where release 1.2 had 10, and left two of them:

.. code-block:: text

   [INFO FLW-0060] hold violations before the repair: 69, worst -6.85 ps
   [INFO FLW-0063] hold violations after the repair: 2, worst -4.86 ps, setup worst 0.67 ps

Both are on the duplication bus, from ``thru_in[53]`` and ``thru_in[40]`` to
their ``thru_out`` registers. The path from ``thru_in[53]`` had 13.8 ps of setup
at SS and -5.0 ps of hold at FF, so it must land in a window about 9 ps wide,
while the smallest buffer that the repair may use adds about 11 ps at FF and 25
ps at SS. Release 1.2's layout had put every bus path inside its window (+0.85
ps setup and +0.39 ps hold at sign-off). A new layout does so only
by chance, and the flow's repair has no finer step.

The spares therefore went into release 1.2's routed and filled tile
(``flow/common/spare_eco.tcl``, ``make spares-tile``): the same clusters on the
same grid, each cell in the nearest fill that holds it, every start cell locked,
and only the 16 tie nets routed. The tile's start layout is release 1.2's
exactly (its routed DEF before fill has the same SHA-256 prefix,
``34560660fee5``, as a rebuild of release 1.2), and sign-off's frozen check holds
the spare tile to it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 16 changes
   cells_added 224, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

The 16 spare flops are listed under except, because the clock-tree item counts
them as added although their clock pins are tied. 283 fill cells came out and
311 went back, and the router moved the wires of 17 nets beside the tie nets.
Sign-off reads +2.63 ps of setup and +0.46 ps of hold where release 1.2 read
+0.85 and +0.39 ps. The worst setup path, from ``thru_in[20]``, has the same
cells and delays in both layouts. Its budget counts from the register nearest
the tile's mean clock arrival, which moved with the new parasitics from
``g_column[2].u_column.g_cell[39].address[1][2]`` at 238.8 ps to
``ro_out_data[40]`` at 236.8 ps (the flow's timing at SS), and that gives the
path 2.1 ps more.

The top
-------

The top was laid out from the new RTL with 93 clusters of two flops each: a 10 x
9 grid over the top region at 12.0 x 10.6 um, of which 8 points stand on an SRAM
with no row within half a pitch and are left out, and 11 clusters in the strip
under the tiles, 101 um apart. The version field's twelve cells reached the
layout as the RTL has them (``version field: 12 cells held`` at the floorplan).

The first layout turned all 186 spare flops from SDFHx2 SLVT into SDFHx1 RVT. The
flops had been left free because the tree builder stops on a dont_touch flop,
and the repair after placement resized them. Every spare cell is now dont_touch,
and the clock tree's hooks free the flops only while the tree builder runs. The
spare report caught the change, and with the fix it passes on both levels.

The top's flow timing went from +24.9 ps setup and +0.6 ps hold after placement
to +12.69 and +9.75 ps after routing, against release 1.2's +9.65 and +10.43 ps.

Spare cells as built
--------------------

``make spare-report-tile`` and ``make spare-report-top`` on the final DEFs:

=====================================  ====================  ======================
figure                                 tile                  top
=====================================  ====================  ======================
clusters                               16                    93 (82 + 11)
spare cells                            240                   1,488
spare flops (SDFHx2 SLVT)              16                    186
spare area                             32.4 um2, 0.46%       223.7 um2, 4.95%
farthest logic cell from a cluster     28.6 um               138.7 um (east column)
spares within 30 um of the banks       none                  137 AOI22, 140 XOR2,
                                                             140 SDFHx2, 67 BUFx4
inputs tied, outputs unloaded, flops   pass                  pass
off clocks and chains
version field                          none                  reads 2 from tie cells
=====================================  ====================  ======================

The farthest cell at the top is a port buffer in the column east of tile 7, 139
um from the strip's last cluster. The spare share of the top's area is high because the
top's own logic is small (4,523 um2 of cells). The readout banks' registers
spread over about 90 x 73 um of the top region, so most of the region's clusters
count as near them. A change of ECO 1's size (19 flops, 8 XNOR2 and 24 AO22 or
AO221 gates among its 135) finds its flops and its XOR and AOI gates within 30
um many times over.

Before and after
----------------

Release 1.3's figures are from runs/eco1.rst and its whole sign-off runs.
Release 2.0's sign-off figures are from the work tree's runs named above.

=====================================  =====================  =====================
figure                                 release 1.3            release 2.0
=====================================  =====================  =====================
tile sign-off setup / hold             +0.85 / +0.39 ps       +2.63 / +0.46 ps
top flow timing, setup / hold          +7.45 / +8.34 ps       +12.69 / +9.75 ps
top sign-off setup, SS                 +11.7 ps               +18.2 ps
top sign-off hold, FF                  +8.4 ps                +9.7 ps
flat timing, whole block               +7.4 / +4.8 ps         +2.5 / +9.7 ps
flat timing, tile-to-tile hop          +80.3 to +107.1 ps     +75.8 to +114.1 ps
register file, SS read data (est.)     +44.9 ps               +53.7 ps
skew within a tile, SS / FF            12.4 / 10.4 ps         12.4 / 10.4 ps
skew across the hierarchy, SS / FF     32.3 / 36.6 ps         45.8 / 36.0 ps
adjacent tiles' clock pins, SS / FF    10.5 / 14.0 ps         16.0 / 14.2 ps
top clock-pin slew, TT                 27.05 ps               27.09 ps
power, tile                            12.22 mW               12.22 mW
drop, tile, worst net                  0.50%                  0.50%
drop, top VDD / VSS (est.)             1.74% / 1.63%          1.73% / 1.64%
tile cell area, routed utilization     6,949.7 um2, 67.4%     6,982.1 um2, 67.8%
top cell area                          4,380.7 um2            4,523.0 um2
synthesized cells, tile / top          33,973 / 22,569        33,973 / see below
SLVT share, tile / top / block         6.0 / 20.1 / 7.1%      6.5 / 24.8 / 8.1%
hold buffers of the area, tile / top   2.42 / 2.99%           2.41 / 3.09%
top region's routed utilization        not recorded           38.7%
scan chains                            2,618 to 2,628 flops   2,619 to 2,628 flops
coverage, top, lines / branches        100% / 99.6%           100% / 99.6%
mutants, tile                          pass, 97 survived      30 of 30, 20 of 20
mutants, top, all / control            90% / 95%              90% / 90% (release run)
IR drop, both levels at 1.25 times     2.797%                 2.792%
power, block (est.)                    147.9 mW               146.8 mW
=====================================  =====================  =====================

The flat setup margin fell from +7.4 to +2.5 ps, and the worst path is another
one: the link's input from ``stub0_data[27]`` to its input register, which
sign-off at the top's own level reads at +18.2 ps. It carries nine hold buffers,
which the port's hold budget asks for. The flat run counts the port's budget
from the register nearest the mean clock arrival of all 83,848 flops (a register
of tile 5, at 527.8 ps at SS), most of which are the tiles', and the top's own
flops are clocked 14.2 ps earlier on average than the tiles' (480.1 against
494.3 ps, the skew check's balance line). That accounts for most of the 15.7 ps
between the flat reading and the top's own. Release 1.3's balance was not
recorded, so the change against it is not shown. Skew across the hierarchy grew from 32.3 to
45.8 ps at SS, within the 120 ps limit; the top's tree was built again, and its
earliest flop (``u_readout.return_valid``) is clocked at 466.0 ps against about
500 ps in the tiles. Hold, the register file's read path and the top's setup
gained.
The tile's utilization rose by the spares' 0.31% of its core, to 67.8% against
the ceiling of 68%. The SLVT share rose with the spares, which are all SLVT:
1,488 of the top's 30,334 placed cells and 240 of the tile's 41,214. The top's cell area grew by the spares' 224 um2 less what
the new layout saved.

The release run
---------------

``make signoff`` on a clean clone gave SIGNOFF PASS for both levels under the
release bars (tile 28 passed, top 30 passed), and 28 of its 29 steps passed.
The top's target check ran before the top's sign-off report existed and failed
for want of it, and passed when run after it on the same clone. runs/signoff_runs.rst
("Release run 2.0") has the report lines.

What failed on the way
----------------------

* The tile's layout with spares in its flow missed hold by 4.98 ps (above), so
  its spares went into release 1.2's fill.
* The top's first layout resized its spare flops (above).
* The tile's frozen check first failed on its clock-tree item, which counts the
  spare flops as added. They are listed under except with the reason.
* The floorplan check's first spare count was asked for on the tile's placed
  layout, which holds no spares now that they come after routing; the tile's
  placed check expects none, and its routed check expects 16.
* In the release run the top's target check ran beside the top's sign-off and
  failed for want of its report; ``make signoff`` now runs it after.
* In the release run the top's control mutant 108 survived (above and in
  runs/signoff_runs.rst).
