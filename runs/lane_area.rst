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
them only with their valid. Those testbenches are not part of the repository.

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
