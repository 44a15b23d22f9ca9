Tracker integration notes
=========================

The tracker is placed on the chip as one hard block. Four instances of the
hardened lane partition (``u_lane0`` in the north to ``u_lane3`` in the south)
are stacked in one column, and the top's own logic fills a strip 250 um wide
along their west side. One clock ``clk`` drives every register and SRAM, and
one supply (``VDD``, ``VSS``) feeds both levels. The views that you need are
gathered by ``make handoff`` (README, section Hand-off views).

Every figure below names the run that made it. The runs are described in
section What was run. A figure marked *estimate* rests on the lane's abstract
and timing views instead of its netlist.

Outline and pins
----------------

The outlines and pins are those of the final layouts of releases 1.4 and
1.5, as their final DEF and the lane's abstract give them. The lane's outline was
derived again for release 1.4 (Cholesky precoder tracker: specification,
section Sizes), so both dies differ from those of releases 1.2 and 1.3
(2,052.48 x 6,176.52 um and 1,763.04 x 1,496.88 um).

==========================  ===============================================
Item                        Value
==========================  ===============================================
Tracker die                 2,065.92 x 6,206.76 um
Lane die                    1,776.48 x 1,504.44 um
Lane origins (all R0)       x = 279.78 um, y = 4,638.06 um (``u_lane0``),
                            3,114.06, 1,589.58 and 65.10 um (``u_lane3``)
Channels between lanes      19.56, 20.04 and 20.04 um
Strip                       250 um wide along the west edge, 20 um from the
                            lanes
Tone port buffer rows       15 rows (56.7 um) above lane 0 and below lane 3
==========================  ===============================================

Pins of ``tracker``:

=====================================  =====  ==========================  ==========================================
Ports                                  Edge   Layer                       Place
=====================================  =====  ==========================  ==========================================
``clk``, ``rst_n``, ``scan_en``,       west   Metal3                      y = 2,924.16 to 3,283.20 um, the middle
``test_mode``, ``scan_in``,                                               360 um of the edge, ``rst_n`` at
                                                                          3,017.28 um
``scan_out``, ``in_*``, ``coef_*``
``tone_in``                            north  Metal2 (even bits) and      x = 1,959.30 to 2,023.56 um, two bits at
                                              Metal4 (odd bits)           each x, directly above lane 0's tone pins
``tone_out``                           south  as ``tone_in``              the same x, directly below lane 3's
``VDD``, ``VSS``                       all    TopMetal2                   stripes across the whole die (section
                                                                          Power)
=====================================  =====  ==========================  ==========================================

Pins of ``lane``, as its abstract (``lane.lef``) gives them:

=====================================  =====  ==========================  ==========================================
Ports                                  Edge   Layer                       Place
=====================================  =====  ==========================  ==========================================
``clk``, ``rst_n``, scan, ``cmd_*``,   west   Metal3                      y = 2.10 to 1,502.34 um
``res_*``, ``cfg_*``, ``sts_*``
``tone_in``                            north  Metal2 (even bits) and      x = 1,679.52 to 1,743.84 um, every
                                              Metal4 (odd bits)           0.48 um, in the corridor along the east
                                                                          edge, each 0.2 um wide and 1.26 um deep
``tone_out``                           south  as ``tone_in``              the same x
``VDD``, ``VSS``                       all    TopMetal1                   north-south stripes (section Power)
=====================================  =====  ==========================  ==========================================

The lane's abstract blocks Metal1 to TopMetal1 over its whole outline, and the
strip routes its signals on Metal1 to Metal5 under its own TopMetal1 grid.
TopMetal2 carries the block's supply stripes over the whole die. You must
therefore route none of the chip's signals across the tracker.

Clock and modes
---------------

The tracker's constraints have one file for each mode
(``tracker_func.sdc``, ``tracker_shift.sdc``), and so do the lane's
(``lane_func.sdc``, ``lane_shift.sdc``), which read the lane budget table
``lane_budgets.tcl``.

=========  ========  ================  ================
Mode       Period    ``scan_en``       ``test_mode``
=========  ========  ================  ================
func       8.5 ns    0                 0
shift      20 ns     1                 1
=========  ========  ================  ================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes, with
5% derates early and late on cells and nets. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF.

In your own timer, use the written constraints in the hand-off's
``constraints/written`` folder, one file for each level and mode. The files in
``constraints`` itself source the sign-off helper ``/opt/signoff/sdc.tcl``
for their port budgets, and your timer will not have it. ``make handoff``
reads each mode's SDC on the final netlist at the slow corner, with the clock
tree built, and has the timer write it back. Every port delay then names its
reference pin (the register clock pin nearest the mean clock arrival), and
the files source nothing. Time them with on-chip variation and with recovery,
removal and clock gating checks enabled, as the sign-off does.

