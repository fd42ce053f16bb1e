Release 2.1
===========

Release 2.1 mends two faults of release 2.0's top, both in RTL that was laid
out: the EOE barrier could stall for good after a core reset between an
event's two EOE words or after two kinds of link error, and a core reset could
tear a TAP read of STATUS or of the BIST flags. The tile did not change. The top
was laid out again from the new RTL. The layout runs were made in the work tree
and in a clean clone of it, and the release figures come from ``make signoff``
on a clean clone (see "The release run").

The barrier
-----------

A lone EOE with no event open waited with no limit for its partner, and rule
4c let a stub start only when the other hold FIFO held no configuration word at
all. After a core reset that swallowed stream 0's EOE, stream 1's EOE waited at
its head with a configuration word behind it, and stream 0's first stub of the
next event waited for that word: no rule could act again, both FIFOs filled, and
every later word was refused until the next core reset. A link error that left
the newer of two EOE words waiting, and a stub followed by a configuration word
on both streams right after a release, ended the same way.

The barrier now waits only for the link (rules 3b, 4c and 4d of the interface
specification):

* rule 4c counts only a configuration word ahead of the other FIFO's first stub,
  since a word sent after that stream's own stub came later than it;
* rule 4d discards an EOE, with no event open, that meets no EOE and has a word
  behind it, unless the other stream starts an event in that cycle;
* rule 3b aborts the open event when its EOE on one stream has a word behind it
  and the other FIFO is empty.

Both EOE words of a legal event arrive within its frame, so an EOE's partner is
in the other FIFO before the next word of its own stream is in its own, and none
of the new rules acts on legal traffic: every case of the model gave the same
expected output as before. An assertion in qht_link_rx
(``barrier_never_stalls``) holds that outside the gap nothing leaves only while
one FIFO is empty and the other is empty or holds a single EOE. Added to release
2.0's RTL, it fails in both runs that carry the new sequences (``Assertion
failed in qht_tb.dut.u_link_rx.barrier_never_stalls`` in ``test=protocol`` and
``test=reset_core``).

The TAP
-------

The core reset cleared the STATUS snapshot at once, and done, pass and fail in
one cycle, while the TAP captures the snapshot without a handshake and takes the
three flags through one synchronizer each. A capture at that moment could read a
mix of old and cleared counts, or done high with pass and fail low. The snapshot
now changes only at the clk edge after the synchronized request rises (zeros
when the request comes in a core reset), and the flags change two cycles apart:
done rises two cycles after pass is loaded, and falls two cycles before pass and
fail clear on a core reset or a new start. The crossing paths may differ by up
to one clk period (their set_max_delay), so two cycles keep the order at the
TAP. The two crossing waivers of the top's sign-off settings now give these
reasons.

The bench
---------

Each fault has a test in the project's own testbench that fails on release
2.0's RTL and passes on release 2.1's:

* ``test=reset_core``, with a reset between the two EOE words, then a
  configuration frame and two events, both ways round: ``event 14 has 0
  candidates of at least 12``, and EVENTS 0, PERR0 10 and PERR1 8 after the
  reset.
* ``test=protocol``, with a type 11 word in place of an EOE, a stub and a
  configuration word on both streams after a release, and EOE numbers 40 apart
  before a configuration frame: event 158 sends no candidate, and PERR0 reads 38
  and PERR1 34 against 4 and 7.
* ``test=bist``, which captures STATUS again in a core reset with no new
  Update-IR: ``status counter STUBS0 captured as 0 in a core reset, the snapshot
  held 12``.
* ``test=bist`` under ``qht_crossing_watch_tb``: ``BIST done changed 1 cycles
  after pass`` and ``snapshot changed with no request edge (rst 1)``.

Run one at a time on scratch cases, each of the three protocol sequences
stalls release 2.0 on its own. The new sequences live in two of the design
bench's twelve runs, so the gate-level runs and the mutants check run them too.
The watcher top binds into the status block and the BIST engine, which the
flattened mutant builds lack, so it judges the RTL runs only.

Weaknesses that the bench's author listed and that stand:

* After an abort by rule 3b the lone EOE keeps its place through the gap, so a
  stream that sends in every cycle then has two words refused. The protocol
  case paces that stream on alternate cycles. The interface specification says
  so.
* The zero check of a snapshot requested in a core reset would also pass an RTL
  whose snapshot took the counters as they are, since they are zero from the
  reset's second cycle on.
* The watcher runs under ``test=bist`` only, so a new start while done is high
  is not watched.
* The bench's twelve runs took 33 s of the 40 s that sign-off allows on a quiet
  machine, and 42 s on a busy one.

The top's layout
----------------

The new RTL adds 3 flops and a few dozen gates to the link, so the top was laid
out again with release 2.0's floorplan and spare clusters. The first run missed
setup by 3.6 ps in the flow's timing and by 4.6 ps in flat timing, from
``thru_in[231]`` to tile 0, although sign-off read +1.5 ps. Each later run
changed one cause that the paths showed and then showed the next:

