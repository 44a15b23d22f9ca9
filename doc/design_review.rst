Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts against
the floorplan, timing budgets across the boundary and the corners, the clock and
power plans and the design's own hazards. Each finding below was shown with a
failing case and is fixed in the specification. A second reading of the plan
added the cases R2-1 to R2-5. The spare cells and the metal revision field of
release 1.2 were reviewed in the same way, against their own requirements and
the built layouts, and added the cases R3-1 to R3-8.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The entry update used conj(beta). Two lines with d = (1, 1), L10 = 0,
       alpha = +1 and x = (j, 1) give a true L10 of -j/2, the plan gave +j/2.
       Diagonals and gains stay right, so every real-valued test passes.
     - L_ij = L_ij + beta x_i with beta = alpha conj(p) / d'. The model's test
       rebuilds L D L^H and compares it with A + alpha x x^H for complex x.
     - Model self-test (two-line case and random complex corrections);
       testbench run ``complex``
   * - DR-2
     - high
     - Tone register at the lane's north edge: against an ideal clock, lane
       3's ``tone_out`` path allowed only 2.4 ns of insertion, and budgets
       taken from lane 0 and lane 3 alone let an inner crossing use 9.2 ns of
       8.25.
     - Register in the south of the corridor, budgets against the mean clock
       arrival, tone input and output budgets adding up to 8.35 ns (3.9 in,
       4.45 out).
     - Flat timing over both levels with extracted parasitics
       (runs/flat_timing.rst): the inner crossings arrive at 1.3 ns of 3.9,
       lane 0's ``tone_in`` misses by 0.084 ns and is to be rebudgeted
   * - DR-3
     - high
     - Rejection restored whole columns. A downdate rejected at column 1 with
       three groups in flight finds six entries of column 0 still unissued,
       and restoring them copies stale undo words of another group.
     - A 28-bit written mask for each context. Unissued entries are cancelled,
       the pipeline drains, and only the marked entries are restored.
     - Testbench run ``reject`` (each column 0 to 7 with three other groups in
       flight, factor compared bit-exact); model self-test
   * - DR-4
     - high
     - Outline sized from the first synthesis, before scan: the scan swap of
       about 4,500 flops takes 52% to 61%, and 64% with tree and repair cells.
     - Outline sized from the netlist mapped to scan flops plus an allowance,
       utilization defined on the routed lane and confirmed there.
     - Floorplan check on the placed lane; final layout check on the routed
       lane (51.2%); runs/lane_outline.rst
   * - DR-5
     - high
     - The strip could not route the lane links: separate command and result
       links to lanes 0 and 1 take 542 of 708 tracks through the cut north of
       the centre.
     - One command bus and one result bus in each half of the strip, a valid
       and a ready for each lane, and a strip of about 250 um.
     - Tracker routing (runs/tracker_route.rst): no edge over its full
       capacity, 5,747 tracks over the capacity that the layer adjustments
       lower, and a clean detailed route
   * - DR-6
     - medium
     - Two banks side by side fix the lane width at 1,460 um or more, so the die
       is about 2.3 times as tall as wide, and the tone register slot beside
       bank 1 would not route.
     - One bank column as two facing pairs with shared pin channels, the
       diagonal memory at its south end, the tone corridor on the east edge.
     - Floorplan check of outline, macro order and orientation
   * - DR-7
     - medium
     - Three multipliers were quoted at about 28 cycles a group, but single
       issue keeps 36 slots, and dual issue of e and e + 2 puts two writes on
       one bank.
     - Two multipliers and single issue at 36 cycles a group. Other values of
       ``MULTIPLIERS`` need another slot table and are refused at
       elaboration.
     - Model slot-table check (``--slots``); trial synthesis record
   * - DR-8
     - medium
     - A register write during the 448-cycle clear after reset split the
       initial diagonal between groups.
     - ``in_ready`` stays low until every lane has finished its clear; the
       initial diagonal is latched when a clear starts.
     - Testbench runs ``registers`` and ``reset_min``
   * - R2-1
     - high
     - An initialize of group 0 arriving while a correction of group 0 is in
       flight is written within the correction's lifetime, which then writes
       back entries and diagonals computed from the old factor.
     - An initialize waits until its lane is idle and holds later commands
       back, so the correction commits or is restored first.
     - Testbench run ``same_group``
   * - R2-2
     - medium
     - After a reset in the middle of a correction, the next beat of the
       packet would be decoded as a header.
     - The sender abandons an unfinished packet when ``rst_n`` is asserted, and
       the first beat accepted after reset is a header (interface
       specification).
     - Testbench run ``reset_mid`` (reset after beats 1 and 2)
   * - R2-3
     - high
     - After a reset or an initialize, the precoder keeps the old or a
       half-written factor, because result words were sent only at commit.
     - Every clear ends with the eight result words of each cleared group
       before the lane reports it done.
     - Testbench runs ``reset_min`` and ``initialize``
   * - R2-4
     - medium
     - A write of the initial diagonal after an initialize-all reached a lane
       whose initialize was still waiting, so one packet set two values.
     - The parser copies the initial diagonal into the initialize beat when it
       accepts the packet.
     - Testbench run ``registers``
   * - R2-5
     - medium
     - The tone budgets were claimed to hold against an ideal clock at
       ``clk``; with 3.9 ns of insertion, hold fails at lane 0's input and
       setup at lane 3's output.
     - The claim is removed. Matching clock latency at neighbouring tone
       registers is a stated condition of the tone ports, with the insertion
       delay at each corner in the integration notes.
     - Integration notes with the flat insertion (2.851 ns at most); flat
       timing of the tone paths (runs/flat_timing.rst), where lane 3's
       ``tone_out`` misses its 0.0 ns minimum by 37 ps at the fast corner
   * - R3-1
     - high
     - The tracker's 205 modules take 6.59% of its cell area, where at most 3%
       (93 modules) is allowed. The strip is 250 um wide and holds cells along
       6.2 mm, and a module reaches about 17,700 um2 in 100 um, so no grid
       covers the strip with 93.
     - None in the layout. The miss is listed in signoff/pending with the
       grids that were tried, and the specification gives the subsystem's
       figure (3.23%).
     - ``make tracker-check-spares`` (area item, open); runs/spares.rst
   * - R3-2
     - medium
     - The specification offered the spare buffer as a hold delay. A fix that
       drives bank 3's ``B_DIN[30]`` from a channel flop through a spare mux
       arrives about 0.58 ns before the SRAM's hold at the slow corner, and
       the buffer gives 0.14 ns.
     - The claim is removed. A fix on an SRAM input keeps repair's delay
       cells and inserts its logic ahead of them.
     - Specification, Spare cells; integration notes, Spare cells, step 4
   * - R3-3
     - medium
     - "Connect the reset pin to the reset net" sent a fix to a neighbour's
       ``RESET_B`` net, which for most flops is a tie-high tree (7,699 of 8,154
       in a lane), and 39 of the lane's 101 reset leaves already have eight
       loads.
     - The integration notes name the reset tree's root, warn of the tie
       trees, and ask for a leaf under the fanout limit and a recovery check in
       both modes.
     - Integration notes, Spare cells, step 3
   * - R3-4
     - medium
     - After the first fix the spare check fails by construction (a used
       spare's inputs leave their tie net), still counts the used module as
       complete, and the scan check fails a used spare flop put on a chain.
     - A list of used spares (``signoff/LEVEL.used_spares``) takes those cells
       out of the tie, output, reach and module items, and lets the scan check
       accept them.
     - The spare check's bad-input test, used-spare cases
   * - R3-5
     - medium
     - No proof of the netlists with spares was named: the project's own
       final equivalence target is older than the spares, and the fix
       procedures asked for timing alone.
     - The sign-off's ``equiv`` and ``rtl`` checks prove both final netlists
       with the spares and the revision field, and the procedures ask for
       both after a fix.
     - Sign-off runs of release 1.2 (equiv and rtl pass at both levels)
   * - R3-6
     - low
     - The integration notes gave the scan figures of an older netlist
       (2,193 flops a lane chain, 39,660 in all) and did not name the spare
       flops off the chains.
     - The table gives 2,038 or 2,039 flops a lane chain, 37,188 in all, 4,650
       shift cycles, and 885 spare flops off the chains.
     - Scan shift check of ``make signoff``
   * - R3-7
     - low
     - The outline allows 3.1% for spares, and the routed lane holds 3.18%,
       52.25% routed against the 52% target.
     - None: the figure stays within the half point. The specification states
       both figures.
     - ``make lane-check-final``
   * - R3-8
     - low
     - The module's cells were said to stand about 10 um from its centre; the
       high tie stands 12.7 um away.
     - Reworded. The reach is measured on the layout, so nothing else changes.
     - ``make lane-check-spares``

The bank port rule at one entry a cycle, the undo log capacity (28 of 64 words
a bank), the 36-slot table with a 16-cycle pivot loop for four groups, the SRAM
read path (about 1 ns of margin with a capture flop at each pin), the SRAM input
hold (about 1 ns at the slow corner), the egress load (32 words in 36 cycles),
the IR split and the scan chain pairing were checked and found sound. For
release 1.2, the module contents and area, the reach at both levels (97.9 and
97.6 um), the spares held at their recorded places, the tie loads (at most
eight), the spare flops' state at power-up and in shift, their clocks on the
tree, and the revision field's abutted tie pairs were checked and found
sound.
