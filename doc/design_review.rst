Quamash-HT design review
========================

The plan was reviewed before design work started, with each fault shown on a
concrete failing case. The tables give each fault once, with the fix now in the
design and the run that covers it. Bench runs are named by their ``test=`` setting
and run in sign-off's bench, or in its coverage and mutant runs where the row says
so. Layout rows name the make target and the commit of the layouts it judged.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - A dense event keeps tile 7's queues full, and a small next event with a
       track in the east columns loses 3 of its 5 candidates.
     - high
     - Each tile counts the words of every tag on its chain register and drops its
       own entries of a tag after 16. Queues hold 8 entries.
     - ``test=deadline``
   * - R2
     - A stream paced on alternate cycles with its EOE in the frame's last cycle
       has the next event's first words refused.
     - high
     - A hold FIFO per stream (seven entries, see P3) keeps words through the
       barrier and the gap. A held stub is written in column 23 by cycle 33.
     - ``test=paced``
   * - R3
     - With the EOE in the frame's last cycle, event N+2 overwrites N's stubs
       about 129 cycles later, before 96 serial reads of N are done.
     - high
     - Two 16-entry banks, older event first, at most 72 reads per store and event,
       release after the staleness check. Reads in the order of the store's
       entries, judged per entry. The deadline is derived from E.
     - ``test=deadline``
   * - R4
     - With credits withheld, a candidate is cut in FIFO 0, and strict alternation
       stops stream 1 as well.
     - high
     - A candidate starts only in a FIFO with room for all its words and becomes
       visible only after every read is fresh.
     - ``test=credits``
   * - R5
     - A core reset in mid-event loses one stream's EOE, and every later event
       pairs the wrong halves.
     - high
     - EOE words carry the event number. The barrier releases on equal numbers
       only and discards the older stream's event on a mismatch.
     - ``test=reset_core``, ``test=protocol``
   * - R6
     - After a core reset alone an idle output deadlocks at zero credit or a full
       fitter overflows, and early stubs are lost silently.
     - high
     - Registered ``stub_ready`` and ``candN_ready``, low while the logic behind
       the port is in reset. Credits reset to zero. The duplication bus has no
       reset.
     - ``test=reset_core``, ``test=credits``
   * - R7
     - A clock tree rooted in the top region and balanced at SS leaves tile 7
       about 73 ps late at FF.
     - high
     - Root on the south edge at the middle of the row, a tree that balances the
       top's registers to the tiles' registers through the insertion delay of the
       tile's timing view.
     - ``make clock-skew`` on the release layouts (commit ``1228e6f``): 73.6 ps
       across the hierarchy at SS and 50.3 ps at FF (limit 120), 12.4 and 10.4 ps
       within a tile (limit 60), adjacent tiles' clock pins 12.9 and 12.1 ps apart
       (limit 40). The tree is the tree builder's from the mux. The scripted
       symmetric trunk was tried and taken out (the top's closure record in runs/).
   * - R8
     - A tile sized from synthesized area routes at 73 to 84%.
     - high
     - The tile is sized for routed area (about 7,900 um2, 109 x 72.9 um) and the
       die follows (about 1,040 x 87 um).
     - ``make targets-tile`` on the routed tile: 67.4% of the core routed (64 to
       68% allowed), after the core grew from 122.2 x 81.5 um, where the first
       routed tile reached 69.3%; sign-off's ``placement`` gives 67.8% with taps
   * - R9
     - Window writes from both streams share lane 0 and need twelve cycles in
       six.
     - medium
     - Each stream's writes use its own lane, in order with its stubs, in frames
       of their own. Lane 0 wins on one register.
     - ``test=config``
   * - R10
     - A 65th stub or an early word of a later event overwrites a stub that a
       cell already holds.
     - medium
     - The store write uses the same checks as injection. Rejected words are only
       counted.
     - ``test=protocol``
   * - R11
     - Column k bins at column k+1's curvature and misses both edges of its
       range.
     - medium
     - The lane carries phi at the previous column's lower edge, and each column
       subtracts the step to get its own.
     - ``test=lanes``
   * - R12
     - The tile-to-tile hop leaves 68 ps for skew against 120 ps allowed.
     - medium
     - Adjacent tiles within 40 ps, the hop's subtractor a fast prefix structure
       in LVT or SLVT, tile port budgets derived from the hop.
     - ``make flat-timing`` on the routed levels (commit ``8917a77``): the lane
       hop meets setup at SS by +101.5 to +139.3 ps, the scan hop by +63.6 to
       +82.8 ps, and every hop meets hold at FF by +43.2 to +55.6 ps

Second review
-------------

The second review worked five cases through the revised plan. Each has a bench
run of its own, named in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - failing case
     - severity
     - what the design now does
     - covered by
   * - S1
     - Sixteen candidates of N in tiles 6 and 7, eight on each store, fetched one
       after another, take 96 cycles. With a short N+1 whose candidates pass first,
       about three are lost.
     - high
     - Two fetch engines, one per output FIFO, read both stores at once and
       prefer a candidate on the store that the other engine is not reading. The
       fetch then takes about the larger store's read count.
     - ``test=deadline``
   * - S2
     - After a lost EOE or a mid-event reset, two events mix in the columns,
       because only EOE words carried the event number.
     - high
     - Every stub word carries its tag (event number mod 8). When either stream
       shows a newer tag while an event is open, the barrier sends an ABORT, which
       clears the columns without extraction, and discards the rest of the old
       event.
     - ``test=protocol``, ``test=reset_core``
   * - S3
     - Granting full credit after a core reset overflows a fitter that still holds
       words.
     - high
     - The fitter grants credit only while ``candN_ready`` is high, and after each
       rise only its free places. Words it still holds return their credit as they
       leave.
     - ``test=credits``, ``test=reset_core``
   * - S4
     - Stubs on one lane overtake window writes still waiting in the other
       stream's hold FIFO.
     - medium
     - A stub never starts an event while the other stream's hold FIFO holds a
       configuration word.
     - ``test=config``
   * - S5
     - BIST is started while the ports carry traffic: output FIFO 0 holds words of
       a candidate, the fitter has credit and the link is sending. A March word
       read from FIFO 0 could leave as a candidate, and a stub taken in those
       cycles could be written into a store under test.
     - high
     - The SRAM wrappers give the memories to the BIST from its start until the
       next core reset. The output streams stop reading and sending in the cycle
       of the start, and the three ready outputs fall with it and stay low until
       that reset, so the link's words are ignored.
     - ``test=bist_traffic`` under ``qht_bist_watch_tb``, an extra bench of
       sign-off's bench, coverage and mutant runs. A watcher bound into each
       register file lets only the BIST's 640 March C- writes through from the
       cycle in which the BIST takes the memories to the STATUS read. Release
       2.0: an RTL copy that lets functional writes reach the SRAMs whenever the
       BIST is not writing, which passed the test before, now fails it (3 foreign
       writes); the design passes.

Found while deriving the plan
-----------------------------

These came up while working the timeline and budgets of the plan through, and
have not had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - failing case
     - severity
     - what the design now does
     - covered by
   * - P1
     - Case A's event N with a short N+1 (six stubs on stream 0, later EOE in
       E+12) whose candidates also read store 0. The engines take N+1's
       candidates first, and N's last read comes in E+130, one cycle late.
     - high
     - The fetch takes no candidate of the newer bank until 64 cycles after the
       older event's release, and each stream writes its stub store as a ring,
       so N's stubs stay until 128 more have come on the stream. N's last read
       comes in E+127, 69 cycles before the first of them is overwritten.
     - ``test=deadline``
   * - P2
     - The tile's 150 ps input and 600 ps output delays add to 39 ps less than the
       hop needs, so both tiles can pass while the flat hop fails.
     - medium
     - The tile's budgets are 190 ps in and 600 ps out, which add up to 790 ps.
     - ``make flat-timing`` on the routed levels (commit ``8917a77``): the lane
       hop between tiles meets setup at SS by +101.5 ps and hold at FF by
       +43.2 ps, as R12 gives
   * - P3
     - Behind an EOE release, a stream at full rate fills its hold FIFO, and its
       sixth word would be rejected if the FIFO were judged before its head left.
     - medium
     - The hold FIFO has seven entries, judged at the start of the cycle: six
       cover a release, and the seventh an abort by rule 3b.
     - ``test=paced``
   * - P4
     - With each store written by halves, N+2 overwrites N's stubs from E+130.
       Candidates with stubs on both stores reach the bank in E+50 to E+65 ahead
       of the capped store's, and the last one, on N's first three stubs of
       stream 0, reads them five cycles after N+2's writes.
     - high
     - Each stream writes its stub store as a ring, and the writes wait four
       cycles. The plan's bound covers every order and split, with N's last
       read of the order in E+136 and 67 cycles to spare.
     - ``test=deadline`` (the order and its mirror image on the streams)