=====  ===========================================  ============  ===========  ====================================
run    change                                       flow setup    flat setup   worst path
=====  ===========================================  ============  ===========  ====================================
1      new RTL                                      -3.62 ps      -4.6 ps      ``thru_in[231]`` to tile 0
2      kept thru_in port buffers SLVT               -3.74 ps                   ``thru_in[233]``, 113 ps edge at
                                                                               tile 0's pin
4      the repeater before tile 0 kept beside its   +3.62 ps      -4.1 ps      ``thru_out[24]`` from tile 7
       pin                                                                     
5      port buffers and repeaters held FIRM         -2.69 ps      +3.2 ps      ``stub0_data[15]`` after a 54 ps
                                                                               hold buffer
6      SLVT cells on setup paths within 8 ps after  +16.05 ps     +16.0 ps     lane prep, inside the top
       the routed repair
7      port buffers in four columns 3 um apart      +17.97 ps     +17.6 ps     ``thru_in[241]`` to tile 0
=====  ===========================================  ============  ===========  ====================================

Run 3 found no repeater to keep, because repair had put a buffer of its own
before tile 0; the hook now keeps that buffer and adds one only where there is
none (211 kept of 288). The flow's repair had moved the dont_touch port buffers
by up to 28 um and the repeaters by up to 34 um, since dont_touch stops sizing
but not moving, so the top's repair step now holds them FIRM. In run 5 the
routed repair met a 3.8 ps hold miss on ``stub0_data[15]`` with a 54 ps buffer
and left setup 2.7 ps short. The routed ECO now gives every cell on a setup
path within ECO_SWAP_MARGIN of zero (8 ps at the top, 0 at the tile) the SLVT
flavor, which has the same footprint and pins, so no wire changes. It took 12
cells in run 6:

.. code-block:: text

   [INFO FLW-0060] hold violations before the repair: 1, worst -3.79 ps
   [INFO FLW-0061] 96 cells new or resized
   [INFO FLW-0062] 187 nets routed again
   [INFO FLW-0067] round 1: 12 cells on setup misses to SLVT, setup worst 16.05 ps, hold worst 9.62 ps
   [INFO FLW-0063] hold violations after the repair: 0, worst 9.62 ps, setup worst 16.05 ps

Run 6 met timing everywhere, but sign-off's drop read 2.005% on VDD against
1.8%, all 74 points over the limit within 10 um of ``load_slew5406`` (1.89,
87.75). Held at the die's west edge, where the rails end, the 288 port buffers
stood in one dense column. In run 7 they stand in four columns 3 um apart, and
sign-off reads 1.785% on VDD and 1.559% on VSS:

.. code-block:: text

   pass drop/VDD: 1.7853 % (at most 1.8), 12.5 mV at clkbuf_leaf_8__09234_ (2.754, 82.35)
   pass drop/VSS: 1.5591 % (at most 1.8), 10.9 mV at u_stub_store.u_sram1.u_macro (56.344, 73.968)

That leaves 0.015 points of margin on VDD, against 0.07 in release 2.0, at a
point of the same edge.

The tile's routed ECO finds no path within 0 ps and swaps nothing, so the tile
is release 2.0's (DEF ``8a339b83db6e``), and CI's rebuild of the top on a clean
clone gave the same DEF as the work tree.

Release 2.0 and 2.1
-------------------

=================================  ======================  ======================
figure (sign-off, release run)     release 2.0             release 2.1
=================================  ======================  ======================
top setup / hold                   +18.2 / +9.7 ps         +23.2 / +9.7 ps
flat setup / hold                  +2.5 / +9.7 ps          +17.6 / +9.7 ps
skew across the hierarchy, SS/FF   45.8 / 36.0 ps          30.0 / 28.9 ps
top drop VDD / VSS                 1.73% / 1.64%           1.79% / 1.56%
both levels at 1.25 times power    2.79%                   2.86%
block power                        146.8 mW                146.9 mW
top cell area                      4,523 um2               4,531 um2
top SLVT share                     24.8%                   27.6%
top hold buffers                   3.09% of area           1.48% of area
wire length of the top             383,518 um              415,103 um
top mutants, all / control         90% / 90%               90% / 90%
=================================  ======================  ======================

The top's SLVT share rose with the port buffers, the repeaters and the ECO's
swaps. Its hold buffers fell from 3.09% to 1.48% of its area; the cause was not
looked into. The mutants check left the same survivors (3, 11, 21 and 92, and
108 against the design bench alone), and the mutants that fall in the barrier
(91 and 99) and the BIST engine (93) are caught.

The release run
---------------

``make signoff`` on a clean clone built both levels from an empty build folder
in 107 minutes: the tile's DEF is release 2.0's and the top's is the one that a
second clean clone built. The tile's release run passed (29 checks), and so did
28 of the 29 steps. The top's release run passed every check but the record,
whose wire length had been taken from layout run 6. The record was renewed from
the release layout, and the top's release run was repeated on the same clone:
SIGNOFF PASS with 31 checks passed (runs/signoff_runs.rst, "Release run 2.1").
