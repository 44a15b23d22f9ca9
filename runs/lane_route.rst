Lane routing
============

The placed lane of the lane placement record was taken through the clock tree,
timing repair, global routing, antenna repair, detailed routing and fill, with
``make lane-route`` on 6 threads from commit 561cd79. Each stage writes its
database and DEF to ``build/lane`` (``7_cts`` to ``10_fill``), its reports to
``build/lane/reports``, and the picture of the routed lane to
``lane_routed.png`` there. Every stage times the lane at the slow and the fast
corner together, with the slow and fast views of the cells and the SRAMs.
Placement and routing times are estimates up to global routing and come from
extracted wires after detailed routing. The four stages and the picture took 75 s.

Timing by stage
---------------

Slacks are in ns. Before the tree the clock is ideal, and from the tree on the
constraints are read again with the tree built, so that the port budgets count
from the mean clock arrival.

===================================  ========  ========  ========  ========
Stage                                Setup     Hold      Setup     Hold
                                     slow      slow      fast      fast
===================================  ========  ========  ========  ========
Detailed placement, ideal clock      +0.380    -0.528    +2.951    -0.212
Clock tree, before repair            +0.174    -0.575    +2.733    -0.320
Clock tree, after repair             +0.505    +0.241    +2.657    +0.100
Global routing, before repair        +0.496    -0.310    +2.734    -0.135
Global routing, after repair         +0.447    +0.234    +2.734    +0.093
Detailed routing, before repair      +0.449    +0.181    +2.788    +0.058
Detailed routing, after repair       +0.449    +0.255    +2.788    +0.101
===================================  ========  ========  ========  ========

Hold was repaired with a margin of 0.1 ns at both corners. The hold misses
after the tree (TNS -32.3 ns at the slow corner) are mostly at the SRAM data
and address inputs, whose hold time in the slow view is about 1 ns, and the
delay cells for them stand in the pin channels. Repair added 354 hold cells
after the tree, 181 at global routing and 11 on extracted wires.

Clock tree
----------

The tree has 1,848 buffers on 8 levels, with at most 8 sinks on each net, as
Liberty's fanout limit asks. The skew is bounded at 0.15 ns, since the tree
builder otherwise spends skew on data paths. The builder reports a skew of
148 ps and a largest slew at a register of 125 ps at the slow corner. Seven
gated clocks of 10 registers or fewer were left without a tree and got one
buffer each.

Insertion delay is the late arrival of the rising edge at the clock pin of
every flop and SRAM (10,132 pins), derates included.

=====================================  =====================  =====================
Figure                                 After the tree         After routing
=====================================  =====================  =====================
Slow: min, mean, max (ns)              1.467, 1.542, 1.665    1.333, 1.461, 1.607
Slow: spread (ns)                      0.198                  0.273
Slow: SRAM clock pins (ns)             1.467 to 1.551         1.398 to 1.435
Fast: min, mean, max (ns)              0.666, 0.714, 0.820    0.591, 0.633, 0.697
Fast: spread (ns)                      0.155                  0.106
Fast: SRAM clock pins (ns)             0.696 to 0.786         0.603 to 0.651
Port registers, farthest from mean     +0.066 slow,           +0.123 slow,
                                       +0.040 fast            +0.045 fast
=====================================  =====================  =====================

Insertion stays far below the 5.1 ns that the plan allows. The 601 registers
on port paths stay within 0.13 ns of the mean arrival, which the port budgets
count from. The timer's skew report gives larger figures (1.262 ns at the slow
corner and 0.680 ns at the fast one after routing, uncertainty included),
because it pairs a register with the clock pin of a clock gate, which the tree
reaches about 1 ns before the registers behind it::

      1.490 source latency beat_valid$_DFF_PN0_/CLK ^
     -0.438 target latency u_lane_command.u_staging_gate/u_cell/CLK ^
      0.250 clock uncertainty
    ...
      1.262 setup skew

Ports and antennas
------------------