OpenSTA alone read each written file with the hand-off's netlists, SPEF and
Liberty (the lane's views at the tracker level), and the worst slack of each
level and mode came within 0.263 ps of the sign-off's (written SDC check, on
the layouts of release 1.2). ``make handoff`` fails at a difference over 5 ps.
Each slack below is the worst over the slow, typical and fast corners. The
setup figure of the lane in func mode is the path from ``scan_in[3]``, that
of the tracker the path from ``scan_in[7]`` to lane 2, and in shift mode at
both levels the recovery check on ``rst_n``.

=========  =====  ===============================  ==============================
Level      Mode   Worst setup, sign-off / OpenSTA  Worst hold, sign-off / OpenSTA
=========  =====  ===============================  ==============================
lane       func   0.157700 / 0.157437 ns           0.074284 / 0.074284 ns
lane       shift  0.445851 / 0.445588 ns           0.074304 / 0.074304 ns
tracker    func   0.569750 / 0.569750 ns           0.121832 / 0.121832 ns
tracker    shift  3.651182 / 3.651183 ns           0.121827 / 0.121827 ns
=========  =====  ===============================  ==============================

The sign-off picks the reference pin of each port budget at each corner on its
own, while a written file keeps the one of the slow corner. At the typical and
fast corners the tracker's setup slack therefore differs by up to 12.5 ps, which
the check reports but does not judge, because the slow corner sets each mode's
worst. If you time a single corner other than the slow one, expect that much.

Note that the sign-off and this check read the Liberty of the cells and of the
1P SRAM from the OpenROAD flow's IHP platform (``platforms/ihp-sg13g2/lib``,
cell revision 0.1.3), and that of the 2P SRAM from the kit. The kit's own cell
Liberty (revision 0.1.4) gave the lane of release 1.0 0.096 ns of setup slack
in func mode at the slow corner, 204 ps less, and 0.070 ns of hold slack at
the fast corner. Read the platform's files to compare your figures with the table.

Port budgets
------------

A port budget is the time that your side of the port may take. For an input
it is the latest (and earliest) arrival at the pin, and for an output the
longest (and shortest) path outside it. Every budget counts from the mean
clock arrival at the registers of the level that owns the port, through the
sign-off helper's ``at_mean_arrival``, so the clock insertion cancels at the
boundary as long as the conditions at the end of this section hold.

Tracker ports
~~~~~~~~~~~~~

These are the chip's budgets, set by the specification (doc/plan.rst) in
``tracker_func.sdc`` and ``tracker_shift.sdc``.

================================================  ====  ================  ================
Ports                                             Dir   func (ns)         shift (ns)
                                                        latest, earliest  latest, earliest
================================================  ====  ================  ================
``in_valid``, ``in_last``, ``in_data``            in    4.25, 0.0         10.0, 0.0
``in_ready``                                      out   4.25, 0.0         10.0, 0.0
``coef_valid``, ``coef_addr``, ``coef_data``      out   3.0, 0.0          10.0, 0.0
``tone_in``                                       in    3.8, 0.0          10.0, 0.0
``tone_out``                                      out   3.4, 0.0          10.0, 0.0
``scan_in``, ``scan_en``, ``test_mode``           in    4.25, 0.0         10.0, 0.0
``scan_out``                                      out   4.25, 0.0         10.0, 0.0
``rst_n``                                         in    4.25, 0.0         10.0, 0.0
================================================  ====  ================  ================

``rst_n`` is also bounded by a maximum delay from the pin to every reset
synchroniser (section Reset). With these budgets, the final flat run met
setup with +0.096 ns at the slow corner and hold with +0.005 ns at the fast
corner in func mode (final flat run).

Lane ports
~~~~~~~~~~

The four lanes share one budget table, ``flow/constraints/lane_budgets.tcl``.
The figures below are those of its present form, revised once from the
second flat run. The command, result, configuration and status entries are
those that the specification set, and the flat runs found them met.

=============  =========================================  ===  ================  ================
Interface      Ports                                      Dir  func (ns)         shift (ns)
                                                               latest, earliest  latest, earliest
=============  =========================================  ===  ================  ================
command        ``cmd_valid``, ``cmd_last``, ``cmd_data``  in   4.0, 0.0          10.0, 0.0
command        ``cmd_ready``                              out  4.0, 0.0          10.0, 0.0
result         ``res_valid``, ``res_addr``, ``res_data``  out  4.0, 0.0          10.0, 0.0
result         ``res_ready``                              in   4.0, 0.0          10.0, 0.0
configuration  ``cfg_initial_diagonal``                   in   4.0, 0.0          10.0, 0.0
status         ``sts_ready``, ``sts_commit``,             out  4.0, 0.0          10.0, 0.0
               ``sts_reject``
tone           ``tone_in``                                in   4.5, -0.2         11.0, -0.2
tone           ``tone_out``                               out  4.1, 0.0          11.0, 0.0
scan and test  ``scan_in``, ``scan_en``, ``test_mode``    in   6.25, -0.2        12.5, -0.2
scan           ``scan_out``                               out  3.75, 0.0         10.0, 0.0
reset          ``rst_n``                                  in   6.5, 0.0          12.5, 0.0
=============  =========================================  ===  ================  ================

