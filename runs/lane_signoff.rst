Lane sign-off
=============

The routed and filled lane went through its first whole sign-off run. The
layout is the fill database of the route stages (``10_fill.odb``, written at
01:21:32 UTC, unchanged during the run). ``make lane-final`` writes its DEF and
netlist from the router and merges the GDS in KLayout, and the run reads
``build/lane/final``. The configuration's [files] already named these paths,
so it is unchanged. You can repeat the run with::

    make lane-final
    signoff run signoff/lane.toml -j 8 --out build/signoff/lane

It took 39 minutes on 8 threads. Every check but DRC had finished after
15 minutes. DRC, with the extra rules, took the rest, and one part of the extra
rules alone ran on one core for 12 minutes.

Verdict
-------

::

    SIGNOFF FAIL lane (not signed off): 18 passed; failed: mutants, gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; open: size; not applicable: frozen, rebuilt, levels, goals, faults

The layout itself is clean. DRC and LVS pass on the merged GDS, which holds
every cell, wire and via of the database (items ``gds/cells`` and
``gds/wires``). Routing, antennas, the grid, placement and the macros pass
too. Timing passes in both modes at all three corners.

=====================================  ==========================  ==========
Figure                                 The router, after routing   Sign-off
=====================================  ==========================  ==========
Setup slack, func, slow corner         +0.449 ns                   +0.554 ns
Hold slack, fast corner                +0.101 ns                   +0.097 ns
Hold slack, slow corner                +0.255 ns                   +0.290 ns
Clock insertion, slow corner           n/a                         1.468 ns
Clock skew                             n/a                         0.229 ns
Router or DRC markers                  0                           0
Wire length                            n/a                         4.23 m
Utilisation of the core                n/a                         58.5%
=====================================  ==========================  ==========

Misses
------

**Hop buffer names (equiv, rtl, structure, crossings, power, ir, gatesim
final/build, parasitics).** Scan stitching names each of its 315 hop buffers
and the net that the buffer drives alike (``scan_hop_1`` and so on). DEF keeps
instances and nets apart, but the Verilog netlist that sign-off writes from it
does not, and synthesis stops on the first one::

    final.v:261861: ERROR: Cannot add cell `\scan_hop_1' because a signal with the same name was already created at final.v:61092.7-61092.17!

Every check that reads that netlist could not run. The extracted parasitics
carry both names too, so the 315 hop nets get none at any corner::

    slow_1p08V_125C: 315 of 71635 loaded nets have no or partial parasitics (unrouted or open?): scan_hop_1, scan_hop_10, scan_hop_100, ...

The fix is in scan stitching: the nets must get names of their own (for
example ``scan_hop_net_1``). The slack of the scan paths through those nets is
therefore unproven, although they are short single buffers on shift paths.

**Start from all ones (gatesim synth/test=\*).** All 11 tests of the
synthesized netlist pass from three random starts but fail from the all-ones
start, at the first clock edge (4 ns)::

    [4000] %Error: ingress_parser.sv:182: Assertion failed in tracker_tb.dut.u_parser: ingress_parser: beat taken before the lanes were ready

The lane is tested through the tracker's bench. The likely cause is the
assertion rather than the lane. The parser's reset comes from the tracker's
reset synchroniser, whose output starts high from ones until the first edge,
so the assertion is live while the registered ``in_ready`` and ``in_valid``
still hold ones. The assertion must wait until reset has acted, as the reset
assertion on ``in_ready`` already does.

**Size.** 58,574 logic cells against the bar of 54,000. This is the open item
that was already listed.

**Record.** ``runs/signoff.csv`` has no row for the lane. The row is written by
a run with ``--record`` once the checks pass.

**Mutants.** Only the pending row failed, because the mutants met their bars
(26 of 30, and 18 of 20 in control logic). That row was removed while the run
was in progress.

Not run
-------

No check was left out. The checks above that stopped on the netlist reported
nothing on their own subject, so equivalence, the RTL match, structure,
crossings, power, IR drop and gate-level simulation of the final netlist are
still to be seen. The density rules were not checked, and the two SRAMs are
black boxes, checked at their pins only.

After the run
-------------

Two fixes followed the run and have not been through a whole run yet. Scan
stitching names each hop net apart from its buffer (``scan_hop_N_net``,
commit 126b23c), so the written netlist reads back, and the testbench makes a falling
reset edge at time zero, so that the asynchronous resets act before the first
clock edge from the all-ones start of the gate-level runs. The rows of
signoff/pending stay until a whole run shows the checks pass.
