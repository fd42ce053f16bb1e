ECO 1 (release 1.3)
===================

Release 1.3 changes the top alone. It adds the register MAXCAND (address 0x02,
1 to 16, reset 16), which caps the candidates that each bank keeps of its event
at the value in force at the event's release, and it raises the IDCODE version
field from 0 to 1 (0x1514_8001). Release 1.2's RTL, bench and scripts stay as
they are, so make still builds its top. The patches here hold the change, and
``make eco1-src`` applies them, in name order, to a copy of the tree in
build/eco1/src, from which the ECO's synthesis, sign-off configuration and own
checks read::

    git apply eco/eco1/*.patch
    make model

``patch -p1`` takes them as well.

=================  ========================================================================
patch              contents
=================  ========================================================================
``design.patch``   rtl/: MAXCAND in qht_config, its range judged a stage early in
                   qht_link_rx (data bits 15:0 from the input register), each bank's copy
                   counted down a cycle late in qht_readout, which closes the bank when its
                   room is used up, the wiring in qht_top, and the IDCODE in qht_tap
``model.patch``    model/qht_model.py: MAXCAND accepted at decode when data bits 15:0 lie in
                   1 to 16, written at the barrier like Q0 and DQ (stream 0 wins a shared
                   cycle), copied into the bank at each release and applied at the bank write.
                   model/gen_cases.py: the five maxcand cases, and the corners case's
                   rejected register word to address 0x02 now carries 17 in place of 1, since 1
                   is a legal MAXCAND in release 1.3 and would cap the rest of that case at one
                   candidate an event. model/selftest.py: three hand-worked MAXCAND checks
``bench.patch``    IDCODE 0x1514_8001 in tb/qht_tb.sv, tb/tap_tb.sv and tb/xcheck_tb.sv, the
                   maxcand rows of tests/cases/README.rst, and a ``[[extra_bench]]`` of qht_tb
                   in signoff/qht_top.bench.toml with the five new runs
``cases.patch``    tests/cases/maxcand_* as the patched model writes them, and the corners
                   case's stim.hex (four lines, expected outputs unchanged)
=================  ========================================================================

The cases are in the patch so that ``make model`` passes on the patched copy.
``python3 model/gen_cases.py`` there writes the same files.

Runs
----

The design's own bench already holds sign-off's twelve runs, so the new ones
stand in their own ``[[extra_bench]]`` list of five (twelve at most):
``+test=maxcand_one``, ``+test=maxcand_mid``, ``+test=maxcand_full``,
``+test=maxcand_switch`` and ``+test=maxcand_reject``. The IDCODE needs no run of
its own. Every run of qht_tb reads it after its TAP reset, ``+test=bist`` also
through the IDCODE instruction, and tap_tb after each TAP reset and instruction
scan.

===============  ===================================================================  =========
run              what it shows                                                        time
===============  ===================================================================  =========
maxcand_one      MAXCAND 1 keeps the first candidate of each event to reach the top   1.5 s
maxcand_mid      7 from stream 0 wins over 3 from stream 1 in one cycle, events at    1.0 s
                 and under 7 keep everything, 10 from stream 1 alone
maxcand_full     5, then 16 against events of more than 16 candidates                 1.3 s
maxcand_switch   a write in the first cycle after an event's EOE frame lands while    1.0 s
                 that event's candidates return, and the event keeps the old value
maxcand_reject   0, 17, 0xFFFF, 0x0103 and address 3 are rejected and counted in      1.0 s
                 PERR0 (4) and PERR1 (2), and the value stays 5, then 9
===============  ===================================================================  =========

Times are the simulator's CPU seconds of each run on the patched RTL. CAND_IN,
CAND_LOST and PERR are compared in every new run.

How they were checked
---------------------

On a copy with the ECO's RTL patch (SHA-256 prefix ``baf7386980612f2d``) and the
three patches, ``signoff run signoff/qht_top.toml --only design,bench,coverage``
passed. That covers the twelve runs of the bench, and in coverage every extra
run (bist_fault, bist_traffic, workload_late, reassign and the five new ones).
``make model`` and ``make tap-rtl`` passed too. An earlier revision of the RTL
patch, which compared the bank's count with its copy of MAXCAND where this one
counts the copy down, passed the same runs.

On release 1.2's RTL with the three test patches every new run fails. The first
error of each is a candidate beyond the cap, because release 1.2 rejects the
MAXCAND write and keeps up to 16:

===============  ======================================================================
run              bench message on release 1.2's RTL
===============  ======================================================================
maxcand_one      ``BENCH FAIL: 10 errors, first: cand1: unexpected candidate c008dfd4...``
maxcand_mid      ``BENCH FAIL: 10 errors, first: cand1: unexpected candidate c01057f8...``
maxcand_full     ``BENCH FAIL: 10 errors, first: cand0: unexpected candidate c00a57f8...``
maxcand_switch   ``BENCH FAIL: 10 errors, first: cand0: unexpected candidate c0484fd4...``
                 (event 1, which keeps 16 where the value at its release was 2)
maxcand_reject   ``BENCH FAIL: 10 errors, first: cand0: unexpected candidate c0103ff8...``
===============  ======================================================================

With only the ECO's IDCODE change on release 1.2's RTL the five runs fail with
the same first messages, while bist and corners pass, so the failures come from
MAXCAND and not from the IDCODE. On release 1.2's RTL alone, bist and corners
fail with ``IDCODE read 05148001, expected 15148001`` and tap_tb with ``TAP
FAIL: 3 wrong answers of the TAP``. The selftest's three MAXCAND checks fail
with release 1.2's model.

Two altered copies of the patched readout were run as well. One that closes a
bank only once its room is 0, without the keep of the cycle before, fails all
five runs. One that caps each bank by the live MAXCAND register in place of its
copy passes four and fails maxcand_switch, which is the run written for it.

The specification of release 1.3 stands beside release 1.2's in doc/interface.rst
(top registers, word checks, readout chain, TAP), so it needs no patch.
