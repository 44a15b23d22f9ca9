Lane sign-off
=============

The routed and filled lane has been through five whole sign-off runs. The
third and fourth signed off the first outline, and the fifth signs off the
re-implemented lane. Each run
reads the final DEF, netlist and merged GDS that ``make lane-final`` writes
from the fill database (``build/lane/final``). You can repeat a run with::

    make lane-final
    signoff run signoff/lane.toml -j 8 --record

Fifth run, on the re-implemented lane
-------------------------------------

The fifth run read the lane built on the revised budget table with rows for
the tracker's tone port buffers (runs/reimplementation.rst): the RTL with
descending array ranges and no ``[[retimed]]`` entry (runs/rtl_numbering.rst),
the outline of 1,807.68 x 1,527.12 um and the tone input buffers kept at
``sg13g2_buf_4``. Its layout files are those of commit 6a1121d, and the run
was made at commit 9d9384d, which changed only the tracker. It took 48 minutes
on 6 threads, beside a tracker build, and wrote the lane's figures to
runs/signoff.csv::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Third run       Fifth run
=====================================  ==============  ==============
Setup slack, func, slow corner         +0.410 ns       +0.300 ns
Hold slack                             +0.098 ns       +0.091 ns
Die area                               2,800,920 um2   2,760,540 um2
Cell area                              1,075,400 um2   1,078,400 um2
Synthesized cells                      52,273          51,807
Wire length                            3.74 m          3.86 m
Power, workload, typical corner        67.4 mW         67.8 mW
=====================================  ==============  ==============

The RTL comparison now proves the registers of every array by name, and the
goals check (die area against 2,790,000 um2) passes. The excerpt is in
``runs/excerpts/lane_signoff_4.txt``.

Fourth run, within make signoff
-------------------------------

``make signoff`` found every stage of the lane unchanged and ran the sign-off
command on the same layout, with the figures of the third run in
runs/signoff.csv. It took 34 minutes 8 seconds on 8 threads::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The record check now compares the run with runs/signoff.csv and passes all 16
figures. The whole command's summary is in ``runs/excerpts/make_signoff.txt``.

Third run, signed off
---------------------

The third run read the lane of commit 63a7edc: the reduced RTL (50,737 logic
cells, runs/lane_synthesis.rst), the tone input buffers at the corridor's
north end, and the outline sized again from the routed lane
(runs/lane_outline.rst). It took 36 minutes 43 seconds on 8 threads, and wrote
the lane's new figures to runs/signoff.csv::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The RTL comparison passes with the registers of the ascending arrays under
``[[retimed]]`` (8,312 of 8,767 next states proved, the rest by 64 random runs
of 20,000 cycles with no difference), and the size check passes at 50,737
logic cells against 54,000. The excerpt is in ``runs/excerpts/lane_signoff_3.txt``.

=====================================  ==============  ==============
Figure                                 Second run      Third run
=====================================  ==============  ==============
Logic cells at synthesis               58,574          50,737
Registers                              10,123          8,772
Die                                    1,968.48 x      1,802.88 x
                                       1,674.54 um     1,553.58 um
Setup slack, func, slow corner         +0.554 ns       +0.410 ns
Setup slack, shift, slow corner        +2.204 ns       +3.668 ns
Hold slack, fast corner                +0.097 ns       +0.098 ns
Hold slack, slow corner                +0.290 ns       +0.274 ns
Clock insertion (mean), slow corner    1.468 ns        1.470 ns
Clock skew                             0.229 ns        0.162 ns
Port register skew, slow corner        0.103 ns        0.063 ns
Clock pin slew, typical corner         79.5 ps         76.0 ps
Power, workload, typical corner        80.56 mW        67.43 mW
Static IR drop, VDD                    0.11%           0.43%
Wire length                            4.23 m          3.74 m
Mutants caught, all and control        26/30, 18/20    27/30, 19/20
Coverage, lines and branches           99.4%, 98.2%    99.4%, 98.3%
=====================================  ==============  ==============

The IR drop rose with the denser core, and its worst point is at the tone input
buffers in the corridor's north rows, against the lane's share of 2.0%.

Second run
----------

The second run used the RTL and flow of commit 1b93270, which carry the two
fixes that followed the first run, with the pending rows of the checks that
those fixes were meant to clear taken out of signoff/pending beforehand. The
lane was rebuilt from synthesis for it, and the route came out as before
(+0.449 ns setup at the slow corner, +0.101 ns hold at the fast corner, no
router markers). The run took 37 minutes 47 seconds on 8 threads, 25 of them
in DRC. It wrote the lane's figures to runs/signoff.csv (``--record``).

::

    SIGNOFF FAIL lane (not signed off): 26 passed; failed: rtl; open: size; not applicable: frozen, rebuilt, levels, goals, faults, record

Every check that the hop buffer names had stopped in the first run now runs
and passes: equivalence with the synthesized netlist (10,123 of 10,123
registers), structure, crossings, power, IR drop, parasitics and the
gate-level runs of the final netlist, from three random starts and from all
ones. The testbench's reset edge at time zero cleared the all-ones failure of
the synthesized netlist. The short excerpt is in
``runs/excerpts/lane_signoff_2.txt``.

