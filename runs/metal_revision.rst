Metal revision 1.3
==================

Release 1.3 changes what a write to COMMIT_COUNT, REJECT_COUNT or
MALFORMED_COUNT does: the counter takes the number of its events in the
write's own cycle instead of 0, so no event is lost, and the ID register reads
0x4A4E0002. The change is made in the tracker's metal layers alone, on the base
layers of release 1.2. The lane is release 1.2's.

The change
----------

In ``config_regs`` the three load values of a written counter change from 0
to ``{29'd0, commit_events}``, ``{29'd0, reject_events}`` and
``{31'd0, malformed}``, and ``REVISION`` from 0x01 to 0x02. The model's ID
changes with it, and its vectors were written again (one register word). The
testbench gains a directed test of the counters (tb/README.rst).

The start
---------

``make tracker-base`` clones the checkout at commit f174f6f into
``build/base/src`` and runs its own ``make tracker-final`` there, with the lane
of the checkout, which is unchanged. The base's final DEF has sha256
``fd8d82bec28eab0f...``, equal to that of the release 1.2 run
(``release12_build/tracker/final/tracker.def``).

The plan
--------

``scripts/eco_plan.py`` compared the next state of the 4,572 registers, 411
output ports (the scan outputs left out) and 1,728 lane inputs of the
synthesised revised RTL with the base's final netlist, over 32,768 random
vectors with the registers and inputs shared. Seven registers differ, and
nothing else. Each is a select between its old input and an existing net:

======================  ===========  ======  ====================  ====================  ========
Register                Select       Active  Event bit             Spare                 Distance
======================  ===========  ======  ====================  ====================  ========
``commit_count[0]``     ``_14521_``  low     ``commit_events[0]``  ``spare_r37c00_mux``  73.3 um
``commit_count[1]``     ``_14521_``  low     ``commit_events[1]``  ``spare_r37c01_mux``  168.2 um
``commit_count[2]``     ``_14521_``  low     ``commit_events[2]``  ``spare_r36c01_mux``  60.0 um
``malformed_count[0]``  ``_14624_``  low     ``malformed``         ``spare_r36c00_mux``  5.7 um
``reject_count[0]``     ``_14724_``  high    ``reject_events[0]``  ``spare_r35c00_mux``  101.8 um
``reject_count[1]``     ``_14724_``  high    ``reject_events[1]``  ``spare_r35c01_mux``  184.0 um
``reject_count[2]``     ``_14724_``  high    ``reject_events[2]``  ``spare_r38c00_mux``  205.8 um
======================  ===========  ======  ====================  ====================  ========

Distances run from the register to the multiplexer. The strip holds two or
three modules in a row, and the nearest pairs are given first, so the last
register of each counter takes a module up to 206 um away. The revision bits
0 and 1 change, and each swaps its two ties.

Routing the patch
-----------------

The first run rewired the database and routed incrementally, as a stage of the
flow does. It was clean, but the router moved 22 nets that the patch did not
touch, on every layer from Metal1 to Metal5, so every metal mask would have
changed. The flow now turns every net but the 34 that the patch touches into
fixed special wiring (each regular segment drawn with its half-width
extension, each patch rounded out to the grid), routes the 34 on Metal1 to
Metal3, and splices their routes back into the base's DEF.

* The first such run ended with 4 markers at ``spare_r36c02_mux``: its A0 pin
  can be reached only through other nets' Metal1, which the held wiring
  forbids. That spare is now left out (``ECO_AVOID``), and the register takes
  the next module.
* With the nets of Metal1 to Metal3 preferred as selects, the reject
  counters' strobe moved from ``_14721_``, which has Metal4 segments, to
  ``_14724_`` (Metal1 and Metal2). The commit counters' strobe (both
  polarities) and the malformed pulse have Metal4 segments, and no other net
  gives their function.
* Keeping the old wires of the nets that only gain a pin was tried. The router
  replaced them whole all the same.

The last run is clean: no rule violation, antenna violation or wiring fault in
the whole layout (``drt::check_drc``, ``check_antennas``, the wiring check).

================================  ==================  ==================
Figure                            Incremental route   Held wires
================================  ==================  ==================
Nets rerouted                     55                  34
Rerouted nets with the same pins  22                  0
Layers changed                    Metal1 to Metal5,   Metal1 to Metal4,
                                  Via1 to Via4        Via1 to Via3
================================  ==================  ==================

Wire drawn and taken off, from ``scripts/def_diff.py`` on the final DEF
against the base's:

=========  ===========  =============
Layer      Drawn        Taken off
=========  ===========  =============
Metal1     19.6 um      15.3 um
Metal2     2,817.3 um   229.1 um
Metal3     2,170.5 um   356.8 um
Metal4     0            255.3 um
=========  ===========  =============

The frozen check
----------------

The sign-off's frozen check compares the final DEF with the base's. It holds
the ports, the pins and their order, the outline, the clock tree, the base
layers and the layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2,
and passes every item (run ``build/signoff/eco_logic``):

=================  =====
Figure             Value
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      34
=================  =====

Its ``equiv`` and ``rtl`` checks passed against the revised RTL in the same
run (36 s and 44 s), and ``structure`` passed.

Timing of the patch
-------------------

