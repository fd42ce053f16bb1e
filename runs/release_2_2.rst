Release 2.2
===========

Release 2.2 mends two faults of release 2.1's top, both in RTL that was laid
out: a core reset that tore an event so that it opened on one stream only made
the link lose two or three words of the next event, and a legal event could
lose a kept candidate as stale with a fitter that takes every word. The tile
did not change. The top was laid out again from the new RTL.

The barrier
-----------

After a core reset that took one stream's first stubs and its EOE, the other
stream opened the event alone, and its EOE waited for the lost partner. Rule 3b
aborted the event when the next event's first word reached a head, two cycles
after that word's input register X, which is a cycle later than the latest
legal release could come. The gap then ran to X+6, and the aborted EOE kept its
hold FIFO entry through it, since rule 2 waited for the gap to end. A stream
sending in every cycle had six words and the EOE waiting when the seventh was
decoded, so decode refused it and the next (PERR0 = 2, PERR1 = 1 in the fault's
first case).

Rule 2 now works in the gap, so the aborted EOE leaves in the gap's first
cycle, and the hold FIFOs have seven entries, so the word decoded while the
head leaves after an abort's gap is kept. Legal traffic is unchanged: every
case of the model regenerates byte for byte the same.

The fetch deadline
------------------

Two things met. A read issued in cycle c is judged at the store in c+1, so every
margin of the plan's deadline table was a cycle smaller than stated. And with
the capped store's candidates behind candidates of the other store, both engines
started on the other store and shared it, and one engine alone served the capped
store at six reads in seven cycles. The 72nd read of store 0 reached the store
in the cycle of N+2's first write to N's half, and the whole half counted as
stale from then on.

Three changes mend it, and keep the read cap of 72 and the 16 kept candidates:

* staleness is judged per entry: each half of a store keeps the newest event's
  tag, how many entries it has written (from entry 0 up) and the tag of the
  event before it, so N+2 takes over N's entries one at a time;
* an engine reads a candidate's stubs on one store in the order of their
  entries, so its j-th read is of entry j or higher, and a candidate whose reads
  start by E+129 stays fresh even on the lowest entries;
* an idle engine does not take a candidate whose reads all fall on a store for
  which the other engine still has two or more reads, but takes it in the cycle
  of the other's last read there, and is free meanwhile for the other store.

model/fetch_orders.py counts the fetch of one event for every order of
single-store candidates (five and six stubs, 65,536 orders each) from E+48 and
E+50, and for 100,000 random orders of mixed candidates. The plan's table has
the figures.

=====================================================  ==================  ================
orders                                                 least margin        without the wait
=====================================================  ==================  ================
single-store, first arrival E+48                       6 cycles            4 cycles
single-store, first arrival E+50                       4 cycles            2 cycles
mixed, random, first arrival E+48 or earlier           6 cycles            4 cycles
mixed, random, first arrival E+50 or earlier           3 cycles            1 cycle
=====================================================  ==================  ================

The bench
---------

Each fault has a test in the project's own testbench, written from the
specification by a helper that did not write the RTL, that fails on release
2.1's RTL and passes on release 2.2's:

* ``test=reset_core`` gains four sequences: a core reset takes the first three
  stubs of event N and the EOE on one stream, the other stream opens N alone
  and its EOE waits (46 or 119 cycles into the frame) until N+1's 60 stubs a
  stream arrive in every cycle, both ways round, and twice with the stream
  that lost its EOE sending N+1 from 90 cycles into the frame. On release 2.1's
  RTL: ``cand0: unexpected candidate`` at cycle 2950 (event 20), then STUBS1 70
  against 72, PERR1 2 against 0 and CAND_IN 18 against 28. The generator also
  asserts that the model refuses no word in these sequences; release 2.1's
  model refused 2/1, 1/2, 2/0 and 0/2 words.
* ``test=deadline`` gains case B's timing with N+2 at 60 stubs a stream from
  E+129: event 6 with its candidates reaching the bank in the store order 1100
  0001 0000 0100 (E+47 to E+62), and event 9 with the four stream 1 candidates
  first and the last candidates on the lowest entries (E+49 to E+64). The case
  now checks STALE, CAP_DROP and CAND_OUT and expects every kept candidate that
  the read cap passes. On release 2.1's RTL: events 6 and 9 each send 15 of 16,
  STALE 2 against 0, CAND_OUT 184 against 186.

The release run's mutants check left mutant 6 alive (the stub store's tag
compare of one store stuck at 1, so that any read of a written half counts as
fresh): no design-bench run read an entry after another event had written it.
``test=credits`` now, after its twelve events, withholds credits on both
streams from line 1801 to 2481: three dense events fill both output FIFOs,
event 15 keeps 13 candidates, each on the lowest entries of one store, of which
at least 10 wait for room, and event 17 writes 60 stubs a stream over them
before the credits return, so that they are dropped as stale (STALE 11). A
first version put each track's stubs on both streams, so the other store's flag
still dropped every candidate and the mutant survived sign-off's mutant build,
although a copy of the RTL with both compares changed failed. With one stream a
track, sign-off's mutant build of mutant 6 fails the run (``cand0: unexpected
candidate c3cb17f8...`` at cycle 2625: event 15's header with event 17's stub
words, STALE 8). Sign-off's design, bench, coverage and mutants checks on ``e159f99`` in the work tree: mutants 90.0% of all and 95.0% of control, survivors 3, 12, 21 and 92.

