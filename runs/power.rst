Power of release 1.3 and its recovery
=====================================

Release 1.3 draws 275.3 mW on the workload at the sign-off's power corner
(typical, 1.20 V, 25 C, func mode): 57.7 mW in each lane and 44.4 mW in the
top. The figure is the sign-off's power check of the release run (commit
6e2701c, ``make release``), which times the final netlist with its extracted
parasitics on the activity of the testbench's ``workload`` run (12,060 cycles,
of which 2,073 are the clear after reset and 9,216 the four sweeps). The
tracker's figure counts each lane at the power that the lane's own sign-off
gave.

The breakdown below is made by ``scripts/power_breakdown.py`` from that
check's own per-instance table (``power/instances.tsv``) and per-pin activity
(``activity/activity.tcl``) in the sign-off folder, with the final netlist for
connectivity. It adds up to the check's figure. The memory ports are split by
``scripts/power_ports.tcl``, which times each memory again in OpenROAD with
one port's pins made quiet. Make target: ``make power-breakdown`` on a build
whose sign-off runs are present.

Breakdown of release 1.3
------------------------

Lane, 57.74 mW (release run, lane sign-off, power check):

======================  =======  ========  =====
Kind                    Cells    mW        Share
======================  =======  ========  =====
Registers               8,154    25.00     43.3%
Combinational logic     42,356   16.38     28.4%
Clock tree buffers      1,597    8.92      15.5%
Memories                5        4.25      7.4%
Clock gates             997      1.79      3.1%
Spare cells             2,210    0.86      1.5%
Hold delay cells        772      0.54      0.9%
Leakage (in the above)           0.014
======================  =======  ========  =====

Of the registers' 25.00 mW, 14.18 mW is their clock pins. A spare flop,
clocked every cycle with quiet data, draws 5.05 uW, and each register's clock
share is taken as that figure times its clock rate. The rest, 10.8 mW, comes
from data. A register's D pin costs about as much again per toggle a cycle
(5 uW) whether or not the register is clocked, because a gated flop's master
latch is transparent while its clock is held low.

By unit (registers include their clock pins, logic is assigned to the unit of
the registers that it feeds, and a clock gate and its tree to the unit of the
registers behind it):

======================  ======  =========  =========  ======  ==========  =====
Unit                    mW      Registers  Reg clock  Logic   Tree+gates  SRAM
======================  ======  =========  =========  ======  ==========  =====
Entry unit              14.94   7.68       5.14       5.29    1.97
Pivot unit              11.37   4.88       3.37       4.63    1.86
Command unit            9.79    5.65       0.48       1.31    2.83
Factor store            8.22    2.14       1.71       0.84    1.20        4.04
Tone register           6.63    2.46       1.36       3.63    0.53
Result unit             2.58    1.11       0.46       0.37    1.10
Diagonal store          1.54    0.48       0.39       0.06    0.78        0.22
Lane top level          1.14    0.28       0.20       0.72    0.13
Spare cells             1.11    0.86       0.86               0.25
Schedule                0.43    0.30       0.20       0.08    0.05
======================  ======  =========  =========  ======  ==========  =====

Top, 44.39 mW (release run, tracker sign-off, power check, lanes excluded):

======================  =======  ========  =====
Kind                    Cells    mW        Share
======================  =======  ========  =====
Registers               4,572    24.86     56.0%
Clock tree buffers      937      11.03     24.8%
Combinational logic     19,264   7.38      16.6%
Spare cells             2,665    1.04      2.3%
Hold delay cells        302      0.09      0.2%
Clock gates             0        0
Leakage (in the above)           0.006
======================  =======  ========  =====

Of the registers' 24.86 mW, 23.57 mW is their clock pins: the top has no
clock gate, so every register is clocked in every cycle.

