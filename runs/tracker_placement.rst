Tracker placement
=================

The tracker was placed through detailed placement on the lane views of the
outline that is three times as tall as wide (lane 1,968.48 x 1,674.54 um, die
2,257.92 x 6,773.76 um), with the strip's flops swapped for their scan twins,
eight stitched chains and the layout constraints of the func mode at the slow
corner (5% derates, 0.25 ns of setup uncertainty, ideal clocks). The aim is a
worst slack no worse than 5% of the period (-0.425 ns). You can repeat the run
with ``make tracker-place``. The reports are written to
``build/tracker/reports``, and the picture of the placed tracker to
``tracker_placed.png`` there.

Results
-------

The run before the fixes used the tracker's RTL and flow of commit b1cad11.
The run after them used commit fa56f37, whose RTL, flow and timing are those of
77aebfc, with the picture redrawn.

==================================  ================  ================
Figure                              Before (b1cad11)  After (fa56f37)
==================================  ================  ================
Worst setup slack                   -1.563 ns         -0.259 ns
Total negative slack                -365.689 ns       -62.068 ns
Failing endpoints                   575               269
Failing endpoints off ``tone_in``   306               0
Worst slack of the strip's paths    -1.563 ns         +0.314 ns
Worst hold slack                    +0.050 ns         +0.233 ns
Strip registers after synthesis     4,041             4,572
Cells after placement               19,596            22,078
==================================  ================  ================

The aim is met. Every path that is still failing starts at a ``tone_in``
port and ends at lane 0's pin, which the strip's logic cannot change (see
below). The floorplan check passes all eight of its checks on the placed
layout (``LEVEL=tracker``): lanes in one R0 column with 19.86 um channels, a
die 3.00 times as tall as wide, slices beside their lanes, pins on their edges,
and 4,572 flops on eight chains of 571 to 573.

The fixes were measured one by one on the same lane views.

========================================================  =========  ==========  ===============
Run                                                       Commit     Worst (ns)  Strip's worst
========================================================  =========  ==========  ===============
Before                                                    b1cad11    -1.563      -1.563
RTL and fences, density 0.45                              9057745    -2.544      -2.544
Placement density 0.85                                    18b4fc6    -0.259      +0.141
Setup repair after the first legalization                 77aebfc    -0.259      +0.314
RTL of b1cad11 at density 0.85, for comparison            none       -0.259      -0.138
========================================================  =========  ==========  ===============

Worst paths before
------------------

=================================================  ===========  =====================================================
Start and end units                                Slack (ns)   Example
=================================================  ===========  =====================================================
parser to parser (256 endpoints)                   -1.563       ``beat[0][121]`` to ``beat[1][101]``
``tone_in`` ports to lane 0 (269)                  -0.259       ``tone_in[34]`` to ``u_lane0/tone_in[34]``
egress slice of lane 3 to the south half's slice   -0.258       ``u_slice3.out_valid`` to ``u_half1.out_data[116]``
lane 1 to its egress slice                         -0.214       ``res_valid`` to ``u_slice1.out_data[15]``
parser to distributor                              -0.134       ``beat[0][121]`` to ``first_beat``
lane 3 to its command slice                        -0.126       ``cmd_ready`` to ``u_slice3.spare_data[107]``
registers to registers                             -0.006       ``commit_pulse[2]`` to ``commit_count[31]``
=================================================  ===========  =====================================================

The parser's worst path ran from the header type in ``beat[0]`` through the
distributor's broadcast decode and routing into ``cmd_ready``, and from there
back into the enables of all 384 beat flops, which shifted on every forwarded
beat:

.. code-block:: text

     3    0.137    0.866    0.877    0.877 ^ u_parser.beat[0][121]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     4    0.188    1.750    1.487    3.937 v _15744_/Y (sg13g2_nand2b_1)
     5    0.133    1.710    1.349    6.086 ^ _17706_/Y (sg13g2_a21oi_1)
     6    0.138    1.056    1.453    7.539 v _17707_/Y (sg13g2_inv_1)
     1    0.023    0.380    0.375    9.364 ^ _19627_/Y (sg13g2_o21ai_1)
                                    -1.563   slack (VIOLATED)

Its nets of 0.13 to 0.19 pF show that the parser's cells were spread along the
strip. At a target density of 0.45 the placer fills the 250 um strip to less
than half, and the cells without a fence drift along its 6.7 mm.

Causes and fixes
----------------

