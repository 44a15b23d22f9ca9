Re-implementation on the revised budget table
=============================================

Both levels were built again from RTL on the once-revised lane budget table
(runs/budget_revision.rst), the lane RTL of runs/rtl_numbering.rst and rows
for the tone port buffers at the tracker's north and south edges. Every figure
below comes from ``make lane-final lane-routed-views`` and
``make tracker-final`` at 8 threads on the commits named, and from
``signoff run --only`` on those layouts. No whole sign-off run was made on
them.

Outlines
--------

The rows for the 538 tone port buffers take 15 rows (56.7 um) above lane 0 and
below lane 3. The lane outline was derived again with those rows in the
tracker's height, so that the tracker stays three times as tall as it is wide,
and with 8.5% of the scan netlist's cell area for tree, hold and repair cells
(the signed-off lane used 8.3%).

=========  ===========================  =============  ==========================
Level      Die (um)                     Area (um2)     Goal (the specification's)
=========  ===========================  =============  ==========================
lane       1,807.68 x 1,527.12          2,760,608      at most 2,790,000
tracker    2,097.12 x 6,297.48 (3.003)  13,206,440     at most 13,300,000
=========  ===========================  =============  ==========================

The routed lane holds 52.15% (61,885 cells, 1,073,628 um2, against 2,058,840
um2 left free by the macros), within the target of 52% plus or minus 0.5
points. The final layout check now fails a lane outside that band on both
sides, and its test shows the low side failing (3,000 logic cells turned to
fill give 50.56%).

Runs
----

=====================================  ==============  =========  =========  =====  ==========
Run                                    Commit          Setup      Hold       DRC    Antennas
=====================================  ==============  =========  =========  =====  ==========
Lane, port rows, first build           (working copy)  +0.165     +0.101     0      0
Lane, tone inputs on sg13g2_buf_4      (working copy)  +0.048     +0.101     0      0
Lane, 0.1 ns kept on routed repair     39993bb         +0.139     +0.101     0      0
Lane, tone input buffers kept          (this record)   +0.252     +0.103     0      0
Tracker, port rows                     (working copy)  +0.005     +0.024     0      0
Tracker, reset spine                   2306496         +0.004     -0.115     0      0
=====================================  ==============  =========  =========  =====  ==========

Setup is at the slow corner and hold at the fast corner, on the router's own
extraction after detailed routing. The tracker's hold figure is against the
layout constraints, which ask 0.15 ns more at the ``tone_out`` ports than the
specification's 0.0 ns minimum; its misses are all at those ports.

Findings and fixes
------------------

The sign-off command's electrical check on the first lane found 63 pins over
the 300 fF limit at the slow corner (worst 342 fF), every one a ``tone_in``
buffer. Each drives the corridor wire of about 1.45 mm to the tone register in
the south of the corridor, and the smallest buffer had been used. The tone
input buffers are now made ``sg13g2_buf_4`` at the clock tree stage. On the
lane of commit 39993bb the same check still finds 42 of them over the limit
(worst 345.7 fF), because a later repair took them back to the smallest buffer.
They are now kept from resizing (commit of this record): the lane then routes
with setup +0.252 ns and hold +0.103 ns in the router's extraction, holds
52.38%, and the sign-off command's slack and electrical checks pass on it
(setup +0.300 ns, hold +0.091 ns), so the capacitance item is closed. The same layout gave setup +0.095 ns
at sign-off against +0.165 ns in the router's extraction, on the
capture-to-product paths of the entry unit, so the repair on routed wires now
keeps 0.1 ns in hand.

On the tracker, the rows for the port buffers closed the pending electrical
item (the check reported that nothing failed under its row any more), and its
slack check failed on recovery in shift mode: -1.294 ns from ``rst_n`` to the
egress flops. The strip's reset had been buffered as one chain of about 40
buffers through its 4,374 sinks (6 ns from the bypass multiplexer). It is now
a spine of ``sg13g2_buf_16`` cells up the middle of the strip, one for each
400 um band, each driving the next and a ``sg13g2_buf_8`` for its band, and
the spine is kept from repair. On the tracker of commit 2306496 the worst
recovery in shift mode is -0.669 ns (``rst_n`` to
``u_config.initial_diagonal[21]``, 15 of 198 endpoints), still a miss: the
path from the ``rst_n`` pin to the bypass multiplexer and the band nets are
still buffered as chains by repair. The first try, a buffer for each 200 um band
with the trunk left to repair, was worse (setup -1.111 ns at global route),
because repair again built the trunk as a chain of small buffers.

The top straps moved from a 75.6 um to a 75.0 um pitch. At 75.6 um one port row
was crossed by a strap of one supply only, and the grid builder added a short
strap of the other, which the final layout check rejects.

The strip's reset
-----------------

The spine of the runs above was built on the wrong net. It took the net with
the most reset pins, and that was the tie that holds ``RESET_B`` high on the
4,374 strip flops without a reset, not the reset. The reset behind the
bypass multiplexer (``test_mode`` selects ``rst_n`` in place of the
synchroniser's second stage) reaches 196 flops, and repair had buffered it as
a chain of about 30 buffers from a multiplexer that global placement had put
1 mm north of the ``rst_n`` pin, at the end of the pin's own chain towards lane
0. The sign-off report of shift mode:

.. code-block:: text

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_distributor.u_slice3.in_ready$_DFF_PP0_
        2   18.3660    0.0994    0.2626   14.7443 ^ _16766_/X (sg13g2_mux2_2)
        3   45.1883    0.1565    0.2213   21.8366 ^ load_slew7469/X (sg13g2_buf_2)
                                       -2.0874   slack (VIOLATED)

The detailed placement stage now finds the reset as the output of the one
standard cell on the ``rst_n`` net that is not a synchroniser stage, and builds
the spine on it, and on the tie as before. Global placement holds the two
synchroniser stages and the multiplexer at the ``rst_n`` pin and releases them
to legalisation after. At placement the path in shift mode runs from the pin
through the multiplexer, six spine buffers and one band buffer in 2.8 ns.

The first route of this change failed in detailed routing with 7 markers and
319 antenna violations, most on Metal4 along the strip, after a global route
with 13,441 tracks of overflow against 5,302 on the same flow without the
change. The cause was upstream. At the tree stage the setup repair was asked
for a margin of 0.0 ns on a layout that had +0.016 ns. It still resized and
rebuffered the strip (1,596 buffers removed, 1,319 inserted, 500 cells
resized), which lengthened the placed wire by 9% and left 545 hold misses to
the hold repair. On the old layout, with +0.034 ns, the same repair took all
of its changes back. Setup repair at the tree and at global route now runs
only where a corner misses its margin. Detailed routing also repairs antennas
and routes again, up to three rounds, while markers or antenna violations
remain, as the lane's does.

The flat run on this tracker (runs/flat_timing.rst) then found ``rst_n`` at
lane 0's pin 0.758 ns after the lanes' budget of 6.5 ns in func mode, and
recovery inside lane 0 1.036 ns short in shift mode, through a chain of small
buffers from the pin along the strip. ``rst_n`` itself is now built as a spine
from the pin to the four lane pins and the synchroniser. In the next try repair
sized that spine down to ``sg13g2_buf_1`` (lane 0 at 9.379 ns), because the
layout constraints time no path from ``rst_n`` to a lane pin, so the cells of
every spine are now kept from resizing, all but the first buffer of the
``rst_n`` spine, which takes the port buffer in front of it. The lane pins then
see ``rst_n`` at 5.115 to 6.160 ns and the flat run passes.

======================================  ================  ================  ================  ================
Figure                                  Reset chain       Repair churn      Reset spine       rst_n spine
======================================  ================  ================  ================  ================
Commit                                  74bf0da           (working copy)    9d9384d           2b6dc88
Global routing overflow (tracks)        5,302             13,441            5,682             5,530
Placed wire after the tree (um)         2,982,194         3,247,231         3,017,415         3,006,013
Detailed routing markers, antennas      0, 0              7, 319            0, 0              0, 0
Setup, hold after routing (ns, flow)    +0.005, -0.115    not reached       +0.023, -0.111    +0.019, +0.022
Recovery in shift mode (ns, sign-off)   -2.087            not reached       +3.609            +4.191
Setup, hold (ns, sign-off)              not read          not reached       +0.472, +0.119    +0.826, +0.139
Flat run, lane bits over budget         not run           not reached       1 (``rst_n``)     0
Flat setup, func and shift (ns)         not run           not reached       +0.082, -1.036    +0.096, +0.668
======================================  ================  ================  ================  ================

The flow's hold figure is against the layout constraints, which keep 0.15 ns
more than the specification at the ``tone_out`` ports. The 74bf0da column's
overflow and wire come from a rebuild of that commit to global route in a
separate folder. The sign-off figures are from ``signoff run --only
slack,electrical`` on each routed tracker, on the lane of commit 6a1121d, where
electrical passes 19 of 19 items. On 9d9384d slack passed 45 of 46 items: the
one failure was the pending row of the recovery item, which had nothing left
to fail under it and was removed. On 2b6dc88 slack passes 45 of 45.

Checks run on these layouts
---------------------------

The sign-off command was run with ``--only`` on the final layouts of each
commit while the layouts changed:

=========  ====================================================================
Level      Result
=========  ====================================================================
lane       on 39993bb: slack pass (39 of 39), antenna pass, electrical fail
           (capacitance of 42 tone input buffers); with the buffers kept
           (6a1121d): slack pass, electrical pass (every item)
tracker    on 2306496: electrical, every item passes, and the pending row of
           the port buffers is removed; slack fail (recovery in shift mode,
           -0.669 ns). On 74bf0da: electrical pass (19 of 19); slack fail,
           recovery in shift mode -2.087 ns. On 9d9384d and 2b6dc88:
           electrical and slack pass (section The strip's reset)
=========  ====================================================================

The whole runs on the final layouts are recorded in runs/lane_signoff.rst
(fifth run) and runs/tracker_signoff.rst, and the flat run in
runs/flat_timing.rst (final run). The picture in doc/images/tracker_routed.png
is of the tracker of commit 2b6dc88.