The design bench's twelve runs took 42 s in the bench author's sign-off run,
over the 40 s that sign-off asks them to keep under (a note, not a failure; the
earlier runs read 40 and 42 s on a busy machine). The bench reads STATUS at the
end of a run, so PERR is compared for the last of the four reset sequences only;
the other three are judged by their candidates and by the generator's check.

The top's layout
----------------

The new RTL adds 1,034 synthesized cells to the top (22,912 to 23,946), most of
them in the seventh entry of each hold FIFO and in the fetch's entry order, so
the top was laid out again with release 2.1's floorplan, spare clusters and
hooks. Run 1 met timing in the flow (+12.9 ps setup, +7.9 ps hold) and in flat
timing, but sign-off's drop failed on VSS:

.. code-block:: text

   fail drop/VSS: 1.8527 % (at most 1.8), 13 mV at clkbuf_leaf_55__09442_ (38.502, 38.34)

Two leaf buffers, of the write and read clock pins of ``u_out_stream_0``'s SRAM,
stood at the east end of rows 137 and 138, inside the SRAM's soft keep-out and
0.6 um from the macro. The top's M7 straps stop at the SRAM grids, so these rail
ends are fed from the west alone, 3.5 um from the last VSS strap, and the
neighbouring 10 um squares read 8 to 11 mV. A top hook after the tree
(flow/qht_top/post_cts.tcl) now moves every clock buffer and inverter in an SRAM
keep-out to the keep-out's nearest edge, and the shared repair after the tree
legalizes it there. It moved 10 cells in run 2:

.. code-block:: text

   [INFO FLW-0096] 10 clock buffers moved out of the SRAM keep-outs
   [INFO FLW-0063] hold violations after the repair: 0, worst 9.97 ps, setup worst 10.58 ps

Sign-off's IR check then passed with 1.734% on VDD, at a buffer at the west edge
(2.6, 85.6 um) as in release 2.1, and 1.560% on VSS, at output FIFO 0's SRAM.

=====  ==========================================  ===========  ===========  ==================
run    change                                      flow setup   flat setup   drop VDD / VSS
=====  ==========================================  ===========  ===========  ==================
1      new RTL                                     +12.94 ps    +10.6 ps     passed / 1.853%
2      clock buffers out of the SRAM keep-outs     +10.58 ps    +10.6 ps     1.734% / 1.560%
=====  ==========================================  ===========  ===========  ==================

The worst flat setup path is the fetch's new entry order, from
``u_fetch.engine_before`` to the store port's address (+10.6 ps at SS).

In the work tree the tile's final stage was once rerun from its routed
database without the spare ECO, because the build folder's stage stamps were out
of order, and a top laid out against that tile read a different DEF. The tile
was rebuilt by its spare ECO (DEF ``8a339b83db6e`` again) and the top laid out
again from it, which gave run 2's DEF (``aae8c77a057b``) once more. The
tester's page had been traced with that tile and was written again (chain
wiring 4.67%, order unchanged).

Release 2.1 and 2.2
-------------------

=================================  ======================  ======================
figure (sign-off, release run)     release 2.1             release 2.2
=================================  ======================  ======================
top setup / hold                   +23.2 / +9.7 ps         +16.2 / +10.0 ps
flat setup / hold                  +17.6 / +9.7 ps         +10.6 / +8.4 ps
tile-to-tile hop, setup / hold     +75.6 / +48.1 ps        +70.2 / +42.3 ps
skew across the hierarchy, SS/FF   30.0 / 28.9 ps          46.8 / 35.1 ps
top drop VDD / VSS                 1.79% / 1.56%           1.74% / 1.56%
both levels at 1.25 times power    2.86%                   2.80%
block power                        146.9 mW                147.0 mW
top synthesized cells              22,912                  23,946
top cell area                      4,531 um2               4,572 um2
top SLVT share                     27.6%                   22.4%
top hold buffers                   1.48% of area           2.49% of area
wire length of the top             415,103 um              395,110 um
top mutants, all / control         90% / 90%               86.7% / 95%
=================================  ======================  ======================

The worst setup path of the top's own sign-off is now the readout's offer
choice and of the flat timing the fetch's new entry order; both stay positive.
The skew across the hierarchy grew with tile 0's clock pin, which the new top
tree reaches 316 ps after the block's pin against 287 to 312 ps for the other
tiles; it stays within the 120 ps of the requirements. The mutants check draws
its mutants from the RTL, so the new RTL drew new ones: the release run's
survivors are 3, 6, 12 and 21, and 92 among the control mutants (release 2.1:
3, 11, 21 and 92).

The release run
---------------

``make signoff`` on a clean clone of ``a641aa9`` built both levels from an empty
build folder in 118 minutes, and both release runs and all 29 steps passed
(runs/signoff_runs.rst, "Release run 2.2"). A CI dry run of the same commit on a
second clean clone with an empty HOME passed 22 of 22 steps in 36 minutes.
