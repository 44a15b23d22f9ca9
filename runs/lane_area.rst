Lane area recovery
==================

Release 1.0 left the lane at 50,228 logic cells in the size check's count,
where the requirements planned about 18,000, and the lane's outline set the
tracker's. This record covers the recovery for release 1.1: where the cells
were, the three RTL changes that removed them, the proof that no port moved,
and the checks of the sign-off on the new RTL. The new outlines, the seed
check and the layout runs follow in their own sections.

Where the cells were
--------------------

The lane of commit 7f60c43 (the RTL of release 1.0) was synthesized with every
module kept, by the same script and constraints as ``make lane-synth``. Each
row counts the module's own logic cells (cells less buffers and ties), without
those of the modules that it instantiates.

==============================  ===========  =========
Module                          Logic cells  Registers
==============================  ===========  =========
pivot_unit                      14,974       960
reciprocal, in pivot_unit       5,560        479
inverse_sqrt, in pivot_unit     1,208        228
lane_command                    10,693       3,572
complex multipliers, two        10,965       330
result_unit                     2,042        905
factor_store                    1,962        558
entry_unit                      1,546        688
diagonal_store                  977          584
others                          474          314
==============================  ===========  =========

Pivots issue at least four cycles apart, so each stage of the pivot unit, the
reciprocal and the inverse square root works one cycle in four. Two stages of
different pivots can be busy in the same cycle only when they are four or more
cycles apart in the pipeline, so any operator that one pivot uses only within
four consecutive cycles can be built once. The three changes below do that and
keep every latency. The command unit's contexts were left as they are: their
registers hold state that every slot can read, and the remaining gain lay in
the pivot path.

Reduction
---------

Each row is the lane's flat synthesis (``make lane-synth``), counted as the
size check counts it. The RTL changes are changes after freeze, made for this
recovery.

=======  ==================================================  ===========  =====
Commit   Change                                              Logic cells  Gain
=======  ==================================================  ===========  =====
7f60c43  Release 1.0                                         50,228
873b354  Reciprocal as one radix-4 engine, three digits a    46,995       3,233
         cycle in the four cycles after its start
8af4da1  Inverse square root as two stages and one loop      46,529       466
         block for its stages 2 to 5
516e76d  Pivot unit: one multiplier for both squares and     43,624       2,905
         alpha times the magnitude, one for both parts of
         beta
=======  ==================================================  ===========  =====

The lane falls by 6,604 logic cells, 13.1%, against the 10% (at most 45,200)
that this recovery set out to reach. The flat netlist has 45,003 cells, 8,154
of them registers (8,772 before), and 1,445,868 um2 with the macros
(1,537,961 before). Synthesis estimates the clock met with 0.08 ns to spare.

The reciprocal keeps the divisor and three times the divisor from its start,
and finds three radix-4 digits (four compared remainders each) in each of the
next four cycles, 24 quotient bits. The first quotient bit is set only for a
divisor of 2^23, so it is not stored. Each cycle's path is three radix-4 steps,
where the old stage had four radix-2 steps in a row, and a synthesis of only
the reciprocal's paths gave +0.308 ns, against +0.105 ns before. The inverse
square root takes two root bits at its start and two in its first stage, then
three in each of its stages 2 to 5 on one shared block. The pivot unit forms
the real square at T+1, the imaginary square added to it at T+2, and alpha
times the magnitude at T+4 on one 28 by 29 bit multiplier, and the real and
imaginary parts of beta at T+16 and T+17 on one 28 by 21 bit multiplier.
alpha is therefore read at T+4, one cycle later, which the assertion
``alpha_steady`` holds. Each unit has an assertion that stops a start which
would find it busy.

Each unit was compared with its release 1.0 version in a testbench of its own
before it was committed: the reciprocal on every normalised mantissa and zero,
the inverse square root on every quotient and shift that the pivot unit can
give, both at start spacings of four to nine cycles, and the pivot unit on 1.6
million random pivots with saturation, clears and the least issue spacing. The
outputs were equal in every cycle in which their valid is high. Outside those
cycles the data outputs of the new units differ, and the command unit reads
them only with their valid. Those testbenches were first kept outside the
repository. They now stand in tests/unit_compare, and ``make unit-compare``
takes the release 1.0 units from commit 9fafaf1 and runs them beside the
current ones on the corner values, a strided sample of mantissas and
diagonals and 1.6 million pivots, in the simulator and in Verilator (80 s, 12
of 12 runs equal). With ``UNIT_COMPARE_FULL=1`` it sweeps every mantissa and
diagonal as the first runs did (29 minutes, 12 of 12 equal). Its whole 1.0
pivot path differs from the first pivot comparison, which paired the 1.0 pivot
unit with the new reciprocal and inverse square root.
``make unit-compare-bad-input`` plants one fault in each unit and fails
without the release commit (4 of 4 cases fail as they should).

