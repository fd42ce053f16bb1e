Release 2.3
===========

Release 2.3 mends a fault of release 2.2's top: a legal event could still lose a
kept candidate as stale with a fitter that takes every word, when candidates
with stubs on both stores reached the bank ahead of the capped store's. The
tile did not change. The top was laid out again from the new RTL.

The fault
---------

Each stream's stub store was written by halves, event N's half from entry 0 up,
so event N+2 overwrote N's entries from E+130 on. In the failing order, 16
candidates reach bank ``N[0]`` in E+50 to E+65 with reads on stores 0 and 1 of
(3,3), (0,6), (3,3), (3,3), (6,0), (0,6), nine of (6,0) and (3,2), 72 on store 0.
The engines spent E+51 to E+70 mostly on store 1 and on headers, store 0 idled
in 11 of those 20 cycles, and the last candidate, whose stubs are N's first
three on stream 0, read them in E+132 to E+134, after N+2 had written them. The
fetch-order model of release 2.2 gave this order a margin of -5 cycles, and a
search over other offer rules in the model gave -5 to -8.

The mend
--------

The fetch kept its rules. The time that N's stubs stay in the store changed:

* Each stream writes its stub store as a ring of 128 places. A stub goes to the
  place after the stream's previous stub, whatever its event, and its address
  is ``{stream, place}``. N's k-th stub on a stream is overwritten by N+2's stub
  number 128 - n - m + k, with n and m the stubs of N and N+1 on the stream, so
  it is written over at least D = 128 - n - m cycles later than before. D is 0 only when N and
  N+1 both send 64 stubs on the stream.
* The store judges a read stale when its place has been written since the
  candidate's stub was: it counts the writes, keeps for each tag the count at
  the event's first stub (which decode marks), and compares the distance.
* The store's writes wait four cycles in registers before they reach the SRAM.
* An engine reads a candidate's stubs on store 0 first and on each store in the
  order they were written, since places wrap around.

The plan's "Event timeline and fetch deadline" bounds the fetch for every order
and split. The fetch issues a read in every cycle in which it has work, except
for cycles that a cycle with two reads has paid for, so N's last read reaches
its store by the latest arrival of a candidate plus the reads of those from it
on, plus one. N's 16 candidates arrive by E+51 on their own (four from column
20 and twelve from tile 7, E+36 to E+51 in the reference model), and only a
train of N+1's candidates can make them later, by at most 16 cycles, which
needs N+1's later EOE by E+29 and so at most 28 stubs of N+1 a stream.

=============================  ===============  ===========  ====================  ======
N's candidates                 last arrival     D at least   bound on last read    margin
=============================  ===============  ===========  ====================  ======
on their own                   E+51             0            E+133                 0
behind a train of N+1          E+67             36           E+149                 20
=============================  ===============  ===========  ====================  ======

A write delay of two cycles left the bound two cycles short where N and N+1 put
64 stubs each on one stream, so the delay is four. The model's counts
(model/fetch_orders.py) keep well ahead of the bound: the failing order now has
67 cycles to spare, and the least margin of the search is 13 cycles on their own
with D = 0 and 34 behind a train.

The reference model found that N's last candidate can reach the bank 65 cycles
after the release, not 63 as the plan had it, so a late candidate can find
both engines on the newer event. It waits at most seven cycles, which the bound
takes in.

The bench
---------

``test=deadline`` gains three events, written from the specification and the
fault by a helper that did not write the RTL. Event 12 is the failing order as
filed: a configuration frame (Q0 = -128, DQ = 19, windows that give each track's
bend its columns), N with 54 stubs on stream 0 and 23 on stream 1, an N+1 of one
six-stub track a stream with its EOE words in E+7 and E+12, and an N+2 of 60
stubs a stream from E+129. The generator asserts that N's 16 candidates reach the
bank one a cycle from E+50 in the stated order with 72 reads on store 0 and 23
on store 1, and that the last one reads N's first three stubs on stream 0.
Event 15 is its mirror image on the streams and event 18 the mirror with layer
5 of the split tracks left out, so that they lean to the capped store. On
release 2.2's RTL:

.. code-block:: text

   ERROR ... cycle 11346: timed out waiting: event 12 has 15 candidates of at least 16
   ERROR ... deadline: status counter STALE is 2, expected 0
   ERROR ... deadline: event 18 (line 18 of events.hex) sent 15 candidates, expected 16 to 16
   BENCH FAIL: 5 errors, first: timed out waiting: event 12 has 15 candidates of at least 16

The plain mirror (event 15) passes on release 2.2's RTL, since its split
candidates count for the lighter store when the engines pick. All three pass
on release 2.3's. With the ring, N+2 of these events never reaches N's stubs
(54 + 6 + 60 stubs on the capped stream are fewer than 128), so the case pins
the fault's shape and no longer drives a deadline that binds.

``test=credits``' stall on both streams must still make candidates of event 15
stale on each store, now by lapping the ring: event 15 has four tracks, one
stream each, followed by filler stubs up to 64 a stream, and event 16 sends 64
filler stubs a stream (r of 0, layer 0, hitting cell 0 alone, so no candidate);
event 17's first twelve stubs then reach the places of 15's tracks well before
the credits return. The generator asserts that every stub that 15's kept
candidates read is written again at least ten lines before the stall ends. The
bench reads STALE 14, with 238 of 252 candidates sent. Copies of the store with
one store's stale compare held at fresh fail the run, each store on its own
(8 and 6 errors). Every other case regenerates byte for byte the same.

The top's layout
----------------

