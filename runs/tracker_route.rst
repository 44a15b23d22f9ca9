Tracker routing
===============

The placed tracker of the tracker placement record was taken through the
clock tree, timing repair, lane pin diodes, global routing, antenna repair,
detailed routing and fill, and then written as a DEF, a netlist and a flat GDS
that holds the four lanes as instances of the lane's own layout. The run used
the views and the GDS of the routed lane
(``TRACKER_LANE_VIEWS=build/lane/views_routed``) on 6 threads from commit
df08f97. You can repeat it with::

    make tracker-route tracker-final THREADS=6 TRACKER_LANE_VIEWS=build/lane/views_routed

Each stage writes its database and DEF to ``build/tracker`` (``cts`` to
``fill``) and its reports to ``build/tracker/reports``. The picture of the
routed tracker is ``tracker_routed.png`` there, and the final files are in
``build/tracker/final``. Every stage from the tree on times the tracker at the
slow and the fast corner together, with both corners' views of the cells and
of the lane. Times are estimates up to global routing and come from extracted
wires after detailed routing. Two runs from the same inputs gave the same
databases.

==============================  ==========
Target                          Wall time
==============================  ==========
``tracker-synth``               3 s
``tracker-place``               12 s
``tracker-cts``                 11 s
``tracker-global-route``        18 s
``tracker-detail-route``        34 s
``tracker-route`` (fill)        8 s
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
Detailed placement, ideal clock       +0.053              +0.205           +0.080             +0.052
Clock tree, before repair             -1.290 (-239.8)     -0.020 (-0.0)    -0.081 (-67.8)     -0.068 (-0.4)
Clock tree, after repair              -0.262 (-237.0)     +0.087           -0.081 (-67.8)     -0.008 (-0.1)
Global routing, before repair         -0.492 (-279.8)     -0.138 (-10.7)   -0.102 (-91.6)     -0.111 (-17.9)
Global routing, after repair          -0.446 (-278.8)     -0.138 (-10.7)   -0.102 (-91.6)     -0.111 (-17.9)
Detailed routing, extracted           -0.256 (-229.2)     +0.035           -0.064 (-49.5)     -0.015 (-0.3)
====================================  ==================  ===============  =================  ===============

The routed lane buffers its tone pins, so a ``tone_in`` pin now loads its
driver with about 0.03 pF instead of 0.3 pF, and placement meets timing with
ideal clocks. After detailed routing every setup miss is a lane ``tone_in``
pin, all 269 of each of the four lanes at both corners, and every hold miss is
one of 39 ``tone_out`` ports at the fast corner. The repair on extracted wires
found nothing that it could mend and undid both of its rounds. The worst of the
other paths is the bound on ``rst_n`` at the diode beside lane 0's reset pin
(+0.129 ns at the slow corner).

Timed against the lane views alone (the func constraints, as sign-off reads
them), setup is met at both corners and hold misses only at ``tone_out``.

=======================================  =========  =========
Check, views alone                       Slow       Fast
=======================================  =========  =========
Worst setup (``rst_n`` bound)            +0.129     +2.401
Worst hold (``tone_out``)                +0.035     -0.015
``tone_in`` ports to lane 0, setup       +1.416     +3.223
Lane 0 to lane 1 crossing, setup         +4.778     +6.834
Lane 0 to lane 1 crossing, hold          +1.048     +0.408
Lane 3 to ``tone_out`` ports, setup      +3.816     +4.391
Worst hold off the tone ports            +0.224     +0.093
=======================================  =========  =========

The tone budgets
----------------

The layout constraints hold each lane's ``tone_in`` pin to the lane budget of
3.9 ns, and each ``tone_out`` pin to 4.45 ns. With the top's ``tone_in``
budget of 3.8 ns, this leaves every tone path 0.1 ns, and the 5% derates take
0.31 ns of it on the clock path of the reference register, to which the port
budgets on both ends count. Its 2.8 ns of clock path is derated late at the
launch and early at the capture, with no common-path credit (the router says
so in its clock report):

.. code-block:: text

                     2.765    2.765   clock network delay (propagated)
                     3.800    6.565 v input external delay
   0.027    0.147    0.000    6.565 v u_lane0/tone_out[140] (lane)
            0.147    0.001    6.566 v u_lane1/tone_in[140] (lane)
                     2.458   10.958   clock network delay (propagated)
                    -0.250   10.708   clock uncertainty
                    -4.350    6.358   output external delay
                             -0.208   slack (VIOLATED)