======================  ======  =========  =========  ======  ==========
Unit                    mW      Registers  Reg clock  Logic   Tree
======================  ======  =========  =========  ======  ==========
Egress merge            18.27   9.89       8.89       4.02    4.36
Lane distributor        16.12   10.50      9.31       1.78    3.84
Ingress parser          2.87    1.96       1.94       0.23    0.68
Spare cells             2.27    1.04       1.04               1.23
Ingress slice           2.20    1.43       1.32       0.34    0.43
Registers               1.45    1.07       1.07       0.01    0.37
Top level (ports)       1.09                          1.09
======================  ======  =========  =========  ======  ==========

The tone stream passes the top in the channels between lanes without a cell,
so its path is the lane's tone register with its buffers: 6.63 mW a lane,
26.5 mW of the tracker. The workload drives the tone stream with random data
(0.5 toggles a bit a cycle), which a precoder's stream resembles.

Clock gates, enables and toggle rates
-------------------------------------

In each lane 5,729 of 8,154 registers (70.3%) stand behind one of 997 clock
gates, with a mean enable rate of 0.056 (share of cycles). The entry unit
(1,018 registers), the tone register (269) and 634 of the pivot unit's 1,049
registers are clocked in every cycle, although the entry pipeline holds a
valid entry in 59% of cycles and the pivot pipeline in 17%. The per-gate
table is runs/excerpts/power_gates_1.3_lane.tsv.

=========================  =====  =========  ===========
Unit of the gate           Gates  Registers  Mean enable
=========================  =====  =========  ===========
Command unit               627    3,535      0.056
Result unit                157    869        0.069
Diagonal store             88     518        0.030
Pivot unit                 71     412        0.094
Factor store               48     266        0.248
Lane top level             6      129        0.095
=========================  =====  =========  ===========

The command unit's context registers are behind gates with clock rates of
0.5 to 2.4%, but their D pins toggle 0.25 to 0.40 times a cycle, because
their shared write data (the entry unit's new x, the pivot's new diagonal,
gain and beta) change in every cycle whether a context is written or not:
x 2.61 mW, d 1.14, gain 0.73, beta 0.71 (4.9 mW of the unit's 5.65 mW of
registers).

Memory enables, as the share of cycles in which the enable is high, against
the accesses that the schedule needs:

==================  ======  ======  ====================================
Memory port         Enable  mW      Needed
==================  ======  ======  ====================================
Bank read (A)       0.297   0.384   28 entry reads and 28 coefficient
                                    reads a group, 7 and 7 a bank every
                                    36 cycles: 0.39 in a sweep, 0.30 over
                                    the run
Bank write (B)      0.334   0.618   28 entry writes and 28 undo-log
                                    writes a group, 0.39 in a sweep, plus
                                    the clear after reset
Diagonal (A)        0.191   0.215   8 reads and 8 writes a group
==================  ======  ======  ====================================

The power of a port is the memory's power less its power with that port's
pins made quiet (``scripts/power_ports.tcl``), for banks 0 and 1 and the
diagonal memory; the run reached its time limit of 15 minutes before banks 2
and 3, whose totals equal bank 0's within 0.003 mW.

Toggle rates of the arithmetic, from the registers around it (toggles a bit
a cycle): the entry unit's operand registers (x_held 0.40, pivot 0.36,
old 0.32) and its two complex multipliers' product registers (0.33 and 0.41)
toggle alike, so the products follow their operands. In the pivot unit the
square's input and output registers toggle 0.33 and 0.16 while the pivot
pipeline is valid in 17% of cycles, and the reciprocal's remainder 0.34: the
datapath runs on stale operands in the other cycles. The simulation behind the
activity has no delays, so glitches inside the multipliers and the
reciprocal and inverse square root units are not measured, and neither is the
power of the tree's wires apart from the buffers that drive them.

Causes and the savings expected
-------------------------------

Written before the first change, from the tables above. A saving is
estimated at 5.05 uW a register for each cycle in which its clock stops and
about 5 uW for each toggle a cycle that its D pin loses.