Ports
-----

``make port-trace`` (tests/port_trace/README.rst) records every port of the
four lanes and of the tracker in every cycle of the twelve testbench runs and
of the lane smoke test, on the RTL of release 1.0 and on the new RTL, and
compares them. On the RTL of commit 516e76d::

  PASS  workload    equal over 12060 cycles in 5 instances
  PASS  reject      equal over 37136 cycles in 5 instances
  PASS  lane_smoke  equal over 2564 cycles in 1 instance
  port trace: base 9fafaf1, new rtl, builds 273 s, runs 14 s, wall time 288 s
  13 passed, 0 failed

The ten other runs are equal as well. Its bad-input test fails for each
planted cause, among them RTL whose event beats differ only at a lane port.

The unit tests (tests/unit) start the reciprocal and the inverse square root
at most once every four cycles, as the pivot unit does, and read alpha four
cycles after a pivot's issue. All 15 runs pass.

Sign-off on the new RTL
-----------------------

``signoff run signoff/lane.toml --only size,design,bench,coverage,mutants``
on commit 516e76d:

=========================  ======================================
Check                      Result
=========================  ======================================
size                       43,624 logic cells (at most 54,000)
bench                      15 of 15, sweep of 2,304 cycles
coverage                   99.46% of lines, 98.38% of branches
mutants                    26 of 30 caught (3 equivalent)
control mutants            19 of 20 caught (1 equivalent)
=========================  ======================================

Four survivors are the ones of release 1.0 under new numbers (``sts_reject``
without reset, the first stage of the lane's reset synchroniser without reset,
the factor clear taken as busy only in its last cycle, the second x beat also
staged on the first), judged in tb/README.rst. The new survivor inverts bit 0
of the pivot unit's magnitude register. It moves a new diagonal by one LSB,
which the testbench runs never show at a port. The pivot unit's own test
catches it (2,576 errors in 3,988 checks at seed 1), and tb/README.rst says
so.

Outline
-------

The floorplan stage derives the outline from the netlist, as for release 1.0
(runs/lane_outline.rst). The first routed lane of the folded RTL, at the 8.5%
allowance of release 1.0, held 52.70%, outside 52% +/- 0.5. Its tree, hold
and repair cells added 10.0% to the scan netlist's cell area, so the allowance
is now 10%, and the routed lane holds 52.09% (``make lane-check-final``).

=====================================  =====================  =====================
Figure                                 Release 1.0            Folded RTL
=====================================  =====================  =====================
Cell area as scan netlist (um2)        986,631                891,017
Allowance for tree, hold and repair    8.5%                   10%
Lane die (um)                          1,807.68 x 1,527.12    1,745.28 x 1,481.76
Lane die area (um2)                    2,760,521              2,586,086
Routed utilization                     52.38%                 52.09%
Tracker die (um)                       2,097.12 x 6,297.48    2,034.72 x 6,116.04
Tracker die area (um2)                 13,206,571             12,444,429
Tracker height over width              3.003                  3.006
=====================================  =====================  =====================

Both dies stay within the die-area goals of the limits (2,790,000 and
13,300,000 um2). The lane keeps its pins, their sides and layers, and its
macro column, which now leaves 308 um open above the diagonal memory.

Tone pins
---------

On the smaller outline, detailed routing of the lane ended with about 200
faults, every one at the tone pins of the north and south edges (Metal3
spacing, Via3 cut spacing, Metal4 minimum step). The pins were the smallest
that the kit allows, 0.2 by 0.72 um, so only one Metal3 track crossed each of
them, and the router reached each Metal4 pin with a Via3 down to that track.
At a pin pitch of 0.48 um the vias of neighbouring pins then stood too close.
Release 1.0 routed the same pins on its outline, but only just, and the
following were tried on the new outline without a change in the count: the
tone output buffers placed above their pins, a corridor 140 um wide, two rows
kept free at the pins, and a global routing capacity of its own for the
corridor's Metal2 and the pin band's Metal3 and Metal5.

