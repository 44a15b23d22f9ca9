Lane placement
==============

The lane was placed through detailed placement on the outline of
runs/lane_outline.rst (a core of 1,958.88 x 1,666.98 um), with every flop
swapped for its scan twin, the 887 inferred clock gates and the one
instantiated gate, and the func-mode
constraints at the slow corner (5% derates, 0.25 ns of setup uncertainty,
ideal clocks). The aim is a worst slack no worse than 5% of the period
(-0.425 ns) after detailed placement. You can repeat the run with
``make lane-place``. Reports are written to ``build/lane/reports``, and the
picture of the placed lane to ``lane_placed.png`` there.

Timing by stage
---------------

Commit c178d41, placement seed 1. The slacks after scan stitching include the
buffers on long scan hops, and detailed placement repairs slew, load and
fanout before it legalizes.

=============================  ===================  ========
Stage                          Worst slack (ns)     TNS (ns)
=============================  ===================  ========
Global placement               +0.393               0.000
Scan stitching                 +0.366               0.000
Detailed placement             +0.380               0.000
=============================  ===================  ========

The result depends on the placement seed by about 0.2 ns. All three seeds
meet the aim.

=====  ===================================  ========================
Seed   Worst slack after global placement   After detailed placement
=====  ===================================  ========================
1      +0.393                               +0.380
2      +0.233                               +0.362
3      +0.040                               +0.205
=====  ===================================  ========================

Before and after the new outline
--------------------------------

The before column is the flow of commit a4fb194, with the core of
2,716.80 x 1,202.04 um, rerun on the same netlist. It gives again the figures
recorded for seed 1, and the slacks of seeds 2 and 3 are the recorded ones.

=============================================  ======================  ======================
Figure                                         Before                  After
=============================================  ======================  ======================
Tracker die, height over width                 1.63                    3.00
Worst slack after global placement             +0.022 ns               +0.393 ns
Worst slack after scan stitching               -0.002 ns               +0.366 ns
Worst slack after detailed placement, seeds    +0.186, -0.057,         +0.380, +0.362,
1 to 3                                         +0.255 ns               +0.205 ns
SRAM read into the capture flop                +0.361 ns               +0.431 ns
Capture flop to the first product              +0.536 ns               +0.483 ns
Largest wire on that path                      0.33 pF                 0.15 pF
Global route wire                              5.39 m                  5.30 m
Tightest gcell                                 129%                    116%
Die above 100% of what routing can fill        0.6%                    0.9%
Largest legalization move                      204 um                  132 um
Standard-cell utilization after placement      46.0%                   46.1%
Result data register to its pin, at most       1,808 um                1,033 um
Slowest output slew                            1.49 ns                 1.33 ns
=============================================  ======================  ======================

The narrower logic region brings the entry unit closer to the pin channel
mouths, so the largest wire behind the capture flops falls from 0.33 to
0.15 pF. That path's slack is set by its logic and stays within 0.06 ns of
before. The outline is set by the tracker's aspect, not by timing, and both
outlines meet the aim.

Placement density
-----------------

At a target density of 0.60 the placer spreads the cells over the whole logic
region, which is 44% full, and the bank read data travels far. A higher target
keeps connected cells together and leaves the free area in larger pieces. The
sweep was run on the flow of commit efcac32, before the scan changes below.

=======  ===========================================
Density  Worst slack after detailed placement (ns)
=======  ===========================================
0.60     -0.352, -0.131, -0.356 (seeds 1, 2, 3)
0.75     -0.251 (seed 1)
0.85     +0.163, -0.210, -0.139 (seeds 1, 2, 3)
0.95     +0.056 (seed 1)
=======  ===========================================

The flow uses 0.85, which gains about 0.2 ns on average over 0.60. Rows at
0.95 leave little room for the clock tree and hold buffers. The sweep was not
repeated on the new outline.

Worst paths
-----------

The worst paths are in the RTL logic of the reciprocal. Of the 100 worst
endpoints, 85 lie in the pivot unit, 12 in the entry unit and 3 in the
factor store.

=================================================  ==================================================  ========  =====
Start point                                        End point                                           Slack     Logic
=================================================  ==================================================  ========  =====
``u_pivot_unit.u_reciprocal.divisor[2][20]``       ``u_pivot_unit.u_reciprocal.remainder[3][23]``      +0.380    45
``u_factor_store.g_bank[3].u_bank.u_macro``        ``u_factor_store.capture[3][15]``                   +0.431    2
``u_factor_store.capture[1][28]``                  ``u_entry_unit.u_first_product.real_imag[33]``      +0.483    32
=================================================  ==================================================  ========  =====

