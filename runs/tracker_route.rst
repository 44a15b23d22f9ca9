Tracker routing
===============

The placed tracker of the tracker placement record was taken through the
clock tree, timing repair, lane pin diodes, global routing, antenna repair,
detailed routing and fill, and then written as a DEF, a netlist and a flat GDS
that holds the four lanes as instances of the lane's own layout. The run used
the views of the routed lane (``TRACKER_LANE_VIEWS=build/lane/views_routed``)
on 6 threads from commit f5466d6. You can repeat it with::

    make tracker-route tracker-final THREADS=6 TRACKER_LANE_VIEWS=build/lane/views_routed

Each stage writes its database and DEF to ``build/tracker`` (``cts`` to
``fill``) and its reports to ``build/tracker/reports``. The picture of the
routed tracker is ``tracker_routed.png`` there, and the final files are in
``build/tracker/final``. Every stage from the tree on times the tracker at the
slow and the fast corner together, with both corners' views of the cells and
of the lane. Times are estimates up to global routing and come from extracted
wires after detailed routing.

==============================  ==========
Target                          Wall time
==============================  ==========
``tracker-place`` (placement)   9 s
``tracker-cts``                 8 s
``tracker-global-route``        17 s
``tracker-detail-route``        32 s
``tracker-route`` (fill)        6 s
``tracker-final`` (GDS)         19 s
==============================  ==========

Timing by stage
---------------

Slacks are in ns, with TNS in brackets, and come from the layout constraints,
which hold the top side of every lane pin to the lane budget table as well as
to the lane's views. Before the tree the clock is ideal.

====================================  ==================  ===============  =================  ===============
Stage                                 Setup slow          Hold slow        Setup fast         Hold fast
====================================  ==================  ===============  =================  ===============
Detailed placement, ideal clock       -0.423 (-69.2)      +0.202           -0.117 (-13.1)     +0.050
Clock tree, before repair             -0.774 (-339.4)     -0.024 (-0.0)    -0.286 (-125.9)    -0.128 (-3.4)
Clock tree, after repair              -0.759 (-339.4)     +0.166           -0.286 (-125.9)    -0.028 (-0.5)
Global routing, before repair         -0.876 (-348.6)     +0.092           -0.280 (-118.6)    -0.014 (-0.1)
Global routing, after repair          -0.746 (-346.2)     +0.092           -0.280 (-118.6)    -0.014 (-0.1)
Detailed routing, extracted           -0.698 (-288.2)     +0.280           -0.245 (-74.8)     +0.086
====================================  ==================  ===============  =================  ===============

After detailed routing every failing endpoint is a lane ``tone_in`` pin, all
269 of each of the four lanes at both corners. The repair on extracted wires
found nothing that it could mend. It undid its first round, and its second
changed nothing. The worst of the other paths ends at
``u_distributor.u_slice2.out_data[118]`` (+0.430 ns at the slow corner).
Timed against the lane views alone (the func constraints, as sign-off reads
them), the routed tracker meets both corners.

=======================================  =========  =========
Check, views alone                       Slow       Fast
=======================================  =========  =========
Worst setup                              +0.633     +2.671
Worst hold                               +0.280     +0.086
``tone_in`` ports to lane 0, setup       +2.546     +3.533
Lane 0 to lane 1 crossing, setup         +4.084     +6.418
Lane 0 to lane 1 crossing, hold          +1.623     +0.637
Lane 3 to ``tone_out`` ports, setup      +3.621     +4.320
``rst_n`` to lane 0, bound of a period   +0.821     +2.714
=======================================  =========  =========

The worst setup path at the slow corner ends at
``u_config.malformed_count[31]``, and the worst hold at both corners is lane
3's ``tone_out[168]``.

The ``tone_in`` budgets
-----------------------

The routed lane's ``tone_in`` pins carry the corridor wire, since the lane
buffers them beside its tone register, so a pin now loads its driver with 0.31
to 0.45 pF. Against the lane budget of 3.9 ns the layout constraints give the
driver less than 0.1 ns, and the 5% derates add about 0.28 ns, because the
port budgets on both ends of these paths count from the same reference
register, whose 2.4 ns of clock path is derated late on one side and early on
the other with no common-path credit (the router says so in its clock report):

