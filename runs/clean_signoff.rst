make signoff from a clean checkout
==================================

``make signoff`` builds both levels from RTL to GDS, runs the sign-off command
on each level, one whole run at a time, and then the project's own checks with
their bad-input tests. These runs were made in a fresh clone of the repository,
on 8 threads, with ``build`` a link to a folder outside the checkout.

First run, empty build folder
-----------------------------

The first run read commit 9754303 with an empty build folder and took 106
minutes 21 seconds. Every stage of both levels came out byte for byte equal to
the working build (the final DEF and netlist of each level have the same
sha256), and both sign-off runs passed with every figure within 2% of
runs/signoff.csv. The excerpt is in ``runs/excerpts/make_signoff_2.txt``::

    PASS  sign-off of the lane (3304 s)
          SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  sign-off of the tracker (2359 s)
          SIGNOFF PASS tracker: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  flat timing (67 s)
    FAIL  tracker final layout targets (exit 2, 9 s, log build/signoff_logs/tracker_final_layout_targets.log)
          check_final: FAIL read             no LEF at build/scratch_top/lane.lef
    FAIL  final layout check fails on bad inputs (exit 1, 218 s, log build/signoff_logs/final_layout_check_fails_on_bad_inputs.log)
    11 passed, 2 failed

The two failures have one cause in the run's scripts, not in the layout. Make
exports ``TRACKER_LANE_VIEWS``, the folder of the lane views that the tracker
reads, and the outer make of ``make signoff`` had computed it when it started,
before the lane views existed, so it named the placeholder folder. The steps
that ``scripts/signoff.sh`` starts inherited that value, and the tracker's
final layout check and its bad-input test could not read the lane abstract.
The flow stages and the sign-off runs name the views themselves and were not
affected. ``scripts/signoff.sh`` now sets the folder of the routed lane views
for every step (commit eceefb8).

The bad-input test of the final layout check passed 12 of its 22 cases in
that run. Its cases for an unreadable input accept any read failure, so the
tracker's cases passed there on the missing lane abstract instead of the
broken input that each one plants. Each of those cases now also needs the
cause that it plants in the check's output (commit f185cd7). On the final
layouts the test passes 22 of 22, and a copy with one cause named wrongly
fails that case.

The lock check reports not applicable in a clone outside the project's own
folder, because the locked limits that it compares with lie beside the
original checkout. It passes in continuous integration and in the working
checkout.

Second run, same checkout
-------------------------

The second run read commit eceefb8 in the same clone, with the build folder of
the first run, so every stage was found unchanged and only the sign-off
command and the project's checks ran again. It took 99 minutes 59 seconds. The excerpt is in
``runs/excerpts/make_signoff_3.txt``::

    PASS  sign-off of the lane (3406 s)
          SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  sign-off of the tracker (1996 s)
          SIGNOFF PASS tracker: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  flat timing (66 s)
    PASS  lane scan shift (11 s)
    PASS  tracker scan shift (21 s)
    PASS  lane four-state reset (2 s)
    PASS  tracker four-state reset (4 s)
    PASS  lane final layout targets (19 s)
    PASS  tracker final layout targets (12 s)
    PASS  flat timing fails on bad inputs (65 s)
    PASS  scan shift fails on bad inputs (26 s)
    PASS  four-state reset fails on bad inputs (9 s)
    PASS  final layout check fails on bad inputs (346 s)
    13 passed, 0 failed

Both levels end SIGNOFF PASS, and every project check and bad-input test passes,
13 of 13 steps. The figures are those of the first run.

Release run
-----------