Slacks are in ns, and the last column counts the cells between the two
registers. The stages of the reciprocal do three or four quotient bits in one
cycle, as chained 24-bit subtract and select steps, on short wires, so their
delay is all logic. On the earlier outline stage 1 was the worst, and now
stage 2 is. The SRAM read into the capture flop in the pin
channel has 0.43 ns to spare. The path from a capture flop to the first
product holds the bank select and the partial product tree of the first
product in one cycle, behind at most 0.15 pF of wire from the pin channel.

The reciprocal's stages 0 to 3 do four quotient bits each and stages 4 to 6
three. Should a stage have to gain, three bits there take a quarter of its
depth, and the fourth needs a place in a later stage within the pivot loop's
latency.

=========================  ============  ===========
Ports                      Before (ns)   After (ns)
=========================  ============  ===========
``tone_in``                3.42          3.11
``tone_out``               3.17          3.16
Command inputs             3.43          3.55
Result outputs             1.68          2.39
``res_ready``              0.88          1.32
=========================  ============  ===========

The ports keep large margins. ``tone_in`` loses 0.3 ns, because the corridor
wire down to the tone register grows with the lane's height (about 1.5 mm).

Congestion
----------

A global route of the placed lane, which is not kept, uses 15.7% of the
routing resources on Metal1 to Metal5 and overflows nowhere. Its tightest
spot is at the west end of the pin channel between bank 3 and bank 2 (x 1,166
to 1,195 um, y 893 to 922 um), 14 um inside the mouth.

::

    Total          3453013        540531           15.65%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1166.4, 892.8) (1195.2, 921.6) um: 116% of what
    detailed routing can fill; 0.9% of the die is above 100%.

The router's routability check of the same layout finds that it will route.
On the earlier outline the tightest spot was the west mouth of the channel
between bank 1 and bank 0 at 129 to 130%. The logic in front of the mouths
now spreads over a taller region. The
picture (``lane_placed.png``) shows the logic region as one block west of the
column and in the gap above the diagonal memory, the pin channels with their
capture flops, and white space in the north-west corner, away from the ports
and the banks.

Scan chains
-----------

=====  =====  ============  ===============================================
Chain  Flops  Wire (um)     Last flop
=====  =====  ============  ===============================================
0      2,530  58,444        ``u_lane_command.g_context[0].gain_value[5][3]``
1      2,531  82,497        ``u_lane_command.g_context[0].x_imag[6][10]``
2      2,531  73,239        ``u_lane_command.staged_x_q[6][5]``
3      2,531  96,485        ``initial_diagonal[18]``
=====  =====  ============  ===============================================

The wire column is the sum of the distances between neighbours in the chain.
Each chain runs in rows, east and west in turn,
so that both ends lie near the west edge. The tone register and the flops of
each gated clock stay together, and no chain ends on a flop of the reset
synchronizer. Hops over 150 um are driven by a buffer beside the source flop
(315 of them, 293 on the earlier outline), and the buffers that drove the
scan outputs from a tie are removed. Both the stitching and the detailed
placement trace every chain from ``scan_in`` to ``scan_out``.

Fixes on the earlier outline
----------------------------

======================================  ================  ================
Figure                                  Before            After
======================================  ================  ================
Worst slack at density 0.60 and 0.85    -0.352 ns         +0.163 ns
Slew at ``tone_out[4]``                 1.80 ns           0.69 ns
Clock gates with the test enable tied   887               0
Largest legalization move               278 um            204 um
======================================  ================  ================

The ``tone_out`` slew came from a scan hop of 715 um on the tone register's
output, which the hop buffers took off the port net. The inferred gates had
their test enable tied low, which would have stopped 5,032 flops in shift, so
the scan swap moves it to ``scan_en``. Buffers that placement put inside the
tone register's region were thrown out over the macros by the legalizer,
until the detailed placement stage added them to the region.

Not checked
-----------

Hold, the clock tree, routing and the shift mode were not run. The timing
views are written from the placed lane with ideal clocks, so their clock
arrival times carry no insertion delay. No output has a slew limit in the
constraints, so repair leaves output slews alone. The result data registers
stand between the banks and their west pins, on average 868 um from the pins
(944 um on the earlier outline), and the slowest of them (``res_data[82]``)
has a slew of 1.33 ns at its pin. Most of that distance runs east to west,
from the banks to the west edge, so moving the pins along the edge would not
shorten it. A slew limit on the outputs would let repair buffer these nets.