1. The top has no clock gate, because the top's synthesis ran without the
   reset input that the lane's synthesis names, and the reset's maximum-delay
   exception then left every enable untimed, which keeps a multiplexer. With
   the reset named, synthesis gates 3,898 of the top's register bits. Where
   the enables are low (register block, parser, the distributor's spare
   entries while no beat is pushed) this should save 5 to 8 mW of clock pins
   and a share of the top's tree.
2. The top's skid buffers load their data registers in every cycle in which
   they may take a beat, not only when one arrives. The distributor's
   output registers drive the lanes' command ports, which must not change,
   but its spare entries are read only after a push, and the egress merge
   passes a word to ``coef_data`` only when it is valid. Loading the spare
   entries on a push, and the egress merge's registers only on a beat, should
   save about 10 mW (908 distributor bits at a push rate of 0.06 to 0.25,
   1,664 egress bits at 0.2 to 0.4) and a further share of the tree.
3. The command unit's context registers see their shared write data change
   in every cycle. Holding the sources of that data (the pivot and entry
   pipelines' output registers) when their stage is not valid should save
   about 3 mW a lane, 12 mW in all.
4. The pivot unit clocks 634 registers in every cycle and runs its
   multiplier, reciprocal and inverse square root on stale data, while its
   pipeline is valid in 17% of cycles. Loading its pipeline registers only
   with a valid stage should save about 2.6 mW of clock pins and a share of
   its 4.6 mW of logic a lane, about 12 mW in all.
5. The entry unit clocks all 1,018 registers in every cycle, valid in 59% of
   them. Loading its stages only when valid should save about 2 mW of clock
   pins a lane and some of its 5.3 mW of logic, about 9 mW in all.
6. The factor store's read capture (128 bits) and written mask (112 bits),
   and the diagonal store's capture (48 bits), are clocked in every cycle:
   gating them with their load conditions should save about 1.1 mW a lane.
7. The clock tree: 8.9 mW a lane and 11.0 mW at the top, in buffers sized up
   to sg13g2_buf_16. Once the registers above stand behind gates, the tree
   below each gate toggles at its enable rate, so the tree's share falls
   with the changes above. The tree's own structure (buffer sizes and count,
   gate placement, sink grouping) is looked at once they are in.
8. Spare flops: 170 a lane and 205 at the top are clocked in every cycle,
   1.9 mW with their share of the tree. They stay on the tree, because a
   metal revision must be able to use one without a new clock branch.
9. The memories' enables match the accesses that the schedule needs (table
   above), so no saving is expected there.
10. The tone register and its path (26.5 mW) carry the stream's own data at
    one register a lane, as the requirements fix.

Together, causes 1 to 6 should give about 50 mW, against the 41.3 mW that the
target of 234.0 mW asks for.

Breakdown of release 1.4
------------------------

The same breakdown on the final layouts of release 1.4, from the whole
sign-off runs of ``make signoff`` at commit 2ab31d1, whose layouts the
release run rebuilt. The tracker draws 227.26 mW: four lanes at 49.44 mW and
the top at 29.48 mW, against 234.0 mW at most.

=====================  ==========================  ==========================
Kind                   Lane, mW (1.3, 1.4)         Top, mW (1.3, 1.4)
=====================  ==========================  ==========================
Registers              25.00, 17.51                24.86, 12.93
Combinational logic    16.38, 15.13                7.38, 4.30
Clock tree buffers     8.92, 8.45                  11.03, 8.18
Memories               4.25, 4.24
Clock gates            1.79, 2.71                  0, 2.82
Spare cells            0.86, 0.94                  1.04, 1.04
Hold delay cells       0.54, 0.47                  0.09, 0.22
Total                  57.74, 49.44                44.39, 29.48
=====================  ==========================  ==========================

