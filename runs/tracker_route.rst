Tracker routing
===============

The placed tracker of the tracker placement record was taken through the
clock tree, timing repair, lane pin diodes, global routing, antenna repair,
detailed routing and fill, and then written as a DEF, a netlist and a flat GDS
that holds the four lanes as instances of the lane's own layout. The run used
the views of the routed lane (``TRACKER_LANE_VIEWS=build/lane/views_routed``)
on 6 threads from commit 295ccab. You can repeat it with::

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
``tracker-cts``                 7 s
``tracker-global-route``        16 s
``tracker-detail-route``        39 s
``tracker-route`` (fill)        6 s
``tracker-final`` (GDS)         21 s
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
Clock tree, before repair             -1.188 (-381.2)     -0.161 (-1.1)    -0.295 (-135.3)    -0.125 (-7.5)
Clock tree, after repair              -0.775 (-379.4)     +0.078           -0.295 (-135.5)    -0.034 (-0.8)
Global routing, before repair         -0.799 (-407.7)     +0.063           -0.299 (-139.2)    -0.034 (-0.9)
Global routing, after repair          -0.799 (-403.5)     +0.063           -0.299 (-139.1)    -0.034 (-0.9)
Detailed routing, extracted           -0.751 (-345.4)     +0.208           -0.266 (-97.9)     +0.057
====================================  ==================  ===============  =================  ===============

After detailed routing every failing endpoint is a lane ``tone_in`` pin, all
269 of each of the four lanes at both corners. The repair on extracted wires
found nothing that it could mend, and undid all four of its rounds. The
strip's own worst path ends at ``u_distributor.u_slice2.out_data[90]``
(+0.352 ns at the slow corner). Timed against the lane views alone (the func
constraints, as sign-off reads them), the routed tracker meets both corners:

=======================================  =========  =========
Check, views alone                       Slow       Fast
=======================================  =========  =========
Worst setup                              +0.472     +2.520
Worst hold                               +0.208     +0.057
``tone_in`` ports to lane 0, setup       +2.449     +3.471
Lane 0 to lane 1 crossing, setup         +4.043     +6.417
Lane 0 to lane 1 crossing, hold          +1.463     +0.543
Lane 3 to ``tone_out`` ports, setup      +3.821     +4.416
=======================================  =========  =========

The worst setup path at the slow corner is the bound of one period from
``rst_n`` to ``u_lane0/rst_n``, and the worst hold at both corners is lane 3's
``tone_out[168]``.

The ``tone_in`` budgets
-----------------------

The routed lane's ``tone_in`` pins carry the corridor wire, since the lane
buffers them beside its tone register, so a pin now loads its driver with 0.31
to 0.45 pF. Against the lane budget of 3.9 ns the layout constraints give the
driver less than 0.1 ns, and the 5% derates add about 0.35 ns, because the
port budgets on both ends of these paths count from the same reference
register, whose 3 ns of clock path is derated late on one side and early on the
other with no common-path credit (the router says so in its clock report):

.. code-block:: text

                     3.207    3.207   clock network delay (propagated)
                     3.800    7.007 ^ input external delay
   0.306    1.901    0.000    7.007 ^ u_lane0/tone_out[230] (lane)
            1.902    0.032    7.039 ^ u_lane1/tone_in[230] (lane)
                     2.856   11.356   clock network delay (propagated)
                    -0.250   11.106   clock uncertainty
                    -4.350    6.756   output external delay
                             -0.283   slack (VIOLATED)

At lane 0 the port's ``sg13g2_buf_4`` takes 0.51 ns into 0.44 pF on top, which
gives the worst path (-0.751 ns). No top cell can help, because these nets run
straight between a lane's tone pins and the ports or the next lane with no row
within reach. The lane's own setup checks at the same pins pass by 2.4 ns and
more. The layout constraints must therefore change before these figures mean
anything (see below).

The same nets break the lane's own limits. Each lane's ``tone_out`` pin
allows 0.30 pF and drives the next lane's pin of up to 0.45 pF (486 pins), and
27 ``tone_in`` pins of lanes 1 to 3 see a slew up to 2.82 ns against limits of
2.04 to 2.31 ns. This is a matter for the lane: a buffer at each ``tone_in``
pin, or a stronger ``tone_out`` driver.

Clock tree
----------

