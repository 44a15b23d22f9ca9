Runs
====

Each row is a run that decided something. Figures at placement are with ideal
clocks at the slow corner (1.08 V, 125 C), 5% derates and 0.25 ns of setup
uncertainty. The record of each run gives its paths and its cause and fix.

==========================  =======  ================  =========  ==========  =========  ========  =====  ==============================  ==============================
Run                         Commit   Stage reached     WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area                            Record
==========================  =======  ================  =========  ==========  =========  ========  =====  ==============================  ==============================
Model error analysis        1afd2ed  model             n/a        n/a         n/a        n/a       n/a    n/a                             runs/model_error.rst
Lane, first synthesis       3375afa  synthesis         n/a        n/a         n/a        n/a       n/a    69,777 cells                    runs/lane_synthesis.rst
Lane, clock gates           54f46b6  synthesis         n/a        n/a         n/a        n/a       n/a    60,357 cells, 1,668,394 um2     runs/lane_synthesis.rst
Lane, 2.7 mm outline        a5e9de7  detailed place    +0.186     0.000       not run    0 (GR)    n/a    2,726 x 1,210 um                runs/lane_placement.rst
Lane, 3:1 outline           c178d41  detailed place    +0.380     0.000       not run    n/a       n/a    1,968 x 1,675 um                runs/lane_placement.rst
Lane, routed                561cd79  detailed route    +0.449     0.000       +0.101     0         0      1,968 x 1,675 um                runs/lane_route.rst
Lane, first sign-off        5a1360e  sign-off, fail    +0.554     0.000       +0.097     n/a       0      1,968 x 1,675 um                runs/lane_signoff.rst
Lane, second sign-off       1b93270  sign-off, fail    +0.554     0.000       +0.097     n/a       0      1,968 x 1,675 um                runs/lane_signoff.rst
Lane, signed off            63a7edc  sign-off, pass    +0.410     0.000       +0.098     n/a       0      1,803 x 1,554 um                runs/lane_signoff.rst
Tracker, first placement    b1cad11  detailed place    -1.563     -365.689    +0.050     n/a       n/a    2,258 x 6,774 um                runs/tracker_placement.rst
Tracker, strip fixes        77aebfc  detailed place    -0.259     -62.068     +0.233     n/a       n/a    2,258 x 6,774 um                runs/tracker_placement.rst
Tracker, tone nets kept     ed25174  detailed route    -0.722     -313.639    +0.029     835       0      2,258 x 6,774 um                runs/tracker_route.rst
Tracker, strip gap cleared  295ccab  fill, GDS         -0.751     -345.368    +0.057     3,242     0      2,258 x 6,774 um                runs/tracker_route.rst
Tracker, ports buffered     f5466d6  fill, GDS         -0.698     -288.184    +0.086     973       0      2,258 x 6,774 um                runs/tracker_route.rst
Tracker, rebuilt lane       df08f97  fill, GDS         -0.256     -229.218    -0.015     947       0      2,258 x 6,774 um                runs/tracker_route.rst
Tracker, resized lane       d9332a1  fill, GDS         -0.232     -216.476    +0.008     5,747     0      2,092 x 6,290 um                runs/tracker_route.rst
Tracker, first sign-off     d9332a1  sign-off, fail    +0.622     0.000       +0.108     n/a       0      2,092 x 6,290 um                runs/tracker_signoff.rst
Tracker, chains reordered   87177d2  sign-off, fail    +0.179     0.000       +0.083     n/a       0      2,092 x 6,290 um                runs/tracker_signoff.rst
Flat, both levels           d9332a1  flat timing       -0.074     -0.147      +0.042     n/a       n/a    2,092 x 6,290 um                runs/flat_timing.rst
make signoff, lane          63a7edc  sign-off, pass    +0.410     0.000       +0.098     n/a       0      1,803 x 1,554 um                runs/lane_signoff.rst
make signoff, tracker       54e27d1  sign-off, open    +0.092     0.000       +0.120     n/a       0      2,092 x 6,290 um                runs/tracker_signoff.rst
make signoff, flat          54e27d1  flat timing       -0.403     -1.788      +0.041     n/a       n/a    2,092 x 6,290 um                runs/flat_timing.rst
Lane RTL numbering          dc4167a  sign-off rtl      n/a        n/a         n/a        n/a       n/a    50,228 logic cells              runs/rtl_numbering.rst
Lane, port rows, rebuilt    39993bb  fill, GDS         +0.139     0.000       +0.101     0         0      1,808 x 1,527 um                runs/reimplementation.rst
Tracker, port rows, spine   2306496  fill, GDS         +0.004     0.000       -0.115     0         0      2,097 x 6,297 um                runs/reimplementation.rst
Tracker, reset spine        9d9384d  fill, GDS         +0.023     0.000       -0.111     5,682     0      2,097 x 6,297 um                runs/reimplementation.rst
Tracker, rst_n spine        2b6dc88  fill, GDS         +0.019     0.000       +0.022     5,530     0      2,097 x 6,297 um                runs/reimplementation.rst
Lane, fifth sign-off        9d9384d  sign-off, pass    +0.300     0.000       +0.091     n/a       0      1,808 x 1,527 um                runs/lane_signoff.rst
Tracker, fourth sign-off    2b6dc88  sign-off, pass    +0.826     0.000       +0.139     n/a       0      2,097 x 6,297 um                runs/tracker_signoff.rst
Flat, final                 2b6dc88  flat, pass        +0.096     0.000       +0.005     n/a       n/a    2,097 x 6,297 um                runs/flat_timing.rst
make signoff, clean         9754303  2 of 13 failed    +0.300     0.000       +0.091     n/a       0      both levels                     runs/clean_signoff.rst
make signoff, clean again   eceefb8  13 of 13 passed   +0.300     0.000       +0.091     n/a       0      both levels                     runs/clean_signoff.rst
make release, clean         9fafaf1  release passed    +0.300     0.000       +0.091     n/a       0      both levels                     runs/clean_signoff.rst
Lane, area recovery         516e76d  synthesis         n/a        n/a         n/a        n/a       n/a    43,624 logic cells              runs/lane_area.rst
Lane, folded, short pins    516e76d  route, stopped    +0.243     0.000       n/a        0         ~200   1,736 x 1,474 um                runs/lane_area.rst
Lane, tone pins 1.26 um     82ff272  fill, GDS         +0.143     0.000       +0.101     0         0      1,736 x 1,474 um                runs/lane_area.rst
Lane, seeds 1 to 3          27e8326  detailed route    +0.143     0.000       +0.101     0         0      1,745 x 1,482 um                runs/lane_area.rst
Tracker, folded lane        27e8326  fill, GDS         +0.035     0.000       -0.070     5,394     0      2,035 x 6,116 um                runs/lane_area.rst
Lane, recorded figures      27e8326  sign-off, part    +0.057     0.000       +0.090     n/a       0      1,745 x 1,482 um                runs/lane_area.rst
Tracker, recorded figures   27e8326  sign-off, part    +0.792     0.000       +0.147     n/a       0      2,035 x 6,116 um                runs/lane_area.rst
Flat, folded lane           27e8326  flat, pass        +0.062     0.000       +0.064     n/a       n/a    2,035 x 6,116 um                runs/lane_area.rst
make release 1.1, first     56e9b8a  hand-off, fail    +0.057     0.000       +0.090     n/a       0      both levels                     runs/clean_signoff.rst
make release 1.1            9b5ab34  release passed    +0.057     0.000       +0.090     n/a       0      both levels                     runs/clean_signoff.rst
Lane, spares, first         5d3922e  fill, GDS         +0.169     0.000       +0.103     3,154     0      1,763 x 1,497 um, 162 spares    runs/spares.rst
Lane, spares, ports         5d3922e  fill, GDS         +0.215     0.000       +0.102     3,154     0      1,763 x 1,497 um, 170 spares    runs/spares.rst
Tracker, spares, lane grid  5d3922e  fill, GDS         +0.030     0.000       -0.112     n/a       0      2,052 x 6,177 um, 181 spares    runs/spares.rst
Tracker, spares, every row  5d3922e  fill, GDS         +0.009     0.000       -0.073     4,666     0      2,052 x 6,177 um, 205 spares    runs/spares.rst
Lane sign-off, spares       5d3922e  sign-off, record  +0.158     0.000       +0.074     n/a       0      1,763 x 1,497 um                runs/spares.rst
Tracker sign-off, spares    5d3922e  sign-off, part    +0.570     0.000       +0.122     n/a       n/a    2,052 x 6,177 um                runs/spares.rst
make release 1.2, first     e008323  stopped           +0.158     0.000       +0.074     n/a       0      both levels                     runs/clean_signoff.rst
make release 1.2            f174f6f  release passed    +0.158     0.000       +0.074     n/a       0      both levels                     runs/clean_signoff.rst
Tracker 1.3, in place       bd4a5ea  patch, trial      +0.009     0.000       -0.073     n/a       0      55 nets, Metal1 to Metal5       runs/metal_revision.rst
Tracker 1.3, held wires     93683aa  patch, clean      +0.009     0.000       -0.073     n/a       0      34 nets, Metal1 to Metal4       runs/metal_revision.rst
Tracker 1.3, sign-off       f6a0833  sign-off, fail    +0.568     0.000       +0.122     n/a       0      2,052 x 6,177 um                runs/metal_revision.rst
make release 1.3, first     858a255  stopped           n/a        n/a         n/a        n/a       n/a    both levels                     runs/clean_signoff.rst
make release 1.3, second    eb71fd4  one step failed   +0.158     0.000       +0.074     n/a       0      both levels                     runs/clean_signoff.rst
make release 1.3            6e2701c  release passed    +0.158     0.000       +0.074     n/a       0      both levels                     runs/clean_signoff.rst
Tracker, top gates          c7f29f4  power check       -0.011     -0.122      -0.024     n/a       0      top 34.79 mW, 2,787 gated bits  runs/power.rst
Tracker, top gates, views   8189270  power check       -0.011     -0.122      -0.024     n/a       0      top 29.55 mW, 4,411 gated bits  runs/power.rst
Tracker, gates in shift     9d0340e  sign-off, part    +0.974     0.000       +0.121     n/a       0      2,052 x 6,177 um                runs/power.rst
Lane, chain-ordering rule   6adc2bd  sign-off, part    +0.386     0.000       +0.080     n/a       0      1,763 x 1,497 um                runs/lane_scan_input.rst
Lane, power RTL             27cfa7a  sign-off, fail    -0.128     -0.762      +0.070     n/a       0      44.89 mW, 1,776 x 1,504 um      runs/power.rst
Lane, reset held, margin    27cfa7a  power check       n/a        n/a         n/a        n/a       n/a    44.77 mW                        runs/power.rst
Lane, holds withdrawn       2f5e976  mutants           n/a        n/a         n/a        n/a       n/a    26 of 30 caught                 runs/power.rst
Lane, reset and loads       2e01146  sign-off, part    +0.209     0.000       +0.070     n/a       0      1,776 x 1,504 um                runs/power.rst
make signoff 1.4, whole     2ab31d1  4 steps failed    +0.209     0.000       +0.070     n/a       0      lane 49.44 mW, tracker 227.26   runs/clean_signoff.rst
Tracker, strap pitch 74.4   f6414e3  sign-off, part    +0.947     0.000       +0.107     n/a       0      2,066 x 6,207 um                runs/clean_signoff.rst
make release 1.4            1736df5  1 test failed     +0.209     0.000       +0.070     n/a       0      both levels                     runs/clean_signoff.rst
Flat 1.4, keyed rows        51e94ca  flat, open        +0.208     0.000       +0.071     n/a       n/a    2,066 x 6,207 um                runs/flat_timing.rst
Tracker, strip hold         4fe2294  sign-off, part    +0.828     0.000       +0.111     n/a       0      top cells 481,159 um2           runs/flat_timing.rst
Flat 1.5, strip hold        4fe2294  flat, pass        +0.208     0.000       +0.071     n/a       n/a    0 of 3,388 bits over            runs/flat_timing.rst
make release 1.5, first     e857d8b  record failed     +0.828     0.000       +0.111     n/a       0      both levels                     runs/clean_signoff.rst
make release 1.5            a9022ad  release passed    +0.828     0.000       +0.111     n/a       0      both levels                     runs/clean_signoff.rst
==========================  =======  ================  =========  ==========  =========  ========  =====  ==============================  ==============================