=====================================  ==========================  =============  =============
Figure                                 The router, after routing   First run      Second run
=====================================  ==========================  =============  =============
Setup slack, func, slow corner         +0.449 ns                   +0.554 ns      +0.554 ns
Setup slack, shift, slow corner        n/a                         n/a            +2.204 ns
Hold slack, fast corner                +0.101 ns                   +0.097 ns      +0.097 ns
Hold slack, slow corner                +0.255 ns                   +0.290 ns      +0.290 ns
Clock insertion (mean), slow corner    1.461 ns                    1.468 ns       1.468 ns
Clock skew                             n/a                         0.229 ns       0.229 ns
Port register skew, slow corner        n/a                         n/a            0.103 ns
Clock pin slew, typical corner         n/a                         n/a            79.5 ps
Power, workload, typical corner        n/a                         not run        80.56 mW
Static IR drop, VDD and VSS            n/a                         not run        0.11%, 0.18%
Router or DRC markers                  0                           0              0
Wire length                            4.23 m                      4.23 m         4.23 m
=====================================  ==========================  =============  =============

The IR drop is that of the lane alone, fed at every TopMetal1 supply pin,
against its share of 2.0%. The tracker's own grid adds its share on top.

RTL comparison
~~~~~~~~~~~~~~

The one new failure is the comparison of the final netlist with the RTL::

    fail registers: 2048 of 10147 registers' next states differ from the RTL: u_entry_unit.slot_valid[10], u_entry_unit.slot_valid[1], ...
    fail macros: 8 of 1466 macro inputs differ from the RTL: u_factor_store.g_bank[3].u_bank.u_macro/B_MEN, ...

Every register that fails belongs to an unpacked array with an ascending
range, such as ``slot_valid [1:LAST]``, ``valid [0:RECIPROCAL_LATENCY]`` or the
contexts' ``x_real [8]``. The RTL reader that the check uses numbers such an
array's elements from the right, counting from 0, while synthesis names each
register by its declared index. A three-stage shift register ``s [1:3]`` read
by the same reader comes out as ``s[2] <= d``, ``s[1] <= s[2]`` and
``s[0] <= s[1]``, so the check pairs the netlist's ``s[1]`` with the RTL's
element 2. The shift chain ``slot_valid`` then reads as ten registers whose
next states differ, and the macro enables that follow ``port_b_enable`` differ
with it. The 227 registers that are only in one design and the 210 that are
unmatched fall in the same arrays.

The netlist itself is right. The gate-level runs of the testbench pass on it,
and the equivalence check of ``make lane-equiv-final``, which leaves every
register free and pairs none by name, proves the routed and filled netlist
equal to the RTL (2 minutes 22 seconds on 4 threads, ``scan_en`` held at 0,
the scan outputs left out)::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The lane's configuration therefore lists these registers under
``[[retimed]]``, with that reason, so that the check takes what they feed
from its random runs. A run of that check alone on the same layout
(``--only rtl``, 8 minutes) then passes all 7 items, with 727 of 32,089
compare points, most of them in the entry unit's products, resting on 20,000
random cycles::

    PASS  rtl          7 of 7 items passed, 481 s
            note: not a full proof: 727 of 32089 compare points rest on 20000 random cycles (u_entry_unit.u_first_product.imag_imag[10], ...

Declaring every such array with a descending range from 0 would let the proof
pair them by name.

Size
~~~~

58,574 logic cells against the bar of 54,000, as in the first run. It stays
open in signoff/pending.

First run
---------

The first run read the layout of the same flow before the two fixes. It took
39 minutes on 8 threads, 26 of them in DRC::

    SIGNOFF FAIL lane (not signed off): 18 passed; failed: mutants, gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; open: size; not applicable: frozen, rebuilt, levels, goals, faults

Scan stitching named each of its 315 hop buffers and the net that it drives
alike (``scan_hop_1``). DEF keeps instances and nets apart, but the Verilog
netlist that sign-off writes from it does not, and the netlist reader stopped
on the first one::

    final.v:261861: ERROR: Cannot add cell `\scan_hop_1' because a signal with the same name was already created at final.v:61092.7-61092.17!

Every check that reads that netlist could not run, and the 315 hop nets got no
parasitics. Scan stitching now names the nets ``scan_hop_N_net`` (commit
126b23c).

All 11 tests of the synthesized netlist passed from three random starts and
failed from the all-ones start, at the first clock edge::

    [4000] %Error: ingress_parser.sv:182: Assertion failed in tracker_tb.dut.u_parser: ingress_parser: beat taken before the lanes were ready

The registers with an asynchronous reset held ones until the first edge,
because reset was low from time zero and never fell. The testbench now makes a
falling reset edge at the start (commit ba484fd). The mutants check failed
only on its pending row, which the run had made stale. The excerpt is in
``runs/excerpts/lane_signoff.txt``.

Not run
-------

Nothing was left out of either run. The density rules were not checked, and
the two SRAMs are black boxes that DRC and LVS check at their pins only.