The lane keeps the period less the setup uncertainty less the latest budget
for its own side of a pin. ``scan_en`` and ``test_mode`` are held constant in
both modes, so their entry constrains nothing.

The revised entries were set from the arrivals that the second flat run
measured at the lane pins, in ns from the mean clock arrival at the lane that
owns the pin. The earlier values are those of the specification.

=====================  ===========  ===========  ================================================
Ports, mode            Before       Revised      Measured (second flat run)
=====================  ===========  ===========  ================================================
``tone_in``, func      3.9, 0.0     4.5, -0.2    lane 0 latest 3.984 (slow), earliest -0.124
                                                 (slow), inner lanes 1.233 at most
``tone_out``, func     4.45, 0.0    4.1, 0.0     lane 3 longest 3.497 (fast) and 3.399 (slow),
                                                 shortest -0.037 (fast)
``scan_in``, func      4.25, 0.0    6.25, -0.2   lane 0 latest 5.596, lane 2 5.184 (slow),
                                                 earliest -0.013 (lane 2, fast)
``scan_out``, func     4.25, 0.0    3.75, 0.0    3.272 at most (lane 0, slow)
``rst_n``, func        4.25, 0.0    6.5, 0.0     4.761 to 5.914 (slow)
``tone_in``, shift     10.0, 0.0    11.0, -0.2   lane 0 latest 10.184
``tone_out``, shift    10.0, 0.0    11.0, 0.0    lane 3 longest 10.097
``scan_in``, shift     10.0, 0.0    12.5, -0.2   lane 0 latest 11.346
``rst_n``, shift       10.0, 0.0    12.5, 0.0    11.664 at most
=====================  ===========  ===========  ================================================

Lane 0's ``tone_in`` and lane 3's ``tone_out`` meet the tracker's tone ports
through the top's port buffers, so each takes the port's budget plus about
0.2 ns for the buffer and its wires. Lanes 0 and 2 take ``scan_in`` straight
from the tracker's scan ports, 2.4 mm across the strip, and every lane takes
``rst_n`` through the top's reset buffers. The derivation is recorded with the
revised-table check.

Between two lanes a tone word runs from one lane's tone register across a
channel into the next lane's corridor. One lane's output budget is then the
next lane's input path, so the two latest budgets must add up to at least the
period less the setup uncertainty plus the channel (8.25 ns plus about
0.1 ns, by the specification). The revised pair gives 4.5 + 4.1 = 8.6 ns in func mode, and 22.0 ns
against 19.85 ns in shift mode. For hold, the output's earliest budget of
0.0 ns lies 0.2 ns after the input's earliest of -0.2 ns, and the lane
meets the earlier arrival on its own side of its tone and scan inputs.

Both levels were then built again on the revised table, and the final flat run
on them finds every lane port bit of every instance inside its budget at both
corners in both modes (runs/flat_timing.rst, final run). The closest are lane
0's ``tone_in`` (4.298 ns against 4.5), lane 0's ``rst_n`` (6.160 ns against
6.5) and lane 3's ``tone_out`` (3.959 ns against 4.1, and 0.096 ns against the
0.0 ns minimum at the fast corner). The tracker's layout constraints hold the
tone port buffers 0.15 ns beyond that minimum, and hold the strip's side of
the lanes' command, result and status outputs to those outputs' earliest
budget, against which the lanes are signed off. The strip therefore never
takes a lane's data sooner than the budget allows, whatever the lane's views
give for its clock-to-output.

The budget job
~~~~~~~~~~~~~~

The one lane constraint set went through four steps, each with its record:

=====  ===========================================  ===============================================
Step   What was done                                Record
=====  ===========================================  ===============================================
1      Budgets first written from the plan's        doc/plan.rst, section Timing budgets
       derivation (tone 3.9 in and 4.45 out, the
       rest 50% of the period)
2      Flat timing with extracted parasitics        runs/flat_timing.rst, first and second runs
       across both levels, on the first layouts
3      The one revision, old and new value of       runs/budget_revision.rst, and the table above
       each entry, the ports that moved and why
4      Final flat run on layouts built with the     runs/flat_timing.rst, final run, with the
       revised table, every port group of every     latest arrival at the slow corner and the
       instance in both modes                       earliest at the fast one for each group
=====  ===========================================  ===============================================

The lane's constraints of each mode, the tracker's layout constraints, the
lane's timing views and the flat run all read the one table,
``flow/constraints/lane_budgets.tcl``. In the final run no lane port of any
instance is outside its budget.

Conditions of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane budgets count from each lane's own mean clock arrival, and the
tracker's from the strip's. They hold only while those means match. At an
inner tone crossing, setup allows the receiving lane to be clocked up to about
0.25 ns before the sending lane (the 8.6 ns of the pair against 8.35 ns), and
hold allows it to be clocked up to about 0.2 ns after (the gap between the
two earliest budgets). Within a lane, the tone registers are port registers,
which the lane's sign-off holds to its port register skew. Against an ideal
clock at the ``clk`` pin the tone budgets fail, because ``tone_in`` reaches
lane 0's tone register before that register's own edge.