The lane is signed off by its third and fourth whole runs, on the reduced RTL
and the outline sized from the first routed lane (runs/lane_signoff.rst). The
tracker's third run, within ``make signoff``, ends SIGNOFF OPEN: every check
passes but the tone ports' buffers, which stay pending
(runs/tracker_signoff.rst). The flat runs across both levels are the input of
the lane budget revision (runs/flat_timing.rst).

Both levels were then built again on the revised budget table, with rows for
the tone port buffers at the tracker's north and south edges
(runs/reimplementation.rst). On those layouts the lane's fifth and the
tracker's fourth whole runs end SIGNOFF PASS, and the final flat run passes
with every lane port of every instance within its budget. The flow's hold
figures of the tracker are against the layout constraints, which keep 0.15 ns
more than the specification at the ``tone_out`` ports.

Release 1.0 is commit 9fafaf1. ``make release`` there, in a clean checkout
with an empty build folder, built layouts equal byte for byte to those of the
lane's fifth and the tracker's fourth runs, and both levels end SIGNOFF PASS
under the release bars (runs/clean_signoff.rst).

Release 1.2 adds spare cell modules to both levels and a metal revision field
to the ID register (runs/spares.rst). Its release run at commit f174f6f built
layouts equal by sha256 to the working build's, both levels end SIGNOFF PASS
under the release bars, and all 18 project steps pass, with the tracker's
spare area (6.59% against 3%) open as signoff/pending lists it
(runs/clean_signoff.rst).

