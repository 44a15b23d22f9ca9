Lane placement
==============

The lane was placed through detailed placement on the outline of
runs/lane_outline.rst, with every flop swapped for its scan twin, the 887
inferred clock gates and the one instantiated gate, and the func-mode
constraints at the slow corner (5% derates, 0.25 ns of setup uncertainty,
ideal clocks). The aim is a worst slack no worse than 5% of the period
(-0.425 ns) after detailed placement. You can repeat the run with
``make lane-place``. Reports are written to ``build/lane/reports``, and the
picture of the placed lane to ``lane_placed.png`` there.

Timing by stage
---------------

Commit a5e9de7, placement seed 1, with the chain figures below from the
stitching of the commit that follows it, whose timing is the same. The slacks after scan stitching include the
buffers on long scan hops, and detailed placement repairs slew, load and
fanout before it legalizes.

=============================  ===================  ========
Stage                          Worst slack (ns)     TNS (ns)
=============================  ===================  ========
Global placement               +0.022               0.000
Scan stitching                 -0.002               -0.002
Detailed placement             +0.186               0.000
=============================  ===================  ========

The result depends on the placement seed by about 0.3 ns. All three seeds
meet the aim.

=====  ==========================================
Seed   Worst slack after detailed placement (ns)
=====  ==========================================
1      +0.186
2      -0.057
3      +0.255
=====  ==========================================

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
0.95 leave little room for the clock tree and hold buffers.

Worst paths
-----------

The worst paths are in the RTL logic of the reciprocal. Of the 100 worst
endpoints, 88 lie in the pivot unit.

=================================================  ==================================================  ========  =====
Start point                                        End point                                           Slack     Logic
=================================================  ==================================================  ========  =====
``u_pivot_unit.u_reciprocal.divisor[1][1]``        ``u_pivot_unit.u_reciprocal.remainder[2][1]``       +0.186    46
``u_pivot_unit.u_reciprocal.divisor[2][20]``       ``u_pivot_unit.u_reciprocal.remainder[3][23]``      +0.262    42
``u_factor_store.g_bank[0].u_bank.u_macro``        ``u_factor_store.capture[0][22]``                   +0.361    5
``u_factor_store.capture[3][27]``                  ``u_entry_unit.u_first_product.imag_imag[30]``      +0.543    36
=================================================  ==================================================  ========  =====

Slacks are in ns, and the last column counts the cells between the two
registers. Stage 1 of the reciprocal (``divisor[1]`` and ``remainder[1]`` to
``remainder[2]``) does four quotient bits in one cycle, as four chained
24-bit subtract and select steps. Its paths are 38 to 47 cells deep on short
wires (at most 0.063 pF), so their delay is all logic. The SRAM read into the
capture flop in the pin channel has 0.36 ns to spare. The path from a capture
flop to the first product holds the bank select and the partial product tree
of the first product in one cycle, behind up to 0.33 pF of wire from the pin
channel to the entry unit.

The reciprocal's stages 0 to 3 do four quotient bits each and stages 4 to 6
three. Should stage 1 have to gain, three bits there take a quarter of its
depth, and the fourth needs a place in a later stage within the pivot loop's
latency. The last row is the floorplan's share: the capture flops sit in the
pin channels as the plan asks, and the entry unit lies west of the column.
At a density of 0.60 that path was the worst (-0.352 ns).

The ports keep large margins: 3.42 ns on ``tone_in``, 3.17 ns on
``tone_out``, 3.51 ns on the command inputs and 1.68 ns on the result
outputs.

Congestion
----------

A global route of the placed lane, which is not kept, uses 15.5% of the
routing resources on Metal1 to Metal5 and overflows nowhere. Its tightest
spot is the west mouth of the pin channel between bank 1 and bank 0 (x 1,944
to 1,973 um, y 922 to 950 um) at 130% of what detailed routing can fill, and
0.7% of the die is above 100%.

Scan chains
-----------

=====  =====  ============  ================================
Chain  Flops  Wire (um)     Last flop
=====  =====  ============  ================================
0      2,530  64,397        u_entry_unit.u_second_product
1      2,531  83,768        u_lane_command.staged_x_q
2      2,531  105,492       beat_data
3      2,531  54,892        u_pivot_unit.u_reciprocal.tag
=====  =====  ============  ================================

The wire column is the sum of the distances between neighbours in the chain.
Each chain runs in rows, east and west in turn,
so that both ends lie near the west edge. The tone register and the flops of
each gated clock stay together, and no chain ends on a flop of the reset
synchronizer. Hops over 150 um are driven by a buffer beside the source flop
(293 of them), and the buffers that drove the scan outputs from a tie are
removed. Both the stitching and the detailed placement trace every chain
from ``scan_in`` to ``scan_out``.

Fixes in these runs
-------------------

======================================  ================  ================
Figure                                  Before            After
======================================  ================  ================
Worst slack at density 0.60 and 0.85    -0.352 ns         +0.163 ns
Slowest output slew (``tone_out[4]``)   1.80 ns           0.69 ns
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
constraints, so repair leaves output slews alone.
