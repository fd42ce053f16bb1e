BIST on the final netlist
=========================

The memory BIST was run on the final netlists of both levels (the top's, with the
tiles' final netlists and the SRAM model) in the event-driven four-state
simulator, from ``make bist-gate-top`` and ``make bist-fault-gate-top``, on the
layouts of commit 1228e6f. The second build plants a fault in the SRAM model:
bit 45 of word 77 of stub store 1 reads as 1.

.. code-block:: text

   PASS targets/qht_top/bist: BENCH PASS; INFO BIST: BIST done within 2105 cycles
   PASS targets/qht_top/bist_fault: BENCH PASS; INFO BIST with a planted fault: BIST done within 2105 cycles

The bench reads the BIST register through the TAP and requires done, pass and an
empty fail field in the first run, and done with fail bit 3 alone (the field
``0010``, stub store 1) in the second. The same fault run with stub store 2 named
as the expected memory (``+fault_mask=4``) fails, and prints what the netlist
answered:

.. code-block:: text

   ERROR at 12047.3 ns, cycle 16258: BIST with a planted fault: BIST register 00001001, expected pass 0 and fail 0100

So the register reads done, no pass, and the fault in stub store 1 only. Both
runs take 2,105 cycles from the start to done. Sign-off's gatesim check also runs
``test=bist`` on the final netlist in Verilator, from three random starts and
from all ones, and passes (runs/gatesim_investigation.rst).