.. code-block:: text

                     2.441    2.441   clock network delay (propagated)
                     3.800    6.241 v input external delay
   0.359    1.835    0.000    6.241 v u_lane0/tone_out[15] (lane)
            1.835    0.008    6.249 v u_lane1/tone_in[15] (lane)
                     2.166   10.666   clock network delay (propagated)
                    -0.250   10.416   clock uncertainty
                    -4.350    6.066   output external delay
                             -0.184   slack (VIOLATED)

At lane 0 the port's ``sg13g2_buf_4`` takes 0.52 ns into 0.44 pF on top, which
gives the worst path (-0.698 ns). No top cell can help, because these nets run
straight between a lane's tone pins and the ports or the next lane with no row
within reach. The lane's own setup checks at the same pins pass by 2.5 ns and
more. The layout constraints must therefore change before these figures mean
anything (see below).

The same nets break the lane's own limits. Each lane's ``tone_out`` pin
allows 0.30 pF and drives the next lane's pin of up to 0.45 pF (486 pins), and
27 ``tone_in`` pins of lanes 1 to 3 see a slew up to 2.82 ns against limits of
2.04 to 2.31 ns. This is a matter for the lane: a buffer at each ``tone_in``
pin, or a stronger ``tone_out`` driver.

Clock tree
----------

The tree has 896 buffers (36 ``sg13g2_buf_16``, 55 ``buf_8``, 764 ``buf_4``
and 41 ``buf_2``) for 4,572 strip flops and the four lane clock pins, with
clusters of 8 and a skew bound of 0.15 ns. The tree builder takes the lane's
own insertion from the view's clock tree path (1.40 ns slow, 0.62 ns fast at
the pin's slew) and reaches the lane pins that much earlier than the strip's
flops, so that the strip is clocked at the lane registers' mean arrival.