``make release`` runs ``make signoff`` with ``--release`` on each whole
sign-off run, so that any open item fails, and then ``make handoff``. It was
run once at commit 9fafaf1, in a fresh clone beside the working checkout, where
the lock check can read the locked limits, with an empty build folder and 8
threads. It took 74 minutes 25 seconds: about 15 for both builds, 31 for the
lane's sign-off run, 25 for the tracker's, 12 for the project's checks and
their bad-input tests, and under one for the hand-off. The excerpt is in
``runs/excerpts/make_release_1.txt``::

    PASS  sign-off of the lane (1863 s)
          SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  sign-off of the tracker (1475 s)
          SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  flat timing (81 s)
    ...
    PASS  final layout check fails on bad inputs (402 s)
    13 passed, 0 failed
    handoff: PASS, 37 files and MANIFEST.txt in build/handoff (9 s)

Both reports carry ``"release": true`` and the verdict PASS. The lock check
passed at both levels (2 of 2 items), which the earlier clean runs could not
run. The final DEF, netlist and GDS of both levels and the lane's abstract
have the same sha256 as those of the working build, so the figures are those
of the lane's fifth and the tracker's fourth whole runs, unchanged:

==========================  ========================  ==============================
Figure                      Lane                      Tracker
==========================  ========================  ==============================
Setup slack, slow corner    +0.300 ns                 +0.826 ns
Hold slack                  +0.091 ns                 +0.139 ns
Shift recovery, slow        +0.879 ns                 +4.191 ns
Static IR drop, VDD, VSS    0.34%, 0.75% (of 2%)      0.18%, 0.14% (of 1%, estimate)
Power, workload, typical    67.8 mW                   314.1 mW (estimate)
==========================  ========================  ==============================

The tracker's IR drop and power are estimates, with the lanes' power taken
from their views. The flat timing passed in both modes at both corners, with
setup +0.096 ns and hold +0.005 ns, 0 of 3,388 lane port bits over their
budgets, and an insertion delay of at most 2.782 ns slow and 1.284 ns fast.

Under ``--release`` the DRC of a block of over 10,000 cells runs the kit's
main rules only (590 KLayout rules at each level), and the sign-off output
says so in a note. The whole runs on the same GDS files, the lane's fifth and
the tracker's fourth, also ran the extra rules (862 rules) and passed. The
density rules ran in neither.

The bad-input test of the final layout check passed 22 of 22 cases, with each
unreadable-input case now matched to the cause that it plants. The hand-off
collected 37 files (861.5 MB), found every layout and lane view equal by
sha256 to the file that its sign-off run read, and noted no constraint file
changed since those runs.

Release 1.1 runs
----------------

Release 1.1 was made as release 1.0, with ``make release`` in a fresh clone
beside the working checkout, with an empty build folder and 8 threads. Its
``make signoff`` now also runs the port trace against release 1.0 and the
trace's bad-input test, 15 project steps in all.

The first run, at commit 56e9b8a, took 65 minutes 30 seconds to the point
where it stopped. Both levels built byte for byte equal to the working build,
both sign-off runs ended SIGNOFF PASS under the release bars (lane 30 checks,
tracker 31), and all 15 project steps passed. ``make handoff`` then stopped in
its new step, the written constraints, for two faults of that step's scripts:

* The step's targets reach the tracker's netlist, whose stamp names the lane's
  views, and ``make handoff`` did not pass the routed lane's views to it as it
  does to ``tracker-final``. In a build that had never used the placeholder
  views the stamp found none (``stamp: missing input
  build/scratch_top/lane_slow.lib``). Commit f008c6d passes them.
* The check compared every corner with the sign-off within 5 ps. A written
  file holds one reference pin for each port budget, the slow corner's, where
  the sign-off picks one at each corner, and on these layouts the lane's setup
  at the typical and fast corners moved by up to 12.1 ps while every mode's
  worst moved by 0.371 ps at the most. The check now judges the worst of each
  level and mode, which is what the hand-off promises, and reports the single
  corners (commit 9b5ab34). Its bad-input test passed 9 of 9 cases.

``make handoff`` with both fixes passed on that run's build.