======================================  ======================  ==============================
Figure                                  Value                   Run
======================================  ======================  ==============================
Lane means, slow                        2.475 to 2.505 ns       final flat run
Neighbouring lane means, slow           0.016 ns apart at most  final flat run
Neighbouring lane means, fast           0.016 ns apart at most  final flat run
Strip mean against each lane's, slow    0.057 ns at most        final flat run
Strip mean against each lane's, fast    0.045 ns at most        final flat run
Port register skew in a lane, slow      0.085 ns                lane sign-off
Port register skew in a lane, fast      0.044 ns                lane sign-off
======================================  ======================  ==============================

Take the tracker's port timing against the insertion delay from ``clk`` to the
registers. It must stay at or below 5.1 ns at every flop and SRAM clock pin
(the specification).

=======  ==============================  ======================================  ==============================
Corner   Strip, min / mean / max (ns)    Lanes, min / means / max (ns)           Run
=======  ==============================  ======================================  ==============================
slow     2.317 / 2.688 / 2.940           2.338 / 2.551 to 2.608 / 2.858          flat run of release 1.3
typical  mean 1.626 (estimate)           not run                                 tracker sign-off, 1.1
fast     1.000 / 1.168 / 1.265           1.012 / 1.102 to 1.165 / 1.285          flat run of release 1.3
=======  ==============================  ======================================  ==============================

A lane alone, from its own ``clk`` pin, has a mean insertion of 1.608 ns at
the slow corner, 1.018 ns at the typical one and 0.684 ns at the fast one
(lane sign-off), which its timing views carry.

Power
-----

Both levels have one supply, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at the slow
corner and 1.32 V at the fast one).

=========  ===========================================================================
Level      Grid
=========  ===========================================================================
lane       Metal1 rails (0.44 um) along the rows, Metal5 straps (1.6 um, every
           52.92 um), Metal5 straps (2.0 um, every 24 um) across the SRAMs' Metal4
           supply pins, and TopMetal1 stripes (2.2 um, north to south) as the lane's
           supply pins, 24 of each net, each net every 75.6 um with ``VDD`` and
           ``VSS`` 37.8 um apart
tracker    Metal1 rails in the strip, TopMetal1 stripes over the strip (2.2 um, every
           75.6 um), and TopMetal2 stripes (2.2 um, east to west) over the whole die,
           84 of each net, each net every 75.0 um, joined by vias to every TopMetal1
           stripe of the lanes and of the strip
=========  ===========================================================================

Widths and pitches are those of the layout settings, and the stripe counts
those of the final layouts. The TopMetal2 stripes are the block's supply pins.
They run the whole width of the die and end at its east and west edges, where
you connect the chip's grid to them. All 192 TopMetal1 stripes of the four
lanes are joined to them (the final layout check of ``make signoff``).

The static IR drop may take at most 3% of the supply on each rail, counted
from the block's pins, and it is shared as 2.0% inside a lane and 1.0% in the
top's grid. The drop of your grid up to the TopMetal2 stripes is outside this
share.

=========  =====  ==========================  ================================
Level      Share  Measured, VDD and VSS       Run
=========  =====  ==========================  ================================
lane       2.0%   0.34% and 0.75%             lane sign-off
tracker    1.0%   0.18% and 0.14% (estimate)  tracker sign-off
=========  =====  ==========================  ================================

Each level was fed at its own supply pins, with the workload's power at the
typical corner. That is 67.8 mW in one lane (lane sign-off) and 314.1 mW in
the whole tracker (tracker sign-off, an estimate with the lanes' power taken
from their views).

Reset
-----

``rst_n`` is active low and asserted asynchronously. It goes to the top's
reset synchroniser and to the four lanes' ``rst_n`` pins, and each partition
releases its registers through its own two-stage ``reset_sync``. The
partitions can therefore leave reset in different cycles, which is allowed,
because ``in_ready`` stays low until all four lanes have finished the clear
after reset (about 2,100 cycles after release, by the specification).

You must hold ``rst_n`` low for at least 4 cycles of ``clk``. The testbench's
``reset_min`` and ``reset_mid`` cases use exactly 4 cycles and pass in both
sign-off runs, on the RTL and on the synthesized netlists.

The constraints bound ``rst_n`` from the pin to every synchroniser to two
periods in func mode, which keeps the assertion within half of the minimum
reset and the partitions' releases within three cycles of each other, and to
one period in shift mode. Removal is not timed. The bound counts from the
port's input delay and ignores the clock latency at the synchroniser. It
passes in the final flat run, with ``rst_n`` reaching the lane pins between
5.115 and 6.160 ns against the lanes' budget of 6.5 ns.

Inside the strip, ``rst_n`` runs from its pin as a spine of strong buffers up
and down the strip's middle, one for each band of 400 um, to the four lane
pins and to the top's synchroniser, which stands beside the pin. The
synchroniser's output, after its test bypass, reaches the strip's 196 reset
flops through a spine of the same kind.

During scan shift ``test_mode`` is 1 and bypasses every synchroniser, so
``rst_n`` drives the registers' reset pins directly and must be held high.