At lane 0 the port's ``sg13g2_buf_4`` adds 0.05 ns, which gives the worst
path (-0.256 ns). No top cell can help, because these nets run straight
between a lane's tone pins and the ports or the next lane, with no row within
reach. The lane's own setup checks at the same pins pass by 1.4 ns and more.

The hold miss at ``tone_out`` has the same cause. Lane 3's tone register
launches at its pin's early arrival plus 0.80 ns of the lane's clock to
output, against the reference register's late arrival and 0.05 ns of hold
uncertainty, for a budget with a minimum of 0.0 ns:

.. code-block:: text

                     0.458    0.458   clock network delay (propagated)
   0.029    0.064    0.797    1.255 v u_lane3/tone_out[160] (lane)
                     1.230    1.230   clock network delay (propagated)
                     0.050    1.280   clock uncertainty
                    -0.009    1.271   clock reconvergence pessimism
                             -0.015   slack (VIOLATED)

The strip and the lanes are balanced within 0.014 ns here, so only a later
lane clock would mend it. A buffer at each lane clock pin was tried: it
delayed the lanes by 0.16 ns at the slow corner and only 0.06 ns at the fast
one, and it was dropped.

Clock tree
----------

The tree has 902 buffers (27 ``sg13g2_buf_16``, 65 ``buf_8``, 790 ``buf_4``
and 20 ``buf_2``) for 4,572 strip flops and the four lane clock pins, with
clusters of 8 and a skew bound of 0.15 ns. The tree builder takes the lane's
own insertion from the view's clock tree path (1.55 ns slow, 0.68 ns fast at
the pin's slew) and reaches the lane pins that much earlier than the strip's
flops, so that the strip is clocked at the lane registers' mean arrival.

