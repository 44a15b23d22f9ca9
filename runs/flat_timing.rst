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
fast corner, is the output hold check of the tracker's ``coef_addr[9]``
against its budget, not a path inside a lane (section Hold at the fast corner).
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

Hold at the fast corner
-----------------------

The final run's +0.005 ns is the hold check of the tracker's output
``coef_addr[9]``, launched by ``u_egress.coef_addr[9]$_DFFE_PP_`` and held to
the 0.0 ns minimum of the coefficient budget. In the flat session
``at_mean_arrival`` takes the mean over the registers of the tracker and all
four lanes and gives every tracker port the reference pin
``u_lane3/u_lane_command.g_context[1].beta_real[1][8]$_DFFE_PP_/CLK``, so the
capture side of that check runs down lane 3's clock tree. The removal checks
from the reset synchroniser head ``hold.rpt`` only because the asynchronous
group is printed first, and they have +0.286 ns in all four lanes. The lane
sign-off's +0.091 ns belongs to a third path, from
``u_entry_unit.x_held_real[8][18]`` to ``x_held_real[9][18]``. The two figures
of 0.005 and 0.091 ns therefore come from different checks. From
``build/flat/func/fast/hold.rpt``::

    Endpoint: coef_addr[9] (output port clocked by clk)
    ...
                       0.036    0.001    1.221 ^ u_lane3/u_lane_command.g_context[1].beta_real[1][8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                0.050    1.271   clock uncertainty
                               -0.009    1.262   clock reconvergence pessimism
                                0.000    1.262   output external delay
                                         1.262   data required time
    ...
                                         0.005   slack (MET)

Both figures were repeated in sessions of 4 threads, started from the root of
the checkout with the sign-off's files of the release build. The lane was read
from ``layout/final.odb`` in OpenROAD, as sign-off reads it, and from
``layout/final.v`` in the router's timer. The flat design was read as
``scripts/flat_timing.tcl`` reads it, in the router's timer. The tracker was
read from its ``final.odb`` with the lane's fast view in OpenROAD, and from
its ``final.v`` in the router's timer. Each session sourced the mode's SDC
with the sign-off's variables, propagated the clock, set on-chip variation and
read the SPEF again after the SDC, and each ran ``report_checks -path_delay
min -format full_clock_expanded`` on the endpoints below. Slack in ps:

=============================  ========  ==============  =======  ===========  ================
Session                        Timer     Cell Liberty    Removal  x_held_real  ``coef_addr[9]``
=============================  ========  ==============  =======  ===========  ================
Lane sign-off, ``sta.tsv``     OpenROAD  platform        308.1    91.5         -
Lane                           OpenROAD  platform        308.1    91.5         -
Lane, from ``final.v``         router    platform        308.7    91.4         -
Lane                           OpenROAD  kit             285.4    69.9         -
Flat                           router    kit             286.0    69.8         5.4
Flat                           router    platform        308.7    91.4         71.2
Flat                           router    kit, no ranges  308.7    91.4         71.2
Tracker sign-off, ``sta.tsv``  OpenROAD  platform        -        -            177.3
Tracker                        OpenROAD  platform        -        -            177.2
Tracker, from ``final.v``      router    platform        -        -            72.4
=============================  ========  ==============  =======  ===========  ================

``platform`` is ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3,
which sign-off reads. ``kit`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref``, revision
0.1.4, which the layout flow and the flat script read. ``kit, no ranges`` is a
copy of the kit's file without its ``rise_capacitance_range`` and
``fall_capacitance_range`` lines. Removal is the check at lane 3's
``u_entry_unit.slot_valid[9]$_DFF_PN0_/RESET_B`` in the flat sessions.

The removal path, side by side, in ps:

===============================================  ============  ============  ===============
Item                                             Lane          Flat, lane 3  Slack change
                                                 sign-off
===============================================  ============  ============  ===============
Clock at the lane's ``clkbuf_0_clk/A``, early,   59.4, 65.7    499.4, 571.8  none, shared
late
Slew there, early                                92            80            none, shared
Pessimism removed, up to the lane's              29.5          101.3         none, shared
``clkbuf_2_0_0_clk``
Launch branch from there to the synchroniser's   353.1         345.7         -7.4
``CLK``, early
Data path, ``CLK`` to ``RESET_B``, early         351.2         345.7         -5.5
Capture branch to ``slot_valid[9]``, late        422.8         431.7         -8.9
Hold uncertainty                                 50.0          50.0          0.0
Library removal time                             -76.6         -76.3         -0.3
Slack                                            308.1         286.0         -22.1
===============================================  ============  ============  ===============

Launch and capture share the lane's tree down to ``clkbuf_2_0_0_clk``, so
common path pessimism removal takes out the top's tree, the lane's clock pin
and everything that differs there. The lane sign-off drives ``clk`` from the
SDC's ``sg13g2_buf_4`` (a 71 ps slew at the port, not an ideal edge), where
the flat run has the top's ``clkbuf_leaf_0_clk``. An ideal edge or an 86 ps
slew at the lane's clock port moved neither lane path by more than 0.1 ps. Both runs
read the same lane SPEF (``fast_1p32V_m40C.spef``, the typical extraction at
0.88 of its capacitance), the fast corner's cells, the same 5% early and late
derates on cells and nets, 50 ps of hold uncertainty and propagated clocks.
The synchroniser's output net has 2.2 fF of wire in both, and the
``load_slew10102`` net that feeds ``RESET_B`` 31.6 fF.

The 22 ps come from the cell Liberty alone. Revision 0.1.4 gives the input
pins capacitance ranges (16.5 to 20.1 fF on ``sg13g2_buf_16``'s ``A``, where
0.1.3 has 18.2 to 18.6), and with on-chip variation the timer loads early paths
with the low end and late paths with the high end. The launch branch and the
data path become faster and the capture branch slower. The delay tables of the
two revisions agree to a fraction of a ps, and the kit's file without its
ranges gives the platform's figures in the flat session. The lane's worst path
loses 21.7 ps in the same way (91.5 to 69.8 ps).

The gap between the lane sign-off's worst hold and the flat worst adds up as
follows, in ps:

=====================================================  =======  ======
Step                                                   Slack    Change
=====================================================  =======  ======
Lane sign-off, ``x_held_real[8][18]`` to ``[9][18]``   91.5
Same path in lane 3 of the flat run, kit Liberty       69.8     -21.7
Flat worst, ``coef_addr[9]`` output hold               5.4      -64.4
=====================================================  =======  ======

The ``coef_addr[9]`` check itself has 177.2 ps in the tracker's sign-off.
There OpenROAD takes the early arrival at the reference pin (1.059 ns at
``u_parser.reg_wdata[6]$_DFFE_PP_/CLK``) and removes no pessimism, so the
choice of reference register does not matter to it. The router's timer takes
the late arrival (1.170 ns) less the pessimism that the reference shares with
the launch flop, which depends on where their trees part. Its own pick is
another register of the same arrival (within 0.1 ps), whose tree parts from
the launch flop's below ``clkbuf_0_clk``. Slack in ps:

=========================================================  =====  ======
Session                                                    Slack  Change
=========================================================  =====  ======
Tracker sign-off, reference ``u_parser.reg_wdata[6]``      177.2
Router's timer, the same reference                         150.1  -27.1
Router's timer, reference                                  72.4   -77.7
``u_egress.u_slice2.spare_data[73]``
Flat, platform Liberty, reference in lane 1                71.2   -1.2
Flat, kit Liberty, reference in lane 3                     5.4    -65.8
=========================================================  =====  ======

The few ps at the flat level are therefore no real margin. They belong to a
budget check whose reference is the register nearest the mean arrival, and
the figure moves by 105 ps with the timer's reading of that reference and the
register it picks, and by 66 ps with the Liberty revision. No register or
memory input of the flat design comes near it. The worst is 69.8 ps, at
``x_held_real[9][18]`` of every lane, with the memories' ``B_DIN[22]`` close
behind, and the removal checks keep 286 ps. Neither run is wrong about the
lane, but the lane sign-off's 91 ps rests on a library without pin capacitance
ranges, while the layout flow used the kit's. You should count about 70 ps for
the lane's hold at the fast corner.

Only the func mode at the fast corner was repeated. The shift mode's +0.005 ns
is the same ``coef_addr[9]`` check in the release report, and the slow and
typical corners and their Liberty files were not compared. Whether OpenROAD's
early reading of a reference pin in a hold check is intended was not looked
up in its source. Lanes 0 to 2 were compared only through the removal check of
the release report.

Sign-off Liberty, on release 1.2
--------------------------------

The flat script used to read the kit's cell Liberty (revision 0.1.4), while
sign-off reads the platform's (0.1.3), which cost the lane's hold path about
22 ps at the flat level (section Hold at the fast corner). The script now
reads the files that sign-off's timing sessions load, as listed in each
``sta.tcl`` under ``signoff/lane/timing/MODE/CORNER/`` and
``signoff/tracker/timing/MODE/CORNER/`` of the release 1.2 build. Both modes
read the same set at both levels. The tracker's sessions also read the lane's
timing views, which the flat run replaces by the lane netlist:

==============================================  =================================================  ========================================
File                                            Folder                                             Corners
==============================================  =================================================  ========================================
``sg13g2_stdcell_CORNER.lib``                   ``$FLOW_HOME/platforms/ihp-sg13g2/lib``            ``slow_1p08V_125C``, ``fast_1p32V_m40C``
``RM_IHPSG13_2P_512x32_c2_bm_bist_CORNER.lib``  ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``  ``slow_1p08V_125C``, ``fast_1p32V_m55C``
``RM_IHPSG13_1P_256x48_c2_bm_bist_CORNER.lib``  ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, mended    ``slow_1p08V_125C``, ``fast_1p32V_m55C``
==============================================  =================================================  ========================================

The platform carries no 2-port 512x32 SRAM, so sign-off takes the kit's file
for it and the flat run does the same. The platform's 1-port files give the
read data's ``max_capacitance`` as ``"6.4e-14"`` under a pF unit. Sign-off
reads a copy with 0.064 from its own ``liberty/`` folder, and each flat session
writes the same copy into ``MODE/CORNER/liberty/`` of its output. The copies
of both corners are equal byte for byte to sign-off's. The LEF files did not
change.

``FLAT_LIBERTY=kit`` reads the kit's files throughout, as before, and is kept
for comparison. ``FLAT_PLATFORM_LIB`` points the platform's files at another
folder. A missing file stops the session with a ``missing`` failure, and no
file of the other set is read in its place. Each session lists the files it
read as ``input liberty`` lines of ``flat_timing.rpt``.

You can repeat both runs on the release's final netlists and SPEF files with::

    make flat-timing FLAT=build/h_flat13/new \
      FLAT_LANE_DIR=/var/cache/jalori-nlp/release12_build/signoff/lane \
      FLAT_TRACKER_DIR=/var/cache/jalori-nlp/release12_build/signoff/tracker
    make flat-timing FLAT=build/h_flat13/old FLAT_LIBERTY=kit \
      FLAT_LANE_DIR=/var/cache/jalori-nlp/release12_build/signoff/lane \
      FLAT_TRACKER_DIR=/var/cache/jalori-nlp/release12_build/signoff/tracker

Each took under a minute on 4 threads for the four sessions, and both pass::

    flat_timing: PASS, 4 sessions, 0 failed checks; report in build/h_flat13/new/flat_timing.rpt
    flat_timing: PASS, 4 sessions, 0 failed checks; report in build/h_flat13/old/flat_timing.rpt

The old run's reports and its port and clock tables are identical to those of
the release's own flat run (``release12_build/flat``) and to a run of the
script as committed before this change, so ``FLAT_LIBERTY=kit`` gives the old
figures exactly. In the tables, old is the kit's 0.1.4 and new the platform's
0.1.3:

==================================  ===================  ===================  ======================
Figure, ns                          Old, kit             New, platform        Change
==================================  ===================  ===================  ======================
Worst setup slack, func, slow       +0.320               +0.432               +0.112
Worst setup slack, func, fast       +2.714               +2.758               +0.044
Worst setup slack, shift, slow      +0.236               +0.298               +0.062
Worst setup slack, shift, fast      +5.993               +6.037               +0.044
Worst hold slack, both modes, slow  +0.218               +0.271               +0.053
Worst hold slack, both modes, fast  +0.048               +0.075               +0.027
Insertion, min, mean, max, slow     2.299, 2.591, 2.963  2.317, 2.592, 2.940  +0.018, +0.001, -0.023
Insertion, min, mean, max, fast     0.988, 1.136, 1.305  1.000, 1.137, 1.285  +0.012, +0.001, -0.020
Lane port bits over budget          0 of 3,388           0 of 3,388           none
Unannotated drivers                 0                    0                    none
==================================  ===================  ===================  ======================

The next table gives the worst path of each session and its slack in ns under
both libraries. Where the worst path changed, both are given. The slack of a
path that is not the worst in its own run was read in a session of the same
script with ``find_timing_paths`` added (``build/h_flat13/probe.tcl``):

==================  =============================================================================  =====  =====
Session             Worst path                                                                     Old    New
==================  =============================================================================  =====  =====
func, slow, setup   ``u_lane2/u_pivot_unit.square_context[1]`` to ``term[28]``                     0.320  0.653
                    lane 3 ``u_factor_store.g_bank[0]`` SRAM read to ``capture[0][19]``            0.414  0.432
func, fast, setup   ``scan_in[7]`` to lane 2 ``u_lane_command.staged_x_i[6][7]``                   2.714  2.760
                    ``u_ingress_slice.in_ready`` to the ``in_ready`` port                          2.718  2.758
shift, slow, setup  ``rst_n`` recovery at lane 3 ``u_result_unit.requested[2][0]``                 0.236  0.298
shift, fast, setup  the same                                                                       5.993  6.037
slow, hold          ``in_data[41]`` to ``u_ingress_slice.spare_data[41]``                          0.218  0.278
                    lane 3 ``u_factor_store.port_b_data[0][23]`` to the SRAM's ``B_DIN[23]``       0.254  0.271
fast, hold          ``in_data[45]`` to ``u_ingress_slice.out_data[45]``                            0.048  0.094
                    lane 3 ``u_diagonal_store.memory_write_data[39]`` to the SRAM's ``A_DIN[39]``  0.063  0.075
==================  =============================================================================  =====  =====

Every lane port figure gains margin. Over the 68 buses of each session the
latest arrival falls by 0.006 to 0.095 ns and the earliest rises by 0.006 to
0.063 ns. The table gives the figures nearest their budgets and the one that
moved most (lane 3 ``cmd_ready``):

===================================  ======  =====  ======
Port figure, func mode, ns           Old     New    Budget
===================================  ======  =====  ======
Lane 0 ``tone_in``, latest, slow     4.299   4.265  4.5
Lane 0 ``tone_in``, earliest, fast   -0.016  0.011  -0.2
Lane 3 ``tone_out``, latest, slow    3.787   3.781  4.1
Lane 3 ``tone_out``, earliest, fast  0.077   0.083  0.0
Lane 3 ``cmd_data``, earliest, fast  0.020   0.040  0.0
Lane 3 ``rst_n``, latest, slow       5.967   5.930  6.5
Lane 3 ``cmd_ready``, latest, slow   2.430   2.335  4.0
===================================  ======  =====  ======

Every figure moves the same way because the two revisions differ in the
input pin capacitance ranges of 0.1.4 and hardly in their delay tables. With
on-chip variation the timer loads late paths with the high end of a range and
early paths with the low end, so the kit's files make every late path slower
and every early path faster. The platform's files therefore give more setup
and hold slack everywhere, a later earliest and an earlier latest clock
arrival, and the same mean insertion within 1 ps. Long cell paths gain most.
The pivot unit's ``term[28]`` path gains 0.333 ns and is no longer the worst,
while the SRAM read path, whose 6.99 ns come from the SRAM file that both runs
share, gains 18 ps.

With the sign-off's files the flat worst hold is the lane sign-off's own
worst hold path at both corners, in lane 3. It has +0.271 ns at the slow
corner and +0.075 ns at the fast one, where the lane sign-off of release 1.2
has +0.270 and +0.074 ns. The kit's files had put the tracker's ``in_data``
input paths first instead, which gain about 60 and 45 ps. No lane port bit
is over its budget in either run, so the pass verdict does not change.

Only the slow and fast corners were run. The kit's SRAM LEF files are still
read, as before, although sign-off reads the layout database instead. This
does not bear on timing, which comes from the Liberty and SPEF files.

Listed misses keyed to one bit, release 1.4
-------------------------------------------

The summary step took one row of signoff/pending named ``flat-budget`` as
cover for every budget failure of every session, whatever its lane, bit,
corner or mode, and faults of structure (a port without a budget entry, a
pattern that matches no port) counted as budget failures too. A row with
nothing under it gave a note and a pass. Each row now names one failure as
``flat-budget-INSTANCE-PORT-CORNER-MODE``, a session writes one budget failure
per bit with that key, and faults of structure fail whatever the rows say
(commit 51e94ca). A failure that no row names, a row that names no bit, and a
row with no failure under it all fail the check.

The two levels were rebuilt at commit b0fa265, whose layout inputs are those
of release 1.4 (commit 1736df5, later commits change tests and documents),
with ``make lane-final lane-routed-views`` and ``make tracker-final`` at 8
threads. Their parasitics came from ``signoff run --only parasitics`` of each
level, and ``make flat-timing THREADS=8`` then ran the mended step in 68
seconds. Every figure equals the release run's: setup +0.208 ns, hold
+0.071 ns, shift setup +1.372 ns, insertion 3.123 ns slow and 1.402 ns fast.
The lines are in ``runs/excerpts/flat_timing_4.txt``::

  flat_timing: FAIL budget: u_lane2/res_data[73]: output outside its budget of 0.000 to 4.000 ns
    (latest 0.193, earliest -0.003) (flat-budget-u_lane2-res_data[73]-fast-func)
  flat_timing: 3388 lane port bits, 1 over budget, 0 untimed, 8 constant
  flat_timing: OPEN lane port budgets, 4 sessions, 2 failed budget checks, each listed in
    signoff/pending: flat-budget-u_lane2-res_data[73]-fast-func, flat-budget-u_lane2-res_data[73]-fast-shift

One bit of 3,388 is outside its budget, in both modes at the fast corner and
in neither at the slow one: lane 2's ``res_data[73]`` leaves the lane 3 ps
before the lanes' mean clock arrival, against the output budget's earliest
0.0 ns. Its flat hold at the egress slice is +0.377 ns. The budget table has
had its one revision, so the bit stays listed in signoff/pending as the two
rows that the check names, and the check ends open.

The check's bad-input test gained five cases on a planted budget entry that
holds ``tone_out[0]`` of every lane to 0.5 ns, so that one bit of each lane
fails. It ran on the same layouts against the script as it stood and against
the mended one. The check's outcome in each new case, and the test's verdict
on it:

==========================================  ===========================  ===========================
Case                                        Script as it stood           Mended script
==========================================  ===========================  ===========================
Four failing bits, each listed              FAIL, since it reads only a  OPEN, exit 0: test passes
                                            row named flat-budget: test
                                            fails
Three of the four listed                    FAIL, lane 3's bit not       FAIL on lane 3's bit: test
                                            named: test fails            passes
Status ports without an entry, four bits    FAIL, as kind budget: test   FAIL on structure: test
listed                                      fails                        passes
Four failing bits under an unkeyed row      OPEN, exit 0: test fails     FAIL on the row: test passes
Row for a bit that meets its budget         PASS, exit 0: test fails     FAIL on the row: test passes
Whole test                                  6 passed, 6 failed           10 passed, 0 failed
==========================================  ===========================  ===========================

The earlier cases (every budget at 0.0 ns, an entry cut short, lane or top
parasitics missing, a Liberty file missing) pass with both scripts.

Strip hold to the lanes' earliest, release 1.5
----------------------------------------------

The bit that release 1.4 left listed is a fault of the strip, not of the
lane. Alone, the lane has +0.425 ns of hold at ``res_data[73]`` against its
output budget at the fast corner, and the flat path from lane 2's output
buffer to the egress slice has +0.377 ns. The budget check asks more: the
strip must meet hold with the lane's data at the earliest that the budget
gives (0.0 ns after the lane's mean clock arrival), and there lane 2's slice
took the data 3 ps too soon. The layout flow timed hold at the lane pins by
the views' clock-to-output, which comes about 0.4 ns later, so its repair never
saw the shortfall. The flow constraints now set the earliest of the command,
result and status outputs as the minimum input delay at those lane pins
(commit 4fe2294), and hold repair works to it with the flow's 0.1 ns margin.
The tone outputs cross a channel into the next lane with no strip cell
between, and scan outputs are not taken in func mode, so they keep the
views' timing.

The tracker was rebuilt at 8 threads from the same lane, its parasitics
extracted by ``signoff run --only parasitics``, and ``make flat-timing`` run
on both levels (``runs/excerpts/flat_timing_5.txt``):

=======================================  ==================  ==================
Figure                                   Release 1.4         Strip hold
=======================================  ==================  ==================
Lane port bits over budget               1 of 3,388          0 of 3,388
Result outputs, least margin over the    -0.003 ns           +0.255 ns
earliest, fast
Result outputs, most of the 4.0 ns       2.889 ns            3.018 ns
latest taken, slow
Tone outputs, least margin over the      +0.008 ns           +0.013 ns
earliest, fast
Flat setup, func, slow                   +0.208 ns           +0.208 ns
Flat hold, fast                          +0.071 ns           +0.071 ns
Flat setup, shift, slow                  +1.372 ns           +1.311 ns
Flat clock insertion, max, slow and      3.123, 1.402 ns     3.113, 1.386 ns
fast
Strip delay cells (dlygate4sd1/2/3)      100, 112, 186       96, 241, 800
Strip buf_1                              3,355               3,846
Tracker's own cell area                  467,607 um2         481,159 um2
Tracker sign-off setup, hold             +0.947, +0.107 ns   +0.828, +0.111 ns
Top power on the workload                29.48 mW            29.82 mW
Tracker power with its four lanes        227.26 mW           227.59 mW
=======================================  ==================  ==================

The repair takes more margin than the budget needs: the result outputs now
have at least +0.255 ns over the earliest, where about 0.07 ns covers the
spread between the strip's mean clock arrival, to which the flow refers its
budgets, and each lane's. Repair works on estimated wires at the tree stage,
where most of the 1,022 new cells go in. The cells cost 13,552 um2 and
0.34 mW in the strip, and the tracker's spare share falls from 7.42% to 7.21%
of its own cell area, still over the 7% that the specification allows.

Not checked
-----------

Every run used one lane netlist and one SPEF for all four instances, as the
lanes are identical. Crosstalk is not included. The typical corner was not
run.