The tone pins now reach 1.26 um into the die, so that three Metal3 tracks
cross each of them. Detailed routing then leaves no fault after its first
iteration. Some routes enter a pin at two points and close a ring through the
pin's own metal, which is no open or short. The flow's own wiring check counts
such a ring as it counts one inside a cell pin of the net, instead of as a
fault.

Seed check
----------

``make lane-seed-check`` places the lane with seeds 1, 2 and 3 and carries
each through detailed routing (runs/excerpts/lane_seed_check.txt). The flow
uses seed 1.

====  ===========  ===========  ===========  =========  ==============  ==============
Seed  Global       Scan         Detailed     Tree       Global route    Detailed route
      placement    stitching    placement
====  ===========  ===========  ===========  =========  ==============  ==============
1     -0.515       -0.747       -0.204       +0.253     +0.263          +0.143 / +0.101
2     -0.597       -0.696       -0.088       +0.187     +0.110          +0.162 / +0.102
3     -0.451       -0.667       -0.077       +0.368     +0.022          +0.241 / +0.102
====  ===========  ===========  ===========  =========  ==============  ==============

The placement columns are the worst setup slack with ideal clocks and
estimated wires, before any timing repair. From the tree on they are setup at
the slow corner after the stage's repair, and the last column adds hold at the
fast corner, on the router's extraction. Every seed routes with no fault and
closes with at least 0.128 ns of setup and 0.101 ns of hold.

The worst path after placement is now, for every seed, a bank's capture flop
to the entry unit's first product, where it was the reciprocal before. The
capture flops stand at the banks' pins, and the entry unit about 800 um to the
west, between the banks and the command unit's x registers. The capture flop
(``sg13g2_sdfrbpq_1``) drives about 0.2 pF there, about 1.1 ns, until the tree
stage's repair sizes and buffers it. The reciprocal's paths no longer appear
among the worst.

Sign-off figures and flat timing
--------------------------------

The sign-off command recorded the figures of both levels from the layouts of
commit 27e8326 (``--record``, with the checks that give them), and ran the lane
whole under the release bars before the release run. The flat timing across
both levels (``make flat-timing``) read those runs' netlists and parasitics.

============================  ================  ================
Figure                        Release 1.0       Folded RTL
============================  ================  ================
Lane setup slack              +0.300 ns         +0.057 ns
Lane hold slack               +0.091 ns         +0.090 ns
Lane power at the workload    67.8 mW           56.3 mW
Lane cell area                1,078,400 um2     981,997 um2
Lane wire length              3.86 m            3.62 m
Tracker setup slack           +0.826 ns         +0.792 ns
Tracker hold slack            +0.139 ns         +0.147 ns
Tracker power, four lanes     314.1 mW          266.8 mW
Tracker strip power           42.9 mW           41.6 mW
Flat setup, func              +0.096 ns         +0.062 ns
Flat hold, func               +0.005 ns         +0.064 ns
Lane port bits over budget    0 of 3,388        0 of 3,388
============================  ================  ================

The lane's worst setup path runs from ``scan_in[2]`` to the scan input of the
first flop of its chain in func mode, where the port's budget leaves 2.25 ns,
at +0.057 ns. Its worst path between registers has +0.274 ns (bank 0's read
data into its capture flop). The lane's power falls by 17% with the cells. The
tracker's power counts each lane with the figure of the lane's own whole run
(56.3 mW), so its 266.8 mW hold the strip and four lanes. The lane's whole run
under the release bars ended SIGNOFF PASS (30 checks) on these layouts before
the release run.

The release run checks DRC with the kit's main rules only. The lane's GDS of
these layouts was also checked with the extra rules, in a run of the drc check
alone (``signoff run signoff/lane.toml --only drc``): 862 KLayout rules, no
violation, density not checked. The same run on the tracker's GDS was stopped
unfinished, to leave the machine to the release run.

Flat hold at release 1.0
------------------------

Release 1.0's flat run gave +0.005 ns of hold, where the lane's own sign-off
gave +0.091 ns. runs/flat_timing.rst (section Hold at the fast corner) gives
the cause: the +0.005 ns was the output hold check of the tracker's
``coef_addr[9]`` against its budget, with the reference pin in lane 3, not a
path inside a lane, and the lane's own worst hold path lost 21.7 ps in the flat
run because the flat script reads the kit's cell Liberty (revision 0.1.4, with
input capacitance ranges) where the sign-off reads the platform's (0.1.3). On
the layouts of release 1.1 the flat run's worst hold is +0.064 ns, into bank
3's write data pin inside each lane, a path that the lane's own sign-off times
at +0.090 ns or more.