The tree has 814 buffers (37 ``sg13g2_buf_16``, 97 ``buf_8``, 664 ``buf_4``
and 16 ``buf_2``) for 4,572 strip flops and the four lane clock pins, with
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
Slow: strip, min mean max   3.122, 3.175, 3.205     3.415, 3.565, 3.689     2.867, 2.984, 3.034
Slow: lane pins             1.640, 1.655, 1.683     1.847, 1.949, 2.061     1.494, 1.550, 1.602
Slow: gap                   +0.029                  +0.131                  -0.041
Fast: strip, min mean max   1.442, 1.505, 1.546     1.574, 1.674, 1.777     1.263, 1.310, 1.336
Fast: lane pins             0.780, 0.801, 0.827     0.876, 0.930, 1.000     0.667, 0.686, 0.713
Fast: gap                   +0.037                  +0.084                  -0.028
==========================  ======================  ======================  ======================

With the lane's latest register 1.607 ns after its clock pin at the slow
corner and 0.697 ns at the fast one (lane routing record), the latest flop of
the flat tracker is clocked 3.21 ns after ``clk`` at the slow corner and
1.41 ns at the fast one, well inside the 5.1 ns limit. The four lane pins lie
within 0.108 ns of each other after routing, and neighbours within 0.080 ns.

Lane pins and antennas
----------------------

A diode stands at the strip's edge beside each of the lane pins on the west
edge, and beside each strip gate that a lane output drives, 1,785 in all. The
1,076 ``tone_in`` pins have no row within 30 um and get none, and the lane's
own diode at the gate behind each pin covers them. The antenna repair after
global routing found 44 violations and added 39 diodes, and the router cured
the last 3 with 11 more. The check after detailed routing finds none.

Routing
-------

Signals route on Metal1 to Metal5 with the lane's layer adjustments (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15). Against that lowered capacity
3,242 tracks overflow, 2,334 of them on Metal2, and no gcell edge has more
wires than real tracks. The tightest area lies at lane 0's ``tone_in`` pins
under the north edge, where 269 pins share 64 um:

.. code-block:: text

    Total          2136216        582678           27.28%             3 /  7 / 3242
    [INFO GRT-9011] Tightest area (2179.8, 6741.0) (2205.0, 6766.2) um: 190% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing started from 14,644 violations and ended with none, with
3.65 m of wire and 235,279 vias. The filled tracker has 106,159 fill cells
(fill cells alone, since decap cells break rule M1.b), and the router's rule
check of it finds no violation. The final layout check passes all ten of its
items, the strip gap among them (20.52 um).

Cells
-----

=================================  ==========
Strip cells                        Count
=================================  ==========
Detailed placement                 22,060
Clock buffers                      814
Hold cells                         642
Diodes                             1,835
After detailed routing             25,380
Fill cells                         106,159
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

Two routes closed a ring of Metal1 inside the pin of an ``sg13g2_a22oi_1``,
whose ``A1`` is drawn in pieces like the diode's pin. These rings are no open
or short, and the stages now count every ring inside a cell of the same net
apart from the wiring faults.

==============================================  ====================  ====================  ====================
Figure                                          Tone nets free        Tone nets kept        Gap blocked
==============================================  ====================  ====================  ====================
Commit                                          none                  ed25174               295ccab
Global routing overflow, after repair           17,901 (failed)       835                   3,242
Setup slow after detailed routing (ns)          not reached           -0.722                -0.751
Hold fast after detailed routing (ns)           not reached           +0.029                +0.057
Detailed routing violations                     not reached           0                     0
Cells left in the strip gap                     3,220 or more         3,220 or more         0
==============================================  ====================  ====================  ====================

Constraints to change
---------------------

The layout constraints (``tracker_flow.sdc``) should leave the lane
``tone_in`` and ``tone_out`` pins to the lane views, or budget them for the
0.35 ns that the derates take on a 3 ns reference clock path, since no top
logic lies on these nets. The bound of one period on ``rst_n`` counts the
reference register's clock latency (about 2.9 ns at the slow corner) into the
arrival although it ignores clock latency, so it leaves the top about 1.3 ns
from the pin to ``u_lane0/rst_n`` (+0.472 ns after routing).

Not checked
-----------

Only the func mode was timed, so the shift mode at 20 ns is not checked. The
west ports have no port buffers, and the tone ports cannot get any. No
sign-off run, KLayout DRC, LVS or antenna deck was run on the merged GDS,
whose lanes come from the lane's GDS as it stood at the time of the run. Flat
timing across the levels was not run. Only placement seed 1 was run.