The new RTL adds 1,624 synthesized cells to the top (23,946 to 25,570) and 743
um2 of cell area (4,572 to 5,315 um2), most of it the 600 registers of the
store's write delay. The top was laid out again with release 2.2's floorplan,
spares and hooks:

=====  ================================================  ===========  ============  ==================
run    change                                            flow setup   flow hold     sign-off
=====  ================================================  ===========  ============  ==================
1      ring stub store alone                             +8.31 ps     +9.75 ps      not run
2      four-cycle write delay, decode's first-stub mark  +14.39 ps    +9.89 ps      drop VDD 1.94%, rtl
3      mark as a packed shift register, soft blockage    +25.11 ps    +8.08 ps      all passed but levels
=====  ================================================  ===========  ============  ==================

In run 2 the store's first-stub marks, a one-bit array of four stages a stream,
came out of synthesis under names that sign-off's rtl check matched to the
wrong stages, and it reported 168 registers whose next state differed (the
marks and the start counts that follow from them); gate-level runs passed. As a
packed shift register like the write enables, they match (run 3: rtl 7 of 7).
Run 2 also failed the drop on VDD:

.. code-block:: text

   fail drop/VDD: 1.9394 % (at most 1.8), 13.6 mV at load_slew6149 (1.62, 82.89)

The placer had put 118 of the write registers and their leaf buffers in the
north-west corner, between the stream inputs and the stores, where the rails
end beside the duplication bus's port buffers. The cells there drew 1.08 mW
against 0.85 mW in release 2.2. A soft blockage over the north half of the west
strip, 12 um wide, keeps the global placer's cells out, so the corner holds no
functional register in run 3, and the worst drop moved to stub store 0's SRAM:

.. code-block:: text

   pass drop/VDD: 1.6797 % (at most 1.8), 11.8 mV at u_stub_store.u_sram0.u_macro (43.762, 74.352)
   pass drop/VSS: 1.6164 % (at most 1.8), 11.3 mV at u_stub_store.u_sram1.u_macro (56.344, 73.968)
   pass setup/func/SS: 0.025919 ns (at least 0), u_link_rx.entry[0][0][51]$_DFFE_PP_/QN to u_readout.offer_entry[8]$_DFFE_PP_/D
   pass hold/func/FF: 0.008067 ns (at least 0), u_fetch.engine_before[1][4][2]$_DFFE_PP_/QN to u_fetch.engine_before[1][4][0]$_DFFE_PP_/SI

The record (runs/signoff.csv) was written from run 3 in the work tree with
``signoff run --record``. That run passed every check but levels, since the
tile's sign-off report there predates the top's RTL change. The top's DEF is
``11aca589ae06``, the tile's ``8a339b83db6e`` as before.

In the work tree, ``make scan-doc`` rebuilt the tile's detailed route and final
stage without its spare ECO, because the route stage's rule names two hook
scripts by date, and this checkout's copies are newer than the build folder's
stamps. The tile was rebuilt through its spare ECO (DEF ``8a339b83db6e`` again)
before the chains were traced once more. A clean clone never meets this, but the
rule should record those scripts by content like the other inputs; it was not
changed in this release.

Release 2.2 and 2.3
-------------------

=================================  ======================  ======================
figure (sign-off, release run)     release 2.2             release 2.3
=================================  ======================  ======================
top setup / hold                   +16.2 / +10.0 ps        +25.9 / +8.1 ps
flat setup / hold                  +10.6 / +8.4 ps         +23.0 / +5.0 ps
tile-to-tile hop, setup / hold     +70.2 / +42.3 ps        +64.6 / +49.1 ps
skew across the hierarchy, SS/FF   46.8 / 35.1 ps          48.6 / 36.7 ps
top clock-pin slew at TT           26.5 ps                 34.1 ps
top drop VDD / VSS                 1.74% / 1.56%           1.68% / 1.62%
both levels at 1.25 times power    2.80%                   2.73%
block power                        147.0 mW                149.6 mW
top synthesized cells              23,946                  25,570
top cell area                      4,572 um2               5,315 um2
top SLVT share                     22.4%                   31.8%
top hold buffers                   2.49% of area           1.84% of area
wire length of the top             395,110 um              423,033 um
top mutants, all / control         86.7% / 95%             90% / 95%
=================================  ======================  ======================

The top's SLVT share grew with the write registers' paths into the stores and is
within 4 points of the 35% limit. The flat hold margin (+5.0 ps at FF) is on
``stub0_data[26]`` into the input register, and the register file's binding hold
path is now stub store 1's write data from the store's own write registers
(+27.8 ps at FF).

The mutants check drew new mutants from the new RTL. The release run's
survivors are 4, 12 and 22, and 92 among the control mutants (release 2.2: 3, 6,
12 and 21, and 92). Mutant 4 changes bank 0's reset of its entry valid bits
into the write of a returning candidate's slot; the tiles' reset empties the
return pipeline a cycle later, so it differs from the design only after a core
reset of one cycle, shorter than the specification allows. With such a reset it
leaves a phantom entry that the fetch takes and drops as stale (STALE one
higher, nothing on the output streams). A two-copy check of the readout with
resets of three cycles or more found no difference in 17 cycles, and its
unbounded proof did not finish. 22 and 92 hold a cell clock gate's enable high,
and 12 is the lane-prep bit that never reaches floor(r * Q0 / 64).

The release run
---------------

``make signoff`` on a clean clone of ``939a858`` built both levels from an empty
build folder in 113 minutes, and both release runs and all 29 steps passed
(runs/signoff_runs.rst, "Release run 2.3"). A CI dry run of the same commit on a
second clean clone with an empty HOME passed 22 of 22 steps in 37 minutes. Both
clones built the work tree's DEFs.