Release 1.3 is a metal revision of release 1.2's tracker (runs/metal_revision.rst).
Routed in place, the patch moved 22 nets that it did not touch on every metal
layer; with every other net held as fixed wiring it changed 34 nets on Metal1
to Metal4 and nothing else. The patched tracker's whole run without the release
bars passed every check but ``levels``, which read the lane run of release
1.2 with its older record of the RTL, and its extra DRC rules passed. The
flow's hold figure of the patch rows is against the layout constraints, which
keep 0.15 ns more than the specification at the ``tone_out`` ports, as in the
base. The first release run stopped in the patch stage, and the second
failed one bad-input test that read a file a clean build lacks
(runs/clean_signoff.rst).

Release 1.4 is a new base-layer revision for power (runs/power.rst): the
tracker went from 275.3 to 227.26 mW on the workload. Its whole runs without
the release bars passed at both levels; four project steps after them failed
on a 3 ps budget miss, a short die strap, the tracker's spare share and the
spare trial reading no pending list. The strap was fixed, the two shares and
the budget bit are listed in signoff/pending. The release run passed both
sign-offs under the release bars and 22 of 23 project steps; the spare check's
bad-input test was mended afterwards and the hand-off made in the same clone
(runs/clean_signoff.rst). The flat check then keyed each listed budget miss
to one bit, corner and mode; on the release 1.4 layouts it ends open on the
one listed bit (runs/flat_timing.rst).

Release 1.5 is a base-layer revision of release 1.4's tracker: the layout
constraints hold the strip's side of the lanes' command, result and status
outputs to their earliest budget, and flat timing then finds every lane port
bit within its budget (runs/flat_timing.rst). A first release run failed the
tracker's record check on a cell area that no record run had renewed; the
second passed both sign-offs under the release bars, all 23 project steps
with the two spare shares open, and the hand-off (runs/clean_signoff.rst).
