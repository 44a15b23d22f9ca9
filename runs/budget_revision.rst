Lane budget revision
====================

The lane budget table (``flow/constraints/lane_budgets.tcl``) was revised
once, from the second flat run (runs/flat_timing.rst), which timed the lane of
commit 63a7edc and the tracker of commit 54e27d1 in ``make signoff``. The
table is not revised again: closure meets it by implementation.

Every figure below is from that run, in ns against the mean clock arrival at
the registers of the lane that owns the pin. "Latest" is the latest arrival
of an input at the slow corner, or the longest outside path of an output.
"Earliest" is the least of the same at either corner, held to the minimum.

Revised entries
---------------

========================  =============  ==============  =============================  ==============================================
Ports, mode               Old max, min   New max, min    Measured (latest, earliest)    Reason
========================  =============  ==============  =============================  ==============================================
``tone_in``, func         3.9, 0.0       4.5, -0.2       lane 0: 3.984, -0.124 (slow),  Lane 0 is fed from the port (3.8 ns) and needs
                                                         -0.063 (fast); inner lanes     a top port buffer and its wires, about 0.2 ns
                                                         1.233 at most                  more. The earliest figure is the tracker's
                                                                                        mean arrival lying 0.124 ns before lane 0's.
``tone_out``, func        4.45, 0.0      4.1, 0.0        lane 3: 3.497 (fast), 3.399    Lane 3 drives the port (3.4 ns) through a top
                                                         (slow), -0.037 (fast); inner   buffer, about 0.2 ns more. The minimum stays,
                                                         crossings 2.926 at most        and the hold is fixed at its cause: the port
                                                                                        buffer, held 0.15 ns beyond the minimum.
``scan_in``, func         4.25, 0.0      6.25, -0.2      lane 0: 5.596; lane 2: 5.184,  Lanes 0 and 2 are fed from the ports (4.25 ns)
                                                         -0.013 (fast)                  across 2.4 mm of the strip.
``scan_out``, func        4.25, 0.0      3.75, 0.0       3.272 (lane 0 into lane 1)     With the input side it covers the period less
                                                                                        setup uncertainty plus a channel.
``rst_n``, func           4.25, 0.0      6.5, 0.0        4.761 to 5.914                 The port's 4.25 ns plus the top's reset buffers.
``tone_in``, shift        10.0, 0.0      11.0, -0.2      lane 0: 10.184                 The port's 10 ns plus the port buffer.
``tone_out``, shift       10.0, 0.0      11.0, 0.0       lane 3: 10.097                 The port's 10 ns plus the port buffer.
``scan_in``, shift        10.0, 0.0      12.5, -0.2      lane 0: 11.346                 The port's 10 ns plus the strip.
``rst_n``, shift          10.0, 0.0      12.5, 0.0       11.664                         The port's 10 ns plus the reset buffers.
========================  =============  ==============  =============================  ==============================================

Unchanged entries: the command, result, configuration and status ports keep
4.0 ns in func mode (latest 3.679 ns, at ``cfg_initial_diagonal`` of lane 0)
and half the period in shift mode, and ``scan_out`` keeps half the period in
shift mode (latest 3.272 ns). ``scan_en`` and ``test_mode`` share the scan
input entry and are held constant in both modes.

How the tone budgets fit every instance
---------------------------------------

A tone word crosses from one lane's register to the next lane's register. The
first lane's output budget is the second lane's input path, so the two
budgets must add up to at least the period less the setup uncertainty plus
the channel (8.25 ns plus about 0.1 ns in func mode). The revised pair gives
4.5 + 4.1 = 8.6 ns, and 22.0 ns against 19.85 in shift mode. Each lane keeps
for itself the period less the uncertainty less its budget: 3.75 ns on the
input side, which holds the corridor wire (about 2.9 ns measured through
lane 1's input), and 4.15 ns on the output side (about 1.2 ns measured). The
inner crossings then keep about 1.6 ns at the input budget and 2.9 ns at the
output budget, and lanes 0 and 3 about 0.3 ns behind their port buffers.

For hold, an earliest input budget of -0.2 ns is met inside the lane by hold
cells on the 269 tone inputs and the four scan inputs. It gives nothing away
at an inner crossing, because the output minimum of 0.0 ns stays, so a word
that leaves a lane no earlier than 0.0 ns arrives at the next lane well after
-0.2 ns.

Reset
-----

The one-period bound of ``rst_n`` (``set_max_delay`` with
``-ignore_clock_latency``) was the flat run's only negative slack (-0.403 ns).
It counts from the input delay, which the budget helper takes from the mean
clock arrival (about 2.8 ns), while it ignores the latency at the
synchroniser, so it asked for less than 6 ns from the port to every
synchroniser. It also asked for more than the design needs: each partition
releases through its own synchroniser, and the specification (section Reset)
lets the partitions leave reset in different cycles, since ``in_ready`` waits
for every lane's clear. What the reset needs is that the assertion reaches
every synchroniser well within the minimum reset of 4 cycles, and that the
release reaches them close enough together for the order of release to stay
bounded. The bound is now two periods in func mode at both levels (half the
minimum reset, and releases within three cycles of each other). In shift
mode ``test_mode`` bypasses the synchronisers and ``rst_n`` stays high, and
the bound stays one period.

Check on the old layouts
------------------------

The flat check was run on the same inputs with the revised table before any
re-implementation (``make flat-timing FLAT=build/flat_rev``, 49 seconds). The
``rst_n`` bound now passes, setup slack is +0.107 ns at the slow corner and
hold +0.041 ns at the fast one, and one miss is left in each mode, the one
that the revision leaves to the port buffers::

    FAIL budget: u_lane3/tone_out: 269 of 269 bits outside the output budget of 0.000 to 4.100 ns (latest 3.497, earliest -0.037)

The final flat run on the re-implemented layouts is recorded in
runs/flat_timing.rst.