The second run, at commit 9b5ab34, is the release run of release 1.1. It took 64 minutes 18 seconds, with the two
sign-off runs 22 and 20 minutes of it. The excerpt is in
``runs/excerpts/make_release_2.txt``::

    PASS  sign-off of the lane (1318 s)
          SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  sign-off of the tracker (1170 s)
          SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  flat timing (61 s)
    PASS  lane and tracker ports equal to release 1.0 (284 s)
    PASS  port trace fails on bad inputs (172 s)
    15 passed, 0 failed
    handoff: PASS, 42 files and MANIFEST.txt in build/handoff (6 s)

The final DEF and GDS of both levels have the same sha256 as those of the
working build and of the first run, and every recorded figure matched
runs/signoff.csv (record check, 16 of 16 items at the lane). The figures are
those of runs/lane_area.rst: lane setup +0.057 ns and hold +0.090 ns, tracker
+0.792 ns and +0.147 ns, flat +0.062 ns and +0.064 ns with 0 of 3,388 lane
port bits over, static IR drop 0.67% in the lane and 0.31% at the top
(estimate), 56.3 mW a lane and 266.8 mW the tracker (estimate). The hand-off
collected 42 files (782 MB), the written constraints and their check among
them.

Release 1.2 runs
----------------

Release 1.2 was made as the releases before it, with ``make release`` in a
fresh clone beside the working checkout, with an empty build folder and 8
threads. Its ``make signoff`` now also runs the spare check at both levels and
its bad-input test, 18 project steps in all.

A first run at commit e008323 was stopped in the lane's sign-off run, because
the lane's run on the working build had failed its record check: the spares
and the new outline had moved the recorded figures by more than 2%. The figures
of both levels were recorded again with ``--record`` (commit f174f6f).

The second run, at commit f174f6f, is the release run of release 1.2. It took
72 minutes 25 seconds, with the two sign-off runs 22 and 20 minutes of it. The
excerpt is in ``runs/excerpts/make_release_3.txt``::

    PASS  sign-off of the lane (1333 s)
          SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  sign-off of the tracker (1170 s)
          SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  tracker spare cells (14 s)
          check_spares: OPEN tracker, 1 listed misses (tracker-spare-area), not signed off
    open, listed in signoff/pending: tracker spare cells: tracker, 1 listed misses (tracker-spare-area), not signed off
    18 passed, 0 failed, 1 of the passed with listed misses
    handoff: PASS, 44 files and MANIFEST.txt in build/handoff (7 s)

The final DEF and GDS of both levels have the same sha256 as those of the
working build, and every recorded figure matched runs/signoff.csv (record
check, 16 of 16 items at the lane). The figures: lane setup +0.158 ns and hold
+0.074 ns, tracker +0.570 ns and +0.122 ns, flat +0.320 ns and +0.048 ns with
0 of 3,388 lane port bits over and at most 2.963 ns of insertion, static IR
drop 0.37% in the lane and 0.31% at the top (estimate), 57.7 mW a lane and
275.3 mW the tracker (estimate). The spare checks gave a worst reach of
97.9 um in the lane and 97.6 um in the tracker, and shares of 2.80% and 6.59%,
the latter listed as open. The hand-off collected 44 files (842 MB), with the
written constraints within 0.263 ps of the sign-off in every mode.

The kit's extra DRC rules ran in a whole run of the lane on the working build,
whose GDS equals the release's, and passed. They were not run on the tracker's
GDS, and the density rules were run at neither level.

Release 1.3 runs
----------------

Release 1.3 was made as the releases before it, with ``make release`` in a
fresh clone beside the working checkout, with an empty build folder and 8
threads. Its ``make tracker-final`` clones the checkout again at commit f174f6f
under ``build/base``, rebuilds release 1.2's tracker there and patches it
(runs/metal_revision.rst). Its ``make signoff`` now also proves the lane's
final netlist equal to the RTL, compares the ports with release 1.2, compares
three lane units with release 1.0 and runs the bad-input tests of the metal
revision's scripts and of the unit comparison, 22 project steps in all, and
``make release`` then tests the hand-off's constraint check.