Scan
----

The tracker has eight chains, shifted at 20 ns with ``scan_en`` and
``test_mode`` high. Each lane has four chains, and each tracker chain passes
through two lanes and then a segment of the top's own flops, so the RTL's
wiring of the lanes' scan pins stays as it is. The chains were stitched after
a first placement by the chain-ordering rule (Cholesky precoder tracker:
specification, section Clocking and test): each lane chain begins at its flop
nearest its ``scan_in`` pin and ends at the one nearest its ``scan_out`` pin,
and each top segment begins at the strip flop nearest the second lane's
``scan_out`` pin and ends at the one nearest the tracker's ``scan_out`` port.
The top's two reset synchroniser stages stand together in one segment and end
none.

==========  ==============  =====================================  ===============  ======
Chain       Enters at       Passes through, flops                  Leaves at        Flops
==========  ==============  =====================================  ===============  ======
0           ``scan_in[0]``  lane 0 and lane 1 chain 0 (2,043       ``scan_out[0]``  4,657
                            each), top segment 0 (571)
1           ``scan_in[1]``  lane 0 and lane 1 chain 1 (2,038       ``scan_out[1]``  4,648
                            each), top segment 1 (572)
2           ``scan_in[2]``  lane 0 and lane 1 chain 2 (2,038       ``scan_out[2]``  4,647
                            each), top segment 2 (571)
3           ``scan_in[3]``  lane 0 and lane 1 chain 3 (2,042       ``scan_out[3]``  4,656
                            each), top segment 3 (572)
4           ``scan_in[4]``  lane 2 and lane 3 chain 0, top         ``scan_out[4]``  4,657
                            segment 4 (571)
5           ``scan_in[5]``  lane 2 and lane 3 chain 1, top         ``scan_out[5]``  4,648
                            segment 5 (572)
6           ``scan_in[6]``  lane 2 and lane 3 chain 2, top         ``scan_out[6]``  4,647
                            segment 6 (571)
7           ``scan_in[7]``  lane 2 and lane 3 chain 3, top         ``scan_out[7]``  4,656
                            segment 7 (572)
==========  ==============  =====================================  ===============  ======

