Tracker integration notes
=========================

The tracker is placed on the chip as one block. Inside it, four copies of the
hardened lane partition (``u_lane0`` in the north to ``u_lane3`` in the south)
are stacked in one column with 20 um channels, and the top's own logic fills a
strip about 250 um wide along their west side. All functional ports except the
tone stream leave at the middle of the west edge. ``tone_in`` enters on the
north edge directly above lane 0's tone pins, and ``tone_out`` leaves on the
south edge directly below lane 3's. This note gives you what you need to place
and time the block in the chip.

Clock and modes
---------------

One clock ``clk`` drives every register and SRAM in both modes. The tracker's
constraint set has one file for each mode, and the lane has its own pair.

=========  ========  ===============  ===============  ========================
Mode       Period    ``scan_en``      ``test_mode``    Port delays
=========  ========  ===============  ===============  ========================
func       8.5 ns    0                0                budgets below
shift      20 ns     1                1                50% of the period
=========  ========  ===============  ===============  ========================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes, with
5% derates early and late on cells and nets. Every port delay counts from the
mean clock arrival at the registers, so clock insertion cancels at the block
boundary. Every input is driven by ``sg13g2_buf_4`` and every output loaded
with 20 fF.

Tracker port budgets
--------------------

The outside delay is the time that your logic may use on its side of the
port, counted from the mean clock arrival.

================================================  ==========  =============  ========
Ports                                             Direction   Outside (ns)   Minimum
================================================  ==========  =============  ========
``in_valid``, ``in_last``, ``in_data``            input       4.25           0.0
``in_ready``                                      output      4.25           0.0
``coef_valid``, ``coef_addr``, ``coef_data``      output      3.0            0.0
``tone_in``                                       input       3.8            0.0
``tone_out``                                      output      3.4            0.0
``scan_in``, ``scan_en``, ``test_mode``           input       4.25           0.0
``scan_out``                                      output      4.25           0.0
``rst_n``                                         input       4.25           0.0
================================================  ==========  =============  ========

``rst_n`` is also bounded to one period from the pin to every reset
synchroniser, in both modes.

Lane budgets
------------

The lane is constrained by one budget table, shared by the four instances and
read by both lane constraint files and by the tracker's layout constraints
(flow/constraints/lane_budgets.tcl). The top side of every lane pin is held to
the same table during the tracker's layout, so that the strip and the lanes
meet at the boundary. The lane keeps the period less the setup uncertainty less
its budget for its own side.

=======================  =========================================  =========  ============  ==================================================
Interface                Ports                                      Direction  Outside (ns)  Reason
=======================  =========================================  =========  ============  ==================================================
command                  ``cmd_valid``, ``cmd_last``, ``cmd_data``  input      4.0           The distributor's register slice stands 20 um west
                                                                                             of the lane.
command                  ``cmd_ready``                              output     4.0           Read by the same slice.
result                   ``res_valid``, ``res_addr``,               output     4.0           The egress register slice stands 20 um west of
                         ``res_data``                                                        the lane.
result                   ``res_ready``                              input      4.0           Driven by the egress slice.
configuration            ``cfg_initial_diagonal``                   input      4.0           Static, from a register in the strip.
status                   ``sts_ready``, ``sts_commit``,             output     4.0           Registered in the strip.
                         ``sts_reject``
tone                     ``tone_in``                                input      3.9           The corridor wire of about 2 ns lies inside the
                                                                                             lane, on the input side of the tone register.
tone                     ``tone_out``                               output     4.45          Short wire. With the input budget it covers the
                                                                                             period less the setup uncertainty plus a channel.
scan and test            ``scan_in``, ``scan_en``, ``test_mode``    input      50%           Shift timing at the top's scan ports.
scan                     ``scan_out``                               output     50%           Shift timing at the top's scan ports.
reset                    ``rst_n``                                  input      50%           Asynchronous, and bounded by one period as well.
=======================  =========================================  =========  ============  ==================================================

