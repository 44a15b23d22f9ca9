Metal revision scripts
======================

A metal revision of the tracker is planned and checked by three scripts in
``scripts/``. ``eco_plan.py`` compares the released netlist with one
synthesised from the revised RTL, puts each changed register on a spare
multiplexer and swaps the revision ties. ``eco_hold.py`` holds every wire of
the layout except the patch's while the router runs, and then splices the new
routes back. ``def_diff.py`` compares the patched layout with the released
one. This test runs each script on a small design of its own, both on inputs
that must pass and on inputs that must be refused.

The design
----------

The released design is a two-bit counter with a clear input, a two-bit
revision field read on ``rdata`` and one spare module of two multiplexers.
Its netlist is ``cases/released.v`` and its layout ``cases/released.def``,
in which ``_04_``, ``clear`` and ``u_x.count[0]`` are routed. With scan enable
low, the registers and outputs are as follows.

==========================  ================================================
Register or port            Next state or value
==========================  ================================================
``u_x.count[0]$_DFF_PP0_``  ``clear ? 0 : count[0] ^ inc``
``u_x.count[1]$_DFF_PP0_``  ``clear ? 0 : count[1] ^ (count[0] & inc)``
``rdata[0]``                ``!(count[0] & revision[0])``
``rdata[1]``                ``!(count[1] & revision[1])``
==========================  ================================================

The revision field is 0x01. The spare multiplexer ``spare_r00c00_mux`` is
placed 7.7 um from ``u_x.count[0]$_DFF_PP0_`` and ``spare_r01c00_mux`` 15.2 um
from it.

Two revised netlists are written by hand in the style of the synthesised one,
with other net numbers and no spare cells. In ``cases/keep_event.v`` a clear
loads ``inc`` into ``count[0]`` instead of 0, as the counters of release 1.3
keep the event of the cycle in which they are written. In
``cases/idle_toggles.v`` ``count[0]`` toggles when ``inc`` is low, which needs
a new gate. The netlists and layouts that differ from the released ones by a
single line are written by ``run.sh`` into the work folder. The file
``cases/routed.def`` contains a new route of ``_04_`` as the router would
write it, with one new via.

Running
-------

.. code-block:: sh

   bash tests/eco/run.sh

The results go to ``build/h_ecotest``, or to the folder that you give in
``WORK``. The cell Liberty is taken from ``PDK_ROOT`` and the technology LEF
from ``FLOW_HOME``, and you can name either file in ``CELL_LIB_SLOW`` or
``TECH_LEF``. Each case prints what it expects, the lines of the script's log
that show the result, and ``PASS`` or ``FAIL`` with the reason. The run ends
with ``N passed, M failed`` and exits non-zero if any case fails. It takes
about 6 s.

Cases
-----

Scan enable is held low in every ``eco_plan.py`` run, as in the flow.

====  ============  ==========================================  ===========================================
Case  Script        Input                                       Expected
====  ============  ==========================================  ===========================================
1     eco_plan      Released netlist against itself             Exit 0, no register changed, empty plan
2     eco_plan      ``keep_event.v``                            Exit 0, ``spare_r00c00_mux`` with A0
                                                                ``_04_``, A1 ``inc``, S ``clear``
3     eco_plan      ``rdata[0]`` reads ``count[1]``             Exit 1, ``rdata[0]`` changed
4     eco_plan      ``idle_toggles.v``                          Exit 1, no select and data net
5     eco_plan      ``count[1]`` renamed ``total[1]``           Exit 1, registers differ by name
6     eco_plan      Revision bit 0 loaded from ``u_low``        Exit 0, one tie swap for bit 0
7     def_diff      Released layout against itself              Exit 0, no change
8     def_diff      Cell ``_23_`` moved by 0.48 um              Exit 1
9     def_diff      A Metal2 wire of ``clear`` lengthened       Exit 0, ``clear`` rerouted on Metal2 only
10    def_diff      A VSS stripe widened                        Exit 1, one supply net changed
11    eco_hold      Hold of ``_04_``, splice of ``routed.def``  Exit 0, the new route and via, every other
                                                                net as released
12    eco_hold      Splice of ``_04_`` and ``_08_`` from        Exit 1, route of ``_08_`` missing
                    ``routed.def``
====  ============  ==========================================  ===========================================

In case 11 the spliced layout is compared with the released one by
``def_diff.py``, which must find ``_04_`` as the only rerouted net, on Metal1
to Metal3 and Via1 to Via2.