The registers' clock pins fell from 14.18 to 10.23 mW in the lane and from
23.57 to 9.77 mW at the top. In the lane 7,059 of 8,161 registers (86.5%)
stand behind 1,240 gates, and at the top 4,411 of 4,572 (96.5%) behind 747.
The per-gate tables are runs/excerpts/power_gates_1.4_lane.tsv and
runs/excerpts/power_gates_1.4_tracker.tsv.

=====================  =============  =============
Lane unit              1.3, mW        1.4, mW
=====================  =============  =============
Entry unit             14.94          10.94
Pivot unit             11.37          11.48
Command unit           9.79           5.88
Factor store           8.22           7.55
Tone register          6.63           6.52
Result unit            2.58           2.50
Diagonal store         1.54           1.26
Spare cells            1.11           1.76
=====================  =============  =============

The memories' enables are those of release 1.3, since every enable is an
access whose data is used. The pivot unit stays at its release 1.3 figure,
because its holds were withdrawn (below). The lane's spare cells draw more,
because the new outline holds 186 modules against 170.

Changes in the order made
-------------------------

Each change is a change after freeze, made for the power target of release
1.4, and keeps every port of the tracker and of each lane equal in every
cycle of every run to release 1.3 (``make port-trace``, 13 of 13 runs, after
each RTL change). The top's figures come from the sign-off's power check on
the working build with release 1.3's lane (``signoff run
signoff/tracker.toml --only power``), which counts each lane at 57.74 mW.

Top
~~~

==============================================  ========  ==========  =======================
Change (commit)                                 Top (mW)  Saving      Run
==============================================  ========  ==========  =======================
Release 1.3                                     44.39                 release run, 6e2701c
Synthesis names the reset, so enables are       34.79     9.60        build/signoff/tracker_p1
timed and get clock gates (c7be2c7); slices                           (c7f29f4)
load their spare entry only with a parked beat
and the egress and register slices their
output only with a beat (c7f29f4)
Synthesis times the lane pins by the views      29.55     5.24        build/signoff/tracker_p2
(8189270)                                                             (8189270)
==============================================  ========  ==========  =======================

