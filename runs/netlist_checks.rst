Netlist checks
==============

Two checks run the gate-level netlists in the simulator, in four states and
from X, with the kit's cell and SRAM models. The scan shift check sends a
31-bit PRBS through every chain with ``test_mode`` and ``scan_en`` high at the
20 ns shift clock, and compares each ``scan_out`` bit with the ``scan_in`` bit
sent exactly the chain's length earlier. The length is traced in the netlist
from each ``scan_in`` port to its ``scan_out`` port, and the testbench measures
it again as the one delay at which the output repeats the input. The
four-state check holds ``rst_n`` low for 4 cycles of the 8.5 ns clock and then
requires every control output to be 0 or 1 in each cycle after the release.

You can repeat the runs with ``make scan-shift-lane``, ``make
scan-shift-tracker``, ``make four-state-lane`` and ``make
four-state-tracker``. ``NETSIM_LANE_NETLIST`` and ``NETSIM_TRACKER_NETLIST``
select the netlists, and the final ones are the default. For the placed
tracker, give ``NETSIM_TRACKER_NETLIST=build/netsim/tracker_placed/tracker.v``,
which the include writes from the placed tracker's database. Logs are
written to ``build/netsim``.

Final netlists
--------------

``make signoff`` ran all four checks again on the final netlists: the reduced
lane (8,772 scan flops) and the tracker whose chains now run through their two
lanes first and the top's segment last (commit 54e27d1). All four pass, and so
do both bad-input tests (runs/excerpts/make_signoff.txt).

=====  ==============  ===============  ============================================
Chain  Lane (flops)    Tracker (flops)  Tracker route
=====  ==============  ===============  ============================================
0      2,193           4,959            lanes 0 and 1 at chain 0, then 573 strip
1      2,193           4,957            lanes 0 and 1 at chain 1, then 571 strip
2      2,193           4,957            lanes 0 and 1 at chain 2, then 571 strip
3      2,193           4,958            lanes 0 and 1 at chain 3, then 572 strip
4                      4,957            lanes 2 and 3 at chain 0, then 571 strip
5                      4,957            lanes 2 and 3 at chain 1, then 571 strip
6                      4,957            lanes 2 and 3 at chain 2, then 571 strip
7                      4,958            lanes 2 and 3 at chain 3, then 572 strip
=====  ==============  ===============  ============================================

After reset the tracker's ``in_ready`` first rises in cycle 2,065 of the
four-state run, once every lane has cleared, and stays known in every cycle.
The sections below are those of the first netlists.

Netlists
--------

==========================  =================================  ==================
Netlist                     Contents                           sha256 (first 16)
==========================  =================================  ==================
Lane, routed and filled     10,123 scan flops, 893 clock       3ebb9e5eb177a516
                            gates, 5 SRAMs, clock tree
Lane, rebuilt               the same flops and chains          e9788d0e8980d541
Tracker, placed             4,572 scan flops in the strip,     47e82688393cf279
                            four ``lane`` instances, no
                            clock tree
Tracker, routed and filled  the same flops, 896 clock tree     ebb3745887dbbb61
                            buffers at the top
==========================  =================================  ==================

The flat tracker links the lane netlist above into its four instances, so it
holds 45,064 scan flops. The placed and the routed tracker have the same
chains. The rebuilt lane gave the same figures in every check and bad input
below, alone and linked into the routed tracker.

Chains
------

Every scan flop is on exactly one chain, and no flop lacks a scan input.

=====  ==============  ===============  =====================================
Chain  Lane (flops)    Tracker (flops)  Tracker route (strip, lanes)
=====  ==============  ===============  =====================================
0      2,530           5,633            573, lanes 0 and 1 at chain 0
1      2,531           5,633            571, lanes 0 and 1 at chain 1
2      2,531           5,633            571, lanes 0 and 1 at chain 2
3      2,531           5,634            572, lanes 0 and 1 at chain 3
4                      5,631            571, lanes 2 and 3 at chain 0
5                      5,633            571, lanes 2 and 3 at chain 1
6                      5,633            571, lanes 2 and 3 at chain 2
7                      5,634            572, lanes 2 and 3 at chain 3
=====  ==============  ===============  =====================================

Results
-------

===============  ===========  ================================================  =======
Netlist          Check        Result                                            Time
===============  ===========  ================================================  =======
lane             scan shift   pass, 4 chains, measured length equal to the      6 s
                              traced one, 256 or 257 bits compared on each
tracker, placed  scan shift   pass, 8 chains, 256 to 259 bits compared on each  11 s
tracker, routed  scan shift   pass, 8 chains, 256 to 259 bits compared on each  16 s
lane             four-state   pass, 1,000 cycles, no control output unknown     2 s
tracker, placed  four-state   pass, 2,500 cycles, no control output unknown     3 s
tracker, routed  four-state   pass, 2,500 cycles, no control output unknown     3 s
===============  ===========  ================================================  =======

The control outputs are the lane's ``cmd_ready``, ``res_valid``,
``sts_ready``, ``sts_commit`` and ``sts_reject``, and the tracker's
``in_ready`` and ``coef_valid``, because a neighbour acts on them in every
cycle. Data, address and scan outputs are read only while their valid is
high. Some lines from the logs:

.. code-block:: text

   four_state: cmd_ready pass, known in all 1000 cycles, high in 233 (first in cycle 535)
   four_state: res_valid pass, known in all 1000 cycles, high in 512 (first in cycle 21)
   four_state: sts_ready pass, known in all 1000 cycles, high in 466 (first in cycle 535)
   four_state: 512 valid output words, 0 with unknown address or data bits
   four_state: in_ready pass, known in all 2500 cycles, high in 436 (first in cycle 2065)
   four_state: coef_valid pass, known in all 2500 cycles, high in 2048 (first in cycle 24)

The lane sends its 512 result beats of the clear and raises ``sts_ready`` 535
cycles after the release, and the tracker raises ``in_ready`` after 2,065
cycles. ``cmd_ready`` is high in every other cycle once the lane is ready,
because the lane's command register drops it for the cycle after each high
one.

Unknown values
--------------

No output was unknown because of the cell models. The bits that leave a chain
before the pattern reaches its end are unknown wherever a flop has no reset
(lane chain 0 has 2,489 flops whose reset pin is tied high, and gave 2,081
unknown bits). The others had already captured known values in the cycles
between the reset and the shift.

The generated cell models delay every flop output by 0.1 ns, because in a
zero-delay run a flop behind a deeper clock tree could sample its
neighbour's new value. Every netlist gave the same results with that delay
at 0 (``FLOP_DELAY_NS=0``).

Bad inputs
----------

``make scan-shift-bad-input`` and ``make four-state-bad-input`` break copies
of the lane netlist and expect the checks to fail.

=======================================  ===========  =========================================
Edit                                     Check        Failure
=======================================  ===========  =========================================
SCE of one flop of chain 1 tied low      scan shift   chain 1: 134 of 256 bits differ, no delay
                                                      repeats the input
SCD of the same flop tied low            scan shift   trace: chain 1 breaks after 1,265 flops
Input of the ``cmd_ready`` port buffer   four-state   ``cmd_ready`` unknown in all 1,000 cycles
left floating
Reset pins of the reset synchroniser     four-state   every control output unknown in all
tied high                                             1,000 cycles
=======================================  ===========  =========================================

Not checked
-----------

Capture cycles (``scan_en`` low between shifts) are not part of the scan
shift check. The checks were not run in Verilator, and the bad inputs edit
the lane netlist alone.
