Tracker sign-off
================

The routed and filled tracker went through three whole sign-off runs on the
first signed-off lane (runs/lane_signoff.rst, third run), and a fourth on the
re-implemented lane (fifth run there). The layout is the one
that ``make tracker-route tracker-final`` builds on the routed lane's views
(runs/tracker_route.rst), with the lanes merged into the flat GDS as four
instances of the lane's own layout. You can repeat a run with::

    make tracker-final
    signoff run signoff/tracker.toml -j 10 --record

Fourth run, on the re-implemented layouts
-----------------------------------------

The fourth run read the tracker of commit 2b6dc88, built on the routed views of
the lane of commit 6a1121d, with rows for the tone port buffers, the reset
spines and the outline of 2,097.12 x 6,297.48 um (runs/reimplementation.rst).
It ran on 8 threads, most of its time in DRC, and wrote the tracker's figures
to runs/signoff.csv. The excerpt is in ``runs/excerpts/tracker_signoff_4.txt``::

    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==================  ==================
Figure                                 Third run           Fourth run
=====================================  ==================  ==================
Setup slack, func, slow corner         +0.092 ns           +0.826 ns
Setup slack, shift, slow corner        +1.579 ns           +4.191 ns
Hold slack, fast corner                +0.120 ns           +0.139 ns
Clock insertion of the strip (mean)    not read            2.533 ns slow,
                                                           1.115 ns fast
Port register skew, slow corner        not read            0.136 ns
Clock pin slew, typical corner         not read            64.6 ps
Power, workload, typical corner        311.3 mW            314.1 mW, of which
                                                           271.2 mW in the
                                                           lanes (estimate)
IR drop, VDD and VSS                   0.18%, 0.12%        0.18%, 0.14%
DRC violations                         0                   0
=====================================  ==================  ==================

The electrical check passes all 19 items with no pending row, the tone port
buffers among them, and shift-mode recovery, which failed at -2.087 ns on the
tracker of commit 74bf0da, passes with +4.191 ns. The power of the lanes is
taken from their timing views, so the tracker's power and IR drop are
estimates.

First run
---------

The first run read the tracker of commit d9332a1 and its configuration of
commit 7b96e35. It took 22 minutes 46 seconds on 10 threads, nearly all of it in
DRC, which runs beside the other checks, and wrote the tracker's figures to
runs/signoff.csv. The excerpt is in
``runs/excerpts/tracker_signoff.txt``::

    SIGNOFF FAIL tracker (not signed off): 26 passed; failed: equiv, rtl, crossings, electrical; not applicable: frozen, rebuilt, faults, record

DRC and LVS pass on the flat GDS, and so do the routing, the antennas, the
grid, timing in both modes at all three corners, the clocks, the gate-level
runs, power and IR drop. The check of the levels finds the lane's own run
PASS on the same GDS and RTL.

=====================================  ==================
Figure                                 Sign-off
=====================================  ==================
Setup slack, func, slow corner         +0.622 ns
Setup slack, shift, slow corner        +1.150 ns
Hold slack, fast corner                +0.108 ns
Hold slack, slow corner                +0.319 ns
Clock insertion of the strip (mean)    2.663 ns
Port register skew, slow corner        0.098 ns
Clock pin slew, typical corner         63.4 ps
Power, workload, typical corner        311.15 mW, of which
                                       269.71 mW in the lanes
Static IR drop, VDD and VSS            0.17%, 0.12%
Logic cells of the top at synthesis    17,331
Cells of all levels                    220,279
Wire length of the top                 3.39 m
Mutants caught, all and control        29/30, 17/20
Coverage, lines and branches           99.5%, 98.7%
=====================================  ==================

The timing that sign-off reads here takes each lane from its Liberty view, so
it leaves out the paths inside the lanes; the flat run (runs/flat_timing.rst)
covers them. The IR drop is that of the top's grid, against its share of 1.0%.

Misses
~~~~~~

**Reset into the lanes (crossings).** ``rst_n`` goes straight to the four
lane pins, and the check found no synchroniser behind them, since it sees a
lane as a block::

    fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop, ...

Each lane releases its registers through its own two-stage synchroniser,
which the lane's own run checks. The configuration now names those pins with
that reason, and the crossings check alone on the same layout then passes
all 5 items.