ECO 1
-----

The ECO plan (MAXCAND, the revision's IDCODE and the reassignment case) was read
against the interface and the top's RTL before work started. With b the cycle in
which event n is released, a candidate from column k = 3T + j reaches the banks
in cycle b + 19 + 2T + j when nothing is ahead of it on the chain.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - failing case
     - severity
     - what the design now does
     - covered by
   * - E1
     - Event n has 12 candidates in tile 6 and 4 in tile 7, and events n+1 to
       n+8 are empty and released 5 cycles apart. Tile 7's candidates return in
       b+43 to b+46, when bank ``n[0]`` already holds event n+8, and a rule that
       drops a candidate in the assignment cycle alone does not catch them.
     - high
     - No RTL change. The RTL's rule stands, the reference model follows it, and
       the interface states the limit: releases closer together than the return
       time can give a candidate to a later event of its tag.
     - ``test=reassign`` (coverage and mutant runs)
   * - E2
     - A lone candidate returns by b+35, and eight releases need b+40 at least, so
       a test built that way meets a bank that holds event n+6 and tests nothing.
     - medium
     - The test holds the chain with twelve candidates in tile 6, and the
       candidate of column 21 returns in b+43 with the eighth release. The bench
       fails unless a release and a return meet in one cycle.
     - ``test=reassign``
   * - E3
     - EOE n is sampled in its frame's last cycle and released in b = c+2, and a
       MAXCAND write in the next frame's first cycle lands in b+6 while n's
       candidates return from b+19 to b+63. A live compare judges n by the new
       value.
     - high
     - Each bank copies MAXCAND when it is assigned.
     - ``test=maxcand_switch`` (ECO configuration)
   * - E4
     - The frozen check verifies what ``[frozen]`` names. Listing M1 to M7 as
       layers fails on the first rerouted net and leaves the M8 and M9 grid
       unchecked.
     - medium
     - ``layers`` lists the supply layers above M7 and their vias (M8, M9, V7,
       V8).
     - sign-off's frozen check of the ECO configuration
   * - E5
     - The routed top is filled, so an ECO cell has no free site, and the
       placement check counts every removed start cell.
     - medium
     - The ECO takes out fill only where it places a cell and refills after.
       Sign-off's placement item does not count fill, so ``except`` lists only
       the 8 gates of the old decode that the change replaces, with the reason,
       and the ECO's record gives the fill taken out (186) and put back (236).
     - sign-off's frozen check; runs/eco1.rst

A second reviewer then worked cases through the specification of release 1.3
and its RTL: a unit bench of the readout against a reference of the cap (six
seeds of 200,000 cycles with random MAXCAND, releases every 5 cycles or more and
core resets), full-top cases of the patched model (writes piled up behind a held
EOE, a write during an event, both streams in one cycle, a reset during a capped
event), the range flag's timing against decode and FIFO-full rejects, and the
IDCODE. No functional fault was found. The three findings were in the documents
and the code's form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - failing case
     - severity
     - what the design now does
     - covered by
   * - F1
     - The word-check table's MAXCAND line began in the first column, so it read
       as a row with no verdict.
     - low
     - It is a row of its own with the verdict rejected.
     - the page as rendered
   * - F2
     - The readout's new take signal was hidden by a loop index of the same
       name, and the RTL linter warned of it, where release 1.2 gave no warning.
     - low
     - The signal is named ``bank_took``.
     - the RTL linter
   * - F3
     - The integration notes and the ECO's test notes still gave release 1.2's
       IDCODE alone.
     - low
     - Both give each release's IDCODE.
     - doc/integration.rst, "Test"

Release 2.0
-----------

The plan of release 2.0 (ECO 1 in the RTL, spare cells and the IDCODE's version
field) was read against the requirements, the signed-off design and sign-off's
notes on spare cells and on the ``[frozen]`` table. Each of the six findings is
folded into the plan ("Spare cells", "TAP" and "RTL freeze"). Where the run that
covers a row has not been made yet, the row names that run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - failing case
     - severity
     - what the design now does
     - covered by
   * - F1
     - A fix of ECO 1's shape built from x1 spares and LVT flops misses setup.
       ECO 1's x1 gates drove six loads and missed by 27.7 ps until they were
       sized for their fanout, and 12 of its 17 readout flops are ``SDFHx2`` in
       SLVT. At SS an ``SDFHx1`` in LVT launches 23 to 38 ps later than an
       ``SDFHx2`` in SLVT into 6 to 12 fF, a ``NAND2x1`` into 11.5 fF is 25 ps
       slower than a ``NAND2x2``, and a cluster 30 um away adds about 5 fF to a
       net. A metal-only ECO keeps the base layers, so it can't resize, and the
       top had about 7 ps of setup to spend.
     - high
     - Clusters of x2 and x3 gates, a ``BUFx4`` and ``SDFHx2`` flops, all SLVT.
       The plan of each metal-only ECO gives the setup slack of its paths, and a
       change on paths with less than about 50 ps of setup slack at SS is made as
       a base-layer ECO.
     - the spare report's table of types and drive (``make spare-report-tile``,
       ``make spare-report-top``), and the plan of the first metal-only ECO
   * - F2
     - The top's cluster count and pitch disagree, and the gates run out first.
       The top region is about 130 x 96 um less 1,124 um2 of SRAMs, so a 12 um
       pitch gives about 80 clusters and not 40, and 40 clusters stand 17 um
       apart. ECO 1's readout part alone has 8 ``XNOR2`` and 24 ``AO22`` or
       ``AO221`` gates. With one ``XOR2`` and one ``AOI22`` a cluster they need 12
       clusters, which at a 17 um pitch reach 41 um away.
     - medium
     - About 80 clusters at 12.0 x 10.6 um, each with two ``AOI22`` and two
       ``XOR2``. The spare report gives the capacity by type within 30 um of the
       readout banks.
     - the spare report on the top's final DEF (``make spare-report-top``)
   * - F3
     - The top's bench already has twelve runs, the most that sign-off allows.
       Moving the five MAXCAND runs into it makes seventeen, and sign-off's design
       check fails. Left as extra runs, they never reach the final netlists in the
       gate-level check.
     - medium
     - MAXCAND is exercised inside one of the twelve runs, the configuration run
       (``test=config``). The five directed cases stay as extra runs.
     - sign-off's ``gatesim`` on the final netlists with that run, and sign-off's
       design check
   * - F4
     - The tile's RTL does not change, but a new layout with spares inserted
       after global placement redoes legalization, the clock tree and repair
       against margins of +0.85 ps setup and +0.39 ps hold. One earlier tile read
       +1.20 ps in the flow and -1.4 ps at sign-off.
     - medium
     - The tile is laid out again with its spares in the flow. If it does not
       close within a few runs, each fixing a cause it found, the spares go into
       release 1.2's signed-off tile by a scripted ECO into the fill with every
       start cell locked, and the release record gives the reason. The 68%
       ceiling is judged as the floorplan check judges it now.
     - the tile's sign-off run on its new layout, and the tile's floorplan check
       (``make check-tile`` placed, ``make targets-tile`` routed)
   * - F5
     - The top is placed by timing-driven global placement, which removes
       buffers that are not dont_touch, and a keep in synthesis does not reach
       the layout database. The version field's buffers would be gone before the
       spares are inserted.
     - low
     - The four buffers and their tie cells are dont_touch from the floorplan
       on, and the spare report checks that the buffers exist on tie nets.
     - the spare report on the top's final DEF (``make spare-report-top``)
   * - F6
     - Names of the form ``spare_<cluster>_<cell>`` give one name to two cells.
       Each cluster has two ``NAND2``, ``NOR2``, ``AOI22`` and ``XOR2`` cells (and
       two flops in the top), and the database refuses a second instance of one
       name.
     - low
     - Spare cells are named ``spare_<cluster>_<cell>_<index>``.
     - the spare insertion itself, and the floorplan check's count of spare
       cells by name

The same reading checked these and found them sound:

* the clusters' area against the tile's free area, and the tile's farthest point
  from a cluster
* the chain stitcher, which skips a flop whose clock pin is tied and removes only
  the tie cells that it left unloaded itself
* the chain tracer, which counts spare flops apart, and the chain lengths, lockup
  latches and scan wiring, which do not change
* the count of hold buffers, which are matched by name, so no spare is counted
  among them
* the IR drop, which gains leakage only
* sign-off, which needs no entry for tied spares, and the equivalence check and
  the gate-level runs, which ignore unloaded cells