Each lane chain holds 2,038 to 2,043 flops, from ``scan_in[c]`` to
``scan_out[c]`` of the lane, and the block holds 37,216 scan flops in all
(8,161 in each lane and 4,572 in the top), none of them left off a chain.
Loading every chain takes 4,657 shift cycles. The 949 spare flops (186 in
each lane and 205 in the top) stand off the chains by design, with their scan
enable and scan data tied low. The lane's first flops stand 372 to 499 um from
their ``scan_in`` pins and its last flops 17 to 112 um from their ``scan_out``
pins, and the top segments' ends 39 to 44 um and 13 to 24 um from theirs
(``reports/scan_chains.rpt`` of each level's build). The scan shift check of
``make signoff`` shifts patterns through every chain of the final netlists.
You can list each chain's flops in order with
``tests/netlist_checks/scan_chains.py --report``.

Clock gates take their test enable from ``scan_en``, so every register is
clocked during shift.

Metal revision
--------------

Bits 7:0 of the ID register give the metal revision of the chip (Tracker
interface, section Registers). Bit i comes from one of a pair of tie cells
under ``u_config.u_revision``, ``g_bit[i].u_high`` (``sg13g2_tiehi``) or
``g_bit[i].u_low`` (``sg13g2_tielo``), which are placed side by side
(Cholesky precoder tracker: specification, section Metal revision field).
Release 1.2 reads 0x01 and release 1.3 reads 0x02.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a metal revision of the tracker on the base layers of release
1.2 (specification, section Metal revision 1.3). The lane is that of release
1.2. These masks change, and every other mask is that of release 1.2:

=========  ===========================================================
Mask       Change
=========  ===========================================================
Metal1     pin access of the rewired cells and the new routes
Via1       the new routes
Metal2     the new routes
Via2       the new routes
Metal3     the new routes
Via3       removed with the old route of two tapped nets
Metal4     removed with the old route of two tapped nets
=========  ===========================================================

The new wires run on Metal1 to Metal3. The router replaces the whole wire of a
net that gains a pin, and two such nets, the commit counter's write strobe
(``_14521_``) and the parser's malformed pulse (``u_parser.malformed``), had
Metal4 segments, so Via3 and Metal4 change by removal alone. Metal5 and the
layers above it, and every base layer, are unchanged, which the sign-off's
frozen check holds.

The revision uses seven spare multiplexers, one in front of the D pin of each
changed counter bit, and moves revision bits 0 and 1 to their other tie:

========================  ========================================  =============================================
Spare                     Register it now feeds                     Select, and input taken while it is high
========================  ========================================  =============================================
``spare_r37c00_mux``      ``u_config.commit_count[0]``              ``_14521_`` (low at a write), the old input
``spare_r37c01_mux``      ``u_config.commit_count[1]``              ``_14521_``, the old input
``spare_r36c01_mux``      ``u_config.commit_count[2]``              ``_14521_``, the old input
``spare_r36c00_mux``      ``u_config.malformed_count[0]``           ``_14624_`` (low at a write), the old input
``spare_r35c00_mux``      ``u_config.reject_count[0]``              ``_14724_`` (high at a write), the event bit
``spare_r35c01_mux``      ``u_config.reject_count[1]``              ``_14724_``, the event bit
``spare_r38c00_mux``      ``u_config.reject_count[2]``              ``_14724_``, the event bit
========================  ========================================  =============================================

Release 1.3's list of used spares was ``signoff/tracker.used_spares`` at its
commit (6e2701c), and its build wrote the nets and layers that changed to
``build/eco/reports/changed_nets.tsv``. Release 1.3 is built from that commit
with ``make release``, which rebuilds its base from release 1.2's commit.

Release 1.4 is a new base-layer revision, built from the RTL to the GDS, with
the metal revision field at 0x02 and no spare used. Release 1.5 is a
base-layer revision of release 1.4's tracker, with more hold cells in the
strip, release 1.4's lane, the same field and no spare used.

To build a metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The next metal revision starts from release 1.5. Its build takes the stages of
release 1.3 (section ``Metal revision`` of flow/tracker/tracker.mk and the
``[frozen]`` table of signoff/tracker.toml at commit 6e2701c) with
``BASE_COMMIT`` set to the commit of release 1.5, and its scripts, which stay
in the checkout with their bad-input test (tests/eco):

1. ``make tracker-base`` rebuilds the routed and filled tracker of the
   release whose base layers the revision keeps in a clone of the checkout
   under ``build/base/src``, with the lane's build of the checkout.
2. ``scripts/eco_plan.py`` compares the next state of every register, every
   output port and every lane input of the revised netlist with the base's,
   and fails if anything but register inputs differs. It expresses each
   changed register as a select between its old input and an existing net, and
   takes the nearest unused spare multiplexer for it. It also plans the swap
   of every revision bit that changes.
3. ``flow/eco/rewire.tcl`` makes the moves on the base's database, with no cell
   added, removed, moved or resized, and the build checks that the spares it
   used are those of ``signoff/tracker.used_spares``.
4. ``scripts/eco_hold.py`` turns every other net into fixed special wiring,
   ``flow/eco/route.tcl`` routes the changed nets on Metal1 to Metal3
   (``ECO_LAYERS``), and the routes are spliced back into the base's DEF.
5. ``flow/eco/finish.tcl`` checks the rules, antennas and wiring of the whole
   layout, times it at both corners with the paths through each used spare,
   and writes the final DEF and netlist. ``scripts/def_diff.py`` lists the
   changed nets and layers.

Run the sign-off's ``equiv``, ``rtl`` and ``frozen`` checks on the result:
the frozen check compares it with the base's DEF, and its ``layers`` list
names the layers that must stay as they are. A spare whose pin the router
cannot reach without moving a held wire goes into ``ECO_AVOID``. Set
``REVISION`` in ``config_regs`` and the testbench's ``ID_VALUE`` to the new
value with the functional change.

One fault of release 1.3's patch stays open for the next revision. The router
replaces the whole wire of a net that gains a pin, so the two nets that only
gained a pin (the commit counter's write strobe and the malformed pulse) lost
their Metal4 segments, and Via3 and Metal4 changed for that alone. Keeping the
old wire and adding a branch to the same net was tried, and the router
rerouted the net whole. The next revision routes each new branch as a net of
its own, from the new pin to an access point that ``scripts/eco_hold.py``
places on the held wire of the old net, and joins the two in the splice, so
that the old wire and its layers stay as they are.

Spare cells
-----------

Both levels hold spare cell modules for a fix in the metal layers alone
(Cholesky precoder tracker: specification, section Spare cells). The cells of
one module share the prefix ``spare_rNNcNN_``, by the module's row and column
on the grid, and end in the kind: ``inv0``, ``inv1``, ``nand0``, ``nand1``,
``nor0``, ``nor1``, ``xor``, ``mux``, ``buf``, ``flop``, ``low0``, ``low1`` and
``high``. The tie nets are ``spare_rNNcNN_low0_net``, ``spare_rNNcNN_low1_net``
and ``spare_rNNcNN_high_net``. Four modules of the tracker's strip, near the
low bits of the event counters, hold seven more multiplexers (``mux1`` to
``mux7``) with their own low ties, so that a fix of several counter bits does
not take the last multiplexer of any module. Each level's record of its spares, as they were
inserted, is ``build/LEVEL/reports/spares.tsv``.

To use a spare in a metal revision:

1. Choose the nearest module with the spare check's figures or the picture of
   the level (``make spare-pictures``). Every standard cell has a complete
   module within 100 um.
2. Disconnect the spare's inputs from their tie net and connect them to the
   fix's nets, and connect its output. A spare flop's clock is already on the
   tree.
3. Give a spare flop that must be reset the reset of its level: the output of
   the reset synchroniser's bypass mux in ``u_reset_sync`` and the buffers of
   its tree. Note that most ``RESET_B`` pins of the design sit on tie-high
   trees, since most registers have no reset, so a neighbour's reset net is
   usually a constant. Take a leaf of the true reset tree with fewer than
   eight loads, Liberty's fanout limit, and time its recovery in both modes,
   since in scan shift the reset runs through the same tree.
4. Keep the delay cells that repair put on a path into an SRAM input, about
   0.6 ns at the slow corner, and insert the fix's logic ahead of them. The
   spare buffer is no hold delay, and an SRAM input needs about 1 ns of hold
   at the slow corner.
5. Leave the unused spares and their ties as they are, and change no cell's
   place or master, so that the base layers stay those of the release. List
   the spares that you used in ``signoff/LEVEL.used_spares``, one instance a
   line, so that the spare check judges only the others and the scan check
   accepts a used spare flop. The spare check then judges the reach of each
   kind of cell over the unused spares, and lists every standard cell that no
   longer has a spare of some kind within 100 um, with its distance, in
   ``build/targets/logs/LEVEL_check_spares_reach_lost.tsv``. Its reach item
   then fails, and the revision lists that miss in ``signoff/pending`` as
   ``LEVEL-spare-reach``. Release 1.3 leaves 2,125 tracker cells without a
   multiplexer within 100 um, at most 282.5 um away.
6. Time the level again at both corners with extracted wires, and run the
   sign-off's ``equiv`` check against the revised RTL and its ``rtl`` check.
   In release 1.3 both passed on the tracker with seven spares in use.

What was run
------------

========================  ===========================================  ==============================================  ===========================
Run                       What it read                                 Result                                          Record
========================  ===========================================  ==============================================  ===========================
release 1.5 run           commit a9022ad, ``make release`` in a clean  SIGNOFF PASS at both levels under the release   runs/clean_signoff.rst
                          checkout with an empty build folder          bars (lane 30 checks, tracker 32), 23 of 23
                                                                       project steps, the spare share of each level
                                                                       open as listed, every hand-off view
final flat run, 1.5       both final netlists of release 1.5 with      pass in both modes at both corners, 0 of 3,388  runs/clean_signoff.rst
                          their SPEF and the sign-off's Liberty        lane port bits over, setup +0.208 ns, hold
                                                                       +0.071 ns
tracker DRC, 1.5          the working build's tracker, equal by        862 rules with the lane as a block, none        runs/clean_signoff.rst
                          sha256 to the release's, without the         broken
                          release bars
release 1.4 run           commit 1736df5, ``make release`` in a clean  SIGNOFF PASS at both levels under the release   runs/clean_signoff.rst
                          checkout with an empty build folder          bars (lane 30 checks, tracker 32), 22 of 23
                                                                       project steps (the spare check's bad-input
                                                                       test passed once mended), three listed misses
                                                                       open, every hand-off view
final flat run, 1.4       both final netlists of release 1.4 with      open: one lane port bit 3 ps early at the fast  runs/clean_signoff.rst
                          their SPEF and the sign-off's Liberty        corner in both modes (listed), setup +0.208
                                                                       ns, hold +0.071 ns
flat check, keyed rows    release 1.4's layouts rebuilt at commit      open on the same bit, listed as one row for     runs/flat_timing.rst
                          b0fa265, the check of commit 51e94ca         each mode; figures equal the release run's
whole runs, 1.4           the working build at commit 2ab31d1,         SIGNOFF PASS, lane 29 checks and tracker 31,    runs/clean_signoff.rst
                          without the release bars                     862 DRC rules at each level
tracker after new straps  the tracker of commit f6414e3, without the   8 checks pass; 862 DRC rules, none broken       runs/clean_signoff.rst
                          release bars
power, 1.3 and 1.4        the sign-off's power runs of both releases   275.3 mW to 227.26 mW on the workload           runs/power.rst
release 1.3 run           commit 6e2701c, ``make release`` in a clean  SIGNOFF PASS at both levels under the release   runs/clean_signoff.rst
                          checkout with an empty build folder          bars (lane 30 checks, tracker 33), 22 of 22
                                                                       project steps with the tracker's spare reach
                                                                       open as listed, every hand-off view
final flat run, 1.3       both final netlists of release 1.3 with      pass in both modes at both corners, 0 of 3,388  runs/clean_signoff.rst
                          their SPEF and the sign-off's Liberty        lane port bits over, setup +0.432 ns, hold
                                                                       +0.075 ns
tracker whole run, 1.3    the patched tracker of the working build,    32 checks pass, the extra DRC rules among them  runs/metal_revision.rst
                          equal to the release's, without the          (862, no marker); levels fails on the lane run
                          release bars                                 of release 1.2, older than the RTL change
metal patch, 1.3          release 1.2's tracker rebuilt from commit    7 registers on spare multiplexers, 34 nets on   runs/metal_revision.rst
                          f174f6f, the revised RTL's netlist           Metal1 to Metal4, no rule, antenna or wiring
                                                                       fault, frozen check passes
release 1.2 run           commit f174f6f, ``make release`` in a clean  SIGNOFF PASS at both levels under the release   runs/clean_signoff.rst
                          checkout with an empty build folder          bars (lane 30 checks, tracker 31), 18 of 18
                                                                       project steps with the tracker's spare area
                                                                       open as listed, every hand-off view
final flat run, 1.2       both final netlists of release 1.2 with      pass in both modes at both corners, 0 of 3,388  runs/clean_signoff.rst
                          their SPEF and the revised budget table      lane port bits over, setup +0.320 ns, hold
                                                                       +0.048 ns
spare checks              the final layouts of release 1.2             reach 97.9 um (lane) and 97.6 um (tracker) at   runs/spares.rst
                                                                       worst; share 2.80% and 6.59% (open)
lane extra DRC, 1.2       a whole lane run on the working build,       862 rules, no violation                         runs/spares.rst
                          whose GDS equals the release's
tracker extra DRC, 1.2    the tracker's GDS of the working build,      main and extra rules, no violation, the lane    runs/spares.rst
                          equal to the release's, DRC alone            a block checked at its own level
release 1.1 run           commit 9b5ab34, ``make release`` in a clean  SIGNOFF PASS at both levels under the release   runs/clean_signoff.rst
                          checkout with an empty build folder          bars (lane 30 checks, tracker 31), 15 of 15
                                                                       project steps, every hand-off view
final flat run, 1.1       both final netlists of release 1.1 with      pass in both modes at both corners, 0 of 3,388  runs/lane_area.rst
                          their SPEF and the revised budget table      lane port bits over, setup +0.062 ns, hold
                                                                       +0.064 ns
port trace                the RTL of release 1.1 against that of       every port of the four lanes and the tracker    runs/lane_area.rst
                          release 1.0, every testbench run and the     equal in every cycle, 13 of 13 runs
                          lane smoke test
lane extra DRC rules      the lane GDS of release 1.1, outside the     862 rules, no violation                         runs/lane_area.rst
                          release run
release run, 1.0          commit 9fafaf1, ``make release`` in a clean  SIGNOFF PASS at both levels under the release   runs/clean_signoff.rst
                          checkout with an empty build folder          bars, 13 of 13 project steps, every hand-off
                                                                       view, layouts equal to those below 
lane sign-off, 1.0        the lane of commit 6a1121d, fifth whole run  SIGNOFF PASS, 29 checks                         runs/lane_signoff.rst
tracker sign-off, 1.0     the tracker of commit 2b6dc88 on the         SIGNOFF PASS, 30 checks, DRC and LVS of the     runs/tracker_signoff.rst
                          routed lane's views, fourth whole run        flat GDS among them
final flat run, 1.0       both final netlists with their SPEF and the  pass in both modes at both corners, 0 of 3,388  runs/flat_timing.rst
                          revised budget table                         lane port bits over, setup +0.096 ns, hold
                                                                       +0.005 ns
second flat run           the layouts of commits 63a7edc and 54e27d1,  31 misses, setup -0.403 ns on the ``rst_n``     runs/flat_timing.rst
                          the budget table before revision             bound
revised-table check       the same inputs, with the revised table and  2 misses (lane 3 ``tone_out`` at the fast       runs/budget_revision.rst
                          the two-period ``rst_n`` bound               corner), setup +0.107 ns, hold +0.041 ns
scan shift and            the final netlists, within ``make signoff``  pass, 4 and 8 chains                            README, section Own checks
four-state checks
written SDC check         the release run's layouts, SPEF and lane     every worst slack of each mode and corner       ``constraints/written/check.rpt``
                          views, with the SDC that ``make handoff``    within 2.8 ps of the sign-off, 12 sessions      of the hand-off
                          writes, timed in OpenSTA alone
========================  ===========================================  ==============================================  ===========================

The second flat run and the revised-table check read the layouts that came
before the re-implementation, and are the input of the one revision of the
budget table.

These were not run:

* Flat timing at the typical corner, and crosstalk in any flat run.
* The density rules, because the block carries no metal fill, which the
  chip's own fill adds over the whole die. The SRAMs are black boxes in DRC
  and LVS, which check them at their pins only.
* The kit's extra DRC rules in the release runs, which run only the main
  rules on a block of over 10,000 cells. For release 1.3 they ran in the
  patched tracker's whole run without the release bars, on the same layout,
  and passed. For release 1.2 they ran outside the
  release run on both levels' GDS (the tracker's with the lane as a block
  checked at its own level) and passed. For release 1.1 they ran on the
  lane's GDS alone. For release 1.0 the lane's fifth and the tracker's fourth
  whole runs ran them and passed.
* A metal change of the malformed count in the very cycle of a write, at the
  ports, where it cannot occur, because both are ingress beats. A unit test of
  the register block checks it.
* Test pattern generation and fault coverage. The chains were only shifted.
* The IR drop of both levels together, or with your grid. Each level was
  analysed alone from its own supply pins.

At the fast corner the cells are timed at -40 C and the SRAMs with the kit's
only fast model, at -55 C.