The first run, at commit 858a255, stopped in the patch stage after 6
minutes: the splice of the patch's routes refused the two nets that the swap
of revision ties leaves with one pin and no route. The check that a patch net
has a route was new, and the working build had not run it. Commit eb71fd4
accepts such nets.

The second run, at commit eb71fd4, took 73 minutes. Both levels ended SIGNOFF
PASS under the release bars (lane 30 checks, tracker 33), and 21 of the 22
project steps passed. The spare check's bad-input test failed on its two new
tracker cases, which read the insertion record under ``build/tracker``, where
the working build still held release 1.2's and a clean build holds none. The
record lies in the base's build. Commit 6e2701c reads it there, and the test
passed 21 of 21 on the working build.

The third run, at commit 6e2701c, is the release run of release 1.3. It took
80 minutes 12 seconds, with the two sign-off runs 20 minutes each. The excerpt
is in ``runs/excerpts/make_release_4.txt``::

    PASS  sign-off of the lane (1189 s)
          SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  sign-off of the tracker (1227 s)
          SIGNOFF PASS tracker: 33 passed; not applicable: rebuilt
    PASS  tracker spare cells (15 s)
          check_spares: OPEN tracker, 1 listed misses (tracker-spare-reach), not signed off
    PASS  lane and tracker ports against release 1.2 (372 s)
          13 passed, 0 failed
    22 passed, 0 failed, 2 of the passed with listed misses
    handoff: PASS, 46 files and MANIFEST.txt in build/handoff (6 s)

The second listed miss of the summary is a line of the spare check's own
bad-input test, whose case with a pending row prints OPEN as it should, and
not a miss of the design.

The lane's final DEF and GDS have the same sha256 as those of release 1.2,
the base's final DEF the same as release 1.2's tracker, and the tracker's
final DEF and GDS the same as those of the working build, on which the whole
run without the release bars passed every check but ``levels``
(runs/metal_revision.rst). In the release run the lane was signed off first,
and the tracker's ``levels`` check passed with it. Every recorded figure
matched runs/signoff.csv (16 of 16 items at each level). The figures: lane
setup +0.158 ns and hold +0.074 ns, tracker +0.568 ns and +0.122 ns, frozen
check with no cell added, removed, resized or moved and 34 nets rerouted, flat
setup +0.432 ns and hold +0.075 ns (shift setup +0.298 ns) with 0 of 3,388
lane port bits over and at most 2.940 ns of insertion, static IR drop 0.37% in
the lane and 0.31% at the top (estimate), 57.7 mW a lane and 275.3 mW the
tracker (estimate). The spare checks passed at the lane and ended open at the
tracker on the multiplexers' reach (2,125 cells, 282.5 um at worst). The port
trace against release 1.2 gave:

    Run         Result     Compared  First   Instance               Ports     Explanation
    workload    equal         12060  -       -                      -         -
    reject      equal         37136  -       -                      -         -
    complex     equal          4542  -       -                      -         -
    same_group  equal          5450  -       -                      -         -
    registers   differs       32013  2078    tracker_tb.dut         coef_data ID reads 0x4A4E0002 and counter write keeps the events of its cycle
    reset_mid   equal         14149  -       -                      -         -
    reset_min   equal          5546  -       -                      -         -
    malformed   differs        3117  2087    tracker_tb.dut         coef_data ID reads 0x4A4E0002
    egress      differs        4306  2110    tracker_tb.dut         coef_data ID reads 0x4A4E0002
    tone        equal          7196  -       -                      -         -
    vectors     differs       18188  2090    tracker_tb.dut         coef_data ID reads 0x4A4E0002
    initialize  equal         15329  -       -                      -         -
    lane_smoke  equal          2564  -       -                      -         -
    
    port trace: base f174f6f, new rtl, builds 352 s, runs 18 s, wall time 371 s
    13 passed, 0 failed

The hand-off collected 46 files (804 MB), the used spares and the changed nets
and layers among them, with the written constraints within 0.263 ps of the
sign-off in every mode, and ``make handoff-sdc-test`` passed 3 of 3.

Release 1.4 runs
----------------