Insertion is the late arrival of the rising edge, derates included. The gap is
the strip's mean arrival less the lane registers' mean (lane pin plus the
lane's own insertion), both taken midway between early and late, as the port
budgets take them.

==========================  ======================  ======================  ======================
Figure (ns)                 After the tree          Global routing          Detailed routing
==========================  ======================  ======================  ======================
Slow: strip, min mean max   2.775, 2.830, 2.866     3.002, 3.158, 3.233     2.620, 2.737, 2.821
Slow: lane pins             1.132, 1.195, 1.232     1.261, 1.358, 1.408     1.086, 1.111, 1.143
Slow: gap                   -0.010                  +0.153                  -0.013
Fast: strip, min mean max   1.254, 1.346, 1.391     1.418, 1.530, 1.579     1.164, 1.213, 1.236
Fast: lane pins             0.556, 0.610, 0.662     0.640, 0.723, 0.783     0.492, 0.510, 0.520
Fast: gap                   +0.013                  +0.085                  -0.014
==========================  ======================  ======================  ======================

The lane's latest register is clocked 1.669 ns after its clock pin at the slow
corner and 0.728 ns at the fast one (the lane's own clock report), so the
latest flop of the flat tracker is clocked 2.81 ns after ``clk`` at the slow
corner and 1.25 ns at the fast one, well inside the 5.1 ns limit. The four
lane pins lie within 0.057 ns of each other after routing. The estimates of global routing put the strip 0.153 ns late,
which the extracted wires do not confirm.

Lane pins and antennas
----------------------

A diode stands at the strip's edge beside each of the lane pins on the west
edge, and beside each strip gate that a lane output drives, 1,791 in all. The
1,076 ``tone_in`` pins have no row within 30 um and get none, and the lane's
own diode at the gate behind each pin covers them. The antenna check after
global routing found 2 nets in violation, the repair added 6 diodes, and the
router added 13 more. The check after detailed routing finds none.

Routing
-------

Signals route on Metal1 to Metal5 with the lane's layer adjustments (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15). Against that lowered capacity the
first route leaves 1,008 tracks of overflow (571 of them on Metal2) and the
route after repair 947 on 821 gcell edges, and every one of these edges has
free tracks. The tightest area lies at lane 0's ``tone_in`` pins under the
north edge, where 269 pins share 64 um:

.. code-block:: text

    Total          2133685        565086           26.48%             3 /  6 / 1008
    [INFO GRT-9011] Tightest area (2179.8, 6741.0) (2205.0, 6766.2) um: 190% of what detailed routing can fill; 0.0% of the die is above 100%.

The rest of the overflow is one or two tracks at a time along the strip's
middle, where the egress halves' slices stand. Detailed routing started from
13,974 violations and ended with none, with 3.49 m of wire and 225,873 vias.
The filled tracker has 106,432 fill cells (fill cells alone, since decap cells
break rule M1.b), and the router's rule check of it finds no violation. No
pin is over its slew, capacitance or fanout limit. The final layout check
passes all ten of its items, the strip gap among them (20.52 um).

Cells
-----

=================================  ==========
Strip cells                        Count
=================================  ==========
Detailed placement                 21,843
Port buffers                       288
Clock buffers                      902
Hold cells                         173
Diodes                             1,810
After detailed routing             25,088
Fill cells                         106,432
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

The first four runs used the routed lane's first views, whose ``tone_in``
pins carried the corridor wire (0.31 to 0.45 pF). On them the tone paths also
broke the lane's own limits (486 ``tone_out`` pins over 0.30 pF, 27
``tone_in`` pins over their slew limit), which the rebuilt lane mends.

=========================================  ================  ================  ================  ================  ================
Figure                                     Tone nets free    Tone nets kept    Gap blocked       Ports buffered    Rebuilt lane
=========================================  ================  ================  ================  ================  ================
Commit                                     none              ed25174           295ccab           f5466d6           df08f97
Global routing overflow, after repair      17,901 (failed)   835               3,242             973               947
Setup slow after detailed routing (ns)     not reached       -0.722            -0.751            -0.698            -0.256
Hold fast after detailed routing (ns)      not reached       +0.029            +0.057            +0.086            -0.015
Detailed routing violations                not reached       0                 0                 0                 0
Strip's mean arrival, slow (ns)            2.679 (tree)      2.481             2.820             2.282             2.586
Cells left in the strip gap                3,220 or more     3,220 or more     0                 0                 0
=========================================  ================  ================  ================  ================  ================

The resized lane
----------------

The lane was then hardened again with a smaller outline (1,802.88 x
1,553.58 um), and the same flow (commit d9332a1, whose flow files are those of
df08f97) took the tracker to a GDS on its new views and layout. The die is
2,092.32 x 6,289.92 um (3.006 to 1), and the final layout check passes all ten
items.

=============================================  =====================  =====================
Figure after detailed routing                  Slow                   Fast
=============================================  =====================  =====================
Setup, layout constraints (ns)                 -0.232                 -0.054
TNS, layout constraints (ns)                   -216.476               -44.039
Setup, views alone (ns)                        +0.774                 +2.657
Hold (ns)                                      +0.104                 +0.008
Strip insertion, min mean max (ns)             2.470, 2.618, 2.695    1.091, 1.146, 1.175
Lane pins, min mean max (ns)                   1.185, 1.232, 1.270    0.523, 0.544, 0.558
Gap of the strip to the lane registers (ns)    -0.048                 -0.033
Latest flop of the flat tracker (ns)           2.85                   1.24
=============================================  =====================  =====================

Again the only misses are the 1,076 ``tone_in`` pins against the layout
constraints' budgets, and the hold at ``tone_out`` now passes. The shorter
strip is fuller: global routing leaves 5,747 tracks over the lowered capacity
on 4,206 gcell edges after repair (5,889 on the first route), every one of
them with free tracks, and detailed routing went from 12,791 violations to
none. The strip holds 22,394 cells after placement and 25,553 after routing
(797 clock buffers, 288 port buffers, 209 hold cells, 1,796 diodes), with
97,432 fill cells.

Constraints to change
---------------------

The layout constraints (``tracker_flow.sdc``) should leave the lane
``tone_in`` and ``tone_out`` pins to the lane views, or budget them for the
0.3 ns that the derates take on a reference clock path of 2.4 to 3 ns, since
no top logic lies on these nets. The ``tone_out`` port's hold budget needs the
same allowance at the fast corner (about 0.05 ns more than the 0.0 ns minimum
leaves), or the lane's tone register must reach its pin later. The bound of
one period on ``rst_n`` counts the reference register's clock latency (2.8 ns
at the slow corner) into the arrival although it ignores clock latency, so it
leaves the top about 1.4 ns from the pin to the lanes' reset pins (+0.129 ns
after routing).

Not checked
-----------

Only the func mode was timed, so the shift mode at 20 ns is not checked. The
538 tone ports have no port buffer, and no row lies within their reach. No
sign-off run, LVS or antenna deck was run on the merged GDS. A KLayout DRC
of the merged GDS (without the extra rules and density) found no violation in
the 31 rule groups that it finished, Activ, Cont, GatPoly, Metal1 to Metal5,
Via1 and the top metals among them, but Via2 to Via4 had not run when the GDS
was written again for the resized lane, so the DRC counts as not run. Flat
timing across the levels was not run. Only placement seed 1 was run.
