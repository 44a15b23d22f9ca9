Lane scan input path
====================

The lane of release 1.2 meets setup in func mode with +0.158 ns at the slow
corner, and the path that sets this figure runs from ``scan_in[3]`` to the
first flop of chain 3, ``u_lane_command.staged_x_i[6][7]$_DFFE_PP_``. The
worst path between registers has more slack: +0.444 ns from the read data of
bank 0 to ``u_factor_store.capture[0][19]``, and +0.605 ns between two flops.
Three of the four worst func setup paths are scan inputs. The figures are
those of the release's sign-off (``release12_build/signoff/lane``), whose
layout is equal by sha256 to the working build's ``build/lane/final/lane.def``.

===============  ================================================  ===============  ============
Port             First flop of the chain                           Distance to pin  Setup, slow
===============  ================================================  ===============  ============
``scan_in[0]``   ``u_lane_command.g_context[1].beta_imag[0][4]``   1,250 um         +0.211 ns
``scan_in[1]``   ``u_entry_unit.u_second_product.real_part[14]``   1,652 um         +0.290 ns
``scan_in[2]``   ``u_lane_command.g_context[0].beta_total[0][3]``  1,095 um         +0.455 ns
``scan_in[3]``   ``u_lane_command.staged_x_i[6][7]``               830 um           +0.158 ns
===============  ================================================  ===============  ============

Distances are Manhattan, from the pin's centre to the flop's origin in the
routed layout. The same path has +0.893 ns at the typical corner, +1.295 ns at
the fast corner and +5.408 ns in shift mode, and its hold slack is +0.213 ns
at the fast corner.

The path
--------