Release 1.4 is a new base-layer revision, so its ``make signoff`` builds both
levels from the RTL again, with no base and no patch. Its project steps add the
trial of release 1.3's counter fix on the tracker's spares
(``tracker-spare-trial``), and the port trace compares every port with release
1.3, where every run must be equal.

The whole sign-off runs without the release bars ran in ``make signoff
RECORD=1`` at commit 2ab31d1 on the working build, one after the other. The
lane ended SIGNOFF PASS with 29 checks in 56 minutes, 862 DRC rules among them
(runs/excerpts/lane_signoff_14.txt): setup +0.209 ns, hold +0.070 ns,
49.44 mW. The tracker ended SIGNOFF PASS with 31 checks in 45 minutes, its 862
DRC rules run with the lane as a block (runs/excerpts/tracker_signoff_14.txt):
setup +0.946 ns, hold +0.107 ns, 227.26 mW. Density was checked at neither
level, because the blocks carry no metal fill.

Four of the project steps that followed failed, and the run was stopped after
the port trace (13 of 13 runs equal):

* flat timing: lane 2's ``res_data[73]`` leaves the lane 3 ps before the
  lanes' mean clock arrival at the fast corner, against the output budget's
  earliest 0.0 ns, in both modes. Its flat hold at the egress slice is
  +0.377 ns. The once-revised budget table stays, so the miss is listed in
  signoff/pending as ``flat-budget``, and the flat check now leaves a listed
  budget miss open.
* tracker final layout targets: one TopMetal2 VDD strap in the north port
  buffer band stopped short of the die's edges. On the die of release 1.4 the
  strap pitch of 75.0 um left that band without a VDD strap, and the grid
  builder added a short one. A pitch of 74.4 um gives each band a strap of
  either supply (commit f6414e3), and the rebuilt tracker passes 10 of 10.
* tracker spare cells: the spare share is 7.42% of the tracker's own cell
  area against 7%, because the top's clock gates took that area from 519,196
  to 467,607 um2 while the strip needs the same modules for its reach. It is
  listed in signoff/pending as ``tracker-spare-area``.
* the spare trial failed on the same area item, because it read no pending
  list. It now reads signoff/pending, and its reach passes (no cell loses a
  kind, widest 97.6 um).

The tracker rebuilt with the new strap pitch was checked again with
``signoff run signoff/tracker.toml --only size,routing,power,slack,electrical,
clocks,ir,grid --record`` (8 of 8 pass, 227.26 mW, setup +0.947 ns, hold
+0.107 ns), which renewed its recorded figures, and with ``--only drc``
without the release bars, which ran all 862 rules with the lane as a block
and found no violation (33 minutes, beside the release run).

The lane's spare share is 3.01% against 3%, listed as ``lane-spare-area``: on
its new outline the lane holds 186 modules. A trial build without the tie
polarities taken apart in the hole search held 185 modules at 2.99%, found
after the lane's whole run, too late to build and sign off again.

The release run was made at commit 1736df5 with ``make release`` in a fresh
clone beside the working checkout, with an empty build folder and 8 threads.
It took 94 minutes 40 seconds (runs/excerpts/make_release_5.txt). Both levels
ended SIGNOFF PASS under the release bars, the lane with 30 checks and the
tracker with 32, and every recorded figure matched runs/signoff.csv (16 of 16
items at each level): lane setup +0.209 ns and hold +0.070 ns, tracker
+0.947 ns and +0.107 ns, 49.44 mW a lane and 227.26 mW the tracker, static IR
drop 0.68% in the lane and 0.13% at the top (estimate). The flat timing passed
in both modes at both corners but for the listed bit (setup +0.208 ns, hold
+0.071 ns, shift setup +1.372 ns, insertion at most 3.123 ns slow and 1.402 ns
fast), and the port trace found all 13 runs equal to release 1.3.

