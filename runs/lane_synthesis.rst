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
