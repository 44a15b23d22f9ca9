Spare cells and the revision field
==================================

Release 1.2 adds spare cell modules to both levels and a metal revision field
to the ID register, so that a functional fix can be made in the metal layers
alone (Cholesky precoder tracker: specification, sections Spare cells and
Metal revision field). The lane's RTL is that of release 1.1. The tracker's
RTL changes only for the field.

Grid on the outline of release 1.1
----------------------------------

The first trials placed modules on the lane's layout of release 1.1 after
global placement and legalized it, then measured the reach (the farthest kind
of the best module) from every cell.

=====================================================  =======  ===========  ==============
Grid                                                   Modules  Worst reach  Cells over 100
=====================================================  =======  ===========  ==============
170 x 85 um, points at a quarter pitch from the edges   133      127.9 um     101
170 x 85 um, grid on the core's edges                   152      109.6 um     28
the same, points moved up to 110 um off macros          158      103.9 um     20
the same, holes filled where no module reaches 96 um    162      93.7 um      0
=====================================================  =======  ===========  ==============

A grid whose first points stand a quarter pitch in from the core leaves the
core's west edge 126 um from the nearest module, and a grid point over a bank
that cannot move into a pin channel leaves a hole at the bank's edge. Starting
the grid on the edges and filling the holes that the sampled rows show closed
both. The 162 modules took 3.0% of the scan netlist's area, which became the
outline's allowance for spares (lane 1,763.04 x 1,496.88 um, tracker
2,052.48 x 6,176.52 um).

Lane
----

The first lane run on the new outline (commit 5d3922e without its later
fixes) routed clean, but the spare check failed.

::

  check_spares: FAIL reach        55,024 cells judged against 162 modules, worst 415.9 um at input10265 (1756.3, 1491.2 um, module r13c09), 598 over 100 um

The tone input buffers and the west port buffers come with the clock tree
stage, after the spares, in rows where global placement had put no cell, and
the grid points there had been left out as needing no module. Ports now count
as cells when a grid point is judged, and the next run held 170 modules.

Sign-off's gate-level simulation of that run then stopped at the netlist:

::

  ERROR: Cannot add cell `\spare_r00c00_high' because a signal with the same name was already created

The tie nets had the names of their tie cells. They are now named
``spare_rNNcNN_low0_net`` and so on, and the lane was routed again from its
detailed placement.

Tracker
-------

The tracker's first runs stopped twice before routing. A module that stood
across a fence's edge failed the legalizer's region check (DPL-0033, 114
cells), and modules in the 20 um gap between the strip and the lanes failed
the blockage that the tree stage puts there. Region edges are now walls for
the module search, and the gap is kept free of modules.

The reach then set the number of modules.

===================================================================  =======  ==========  ==============
Grid at the tracker                                                  Modules  Spare area  Cells over 100
===================================================================  =======  ==========  ==============
170 x 85 um, grid points with no cell or port within reach left out   181      5.84%       47
130 x 105 um, fitted to the strip, the same rule                      192      6.21%       35
130 x 105 um over every row apart from the gap                        205      6.59%       0
===================================================================  =======  ==========  ==============

Repair and the tree put buffers in parts of the strip and of the port rows
where global placement had left no cell, so only a grid over every row meets
the reach. The share of 6.59% is over the specification's 3% and stays listed
in signoff/pending. A 250 um strip that holds cells along 6.2 mm needs about
136 modules (4.4%) however they are placed, before the port rows.

Sign-off on the working build
-----------------------------

A whole run of the lane on these layouts passed 29 checks, the kit's extra
DRC rules among them, and failed only the record of its main figures, which
the spares and the new outline had moved.

::

  FAIL  record       12 of 16 items passed, 0 s
          fail cell_area_um2: 1.0126e+06, recorded as 9.82e+05 (within 1.96e+04)
          fail die_area_um2: 2.6391e+06, recorded as 2.5861e+06 (within 5.17e+04)
          fail power_mw: 57.737, recorded as 56.312 (within 1.13)

A run of the tracker on its main checks then failed two.

::

  FAIL  design       13 of 14 items passed, 2 s
          fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/revision_field.sv:9 `ifdef SYNTHESIS
  ERROR lvs          10 of 11 items passed, 776 s
          error inside/lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The revision field had kept its tie cells in a synthesis branch, because the
testbench's own file list holds no tie cell models. The cells now stand in
every tool's view of the RTL, and models of the two cells stand in rtl/,
where the testbench reads every source file, while synthesis and the design
description leave them out. The synthesized netlist came out equal, so no
layout changed. The tracker's LVS inside the lane needs a signed-off lane in
the same run, which the lane's record failure had withheld. Its equiv, rtl,
slack (45 items), gate-level simulation, power and IR checks passed.

The figures of both levels were then recorded with ``--record`` on the checks
that give them, and committed at f174f6f before the release run.

After the release run the tracker's DRC ran alone on the working build's GDS,
which equals the release's, with the kit's extra rules as well as the main
ones. It passed in 31 minutes, with the lane taken as a block whose DRC, the
extra rules included, had passed in the lane's own whole run.

::

  PASS  drc          3 of 3 items passed, 1833 s
          note: black boxes, not checked inside: lane (passed in build/signoff/lane/report.json)
          note: density was not checked

Figures of the working build
----------------------------

================================  ==================  ==================
Figure                            Lane                Tracker
================================  ==================  ==================
Modules                           170                 205
Spare area                        28,377 um2, 2.80%   34,220 um2, 6.59%
Worst reach                       97.9 um             97.6 um
Routed utilization                52.25%              n/a
Router's setup, slow corner       +0.215 ns           +0.009 ns
Router's hold, fast corner        +0.102 ns           -0.073 ns
================================  ==================  ==================

The tracker's router timing is against the layout constraints, which keep
0.15 ns more than the specification at the ``tone_out`` ports, as in release
1.1. Sign-off is the judge there.
