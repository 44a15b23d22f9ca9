Flat timing
===========

The first flat run times the routed tracker with its four lanes as netlists,
each lane with its own extracted parasitics, across both levels. It read the
final netlists and SPEF files of the lane's sign-off run (runs/lane_signoff.rst,
third run) and of the tracker's first whole sign-off run, on its layout of
commit d9332a1 (runs/tracker_signoff.rst),
with the tracker's constraints of each mode as sign-off reads them, clocks
propagated, one corner a session. You can repeat it with::

    make flat-timing

It took 48 seconds on 4 threads for the four sessions (func and shift, slow
and fast). The per-bit tables are in ``build/flat/MODE/CORNER/ports.tsv``,
the summary in ``build/flat/flat_timing.rpt``, and a short excerpt in
``runs/excerpts/flat_timing.txt``. This is the run from which the lane budget
table is to be revised once. The budgets were not changed here.

Second run, on the final layout
-------------------------------

``make signoff`` ran the same check again on the outputs of its own whole
sign-off runs: the lane of commit 63a7edc and the tracker with its chains
reordered and the scan enable slew repaired (commit 54e27d1). It took 33
seconds. The excerpt is in ``runs/excerpts/flat_timing_2.txt``::

    flat_timing: FAIL, 4 sessions, 31 failed checks (1 slack, 30 budget)

=================================  ==================  ==================
Figure                             First run           Second run
=================================  ==================  ==================
Worst setup slack, func, slow      -0.074 ns (rst_n)   -0.403 ns (rst_n)
Worst hold slack, func, fast       +0.042 ns           +0.041 ns
Clock insertion, max, slow         2.905 ns            2.851 ns
Clock insertion, max, fast         1.279 ns            1.280 ns
Lane bits over budget, slow        281 of 3,388        281 of 3,388
Lane bits over budget, fast        498 of 3,388        550 of 3,388
Lane 0 ``tone_in``, latest, slow   3.966 ns            3.984 ns
Lane 3 ``tone_out``, earliest,     -0.002 ns           -0.037 ns
fast
``rst_n``, latest, slow            4.950 to 5.492 ns   4.761 to 5.914 ns
=================================  ==================  ==================

With the top's segments now at the end of each chain, ``scan_in`` of lanes 0
and 2 comes straight from the tracker's ``scan_in`` ports, whose 50% outside
delay leaves nothing for the strip (5.596 ns at lane 0 against 4.25), and
lanes 1 and 3 drive the segments beside them instead of the ports, so their
``scan_out`` is within budget. The ``rst_n`` bound got worse with the repaired
reset tree and is the only path that misses its clock. The tables below are
those of the first run.

First run
---------

::

    flat_timing: FAIL, 4 sessions, 32 failed checks (1 slack, 31 budget)

=================================  ====================  ====================
Figure                             Slow corner           Fast corner
=================================  ====================  ====================
Worst setup slack, func            -0.074 ns (rst_n)     +2.331 ns
Worst hold slack, func             +0.261 ns             +0.042 ns
Clock insertion, min, mean, max    2.319, 2.604,         0.996, 1.124,
                                   2.905 ns              1.279 ns
Lane port bits outside budget,     281 of 3,388          498 of 3,388
func
Unannotated nets                   0                     0
=================================  ====================  ====================

Insertion stays well under the 5.1 ns limit at every flop and SRAM clock pin.
The strip's registers are clocked at a mean of 2.662 ns and the four lanes'
at 2.534 to 2.639 ns at the slow corner (1.136 ns and 1.091 to 1.150 ns at the
fast corner), so the strip sits within 0.13 ns of every lane's mean.

Ports against the lane budgets
------------------------------

Arrivals count from the mean clock arrival at the registers of the lane that
owns the pin, in ns. An input's latest arrival must be at most its budget, and
an output's outside path at most its budget. The earliest figure is held to
the minimum of 0.0 ns.

==================  ========  ======  ==============  ==============  ================
Port, func mode     Instance  Budget  Latest, slow    Earliest, fast  Bits over
==================  ========  ======  ==============  ==============  ================
``tone_in``         u_lane0   3.9     3.966           -0.063          269 (both)
``tone_in``         u_lane1   3.9     1.270           0.152           0
``tone_in``         u_lane2   3.9     1.096           0.088           0
``tone_in``         u_lane3   3.9     1.232           0.117           0
``tone_out``        u_lane0   4.45    2.932           0.229           0
``tone_out``        u_lane3   4.45    3.406           -0.002          217 (fast)
``rst_n``           all four  4.25    4.950 to 5.492  n/a             1 each
``scan_out``        u_lane1   4.25    6.073           0.338           4
``scan_out``        u_lane3   4.25    6.202           0.494           4
==================  ========  ======  ==============  ==============  ================

Every other lane port of every instance is inside its budget at both corners.
The command and result buses arrive between 0.7 and 3.6 ns against their 4.0 ns,
and the worst of them (``res_ready``, ``cfg_initial_diagonal`` and
``sts_reject``) keeps 0.4 ns or more.

What the misses show
--------------------

``tone_in`` of lane 0 is fed from the tracker's port, whose 3.8 ns outside
leaves 0.1 ns for the top's wire to the lane pin. It arrives 0.066 ns late at
the slow corner. The inner crossings, fed from a neighbour's tone register
across a channel, arrive at about 1.3 ns at most, because the lane now buffers
its tone pins at the corridor's north end. The two tone budgets that the plan
derived for the corridor wire (3.9 in, 4.45 out) are therefore far from what
the inner crossings use, and lane 0's input is the one that binds. Lane 3's
``tone_out`` meets the 0.0 ns minimum at the fast corner only to within
2 ps.

``rst_n`` carries 50% of the period as its outside delay at both levels, so
the top's buffers to the four lane pins have nothing left. The setup miss of
-0.074 ns is the same path: the one-period bound of ``rst_n`` counts from the
mean clock arrival (2.79 ns) while it ignores the clock latency at the
synchroniser.

``scan_out`` of lanes 1 and 3 drives the tracker's ``scan_out`` ports across
the strip, which 50% at both ends cannot hold. In shift mode the same ports
and ``rst_n`` miss their 10 ns budgets by up to 1.95 ns, and lane 0's
``tone_in`` and lane 3's ``tone_out`` their 10 ns budgets by up to 0.09 ns;
there the lane table gives every port 50% of the period, which leaves nothing
for a crossing. No shift-mode path misses its clock.

Not checked
-----------

The run used one lane netlist and one SPEF for all four instances, as the
lanes are identical. Crosstalk is not included. The typical corner was not
run.
