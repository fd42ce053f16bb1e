ECO 1 on release 1.2's top
==========================

Release 1.3 adds the top register MAXCAND, each bank's copy of it, and the
revision's IDCODE, as an ECO on release 1.2's routed and filled top. ``make
eco1-final`` rebuilds release 1.2's top as before (DEF ``591583ea513e``, the
release layout), applies the ECO to a copy of its final database and finishes the
copy to GDS. The tile is not touched. The ECO layout's DEF has the SHA-256 prefix
``502e4415018f``. Figures come from the work tree at commit ``feae51d`` (the
ECO's inputs unchanged since): the flow's own timing, the project's checks in
the patched copy, and the ECO configuration's whole sign-off run and its release
run (runs/signoff_runs.rst, "Release run 1.3").

Release 2.0 takes ECO 1 into the RTL, so its patches (eco/eco1), its make
targets (flow/qht_top/eco1.mk), its layout scripts (flow/qht_top/eco1_layout.tcl
and eco1_readout.tcl) and its sign-off configuration (signoff/qht_top_eco1.toml)
have left the tree. They stand as this record describes them at commit
``095bd77``, from which ``make eco1-final`` and ``make signoff`` still build and
sign off release 1.3. The shared ECO scripts (flow/common/eco_*.tcl,
scripts/eco_*.py and the netlist update in tools/) stay for the next ECO.

The change
----------

The RTL patch (eco/eco1/design.patch) adds MAXCAND in ``qht_config``, a range flag
registered beside the decode register in ``qht_link_rx`` (data bits 15:0 judged
from the input register, since decode had no time left for the compare), and in
``qht_readout`` each bank's room: loaded with MAXCAND at assignment, counted down
a cycle after each kept candidate, and closing the bank's live bit when it equals
last cycle's take. The IDCODE's version field goes to 1.

The ECO script (flow/qht_top/eco1_layout.tcl) works in four steps.

1. The readout's part is built by hand (flow/qht_top/eco1_readout.tcl): 17
   scan flops and 80 gates that read registers and three existing nets, found by
   the registers whose D pins they drive (the tiles' reset register, the event
   counter's increment, the CAND_IN increment). The four readers of each bank's
   live bit, the bank rules and the bit's own hold path, move to the live-and-open
   state, and the scan chain keeps the register's output.
2. The rest comes from the layout tool's netlist update against a target netlist
   (scripts/eco_compose.py): the patched RTL synthesized as the top was, with the
   start's masters and scan structure put onto it (flow/common/eco_target.tcl),
   and the cones of the readout's registers, of Q0 and DQ and of every clock pin
   copied from the layout, so that the update leaves them alone. It adds 57 cells
   (the decode of 0x02 in ``qht_link_rx`` and ``qht_config``, two range flops and
   the IDCODE bit) and replaces 8 gates of the old decode.
3. New gates are sized for their fanout, go to the middle of what they connect
   to, and then to the nearest run of abutting fill that is wide enough. Only that
   fill is taken out. Start cells are locked while the new ones are legalized.
   Each new flop is stitched behind the nearest top flop of a chain, within the
   segment, and hangs on the nearest clock leaf of the top's tree.
4. Fill goes back into the gaps, and the nets of new and changed cells, and those
   whose wires the update took off, are routed again with an incremental global
   route and the detailed router.

============================  ===========================================================
figure                        ECO 1
============================  ===========================================================
cells added                   154 (19 scan flops, 135 gates), none of them fill
start cells removed           8 gates of the old decode (``[frozen] except``)
start cells moved or resized  0
fill taken out / put back     186 / 236 cells
nets routed again             307 by the script, 388 by sign-off's count
router violations             0
============================  ===========================================================

The picture shows the new cells in red (doc/figures/qht_top_eco1_cells.png, ``make
picture-eco1``): the readout's room logic by the banks, the decode near the hold
FIFOs and the configuration registers, and the IDCODE bit in the TAP.

.. image:: ../doc/figures/qht_top_eco1_cells.png
   :width: 60%

Before and after
----------------

Release 1.2's figures are those of its release run (runs/signoff_runs.rst,
"Release run 1.2"), release 1.3's those of the ECO configuration's whole
sign-off run and the own checks on the ECO top.

=====================================  =====================  =====================
figure                                 release 1.2            release 1.3 (ECO 1)
=====================================  =====================  =====================
flow timing, setup / hold              +9.65 / +10.43 ps      +7.45 / +8.34 ps
sign-off setup, SS                     +16.3 ps               +11.7 ps
sign-off hold, FF                      +10.4 ps               +8.4 ps
flat timing, whole block               +8.1 / +5.2 ps         +7.4 / +4.8 ps
flat timing, tile-to-tile hop          +80.3 to +107.1 ps     +80.3 to +107.1 ps
register file, SS read data (est.)     +44.9 ps               +44.9 ps
skew across the hierarchy, SS / FF     32.3 / 36.5 ps         32.3 / 36.6 ps
adjacent tiles' clock pins, SS / FF    10.5 / 14.0 ps         10.5 / 14.0 ps
top clock-pin slew, TT                 27.05 ps               27.05 ps
power, block (est.)                    147.8 mW               147.9 mW
drop, top VDD / VSS (est.)             1.73% / 1.63%          1.74% / 1.63%
drop, both levels at 1.25 times        2.793%                 2.797%
top cells placed (logic)               28,627                 28,773
top cell area                          4,360.8 um2            4,380.7 um2
synthesized top cells                  22,500                 22,569
SLVT share of the top's cells          19.8%                  20.1%
hold buffers of the top's area         3.00%                  2.99%
scan chains                            2,618 to 2,627 flops   2,618 to 2,628 flops
coverage, lines / branches             100% / 99.6%           100% / 99.6%
mutants, all / control                 90% / 95%              90% / 95%
frozen: added, removed, moved          none                   154, 8, 0
frozen: nets rerouted                  none                   388
=====================================  =====================  =====================

The worst setup path is now the ECO's: ``u_link_rx.open_tag[1][2]`` to the hold
FIFO's entry, through the accept logic that takes in the MAXCAND flag
(+11.7 ps at sign-off, +7.4 ps flat). Release 1.2's was the tile's thru bus into
tile 0. The worst hold path is a scan hop between two of the new room flops
(``bank_room[1][4]`` to ``bank_room[0][4]``, +8.4 ps at FF), which the stitching
made without a hold buffer. The power and drop move by less than 0.1%, since
154 cells join 28,600. The four mutants that survive are those of release 1.2
(3, 11, 20 and 92).

Equivalence
-----------

``make eco1-check-equiv-top`` proves the ECO top's final netlist equal to the
patched RTL (eqcheck in mode replace, scan_en and test_mode held at 0, the tiles
and SRAMs compared at their pins): EQUIVALENT. The same job against release
1.2's RTL, run once with ``make equiv-top EQUIV_TOP_FLOW=build/eco1/flow``, ends
NOT-EQUIVALENT in 38 seconds:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at tdo in frame 147
   failing points: 2100, first u_tile_0.lane0_in_valid, u_tile_0.lane0_in_kind[1]

``tdo`` carries the IDCODE, and the lane inputs of tile 0 are where a MAXCAND
word that release 1.3 accepts and release 1.2 rejects first changes what leaves
the barrier.

What failed on the way
----------------------

These runs were made with the script on a copy of release 1.2's layout before the
stages were committed, and each step's fix went into the next run.

* The netlist update against the plain synthesis of the patched RTL took out
  7,487 cells and put in 7,688: every scan flop went back to a plain flop, since
  that netlist has no scan. With the start's scan structure in the target it still
  added 1,428 cells and removed 672, because it rebuilt the offer mux of the
  readout, whose selects the change reaches. The readout's part was then made by
  hand and its cones kept in the target, which left 36 gates from the update.
* Cells of the target that share a name with layout cells were paired by the
  update (``_26943_`` became the clock mux). The target's own cells and nets are
  now renamed. The target's clock mux, a different mapping of the same function,
  then replaced the tree's root, and setup missed by 903 ps; every clock pin now
  keeps the layout's clock network.
* The first readout change gated the returning valid bit with a compare of count
  and copy (-285 ps), then with a down-counted room and the release's term (-504
  ps, -203 ps), all on the valid bit's path, whose logic after it is 400 ps long.
  The bank's live bit, read early in the bank rules, took the change instead, with
  the count a cycle late from registers alone (-123 ps, -56 ps with the range
  check moved to the input register's cycle).
* The last -27.7 ps lay in weak gates of the update driving six loads. A timing
  repair held to the ECO's cells by dont_touch changed nothing (every step taken
  back), so the ECO sizes its new gates for their fanout: +7.45 ps.
* Sign-off's netlist reader refused an ECO cell and net of one name; the nets
  now carry a suffix.
* A first copy run in the patched tree rebuilt the tile's final stage through the
  build folder's link, before the copy's make was given its own path. The tile's
  final files came out equal in content, and the tile's sign-off was started
  again on them.

Not done: the timing repair of the ECO's own cells stands only as that failed
try; the script's sizing rule replaced it.