The register slice (``skid_buffer``) loaded its data registers on enables that
combined ``in_valid`` and ``out_ready``. It now loads its spare entry in every
cycle in which it is ready and its output register on every advance, so
``in_valid`` reaches no data enable and ``out_ready`` only the output half.
This shortened every path from a lane pin into its slice.

The parser now registers ``in_ready`` from its next state instead of
decoding it from ``pending`` and the register request, and it steps a pointer
through the three held beats instead of shifting them. The distributor's ready
then reaches only the pointer and the count.

The distributor holds each beat in an input slice with its route (lane and
broadcast flag) decoded before the slice, and each half's command bus starts
at a slice of its own at the middle. The ready of a far lane's slice now stops
at a flop at the middle, and no path runs from the header decode into the
parser. The two slices replace the one register stage of the old buses, so a
command takes one more cycle to reach its lane, which no rule of the interface
specification bounds.

The configuration registers sum the lanes' event pulses before they register
them, so each counter's carry chain starts at a three-bit register beside it.
The latency of a count is unchanged.

The floorplan fences each lane's slices beside that lane's command and result
pins, found from the lane's pin positions, and each half's bus slices (the
distributor's ``u_half0`` and ``u_half1``, and the egress merge's) in the
strip at the channel between lanes 1 and 2. Each fence is sized for 50% fill.
Detailed placement adds the buffers that repair puts inside a fence to that
fence, since the legalizer would throw them out.

The placement density of 0.85 gave the largest gain. With the fixes above at
0.45, the distributor's input slice was spread along the strip, and its
enable tree missed by 2.54 ns. At 0.85 the unfenced logic stays near the west
pins. The baseline RTL at 0.85 still misses on its own paths (-0.138 ns at lane
3's command slice), so the RTL and the fences add about 0.28 ns over the
density alone.

Setup repair (``repair_timing``) now runs after the first legalization. In the
final run it found only the 269 ``tone_in`` endpoints, which it cannot mend,
so the 0.17 ns between the last two runs comes from the second legalization
and not from repair. It is kept so that a path of the strip that fails in a
later run is repaired before it is reported.

The ``tone_in`` input
---------------------

Lane 0's tone register is fed from the ``tone_in`` ports on the north edge,
each placed directly over its lane pin. At the slow corner every one of the 269
bits misses the lane's input budget of 3.9 ns by 0.26 ns:

==========================================  ==================================
Item                                        ``tone_in[34]``, slow corner
==========================================  ==================================
Outside delay                               3.800 ns
``sg13g2_buf_4`` driver delay               0.353 ns into 0.296 pF
Lane 0 pin capacitance                      0.295 pF
Wire from the port to the pin               6.9 um, 1.3 fF, 0.006 ns
Arrival at ``u_lane0/tone_in[34]``          4.159 ns
Required by the lane budget                 3.900 ns
Slack                                       -0.259 ns
==========================================  ==================================

The wire is negligible. The driver sees the lane's corridor wire through the
pin, whose capacitance of 0.295 pF costs 0.35 ns in a ``buf_4``, while the top's
3.8 ns and the lane's 3.9 ns leave 0.1 ns. On the placeholder lane views of the
earlier outline the same path gave 0.262 ns into 0.215 pF and an arrival of
4.066 ns. To close it, the lane's ``tone_in`` budget must be at least 4.16 ns
at the slow corner, or the pin capacitance must fall (a buffer at each tone pin
inside the lane). Note that the budgets of the inner crossings leave only
+0.085 ns, because a lane's ``tone_out`` drives the next lane's 0.307 pF pin
with a slew of 1.9 ns, so a larger input budget must come with a buffered pin
or a smaller output budget. The budgets were left as they are, for the
revision from flat timing.

Scratch abstract
----------------

Until the lane views of the new outline were written, the flow ran on a
scratch abstract of 1,950.72 x 1,651.86 um in ``build/scratch_top``. It was
made from the earlier lane views, with the west pins moved in proportion to the
height, the tone pins kept at the same distance from the east edge and the
Liberty views copied with the new area. On it, the flow before the fixes gave
-0.788 ns (lane 1's command slice), and the RTL fixes with setup repair at
density 0.45 gave -0.166 ns, again at the ``tone_in`` ports alone.

Not checked
-----------

Only seed 1 was run, so the spread between seeds is unknown. The clocks are
ideal, so the clock tree, the balance that the tone budgets rely on and hold
after the tree are not checked, and hold was timed at the slow corner only. No
route was run, so the congestion of the two buses in each half is unknown. The
shift mode was not timed.