The flow times the patched layout at both corners on extracted wires, and
reports the worst paths through each used multiplexer. Hold is at least
+0.347 ns (fast corner, ``commit_events[2]`` into ``commit_count[2]``), so no
delay is needed, and setup at least +1.857 ns (slow corner). The layout's
worst slacks under the flow's constraints are those of the base: setup
+0.009 ns and hold +0.120 ns at the slow corner, setup +0.209 ns and hold
-0.073 ns at the fast corner, where the flow's constraints on ``tone_out`` are
0.15 ns stricter than the specification's (runs/spares.rst).

Spare reach after the revision
------------------------------

With the seven multiplexers listed in ``signoff/tracker.used_spares``, the
spare check judges each kind over the unused spares (``make
tracker-check-spares``). 2,125 standard cells of the tracker no longer have a
multiplexer within 100 um, the farthest 282.5 um away (``_29567_``), and no
other kind is lost. The multiplexers nearest the counters stand in the middle
of the strip, which holds two or three modules a row, so their loss leaves a
band of about 500 um with none. The cells are listed in
runs/excerpts/tracker_spare_reach_lost.tsv and the miss in signoff/pending
(``tracker-spare-reach``). Every other item passes, the area at 6.59% against
the new bound of 7%. Three cells already stood 100.0 to 101.0 um from the
nearest high tie before the revision; a whole module, with its low ties,
reaches them, and the check notes them without judging them.

Findings of the review of release 1.1
-------------------------------------

==================================  =======================================================================
Finding                             Closed by
==================================  =======================================================================
Flat timing read the kit's cell     scripts/flat_timing.tcl reads the files that the sign-off reads; on
Liberty (0.1.4), the sign-off the   release 1.2's data every figure gains margin and no verdict changes
platform's (0.1.3)                  (runs/flat_timing.rst, section Sign-off Liberty, on release 1.2)
Unit comparisons with release 1.0   tests/unit_compare, ``make unit-compare`` (80 s, 12 of 12 runs equal)
not committed                       and ``make unit-compare-bad-input`` (4 of 4), the 1.0 units taken from
                                    commit 9fafaf1 (runs/lane_area.rst)
Hand-off test passed with its       ``make handoff-sdc-test`` needs ``make handoff`` and fails naming what
OpenSTA cases skipped               is missing; ``make release`` runs it; the collection test skips nothing
Lane's worst func setup is a scan   cause recorded in runs/lane_scan_input.rst; the chain-ordering rule of
input                               the next base-layer release is in the specification, section Clocking
                                    and test
lane-equiv-final older than the     run on the lane with its spares: equivalent, 48 s in the equivalence
spares                              tool on 4 threads (the 2,210 spare cells have open outputs and reach
                                    nothing compared; the 63,244 fill cells are dropped)
==================================  =======================================================================

Sign-off of the patched tracker
-------------------------------

A whole sign-off run of the tracker without the release bars, the kit's
extra DRC rules included, read the final layout of the working build (the
run's lines are in runs/excerpts/tracker_signoff_13.txt). 32 checks passed:
among them equiv and rtl against the revised RTL, frozen, bench, gatesim,
coverage, mutants, the three faults, slack, drc (862 rules, no marker), lvs,
ir and record. The density rules were not checked, because the block carries
no metal fill, which the chip's own fill adds over the whole die. The check
``levels`` failed: the lane's run that it read was release 1.2's, whose record
of the RTL names ``rtl/config_regs.sv`` as it was then. The lane's RTL is
unchanged, and in the release run the lane is signed off first, on the same
RTL (section Release).

The slacks of every mode and corner, before (release 1.2's run) and after:

=====  ================  ===============  ===============  ==============  ==============
Mode   Corner            Setup, 1.2 (ns)  Setup, 1.3 (ns)  Hold, 1.2 (ns)  Hold, 1.3 (ns)
=====  ================  ===============  ===============  ==============  ==============
func   slow, 1.08 V      +0.570           +0.568           +0.356          +0.356
func   typical, 1.2 V    +1.914           +1.913           +0.208          +0.209
func   fast, 1.32 V      +2.670           +2.669           +0.122          +0.122
shift  slow, 1.08 V      +3.651           +3.640           +0.356          +0.356
shift  typical, 1.2 V    +6.017           +6.010           +0.208          +0.209
shift  fast, 1.32 V      +7.370           +7.366           +0.122          +0.122
=====  ================  ===============  ===============  ==============  ==============

Power on the workload is 275.34 mW against 275.33 mW, the IR drop 0.31% as
before, the cell area 519,196 um2 as before, and the wire 3,335,323 um against
3,331,172 um (+4,151 um, of which the patch drew 5,007 um and took off
856 um).

Release
-------

``make release`` at commit 6e2701c, in a clean checkout with an empty build
folder, rebuilt release 1.2's tracker from commit f174f6f (final DEF equal by
sha256 to release 1.2's), patched it into a final DEF and GDS equal by sha256
to the working build's, and kept the lane of release 1.2 (equal by sha256).
The lane's run ended SIGNOFF PASS with 30 checks and the tracker's with 33,
frozen, faults and levels among them, under the release bars. The flat timing
on the patched tracker passed in both modes at both corners with 0 of 3,388
lane port bits over, and all 22 project steps passed, with the tracker's spare
reach open as listed (runs/clean_signoff.rst, release 1.3 runs).
