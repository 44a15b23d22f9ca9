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

Final run, on the revised table
-------------------------------

This is step 4 of the budget job. The same check read the sign-off outputs
(netlists and SPEF at the slow and fast corners) of the re-implemented lane,
whose layout files are those of commit 6a1121d and which ends ``SIGNOFF PASS``
in its fifth whole run, and of the tracker of commit 2b6dc88, with the budget
table as revised once (runs/budget_revision.rst). It took about four minutes
on 4 threads. The excerpt is in ``runs/excerpts/flat_timing_3.txt``::

    flat_timing: PASS, 4 sessions, 0 failed checks; report in build/flat/flat_timing.rpt

=================================  ====================  ====================
Figure                             Slow corner           Fast corner
=================================  ====================  ====================
Worst setup slack, func            +0.096 ns             +2.722 ns
Worst hold slack, func             +0.251 ns             +0.005 ns
Worst setup slack, shift           +0.668 ns             +6.040 ns
Worst hold slack, shift            +0.251 ns             +0.005 ns
Clock insertion, min, mean, max    2.241, 2.496,         1.000, 1.142,
                                   2.782 ns              1.284 ns
Lane port bits outside budget      0 of 3,388            0 of 3,388
Unannotated nets                   0                     0
=================================  ====================  ====================

Every lane port of every instance is within its budget at both corners in both
modes, and no path misses its clock. The worst hold path, +0.005 ns at the
fast corner, is a removal check inside lane 3 from its own reset synchroniser.
Insertion stays under the 5.1 ns limit at every flop and SRAM clock pin.

The tables below were written by ``scripts/flat_table.py`` from
``build/flat/flat_timing.rpt`` of this run. Each row is one entry of the budget
table at one instance, with the latest arrival of its bits at the slow corner
and the earliest at the fast corner, in ns from the mean clock arrival at the
lane that owns the pin. For an output the figure is the path outside the lane.
``Over`` counts the bits outside the budget at either corner. The scan inputs
include ``scan_en`` and ``test_mode``, which are constant in both modes, and
``rst_n`` has no earliest figure, because its removal is not timed.

func mode, insertion 2.241 to 2.782 ns slow, 1.000 to 1.284 ns fast

========  =============  ======  ==============  ============  ============  =====  =====
Instance  Interface      Dir     Budget (ns)     Latest, slow  Earliest,     Bits   Over
                                 latest, early   (ns)          fast (ns)
========  =============  ======  ==============  ============  ============  =====  =====
u_lane0   command        in      4.000, 0.000    1.089         0.022         130    0
u_lane0   command        out     4.000, 0.000    3.080         0.400         1      0
u_lane0   config         in      4.000, 0.000    3.029         0.157         24     0
u_lane0   reset          in      6.500, 0.000    6.160         -             1      0
u_lane0   result         in      4.000, 0.000    1.959         0.423         1      0
u_lane0   result         out     4.000, 0.000    2.867         0.195         139    0
u_lane0   scan           in      6.250, -0.200   5.087         0.047         6      0
u_lane0   scan           out     3.750, 0.000    2.654         0.512         4      0
u_lane0   status         out     4.000, 0.000    2.087         0.339         3      0
u_lane0   tone           in      4.500, -0.200   4.298         -0.013        269    0
u_lane0   tone           out     4.100, 0.000    2.170         0.429         269    0
u_lane1   command        in      4.000, 0.000    1.133         0.056         130    0
u_lane1   command        out     4.000, 0.000    2.973         0.333         1      0
u_lane1   config         in      4.000, 0.000    2.566         0.152         24     0
u_lane1   reset          in      6.500, 0.000    5.513         -             1      0
u_lane1   result         in      4.000, 0.000    3.124         0.722         1      0
u_lane1   result         out     4.000, 0.000    1.479         0.156         139    0
u_lane1   scan           in      6.250, -0.200   2.666         0.259         6      0
u_lane1   scan           out     3.750, 0.000    1.346         0.137         4      0
u_lane1   status         out     4.000, 0.000    1.830         0.218         3      0
u_lane1   tone           in      4.500, -0.200   1.253         0.115         269    0
u_lane1   tone           out     4.100, 0.000    2.239         0.385         269    0
u_lane2   command        in      4.000, 0.000    1.135         0.047         130    0
u_lane2   command        out     4.000, 0.000    2.917         0.327         1      0
u_lane2   config         in      4.000, 0.000    2.326         0.139         24     0
u_lane2   reset          in      6.500, 0.000    5.115         -             1      0
u_lane2   result         in      4.000, 0.000    2.989         0.680         1      0
u_lane2   result         out     4.000, 0.000    1.399         0.153         139    0
u_lane2   scan           in      6.250, -0.200   5.274         0.005         6      0
u_lane2   scan           out     3.750, 0.000    2.780         0.522         4      0
u_lane2   status         out     4.000, 0.000    3.016         0.552         3      0
u_lane2   tone           in      4.500, -0.200   1.248         0.109         269    0
u_lane2   tone           out     4.100, 0.000    2.189         0.446         269    0
u_lane3   command        in      4.000, 0.000    1.168         0.033         130    0
u_lane3   command        out     4.000, 0.000    2.247         0.312         1      0
u_lane3   config         in      4.000, 0.000    2.977         0.333         24     0
u_lane3   reset          in      6.500, 0.000    5.788         -             1      0
u_lane3   result         in      4.000, 0.000    2.533         0.562         1      0
u_lane3   result         out     4.000, 0.000    1.875         0.182         139    0
u_lane3   scan           in      6.250, -0.200   2.912         0.289         6      0
u_lane3   scan           out     3.750, 0.000    2.022         0.146         4      0
u_lane3   status         out     4.000, 0.000    2.817         0.756         3      0
u_lane3   tone           in      4.500, -0.200   1.275         0.129         269    0
u_lane3   tone           out     4.100, 0.000    3.959         0.096         269    0
========  =============  ======  ==============  ============  ============  =====  =====