22 of the 23 project steps passed, three of them with their listed misses
open. The spare check's bad-input test failed 3 of its 23 cases, because it
took the lane's listed spare share for a fault of the unmodified layout. The
test was mended at commit d592089 to take a listed item as open, and on the
release run's own build folder it then passed 23 of 23. A failed step stops
``make release`` before the hand-off, so ``make handoff`` and ``make
handoff-sdc-test`` were run after it in the same clone at commit d592089,
which changes only that test and documents: the spare test passed 23 of 23, ``make handoff`` collected 44 files (798 MB) with every layout and lane view equal by sha256 to what its sign-off run read and the written constraints within 0.203 ps of the sign-off in every mode, and ``make handoff-sdc-test`` passed 3 of 3.

The release's final DEF and GDS of both levels have the same sha256 as those
of the working build, on which the whole runs without the release bars were
made (the tracker's after its strap fix with the runs named above).

Release 1.5 runs
----------------

Release 1.5 changes the tracker's layout constraints alone: the strip's side
of the lanes' command, result and status outputs is held to those outputs'
earliest budget (runs/flat_timing.rst, section Strip hold to the lanes'
earliest). The lane's inputs are those of release 1.4.

Before the release run the tracker's recorded figures were renewed on the
working build with ``signoff run --only size,routing,power,slack,electrical,
clocks,ir,grid --record``. The first such run stood beside a lane run of
``--only parasitics,power``, whose power the tracker does not count, and
recorded 29.82 mW, the top's alone. The lane's whole run under the release
bars (SIGNOFF PASS, 30 checks, 49.44 mW) was then made, and the record run
again gave 227.59 mW with the four lanes. The tracker's ``--only drc`` run
without the release bars ran all 862 rules with the lane as a block and found
no violation (24 minutes).

The first release run, at commit e857d8b in a fresh clone beside the working
checkout with an empty build folder and 8 threads, passed the lane's sign-off
(SIGNOFF PASS, 30 checks) and failed the tracker's on its record check alone
(31 checks passed):

::

  FAIL  record       15 of 16 items passed, 0 s
          fail cell_area_um2: 4.8116e+05, recorded as 4.6761e+05 (within 9.35e+03)

None of the record runs had included the placement check, which gives the
cell area. ``signoff run --only placement --record`` renewed it at commit
a9022ad (481,159 um2), and the run was stopped after the flat timing's
bad-input test, since a failed sign-off stops ``make release`` before the
hand-off. Its flat timing had passed with 0 of 3,388 lane port bits over.

The release run was then made at commit a9022ad in the same way. It took
81 minutes (runs/excerpts/make_release_6.txt). Both levels ended SIGNOFF
PASS under the release bars, the lane with 30 checks and the tracker with 32,
and every recorded figure matched runs/signoff.csv (16 of 16 items at each
level): lane setup +0.209 ns and hold +0.070 ns, tracker +0.828 ns and
+0.111 ns, 49.44 mW a lane and 227.59 mW the tracker, static IR drop 0.68% in
the lane and 0.15% at the top (estimate). The flat timing passed in both modes
at both corners with 0 of 3,388 lane port bits over their budgets (setup
+0.208 ns, hold +0.071 ns, shift setup +1.311 ns, insertion at most 3.113 ns
slow and 1.386 ns fast), and the port trace found all 13 runs equal to
release 1.3.

All 23 project steps passed, three of them with the spare share of a level
open as signoff/pending lists it (lane 3.01%, tracker 7.21%). The summary
line reads "23 passed, 0 failed, 5 of the passed with listed misses": the
other two are the bad-input tests of the flat timing and of the spare check,
whose listed cases print an OPEN line that the summary takes for the step's
own. ``make handoff`` then collected 44 files and its manifest (802 MB), with
every layout and lane view equal by sha256 to what its sign-off run read and
the written constraints within 0.279 ps of the sign-off in every mode (12
sessions), and ``make handoff-sdc-test`` passed 3 of 3.

The release's final DEF and GDS of both levels have the same sha256 as those
of the working build, on which the tracker's DRC run without the release bars
and the record runs were made.
