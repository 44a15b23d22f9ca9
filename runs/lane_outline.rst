Lane outline
============

The lane's outline follows from its netlist. Its height is fixed by the macro
column, and its width is chosen so that the routed lane lands at 52%
utilization. Utilization is the standard-cell area of the routed lane, fill
and decap excluded, divided by the core area that the macros leave free
(specification, section Floorplan). The floorplan stage computes the width
from the synthesized netlist and writes the figures to
``build/lane/reports/outline.rpt``.

Height
------

The column holds, from south to north, a channel along the south edge, the
diagonal memory, bank 3 (MX), a pin channel, bank 2 (R0), bank 1 (MX), a pin
channel and bank 0 (R0). Each macro is placed on a whole row (3.78 um), so
every gap is rounded up.

================================  ==========
Item                              Height (um)
================================  ==========
South channel                     26.46
Diagonal memory                   118.78
Gap to bank 3                     17.30
Bank 3                            219.77
Pin channel, banks 3 and 2        59.95
Bank 2                            219.77
Gap to bank 1                     14.59
Bank 1                            219.77
Pin channel, banks 1 and 0        59.95
Bank 0                            219.77
North margin                      25.93
Core (318 rows)                   1,202.04
================================  ==========

Width
-----

The netlist's cells are counted at the area of their scan twins, since every
flop is swapped before placement. An allowance of 18% covers the clock tree,
hold buffers and timing repair, from the 15 to 20% that such steps have
added on this kit. The core width W then satisfies

    routed cell area / (W x core height - macro area) = 0.52

so W = (routed cell area / 0.52 + macro area) / core height, rounded up to a
whole site (0.48 um). A core must also hold at least 120 um of logic west of
the column, the column itself with its halos and the 120 um corridor, which
gives the least width.

======================================  ===========
Figure                                  Value
======================================  ===========
Flops mapped to scan twins              10,123
Standard-cell area as scan netlist      1,142,159 um2
Allowance for tree, hold and repair     18%
Expected routed cell area               1,347,748 um2
Macro area (four banks, one diagonal)   673,450 um2
Core height                             1,202.04 um
Derived core width                      2,716.44 um
Least core width                        937.49 um
Core width                              2,716.80 um
Core area free of macros                2,592,252 um2
Utilization of the scan netlist         44.1%
Die, with 4.8 um and 3.78 um margins    2,726.40 x 1,209.60 um
======================================  ===========

These figures come from the run of commit a5e9de7, whose netlist has 60,357
cells. After detailed placement the standard cells cover 1,193,235 um2,
46.0% of the free core, so repair and buffering up to then have used 4.5% of
the 18% allowance.

The width is three times the sketch of the plan because the lane has three
times the cells that were expected. Most of the logic region therefore lies
far west of the column, and the bank read data crosses up to about 1 mm of
wire to the entry unit. Should the netlist shrink, the same derivation gives the new width, and
you only need to rerun the flow.

Not checked
-----------

The 52% holds only once the lane is routed, which this flow does not reach
yet. Check the allowance against the routed standard-cell area, and adjust
``repair_allowance`` in the Floorplan section of ``flow/lane/settings.tcl``.
