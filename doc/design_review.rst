Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts against
the floorplan, timing budgets across the boundary and the corners, the clock and
power plans and the design's own hazards. Each finding below was shown with a
failing case and is fixed in the specification. A second reading of the plan
added the cases R2-1 to R2-5.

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

The bank port rule at one entry a cycle, the undo log capacity (28 of 64 words
a bank), the 36-slot table with a 16-cycle pivot loop for four groups, the SRAM
read path (about 1 ns of margin with a capture flop at each pin), the SRAM input
hold (about 1 ns at the slow corner), the egress load (32 words in 36 cycles),
the IR split and the scan chain pairing were checked and found sound.