The first synthesis with the reset named gated 2,787 of the top's 4,572
register bits, and left 1,104 (the egress slices' data) with their
multiplexers, because their enables read the lanes' result valid, and the
layout's constraints set a budget delay on every lane pin, which synthesis
took as an untimed start. Synthesis now reads the specification's func
constraints, under which the lanes are timed by their views, and gates 4,411
bits behind 747 gates (96.5% of the registers, mean enable 0.33 in the egress
merge, 0.46 in the distributor). The distributor's output registers drive the
lanes' command ports, whose values the port trace holds in every cycle, so
they keep loading on every advance, with an enable near 1 while the
distributor is idle. The chain in front of them, from the ingress slice
through the parser to the distributor's halves, shows its data at those
ports a few cycles later, so it keeps its loads as well.

The top's tree went from 11.03 mW to 8.02 mW and its register clock pins from
23.57 to 9.77 mW, while its 747 gates add 2.79 mW. A larger share of bits a
gate was tried in synthesis: with a limit of 32 bits a gate it built 575
gates in place of 747, and no more with higher limits, since the gate's drive
sets the split.

Lane
~~~~

Each row is a lane build with the changes up to it, judged by the sign-off's
power check (``signoff run signoff/lane.toml --only power``) on the working
build of that commit. The commits are those of the main line.

=================================================  ========  ======  ================================
Change (commit)                                    Lane mW   Saving  Run
=================================================  ========  ======  ================================
Release 1.3                                        57.74             release run, 6e2701c
Stores capture read data only after a read, one    48.29     9.45    power run 1
enable a context's written mask (a3a4410); pivot
unit, entry unit and schedule load their stages
only when valid (594ad73, 0eec7c5, 888b5d1)
Command unit's shared x and diagonal write data    46.84     1.45    power run 2
change only for a write to the row (b82caa9);
initial diagonal sampled only until ready
(8946bb7); old entries in a ring of eight words
(12af1dd)
Factor store's restore stages move only with a     45.96     0.88    power run 3
restore step (e0b7f2e)
Complex multipliers load each stage with its slot  45.47     0.49    power run 4
valid (877f337); entry index in the ring
(9cfb411); reciprocal's last stage (4186274)
The same RTL on the flow of commit 27cfa7a (scan   44.89             lane whole run, not recorded
chains in the new order, new tie order)
Reset synchroniser held at rst_n, repair on the    44.77     0.12    power run ``rev_power``
global routes with a load margin (working copy
of 2e01146)
Pivot unit, schedule, reciprocal and inverse       49.44     -4.67   lane whole run of make signoff
square root load every cycle again (2f5e976);                        at aae2408
capture flops beside their pins (2e01146)
=================================================  ========  ======  ================================

Power runs 1 to 4 were made on a working build of the lane beside the main
line, on the flow of commit 33f09ce. The pivot unit's, schedule's and
reciprocal's holds saved 4.67 mW a lane, and they were withdrawn all the
same, because they made the gain write's valid invisible at every port: a
gain written outside its cycle rewrote the held value into the held slot. The
sign-off's mutant draw holds that valid stuck at 1 (mutant 31), which
test=complex caught in release 1.3, and with the holds it survived, so that
the lane's mutant bar failed at 25 of 30 (at least 26). The testbench is
locked, so no better test could answer it, and the six seeds 2 to 7 of every
test left it alive as well. Without the holds the bar holds again (26 of 30),
and the tracker stays within its target. The commit of the withdrawal
(2f5e976) says that the holds saved nothing: that comparison read a power run
whose build had been made in the wrong checkout, and the figures above
replace it.

Causes not acted on
~~~~~~~~~~~~~~~~~~~

The clock tree was left as the tree builder makes it. With the gates in, the
top's tree fell from 11.03 to 8.18 mW and the lane's from 8.92 to 8.45 mW, and
the target was met without a change to the tree's build. A larger share of
bits a gate, which would take gates off the main tree, was tried in synthesis
only (above). The spare flops stay on the tree (cause 8), the memory enables
match the schedule (cause 9), and the tone register carries the stream (cause
10). Left undone in the lane: isolating the gain and beta write data a column
(about 250 gates for about 0.25 mW) and a second select for the pivot unit's
held operands (about 0.46 mW).

The flow's own estimate
~~~~~~~~~~~~~~~~~~~~~~~

``make workload-activity`` runs the testbench's workload on the RTL with SAIF
tracing (``scripts/workload_activity.sh``), ``scripts/workload_saif.py`` maps it
onto each level's instance names, and ``make lane-power-estimate STAGE=...`` and
``make tracker-power-estimate STAGE=...`` time a stage in OpenROAD at the
typical corner with it (flow/lane/power.tcl, flow/tracker/power.tcl). On
release 1.3's layouts, rebuilt from commit ece6312 with 4 threads:

=================================  =========  ========
Stage                              Lane (mW)  Top (mW)
=================================  =========  ========
Placement (ideal clock, no tree)   52.5       35.3
After the tree                     63.7       47.6
Global route                       63.9       47.7
Final                              63.5       48.4
Sign-off's power check, same       57.74      44.80
layout
=================================  =========  ========

With the sign-off's own activity and parasitics the same scripts give the
sign-off's figures exactly, so the gap is the activity that the timer
propagates into nets that the RTL run does not name: combinational logic reads
20 to 30% high, while the clock network, the memories and the registers read
from the file lie within 1 to 8%. The estimate can therefore rank changes of
gating, clocking and memory or register activity, and not changes of logic
alone. It came after the changes above, which the sign-off's check judged
one by one, so no change in this record was chosen by it. 783 lane registers
get no activity from the file: the 512 of the result buffer, which synthesis
names differently, and 271 whose names hold a ``/``, which SAIF cannot carry.
