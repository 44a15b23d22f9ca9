Lane synthesis
==============

The lane was first synthesized from its RTL once ``rtl/lane.sv`` elaborated,
with the slow corner (1.08 V, 125 C), the func-mode constraints and every
register of the source kept. This record gives the cell counts of that run
and of the run that added clock gates, and the cells of each module.

You can repeat the current run with ``make lane-synth``. The netlist and its
reports are written to ``build/lane/synth``.

First run and clock gates
-------------------------

The first run inferred no clock gate. Synthesis treats every enable behind the
reset as untimed while the constraints bound the reset input by a maximum
delay, so each enable stayed a multiplexer in front of its flop. Synthesis now
drops that one exception and times the reset input by its input delay, while
the layout still reads the constraints whole. The second column is the same
RTL as the third, read with the constraints whole.

=========================  ===========  ===================  =============
Figure                     First run    Constraints whole    Current flow
=========================  ===========  ===================  =============
Commit                     3375afa      54f46b6              54f46b6
Cells                      69,777       70,880               60,357
Registers                  10,075       10,123               10,123
Inferred clock gates       0            0                    887
Gated register bits        0            0                    5,032
Area with macros (um2)     1,729,899    1,744,359            1,668,394
=========================  ===========  ===================  =============

The RTL changed between the first and the later runs, which adds 48 registers.
The 887 gates of the current run hold 5.7 bits each on average. Their test
enables are tied by synthesis and moved to ``scan_en`` by the scan swap.

Note that the lane has about three times the 18,000 to 25,000 cells that its
outline was first planned for, so the outline derivation (runs/lane_outline.rst)
gives a lane much wider than the plan's sketch.

Cells by module
---------------

A flat netlist gives its gates no module, so the table comes from a build of
the same RTL that keeps every module. That build has 61,087 cells, 1.2% more
than the flat one. Each row counts the module's own cells, without those of
the modules that it instantiates. The four bank wrappers and the six clock
gate wrappers are counted together, and the wrapper rows include the SRAMs'
area.

===============================  ======  =========  ==========
Module                           Cells   Registers  Area (um2)
===============================  ======  =========  ==========
lane_command                     12,158  3,404      265,762
pivot_unit                       19,015  1,455      238,035
reciprocal, in pivot_unit        7,124   1,198      114,278
inverse_sqrt, in pivot_unit      1,991   295        30,444
entry_unit                       1,625   848        49,603
u_first_product, in entry_unit   5,808   192        62,425
u_second_product, in entry_unit  7,002   208        74,965
factor_store                     2,064   558        42,419
sram_2p_512x32, four             168     0          603,791
diagonal_store                   1,033   584        34,624
sram_1p_256x48                   26      0          71,033
result_unit                      2,150   905        59,457
lane_schedule                    219     48         3,859
tone_stage                       269     269        13,178
reset_sync                       5       2          129
clock_gate, six                  6       0          185
lane, own cells                  424     157        9,469
Total                            61,087  10,123     1,673,657
===============================  ======  =========  ==========

The pivot unit with its reciprocal and inverse square root holds 28,130 cells,
almost half of the lane, and the command unit with the four contexts another
12,158. At the run of the current flow ``rtl/result_unit.sv`` was not yet
under version control. It was committed unchanged in 72c8b31, so the figures
hold for the RTL of that commit.

Number of multipliers
---------------------