Sign-off asks for a buffer at every port that switches, and the placed lane had
none on 393 ports. The clock tree stage therefore buffers every port (427
inputs and 416 outputs) before the tree is built. The tone input pins stand at
the north end of the corridor, where cells may not be placed, and the
legalizer threw their buffers out west into the pin channel between bank 0 and
bank 1. Global routing then overflowed there (3,353 tracks, 172 edges short of
real tracks), and detailed routing still had about 200 violations after 30
minutes, so that run was stopped. The buffers of those pins now go beside the
tone register, and the corridor wire runs from the pin to them.

The lane's abstract carries no antenna areas, so the top's router cannot see
the gates behind the lane's pins. A diode is placed beside the first gate of
each input pin (432 diodes) before global routing, with one site kept free
beside it. The router cured 120 antenna violations during detailed routing,
with 122 jumpers and one diode, and the check then finds none. The diode's
pin is drawn in three pieces, and on 6 nets the route enters two of them and
closes a ring of the net's own metal. These rings are no open or short, and
the stages count them apart from the wiring faults.

Routing
-------

The signal layers are Metal1 to Metal5, on tracks of 0.48 um in x and 0.42 um
in y. Global routing lowers the capacity of Metal2 by 0.65, Metal3 by 0.5 and
Metal4 and Metal5 by 0.15. Against that lowered capacity 1,198 tracks on 679
gcell edges overflow, at the tone output pins along the south edge of the
corridor and at the mouth of the pin channel between bank 3 and bank 2. Every
one of these edges has free tracks, and no edge is short of real tracks::

    [INFO GRT-9010] 679 gcell edges exceed the adjusted capacity by 1198 tracks; all have free tracks.
    Total          2220414        580679           26.15%             9 / 10 / 1372

The same placement routed without the lowered capacity overflows nowhere
(16.5% of the resources used), and its detailed routing took 24 s against 21 s
and ended 0.037 ns slower at the slow corner, so the flow keeps the
adjustments. Detailed routing ends with 0 violations. The routed lane has
4.23 m of wire and 575,532 vias, and 96,774 fill cells fill the rows. Fill
cells alone are used, since decap cells break rule M1.b. The router's rule
check of the filled lane finds no violation.

Worst paths
-----------

===================================================  ===================================================  ======  ======
Start point                                          End point                                            Corner  Slack
===================================================  ===================================================  ======  ======
``u_entry_unit.x_held_real[9][2]``                   ``u_entry_unit.u_second_product.imag_real[29]``      slow    +0.449
``u_factor_store.port_b_data[3][31]``                ``u_factor_store.g_bank[3].u_bank.u_macro`` (hold)   slow    +0.255
``cmd_data[112]``                                    ``beat_data[112]`` (hold)                            fast    +0.101
``res_ready``                                        ``u_result_unit.res_data[72]``                       fast    +2.788
===================================================  ===================================================  ======  ======

Sign-off on the filled lane
---------------------------

The checks placement, antenna, electrical, slack, clocks and routing of the
sign-off tool were run on the filled lane's DEF, with the lane's sign-off
configuration otherwise unchanged.

===========  ==================  ===============================================
Check        Result              Note
===========  ==================  ===============================================
placement    3 of 3 passed
antenna      1 of 1 passed
electrical   19 of 19 passed     18 of 19 before the port buffers (393 ports)
slack        39 of 39 passed     worst setup +0.554 ns, worst hold +0.097 ns
clocks       10 of 10 passed
routing      6 of 6 passed       some enclosure rules of the LEF not checked
===========  ==================  ===============================================

Sign-off extracts its own parasitics for each corner and times both modes.
Its worst hold slack (+0.097 ns) lies 4 ps under the flow's, and its worst
setup slack lies 0.1 ns over it.

Not checked
-----------

The extraction in the flow uses one set of rules for both corners, where
sign-off takes maximum RC at the slow corner and minimum RC at the fast one.
The typical corner was not timed in the flow. Shift mode is not repaired in
the flow; timed with its own constraints on the routed lane it has setup
+2.376 ns and hold +0.254 ns at the slow corner, and +6.822 ns and +0.101 ns
at the fast one.
Equivalence of the routed netlist with the RTL, the GDS, DRC, LVS, IR drop and
the timing views of the routed lane were not run. Setup repair after the tree
rebuilt 436 cones of logic, so the equivalence check of the final netlist
must be run before release.