shift mode, insertion 2.241 to 2.782 ns slow, 1.000 to 1.284 ns fast

========  =============  ======  ==============  ============  ============  =====  =====
Instance  Interface      Dir     Budget (ns)     Latest, slow  Earliest,     Bits   Over
                                 latest, early   (ns)          fast (ns)
========  =============  ======  ==============  ============  ============  =====  =====
u_lane0   command        in      10.000, 0.000   1.088         0.022         130    0
u_lane0   command        out     10.000, 0.000   3.080         0.400         1      0
u_lane0   config         in      10.000, 0.000   3.030         0.157         24     0
u_lane0   reset          in      12.500, 0.000   11.910        -             1      0
u_lane0   result         in      10.000, 0.000   1.959         0.423         1      0
u_lane0   result         out     10.000, 0.000   2.867         0.195         139    0
u_lane0   scan           in      12.500, -0.200  10.837        0.047         6      0
u_lane0   scan           out     10.000, 0.000   2.654         0.512         4      0
u_lane0   status         out     10.000, 0.000   2.087         0.339         3      0
u_lane0   tone           in      11.000, -0.200  10.498        -0.013        269    0
u_lane0   tone           out     11.000, 0.000   2.170         0.429         269    0
u_lane1   command        in      10.000, 0.000   1.133         0.056         130    0
u_lane1   command        out     10.000, 0.000   2.973         0.333         1      0
u_lane1   config         in      10.000, 0.000   2.566         0.152         24     0
u_lane1   reset          in      12.500, 0.000   11.263        -             1      0
u_lane1   result         in      10.000, 0.000   3.124         0.722         1      0
u_lane1   result         out     10.000, 0.000   1.479         0.156         139    0
u_lane1   scan           in      12.500, -0.200  2.666         0.259         6      0
u_lane1   scan           out     10.000, 0.000   1.346         0.137         4      0
u_lane1   status         out     10.000, 0.000   1.830         0.218         3      0
u_lane1   tone           in      11.000, -0.200  1.253         0.115         269    0
u_lane1   tone           out     11.000, 0.000   2.239         0.385         269    0
u_lane2   command        in      10.000, 0.000   1.135         0.047         130    0
u_lane2   command        out     10.000, 0.000   2.917         0.327         1      0
u_lane2   config         in      10.000, 0.000   2.326         0.139         24     0
u_lane2   reset          in      12.500, 0.000   10.865        -             1      0
u_lane2   result         in      10.000, 0.000   2.990         0.680         1      0
u_lane2   result         out     10.000, 0.000   1.399         0.153         139    0
u_lane2   scan           in      12.500, -0.200  11.024        0.005         6      0
u_lane2   scan           out     10.000, 0.000   2.780         0.522         4      0
u_lane2   status         out     10.000, 0.000   3.016         0.552         3      0
u_lane2   tone           in      11.000, -0.200  1.248         0.109         269    0
u_lane2   tone           out     11.000, 0.000   2.189         0.446         269    0
u_lane3   command        in      10.000, 0.000   1.168         0.033         130    0
u_lane3   command        out     10.000, 0.000   2.247         0.312         1      0
u_lane3   config         in      10.000, 0.000   2.977         0.333         24     0
u_lane3   reset          in      12.500, 0.000   11.538        -             1      0
u_lane3   result         in      10.000, 0.000   2.533         0.562         1      0
u_lane3   result         out     10.000, 0.000   1.875         0.182         139    0
u_lane3   scan           in      12.500, -0.200  2.912         0.289         6      0
u_lane3   scan           out     10.000, 0.000   2.022         0.146         4      0
u_lane3   status         out     10.000, 0.000   2.817         0.756         3      0
u_lane3   tone           in      11.000, -0.200  1.276         0.129         269    0
u_lane3   tone           out     11.000, 0.000   10.559        0.096         269    0
========  =============  ======  ==============  ============  ============  =====  =====

The binding entries are lane 0's ``tone_in`` (4.298 ns against 4.5), its
``rst_n`` (6.160 ns against 6.5) and lane 3's ``tone_out`` (3.959 ns against
4.1 at the slow corner, and 0.096 ns against the 0.0 ns minimum at the fast
one). The inner tone crossings arrive at about 1.3 ns, and lanes 0 and 2 take
``scan_in`` from the tracker's scan ports at up to 5.3 ns against 6.25.

``rst_n`` reached lane 0 at 7.258 ns in the first try on this layout, through
a chain of small buffers along the strip, and at 9.379 ns when it was built as
a spine whose buffers repair then sized down to the smallest, because the
layout constraints time no path from ``rst_n`` to a lane pin. With the spine's
cells kept from resizing it arrives at 5.115 to 6.160 ns
(runs/reimplementation.rst).

Not checked
-----------

Every run used one lane netlist and one SPEF for all four instances, as the
lanes are identical. Crosstalk is not included. The typical corner was not
run.
