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

What was not run
----------------

No whole sign-off run was made on these layouts, and the flat timing across
both levels was not run on them, so the final flat record of the budget job is
still to come. The sign-off command was run with ``--only`` on the final
layouts of both commits:

=========  ====================================================================
Level      Result
=========  ====================================================================
lane       on 39993bb: slack pass (39 of 39), antenna pass, electrical fail
           (capacitance of 42 tone input buffers); with the buffers kept:
           slack pass, electrical pass (every item)
tracker    on 2306496: electrical, every item passes, and the pending row of
           the port buffers is removed; slack fail (recovery in shift mode,
           -0.669 ns). Rebuilt on the lane with its tone input buffers kept:
           electrical pass (19 of 19); slack fail, recovery in shift mode
           -2.087 ns (``rst_n`` to ``u_distributor.u_slice3.in_ready``, 17 of
           198 endpoints)
=========  ====================================================================

The tracker's flow still misses hold at the fast corner by up to 0.115 ns at
``tone_out``, against a layout constraint that keeps 0.15 ns more than the
specification; the sign-off slack check finds hold at +0.099 ns.

The worst recovery path of the last tracker does not pass through the spine.
It runs from the ``rst_n`` pin through a chain of about 10 buffers to the
bypass multiplexer, and from there through a chain of about 30 buffers on a
second reset net of the strip, which the spine script does not take because it
picks only the net with the most reset pins. The next attempt is to build
every reset net of the strip behind the multiplexer as a spine, and to place the
synchroniser and its multiplexer beside the ``rst_n`` pin. The picture in
doc/images/tracker_routed.png is of this last tracker.