From ``timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_lane_command.staged_x_i[6][7]$_DFFE_PP_
                        0.0694    0.0054    1.6220 ^ u_lane_command.g_context[0].d[5][15]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  6.2500    7.8720 ^ input external delay
         2    5.6690    0.0365    0.0077    7.8797 ^ scan_in[3] (in)
         1    2.8125    0.0559    0.5868    8.4665 ^ hold14377/X (sg13g2_dlygate4sd3_1)
         1  108.2656    0.6860    0.5777    9.0442 ^ input10083/X (sg13g2_buf_1)
                        0.6879    0.0312    9.0753 ^ u_lane_command.staged_x_i[6][7]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                        0.0624    0.0050    9.9917 ^ u_lane_command.staged_x_i[6][7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.7417   clock uncertainty
                                 -0.5086    9.2330   library setup time
                                            0.1577   slack (MET)

The input delay counts from the mean clock arrival, which the sign-off takes
at the reference pin above (1.622 ns). The lane's scan input budget is 6.25 ns
of the 8.5 ns period (``flow/constraints/lane_budgets.tcl``), so 2.0 ns remain
for the lane's side after the setup uncertainty.

========================================================================  ========
Part of the lane's 2.0 ns                                                 ns
========================================================================  ========
Port pin                                                                  0.008
Hold delay cell ``hold14377`` (``sg13g2_dlygate4sd3_1``) beside the pin   0.587
Port buffer ``input10083`` (``sg13g2_buf_1``), 108.3 fF of load           0.578
Wire into SCD                                                             0.031
Setup time of SCD at 0.688 ns of slew                                     0.509
Flop's clock ahead of the mean arrival (1.492 against 1.622 ns)           0.130
Slack                                                                     0.158
========================================================================  ========

Both cells stand beside the pin, at (11.04, 15.12) and (11.52, 11.34) um, so
the port buffer drives the whole route to the flop: 827 um, 620 um of it north
on Metal4 and 203 um east on Metal5. The slow edge at SCD (0.688 ns) also
raises the flop's setup time to 0.509 ns.

The 6.25 ns budget is not the half period of the tracker's scan ports. The
tracker's limits (``signoff/tracker.limits.toml``) give its own scan ports
half the period in either mode, and lanes 0 and 2 take ``scan_in`` from them
2.4 mm across the strip, so the lane's budget was raised from 4.25 to 6.25 ns
with the other budget revisions (doc/integration.rst, section Port budgets).
``signoff/lane.limits.toml`` sets no scan port budget of its own.

Note that ``scan_en`` is held at 0 in func mode, so this path carries no data
that the lane uses in that mode. The setup check on SCD is still timed, and
the path therefore sets the lane's func figure.

Where the flop stands
---------------------

The flop is placed at (201.60, 631.26) um, in the logic region, with its SCD
pin at (204.48, 632.94) um. ``scan_in[3]`` stands on the west edge at
(0.36, 2.10) um. The four ``scan_in`` pins stand together at the south-west
corner (y = 2.10 to 4.62 um) and the four ``scan_out`` pins at y = 667.38 to
690.06 um, where the floorplan's pin placement put them, before any cell was
placed.

Global placement sees every SCD pin on the one tie net ``scan_data_tie``, so
the flop stands beside its own logic, the command unit's ``staged_x_i``
register.
Detailed placement moved it by less than 0.2 um after stitching.

Cause
-----

``flow/lane/scan_stitch.tcl`` orders the flops by their places after global
placement. It groups the flops of each gated clock, and the tone register,
into units at their centres, deals the units into four strips from north to
south by count (chain 0 takes the northern strip), runs each strip in an even
number of rows from its south-west end to its north-west end, joins the
strips, and cuts the joined order into four chains of equal length. The
positions of the scan ports are not read. The script assumes only that they
stand on the west side.

A replay of this order on ``build/lane/4_global_place.def`` gives the same
first flop on every chain as ``scan_chains.rpt`` and shows two effects:

- The strips are dealt by whole units, so they hold 2,043, 2,038, 2,037 and
  2,036 flops, while the chains are cut at 2,038, 4,077 and 6,115. Every chain
  after the first therefore begins with the last flops of the strip before
  it, at that strip's north-west end. Chain 3 begins with the last three
  flops of strip 2, which belong to the gated clock of ``staged_x_i[6]``
  (``clockgate$_738``, y = 631 to 696 um), and then hops 1,418 um to the
  start of strip 3 at (949.7, 29.5) um.
- Without that offset the first flop of chain 3 would be the first flop of
  strip 3, 977 um from its pin, and the units of chain 0's strip stand
  between y = 984 and 1,358 um. A strip starts at its own south-west row,
  while the four pins all stand at the lane's corner.

The scan flops nearest the pins are ``initial_diagonal[17]`` to ``[21]``, 295
to 307 um away. A first flop there puts the long wire on a hop between two
flops, which has the whole period, instead of on the port path, which has
2.0 ns.

Release 1.2 and 1.3
-------------------

The base layers of releases 1.2 and 1.3 keep the old chain order, since a
metal revision cannot move a chain.

======================================  ================================
Item                                    Release 1.2
======================================  ================================
Chain order                             strips north to south, cut at
                                        equal lengths
First flop of chain 3                   ``staged_x_i[6][7]``, 830 um
Func setup, slow (``scan_in[3]``)       +0.158 ns
Worst func setup between registers      +0.444 ns
======================================  ================================

The rule in release 1.4
-----------------------

Release 1.4 applies the rule of the specification (section Clocking and
test) at both levels: each chain begins at its own flop nearest its
``scan_in`` pin and ends at the one nearest its ``scan_out`` pin, and runs in
rows through a strip that holds exactly its other flops. The floorplan check
holds both ends within 30 um (item ``scan-ends``), and its bad-input test moves
chain 0's first flop away at both levels.

A trial on release 1.3's own global placement (commit 6adc2bd, working build
beside the main line, lane sign-off with ``--only timing``) gave these
figures:

======================================  ================================  ================================
Item                                    Old order                         Rule
======================================  ================================  ================================
First flops from ``scan_in``            830 to 1,652 um                   292 to 310 um
Last flops from ``scan_out``            226 to 1,000 um                   15 to 52 um
Chain lengths                           2,038 or 2,039 flops              2,037 to 2,040 flops
Func setup, slow                        +0.158 ns (``scan_in[3]``)        +0.386 ns, a bank 2 read path
Worst scan input, func, slow            +0.158 ns                         +0.495 ns
Shift setup, slow                       +0.446 ns                         +0.532 ns
Tracker segment ends from their pins    70 to 2,558 um                    13 to 47 um
======================================  ================================  ================================

At the typical and fast corners a scan input is still the worst func setup
endpoint (+1.074 and +1.394 ns), since about 300 um separates the corner pins
from the nearest flop. The figures of the released layout stand in
runs/clean_signoff.rst (release 1.4 run).
