Two-state gate-level runs of the top
====================================

Sign-off's gatesim check runs the testbench in Verilator, in two states and at zero
delay, on the synthesized and the final netlist of the top, with the tiles as their
RTL. On the layout of this milestone the twelve runs of the synthesized netlist pass
and all twelve of the final netlist fail, from each of the three random starts and
from all ones::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL:
    10 errors, first: cand0: unexpected candidate c00283f4...
    ERROR at 110.8 ns, cycle 150: cand0: unexpected candidate c00283f4...

The same final netlists pass every test in the event-driven four-state runs.

Cause
-----

It is not the clock tree. Sign-off flattens the buffers away, so every register of
the top, the four SRAM models and the eight tiles are clocked from one net, the
output of the clock mux. A copy of the flattened netlist with the lockup latches
written as plain latches fails in the same way, and so does one with the select of
the clock mux tied to 0. A start from all zeros fails in the same way as the random
starts, so the start state is not the cause either.

We compared every one of the 5,217 named registers of the final netlist with the
register of the same name in an RTL run of the workload, at each falling edge, from
a start of zeros. All agree through reset. The first to differ are input registers
of ``u_link_rx`` at edge 18 (12.97 ns), the edge at which the testbench applies the
first stub word. In one build of the monitors the valid and the word part by one
cycle:

======  ===========================  ===========================
edge    RTL and synthesized netlist  final netlist
======  ===========================  ===========================
18      ``in_valid`` 11, word 1      ``in_valid`` 00, word 1
19      ``in_valid`` 11, word 2      ``in_valid`` 11, word 2
======  ===========================  ===========================

Stub store 0 then sees its first word with the write enable low (``we=0
wd=021d5dc20003cdce`` at edge 19), every later stub of the stream is stored one
address lower, and the candidates read the wrong words from cycle 150 on. In another
build, with a register monitor compiled in, ``in_valid`` agrees and bits 26 and 27
of ``in_word[0]`` take the old value instead. The outcome moves with the generated
code, so this is a race and not a fault of the logic.

The race comes from the testbench's drive. ``rst_n``, ``stub*_valid``,
``stub*_data`` and ``trst_n`` are set by non-blocking assignments in tasks that
initial blocks call, and Verilator runs those as blocking ones (its build log holds
20 INITIALDLY warnings, one for each such assignment). The inputs therefore change
inside the same evaluation as the clock edge, and the core registers, clocked
through the clock mux, are triggered after that. In the RTL and the synthesized
netlist each input register reads the port directly and takes the new value, which
the testbench's checks expect. In the final netlist the scan flop's next state names
its D input twice, so the AND gate ahead of ``in_valid`` (``stub0_valid``,
``stub_ready``, reset) is kept as a net of its own, and the generated code samples
that net while it still holds its value from before the drive.

Silicon has no such case, since the ports change after the edge with a real delay.
The event-driven runs keep non-blocking semantics, and there every register samples
the drives one edge later, so their ``traffic_end_ns`` is 2691.7 against 2690.9 in
the two-state RTL run.

Fix
---

The fix belongs in the testbench. Each of the six inputs above becomes a
``*_drive`` register, every write goes to that register, and the port name becomes
a wire that follows it 100 ps later (``assign #0.1 rst_n = rst_n_drive;``). The
testbench's own checks read the wire, so they and the design see the same value.
Against the bench of commit 82df7f6 the patch changes 36 lines and adds the six
wires. Which edge the design samples each input on is then fixed for every
simulator and every netlist, and it is the edge that the event-driven runs already
use. The twelve RTL runs take 40.5 s of CPU time against 39.6 s before.

===========================================  ============  ============
run (bench and cases of commit 82df7f6)      before        after
===========================================  ============  ============
gatesim, synthesized netlist                 12 of 12      12 of 12
gatesim, final netlist                       0 of 12       12 of 12
bench (RTL, sign-off)                        17 of 17      17 of 17
event-driven runs of both final netlists     12 of 12      12 of 12
bench_event_cycles                           128.11        128.11
traffic_end_ns, two-state RTL                2690.9        2691.7
===========================================  ============  ============

With the fix, the registers of the final netlist equal those of the synthesized
netlist at every one of the 15,556 falling edges of the workload.

The fix landed in the testbench together with this record, and the gatesim row
leaves signoff/pending. The two event-driven gate-level targets now put the
package ahead of the testbench (see below).

Not checked
-----------

The table's runs used the testbench and cases of commit 82df7f6, because both were
being changed in the working tree at the time. The same patch applies to the
testbench of commit 6c4734e with offsets alone, and there gatesim passes 24 of 24,
the bench check 17 of 17 (``bench_event_cycles`` 128.00), and the event-driven
workload and BIST runs pass. Those two event-driven runs need ``rtl/qht_pkg.sv``
ahead of the testbench, which now names ``qht_pkg::NPHI``; the file list of
``make workload-gate-top`` and ``make bist-gate-top`` had lacked it. Power and IR, which
wait for a passing workload on the final netlist, were not run. Sign-off notes that
the twelve bench runs took 46 s under the machine's present load (41 s before the
change), over the 40 s it asks for. By name, 25 registers
(``u_stub_store.half_tag``, ``half_written`` and ``stale``, ``u_status.snapshot``
and its request synchronizer) differ from the RTL's at times in the fixed runs. They
differ in the same way in both netlists, no output differs, and they were not traced
further.

Commands
--------

::

    signoff run signoff/qht_top.toml --only gatesim -j 4 --out build/gatesim_helper/so1
    # repeats of the .cmd files with monitors bound to qht_tile, the SRAM model
    # and the named registers, on copies of flat.sv and of the testbench
    signoff run build/gatesim_helper/trial/qht_top.toml --only gatesim -j 4 --out build/gatesim_helper/so2
    signoff run build/gatesim_helper/trial/qht_top.toml --only design,bench -j 4 --out build/gatesim_helper/so3
    signoff run build/gatesim_helper/trial2/qht_top.toml --only gatesim -j 4 --out build/gatesim_helper/so5
    signoff run build/gatesim_helper/trial2/qht_top.toml --only design,bench -j 4 --out build/gatesim_helper/so6

The trial configuration is the top's own with the design file's bench pointed at
the fixed copy of the testbench and at the cases of commit 82df7f6. A second one
(trial2) points at the fixed copy of the current testbench.
