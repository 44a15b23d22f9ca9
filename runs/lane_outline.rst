Lane outline
============

The lane's outline follows from its netlist and from the tracker that stacks
four lanes. Height and width are solved together, so that the routed lane
lands at 52% utilization and the tracker die is three times as tall as it is
wide. Utilization is the standard-cell area of the routed lane, fill and decap
excluded, divided by the core area that the macros leave free (specification,
section Floorplan). The floorplan stage derives the outline from the
synthesized netlist and writes the figures to ``build/lane/reports/outline.rpt``.

Core area
---------

The netlist's cells are counted at the area of their scan twins, since every
flop is swapped before placement. An allowance of 18% covers the clock tree,
hold buffers and timing repair, from the 15 to 20% that such steps have added
on this kit. The core must then hold

    H x W = routed cell area / 0.52 + macro area

where H is the core height and W the core width.

Tracker aspect
--------------

The tracker die is built from the lane die and fixed sizes, which the
floorplan stage reads from the Floorplan section of
``flow/tracker/settings.tcl``.

==========================================  ====================================
Direction                                   Size of the tracker die
==========================================  ====================================
Width                                       lane die, 20 um gap, 250 um strip,
                                            two margins of 9.60 um
Height                                      four lane dies, three channels of
                                            20 um, two margins of 7.56 um
==========================================  ====================================

The lane die adds 4.80 um on each side of the core and 3.78 um above and below
it. The tracker die is therefore W + 298.80 um wide and 4 H + 105.36 um tall.
Asking for a height of three times the width gives 4 H = 3 W + 791.04 um, and
with the core area this is a quadratic in W. The solution is rounded up to
whole rows (3.78 um) for H and then up to a whole site (0.48 um) for W, so
utilization stays at or below the target. The tracker die is then sized with
the rounding of the tracker's own floorplan.

Column
------

The pairs are stacked down from the north edge, and the diagonal memory stands
on the south channel. Each macro is placed on a whole row, so every gap is
rounded up. The height that the column does not need opens as one gap above
the diagonal memory.

=======================================  ===========
Item, north to south                     Height (um)
=======================================  ===========
North margin                             7.03
Bank 0 (R0)                              219.77
Pin channel, banks 0 and 1               59.95
Bank 1 (MX)                              219.77
Gap to bank 2                            14.59
Bank 2 (R0)                              219.77
Pin channel, banks 2 and 3               59.95
Bank 3 (MX)                              219.77
Logic gap above the diagonal memory      501.14
Diagonal memory (R0)                     118.78
South channel                            26.46
Core (441 rows)                          1,666.98
=======================================  ===========

The corridor of 120 um runs down the east edge, and the tone register stands
in its southern 260 um.

Where the spare height goes
---------------------------

The entry unit reads and writes all four banks through the two pin channels,
so it is best served when both channel mouths are close together. With the
pairs stacked, the channel centres lie 514 um apart and the entry unit sits
between them. The gap above the diagonal memory lets the logic region reach
east to the corridor at the south end, where the pivot unit and the diagonal
store stand beside the diagonal memory's channel.

The other arrangements were placed from the same netlist with the setting
``spare_between_pairs`` at 0.5 and 1.0, and with ``north_margin`` at 488 um,
which stacks the whole column on the diagonal memory and leaves the spare
height in the north.

===============================  ==========================  ===========  ==========
Spare height                     Worst slack, seeds 1 to 3   Wire (mm)    Tightest
===============================  ==========================  ===========  ==========
Above the diagonal memory        +0.380, +0.362, +0.205      5.30         116%
Half between the pairs           +0.213, -0.189, -0.186      5.48         117%
All between the pairs            +0.089, +0.263, +0.094      5.54         122%
North of the column              -0.211, -0.100 (1 and 2)    5.55         130%
===============================  ==========================  ===========  ==========

The slacks are in ns after detailed placement, the wire is the global route's
total at seed 1, and the last column is the global route's tightest gcell.
Splitting the pairs moves the channel centres up to about 1,000 um apart, and
the entry unit's reads then cross the bank between them. A column at the
south crowds the logic into the south half and gives the most crowded channel
mouths. The flow therefore keeps the spare height above the diagonal memory.

Figures
-------

======================================  ===========
Figure                                  Value
======================================  ===========
Flops mapped to scan twins              10,123
Standard-cell area as scan netlist      1,142,159 um2
Allowance for tree, hold and repair     18%
Expected routed cell area               1,347,748 um2
Macro area (four banks, one diagonal)   673,450 um2
Core area needed                        3,265,274 um2
Solved core                             1,958.87 x 1,666.91 um
Core height                             1,666.98 um
Core width                              1,958.88 um
Least core width                        937.49 um
Core area free of macros                2,591,963 um2
Utilization of the scan netlist         44.1%
Die                                     1,968.48 x 1,674.54 um
Tracker die                             2,257.92 x 6,773.76 um
Tracker die, height over width          3.000
======================================  ===========

These figures come from the run of commit c178d41, whose netlist has 60,357
cells. After detailed placement the standard cells cover 1,193,748 um2, 46.1%
of the free core, so repair and buffering up to then have used 4.5% of the
18% allowance. The earlier outline, with the core height fixed by the column,
was 2,716.80 x 1,202.04 um and gave a tracker die 1.63 times as tall as wide.
Should the netlist change, the same derivation gives the new outline, and you
only need to rerun the flow.

Confirmed on the routed lane
----------------------------

The first routed lane (commit 1b93270, 60,357 cells) covered 1,236,784 um2 of
standard cells after fill, fill excluded, against 1,142,159 um2 for the scan
netlist. The tree, hold and repair cells therefore added 8.3%, and the routed
lane stood at 47.7% instead of 52%. The allowance is now 10%, which keeps 1.7
points for the denser core. The outline was derived again from the reduced
netlist of commit 63a7edc (52,278 cells, 8,772 flops), and the lane was routed
on it.

======================================  ============  ============
Figure                                  First         Confirmed
======================================  ============  ============
Scan netlist cell area                  1,142,159     992,098 um2
Allowance                               18%           10%
Core                                    1,958.88 x    1,793.28 x
                                        1,666.98 um   1,546.02 um
Die                                     1,968.48 x    1,802.88 x
                                        1,674.54 um   1,553.58 um
Tracker die                             2,257.92 x    2,092.32 x
                                        6,773.76 um   6,289.92 um
Tracker height over width               3.000         3.006
Routed utilization, fill excluded       47.7%         51.2%
Routed setup, slow corner               +0.449 ns     +0.288 ns
Routed hold, fast corner                +0.101 ns     +0.101 ns
======================================  ============  ============

The routed figures come from the flow's own extraction after detailed routing,
and the utilization from ``make lane-check-final`` on the final DEF (62,068
cells, 1,075,402 um2). This outline is the one that RTL freeze fixes.

Not checked
-----------

The allowance was confirmed on one routed lane only. Should a later change
add more repair, the routed utilization can pass 52%, which the final layout
check then reports.