Insertion is the late arrival of the rising edge, derates included. The gap is
the strip's mean arrival less the lane registers' mean (lane pin plus the
lane's own insertion), both taken midway between early and late, as the port
budgets take them.

==========================  ======================  ======================  ======================
Figure (ns)                 After the tree          Global routing          Detailed routing
==========================  ======================  ======================  ======================
Slow: strip, min mean max   2.707, 2.746, 2.777     2.829, 2.920, 3.007     2.305, 2.417, 2.499
Slow: lane pins             1.216, 1.235, 1.283     1.241, 1.293, 1.408     0.995, 1.024, 1.072
Slow: gap                   +0.018                  +0.139                  -0.081
Fast: strip, min mean max   1.307, 1.382, 1.451     1.333, 1.425, 1.490     1.043, 1.080, 1.106
Fast: lane pins             0.653, 0.673, 0.692     0.637, 0.675, 0.754     0.462, 0.477, 0.497
Fast: gap                   +0.041                  +0.088                  -0.049
==========================  ======================  ======================  ======================

With the lane's latest register 1.607 ns after its clock pin at the slow
corner and 0.697 ns at the fast one (lane routing record), the latest flop of
the flat tracker is clocked 2.68 ns after ``clk`` at the slow corner and
1.19 ns at the fast one, well inside the 5.1 ns limit. The four lane pins lie
within 0.077 ns of each other after routing (lane 3 the latest), and lanes 0
to 2 within 0.024 ns. The estimates of global routing put the strip 0.139 ns
late, and extraction after detailed routing puts it 0.081 ns early, so the
balance of the two levels is only as good as these estimates.

Lane pins and antennas
----------------------

A diode stands at the strip's edge beside each of the lane pins on the west
edge, and beside each strip gate that a lane output drives, 1,791 in all. The
1,076 ``tone_in`` pins have no row within 30 um and get none, and the lane's
own diode at the gate behind each pin covers them. The antenna repair after
global routing found one violation and added one diode, and the router added
one more. The check after detailed routing finds none.

Routing
-------

Signals route on Metal1 to Metal5 with the lane's layer adjustments (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15). Against that lowered capacity
973 tracks on 854 gcell edges overflow after repair, 502 of them on Metal2,
and every one of these edges has free tracks. The tightest area lies at lane
0's ``tone_in`` pins under the north edge, where 269 pins share 64 um:

.. code-block:: text

    Total          2135739        556808           26.07%             3 /  7 / 972
    [INFO GRT-9011] Tightest area (2179.8, 6741.0) (2205.0, 6766.2) um: 190% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing started from 15,404 violations and ended with none, with
3.47 m of wire and 246,517 vias. The filled tracker has 106,178 fill cells
(fill cells alone, since decap cells break rule M1.b), and the router's rule
check of it finds no violation. The final layout check passes all ten of its
items, the strip gap among them (20.52 um).

Cells
-----

=================================  ==========
Strip cells                        Count
=================================  ==========
Detailed placement                 22,060
Port buffers                       288
Clock buffers                      896
Hold cells                         124
Diodes                             1,793
After detailed routing             25,232
Fill cells                         106,178
=================================  ==========

Decisions
---------

The first global route failed (GRT-0232, 17,901 tracks of overflow). Hold
repair at the fast corner had put delay cells on the ``tone_out`` nets of lane
3, and the nearest rows lay in the strip, about 1,900 um west of the pins, so
that each of those nets crossed the die twice. Every net on a lane tone pin is
now kept as laid (dont_touch) from the tree on, and global routing then ended
with 835 tracks of overflow against the lowered capacity.

Global placement had left 3,220 cells in the 20 um gap between the strip and
the lanes, which the final layout check does not allow. The clock tree stage
now blocks the gap and legalises before the tree, and fill takes the blockage
away, so that the gap gets fill cells alone. This raised the overflow to 3,242
tracks, because the strip's east edge is fuller, and moved the slow corner's
worst slack after routing from -0.722 to -0.751 ns, both on ``tone_in``.

Sign-off asks for a buffer at every port that switches, so the clock tree stage
buffers the ports before the tree (138 inputs and 150 outputs, the clock
aside). The tone nets are kept as laid by then, so their 538 ports stay bare.
The tree built after this came out 0.4 ns shorter to the strip, and the run
ended with less overflow and more slack at every corner.

Two routes closed a ring of Metal1 inside the pin of an ``sg13g2_a22oi_1``,
whose ``A1`` is drawn in pieces like the diode's pin. These rings are no open
or short, and the stages now count every ring inside a cell of the same net
apart from the wiring faults.

=========================================  ================  ================  ================  ================
Figure                                     Tone nets free    Tone nets kept    Gap blocked       Ports buffered
=========================================  ================  ================  ================  ================
Commit                                     none              ed25174           295ccab           f5466d6
Global routing overflow, after repair      17,901 (failed)   835               3,242             973
Setup slow after detailed routing (ns)     not reached       -0.722            -0.751            -0.698
Hold fast after detailed routing (ns)      not reached       +0.029            +0.057            +0.086
Detailed routing violations                not reached       0                 0                 0
Strip's mean arrival, slow (ns)            2.679 (tree)      2.481             2.820             2.282
Cells left in the strip gap                3,220 or more     3,220 or more     0                 0
=========================================  ================  ================  ================  ================

Constraints to change
---------------------

The layout constraints (``tracker_flow.sdc``) should leave the lane
``tone_in`` and ``tone_out`` pins to the lane views, or budget them for the
0.3 ns that the derates take on a reference clock path of 2.4 to 3 ns, since
no top logic lies on these nets. The bound of one period on ``rst_n`` counts
the reference register's clock latency (2.4 ns at the slow corner) into the
arrival although it ignores clock latency, so it leaves the top about 1.7 ns
from the pin to ``u_lane0/rst_n`` (+0.821 ns after routing, and -0.023 ns
after the tree in a run with 2.9 ns of latency).

Not checked
-----------

Only the func mode was timed, so the shift mode at 20 ns is not checked. The
538 tone ports have no port buffer, and no row lies within their reach. No
sign-off run, KLayout DRC, LVS or antenna deck was run on the merged GDS,
whose lanes come from the lane's GDS as it stood at the time of the run. Flat
timing across the levels was not run. Only placement seed 1 was run.