The entry unit's two complex multipliers (``MULTIPLIERS`` = 2) hold 12,810
cells, a fifth of the lane. One multiplier would save about 6,400 cells, but
an entry would then take two cycles, a group 64 and a sweep 4,096, against the
2,304 cycles that the specification asks for. Three multipliers gain nothing
under single issue. ``MULTIPLIERS`` therefore stays at 2, and the distance to
the planned 18,000 cells a lane lies elsewhere: the pivot unit (28,130 cells,
of which about 1,000 registers carry operands through the reciprocal) and the
four contexts of the command unit (3,404 registers). These are the places to
reduce the lane, and the size check of the sign-off (at most 1.5 times the
36,000 cells that the lane's limits plan) stands open until then.

Reduction below the size bar
----------------------------

The size check of the sign-off counts the logic cells of the synthesized
netlist (its cells less buffers, tie cells and macros) against 54,000, which is
1.5 times the 36,000 cells that the lane's limits plan. The current flow of
commit 1b93270 gave 58,574 and failed it. Nine changes to the RTL bring the
lane to 50,737 logic cells. The synthesis script and its register policy are
unchanged, every port of the lane keeps its behaviour cycle by cycle, and
``MULTIPLIERS``, the slot table and the 16 cycles of the pivot loop stay as
they are.

Most of the excess lay in registers that carried operands down the pivot
pipeline and in multipliers that one pipeline stage can lend to another.
Pivots issue at least four cycles apart, and the pivots of one context at least
16 cycles apart. The pivot unit therefore keeps the pivot and the old diagonal
of each context in a small table from issue to T+15, reads alpha from the
context a second time in the last reciprocal stage, and lets one multiplier
form alpha q at T+14 and w d_j at T+16. That change alone removed 1,300
registers, 644 of them in the reciprocal's tag. The other large gains came from
products that had been split in halves where one product fits the stage, from
a complex multiplier with three products instead of four, and from the context
registers of the command unit. Their write data is now shared by the four
contexts, except on the x rows (4, 6 and 7) and the diagonal (2) that a load
can meet in the same cycle as a write of another context.

=======  ================================================  ===========  =====
Commit   Change                                            Logic cells  Gain
=======  ================================================  ===========  =====
1b93270  Current flow before the reduction                 58,574
da9dcbd  Reciprocal and inverse square root carry only     58,157       417
         the bits that can be set
d2fc45a  Pivot table per context, alpha read again, one    54,403       3,754
         multiplier for T+14 and T+16
0ec1a75  Shared write data of the context registers        53,698       705
951680a  Complex multiplier with three products,           52,794       904
         beta_I + beta_Q kept in the contexts
4c1e834  w pr and w pi each as one product at T+16         51,945       849
4a9fdcc  x_i read from the context at T+4                  51,845       100
261c649  Alpha times magnitude as one product at T+3       51,661       184
f5edc2a  Each square of the pivot as one product at T+1    51,197       464
69ae433  Bit 23 of the normalised divisor taken as one     50,737       460
=======  ================================================  ===========  =====

One more idea was measured and dropped. A single 28 by 26 bit product for the
shared multiplier, instead of two halves summed in the next stage, gave 76
logic cells more.

The flat netlist of commit 69ae433 has 52,278 cells, 8,772 of them registers,
and an area of 1,537,961 um2 with the macros. Synthesis reports the clock met
by its estimate of the layout::

  Note: [FLOW-040] 52278 cells, 8772 of them registers, area 1537961.0; the clock of 8.50 ns is met with 0.17 ns to spare

The latest path stays in the reciprocal, between the remainders of two stages.
Over the nine runs the estimate moved between 0.01 ns and 0.20 ns to spare with
changes elsewhere in the lane, against 0.13 ns before the reduction. Placement
of the new netlist on the same outline (``make lane-place``, seed 1) meets the
clock with +0.454 ns after global placement, +0.436 ns after scan stitching and
+0.322 ns after detailed placement, where the worst path runs from the divisor
to the remainder of the reciprocal's second stage, as before (+0.380 ns).

The table below gives each module's own cells in the build that keeps every
module, before and after the reduction. That build counts 61,087 and 52,773
cells. The wrapper row holds the four bank wrappers, the diagonal memory's
wrapper, the tone register, the reset synchronizer and the six clock gate
wrappers.

===============================  ================  ================
Module                           Before (cells /   After (cells /
                                 registers)        registers)
===============================  ================  ================
lane_command                     12,158 / 3,404    11,660 / 3,572
pivot_unit                       19,015 / 1,455    15,181 / 960
reciprocal, in pivot_unit        7,124 / 1,198     5,493 / 479
inverse_sqrt, in pivot_unit      1,991 / 295       1,233 / 228
entry_unit                       1,625 / 848       1,600 / 688
u_first_product, in entry_unit   5,808 / 192       5,194 / 159
u_second_product, in entry_unit  7,002 / 208       6,044 / 171
factor_store                     2,064 / 558       2,123 / 558
diagonal_store                   1,033 / 584       1,033 / 584
result_unit                      2,150 / 905       2,140 / 905
lane_schedule                    219 / 48          212 / 40
Wrappers and tone_stage          474 / 271         474 / 271
lane, own cells                  424 / 157         386 / 157
Total                            61,087 / 10,123   52,773 / 8,772
===============================  ================  ================

The command unit gained 168 registers for beta_I + beta_Q and still lost 498
cells through the shared write data. The reciprocal now assumes a normalised
divisor. A clear to a zero diagonal is the one case that gives it a zero
mantissa, which it takes as 2^23, and the gain of that diagonal saturates to
65,535 regardless of the quotient.

Every change passed the unit, memory and lane tests and the 12 runs of the
testbench. Each was also compared with the RTL of commit 1b93270 by a monitor
on the ports of the four lanes, in all 12 runs of the testbench with assertions
on, and the traces were equal in every cycle. That monitor is not part of the
repository.

The sign-off's size check now passes with 50,737 logic cells against 54,000,
so its open row is gone. Its design, bench, coverage and mutant checks pass on
the final RTL.

=========================  ======================================
Check                      Result
=========================  ======================================
size                       50,737 logic cells (at most 54,000)
bench                      15 of 15, sweep of 2,304 cycles
coverage                   99.44% of lines, 98.27% of branches
mutants                    27 of 30 caught (at least 26)
control mutants            19 of 20 caught (at least 14)
=========================  ======================================

The whole sign-off was not repeated, so routing, timing after routing,
equivalence and the gate-level runs are unchecked on this netlist, and the
outline still comes from the netlist of commit c178d41.