Every minimum is 0.0 ns. In shift mode every lane port is at 50% of 20 ns.

Tone stream
-----------

The stream passes one register in each lane, so ``tone_out`` is ``tone_in``
four cycles later. Between two lanes the path runs from one lane's tone
register across a 20 um channel into the next lane's corridor, and the tone
budgets of 3.9 ns and 4.45 ns add up to 8.35 ns, which covers the period less
the setup uncertainty plus about 0.1 ns of channel.

These budgets hold only if the clock reaches a lane's tone register and its
neighbour's at the same time, within the skew that sign-off allows at port
registers (2% of the period or 300 ps of the mean, 3% or 500 ps next to
macros). Against an ideal clock at the ``clk`` pin they fail: with 3.9 ns of
insertion, a ``tone_in`` change right after the pin's edge reaches lane 0's
register before that register's own edge. You must therefore balance the
clock to the four lanes' clock pins, and take the tone ports' timing against
the insertion delay below. Insertion from ``clk`` to any flop or SRAM clock pin
must stay at or below 5.1 ns.

The last flat run with extracted parasitics (runs/flat_timing.rst) gives the
insertion from ``clk`` to every register and SRAM clock pin. The tone
registers are among the lane registers counted here.

======  ==============================  ====================================
Corner  Strip registers, min/mean/max   Lane registers, min/mean/max
======  ==============================  ====================================
slow    2.387 / 2.618 / 2.851 ns        2.268 / 2.482 to 2.576 / 2.837 ns
fast    1.023 / 1.127 / 1.228 ns        0.992 / 1.088 to 1.151 / 1.280 ns
======  ==============================  ====================================

The lane means are given for the four instances apart. The typical corner was
not run flat.

Reset
-----

``rst_n`` is active low and asserted asynchronously. It goes straight to the
four lanes' ``rst_n`` pins and to the top's own synchroniser. Each partition
releases its registers through a two-stage ``reset_sync``, so the partitions
can leave reset one cycle apart. The constraints bound ``rst_n`` to one period
from the pin to every synchroniser and leave removal untimed. You must hold
``rst_n`` low for at least 4 cycles of ``clk``. ``in_ready`` stays low until
all four lanes have finished the clear after reset, about 2,100 cycles after
release.

During scan shift, ``test_mode`` is 1 and bypasses every synchroniser, so
``rst_n`` drives the registers' reset pins directly and must be held high.

Scan
----

The tracker has eight chains, shifted at 20 ns with ``scan_en`` and
``test_mode`` high. Each lane has four chains, and each tracker chain passes
through two lanes and then a segment of the top's own flops.

==========  ================  ==========================  ==============
Chain       Enters at         Passes through              Leaves at
==========  ================  ==========================  ==============
c = 0 to 3  ``scan_in[c]``    lane 0 chain c, lane 1      ``scan_out[c]``
                              chain c, top segment c
c = 4 to 7  ``scan_in[c]``    lane 2 chain c - 4, lane 3  ``scan_out[c]``
                              chain c - 4, top segment c
==========  ================  ==========================  ==============

The chains are stitched by location after a first placement, so their order
inside a segment follows the layout, not the RTL. The top's reset
synchroniser stages sit together at the head of segment 0.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The lanes bring their supply
out as TopMetal1 stripes. At the top, TopMetal1 stripes cover the strip, and
TopMetal2 straps run across the whole die, joined to the lanes' TopMetal1 pins
and to the strip's grid. You connect the block from the chip's grid on
TopMetal2. The static IR drop is shared as 2.0% of the supply inside a lane
and 1.0% at the top, so the chip grid must keep its own drop to the block's
TopMetal2 pins within the chip's share.

Signals route on Metal1 to Metal5 at both levels. The lanes block all five
layers for the top's signals, so nothing of the chip may route across a lane
below TopMetal1.