**Lane scan inputs (equiv, rtl).** Both comparisons found 8 of 1,728 macro
inputs that differ, the scan inputs of lanes 0 and 2::

    fail macros: 8 of 1728 macro inputs differ from the RTL: u_lane2/scan_in[0], ..., u_lane0/scan_in[0] and 3 more

The RTL wires them to the ``scan_in`` ports, and scan stitching put the top's
own segment of each chain ahead of the lanes. The configuration can declare
rewired ports but not rewired lane pins. Each chain now runs through its two
lanes first and the top's segment last, so only the ``scan_out`` ports change
their driver (the specification, section Clock, reset and test).

**Tone port buffers (electrical).** The 538 tone ports meet the lanes' tone
pins with no buffer of the top between::

    fail port_buffers: 538 ports meet logic with no buffer or pad between: tone_in[0], tone_in[100], ...

The ports stand directly over lane 0's ``tone_in`` pins and under lane 3's
``tone_out`` pins, and the lane buffers each of them 8 um inside its edge, but
the check sees the lane as a block. The top has no row there. Rows for port
buffers above lane 0 and below lane 3 were tried on a copy of the layout
(seven rows, then fifteen). With seven, global routing overflowed at the tone
pins (653% of capacity). With fifteen it routed at first, but the port buffer
left lane 0's ``tone_in`` 0.741 ns short of the lane budget of 3.9 ns in the
layout constraints, since the port itself takes 3.8 ns outside, and the
repair that followed stopped global routing. This stays open in
signoff/pending until the tone budgets are revised from the flat run.

Third run, within make signoff
------------------------------

``make signoff`` ran the third whole run on the tracker of commit 54e27d1,
with the slew repair, after the lane's own run in the same command had
passed. It took 19 minutes 44 seconds on 8 threads, and its figures lay within
2% of runs/signoff.csv. The excerpt is in
``runs/excerpts/tracker_signoff_3.txt``::

    SIGNOFF OPEN tracker (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Every check passes but the tone port buffers, which signoff/pending lists.
Setup slack is +0.092 ns at the slow corner, on the ``rst_n`` bound to a lane
pin diode, and hold slack +0.120 ns. DRC and LVS of the flat GDS pass again.

Second run
----------

The second run read the tracker rebuilt with the new chain order (commit
87177d2) and the crossing named. It took 20 minutes 25 seconds on 10 threads
and wrote the figures to runs/signoff.csv. The excerpt is in
``runs/excerpts/tracker_signoff_2.txt``::

    SIGNOFF FAIL tracker (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Equivalence with the synthesized netlist, the comparison with the RTL and the
crossings now pass. The electrical check failed on the tone port buffers,
which stay pending, and on a new slew miss of the scan enable::

    fail slew/func/slow_1p08V_125C: 99 pins over; worst u_egress.u_slice0.out_data[94]$_DFFE_PP_/SCE 5.791 ns (at most 2.507), ...

After detailed placement one ``sg13g2_buf_1`` of the scan enable tree stood
beside lane 3's egress slice and drove eight of its flops. The timing repair
after the clock tree handed that buffer eight flops of lane 0's egress slice
instead, 3.8 mm to the north, without moving it, and the router's own checks
did not report the slew. The clock tree and global routing stages now repair
slew and load again after each timing repair. On the rebuilt tracker the
farthest load of a small scan enable buffer lies 1.1 mm away instead of 3.9
mm, and the electrical and slack checks alone (``--only electrical,slack``,
71 seconds) pass every item but the pending port buffers, with setup slack
+0.092 ns and hold +0.120 ns.

=====================================  ==============  ==============
Figure                                 First run       Second run
=====================================  ==============  ==============
Setup slack, func, slow corner         +0.622 ns       +0.179 ns
Setup slack, shift, slow corner        +1.150 ns       +0.330 ns
Hold slack, fast corner                +0.108 ns       +0.083 ns
Clock insertion of the strip (mean)    2.663 ns        2.600 ns
Port register skew, slow corner        0.098 ns        0.049 ns
Power, workload, typical corner        311.15 mW       311.22 mW
Static IR drop, VDD                    0.17%           0.17%
Wire length of the top                 3.39 m          3.68 m
=====================================  ==============  ==============

The worst setup path of the second run, and of the check after the repair,
is the one-period bound of ``rst_n``, which ends at a diode that the lane
boundary put on that net (``lane_diode_431/A``). That bound counts from the
mean clock arrival, as the flat run shows (runs/flat_timing.rst).
