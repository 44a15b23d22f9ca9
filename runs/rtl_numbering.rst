Array numbering in the lane RTL
===============================

The lane's sign-off configuration used to list twelve register groups under
``[[retimed]]``. Synthesis had not moved them. They were arrays declared with
ascending unpacked ranges (``[1:3]``, ``[4]``, ``[0:LATENCY]``), and arrays of
single bits or with a reset, whose elements the sign-off RTL reader numbered
from 0 at the right while synthesis named each register by its declared index.
The RTL comparison then paired each element with its neighbour, and those
registers rested on random cycles alone.

Change
------

Every such array in the lane now has a descending range, and the arrays of
single-bit flags or with a reset are packed vectors. The change is in the
declarations only (``diagonal_store``, ``entry_unit``, ``factor_store``,
``inverse_sqrt``, ``lane_command``, ``pivot_unit``, ``reciprocal``,
``result_unit``), so every index in the logic reads as before. The
``[[retimed]]`` table was then taken out of the lane's configuration.

Runs
----

The testbench and the lane test were run again on the changed RTL:

======================================  ====================================
Run                                     Result
======================================  ====================================
Verilator lint, lane top                no warning on the RTL (the latch
                                        warnings are the clock-gate model's)
tb/run.sh, seed 1                       12 passed, 0 failed,
                                        ``FIGURE sweep_cycles 2304``
tests/lane/run.sh, seed 1               pass in the simulator and Verilator
======================================  ====================================

Synthesis gave 51,812 cells with 8,772 registers. The sign-off size check
counts 50,228 logic cells, buffers and ties aside, against 50,737 before the
change. The 509 cells were not traced to a single array; the equivalence checks
below show that the function is unchanged. The sign-off
command was then run on the lane routed from that netlist, with no
``[[retimed]]`` table, for the checks ``size``, ``structure``, ``equiv`` and
``rtl`` (``signoff run --only``)::

   PASS  equiv        6 of 6 items passed, 53 s
   PASS  rtl          7 of 7 items passed, 363 s
           note: not a full proof: 454 of 28180 compare points rest on 20000
           random cycles (u_entry_unit.u_first_product.common[10], ...)

   registers  8320 of 8774 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The 454 registers that rest on random cycles are the product registers of the
multipliers (``u_entry_unit.u_first_product``, ``u_second_product``, and the
squares and products of ``u_pivot_unit``), whose next states are wide
multiplications that the proof leaves undecided. No register of the twelve
former ``[[retimed]]`` groups is among them.

The project's equivalence checks were run on the same RTL. The stitched
netlist after global placement (``make lane-equiv``, the check that CI runs)
is proved equal to the RTL in about two minutes. The routed and filled netlist
(``make lane-equiv-final``) ended inconclusive at its 1,800 s budget, with 127
compare points undecided, all in wide product cones that the repair after the
tree and after routing rebuilt (the largest about 10,800 gates over 143
inputs and registers). That check is not part of ``make signoff``, and the
routed netlist rests on the sign-off command's own ``equiv`` and ``rtl``
checks above, the product registers of which rest on random cycles.
