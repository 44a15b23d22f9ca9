Cholesky precoder tracker: specification
========================================

The tracker keeps the LDL^H factor of the downstream Gram matrix of one
8-line VDSL2 vectoring group, for each of its 256 tone groups. A correction
packet carries one rank-one update or downdate of one group (the vector x of
8 complex values and its sign). The tracker applies it to the stored factor
and then writes the group's new feedback coefficients (the unit lower
triangular factor L) and feed-forward gains (1/sqrt(d) for each line) to the
precoder's coefficient memory. A correction that would leave a new diagonal at
or below zero is rejected, the group's factor is left exactly as it was, and
the rejection is reported.

The design is built in IHP SG13G2 for one clock of 8.5 ns. It has two levels.
The lane partition (``lane``) is hardened once and placed four times
(``u_lane0`` in the north to ``u_lane3`` in the south). The top level
(``tracker``) holds the ingress, configuration and egress logic in a strip
along the west edge. The ports, packets and registers are given in the
interface specification (doc/interface.rst).

Levels and modes
----------------

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Top level              ``tracker``
Lane partition         ``lane``, instances ``u_lane0`` to ``u_lane3``
Clock                  ``clk``, one pin in both modes
Modes                  ``func`` at 8.5 ns, ``shift`` (scan shift) at 20 ns
Reset                  ``rst_n``, active low, asynchronous assertion,
                       release synchronised in each partition
Scan controls          ``scan_en`` (shift enable), ``test_mode`` (reset bypass)
Sizing parameter       ``MULTIPLIERS`` of ``lane``, the number of complex
                       multipliers in the entry unit (2)
=====================  ==========================================================

Group g belongs to lane (g mod 4) at local index k = g div 4 (0 to 63), so a
sweep in group order reaches the lanes in turn.

Update recurrence
-----------------

A correction of group g adds alpha x x^H to the group's Gram matrix
A = L D L^H, with alpha = +1 for an update and -1 for a downdate. The lane
applies it column by column, for j = 0 to 7:

1. The pivot is p = x_j, as reduced by the earlier columns.
2. The new diagonal is d'_j = d_j + alpha abs(p)^2. If d'_j <= 0 the correction
   is rejected.
3. One reciprocal of d'_j gives w = alpha / d'_j, then
   beta = w conj(p) and the next alpha = w d_j.
4. For each row i > j: x_i = x_i - p L_ij, then L_ij = L_ij + beta x_i,
   with the new x_i.
5. The feed-forward gain of line j is 1/sqrt(d'_j).

Note that beta carries conj(p). A model that conjugates beta instead still
gives the right diagonals and gains, and right factors for every real-valued
correction, so the model's own test uses complex x.

Fixed-point formats
-------------------

Every quantity is a two's complement or unsigned integer n that stands for
n / 2^F. Products are formed exactly. "Floor" below is an arithmetic right
shift, and "sat" clips to the range of the destination format. Clipping is
not reported, and a group whose values clipped no longer matches its Gram
matrix until it is initialized. The entry
arithmetic rounds to nearest (half an LSB is added before the shift), because
with floor an update and the downdate that removes it both lose half an LSB,
and the factor drifts by thousands of LSBs over a few hundred corrections
(runs/model_error.rst).

==================  ========  =========  ====================  ==================
Quantity            Bits      F          Range                 Where it lives
==================  ========  =========  ====================  ==================
L_ij (I and Q)      16 s      14         [-2, 2)               factor banks
x_i in a packet     16 s      14         [-2, 2)               correction packet
x_i inside a lane   20 s      16         [-8, 8)               context registers
d_j                 24 u      20         [0, 16)               diagonal memory
alpha               28 s      22         [-32, 32)             context registers
w                   28 s      20         [-128, 128)           pivot pipeline
beta (I and Q)      20 s      16         [-8, 8)               context registers
gain                16 u      14         [0, 4)                result beats
==================  ========  =========  ====================  ==================

A correction loads x_i = x_packet << 2 and alpha = +2^22 or -2^22.

Pivot arithmetic, for column j with p = (pr, pi) and the stored diagonal d:

====================  ==========================================================
Step                  Integer operation
====================  ==========================================================
magnitude             mag = floor((pr^2 + pi^2) / 2^12), 28 bits unsigned
product               t = floor(alpha * mag / 2^22)
new diagonal          s = d + t. Rejected if s <= 0. Else d' = min(s, 2^24 - 1)
normalisation         z = leading zeros of d' in 24 bits, m = d' << z
reciprocal            q = floor(2^47 / m), 25 bits, 2^23 < q <= 2^24
scaled alpha          w = sat28(floor(alpha * q * 2^z / 2^29))
beta                  beta_I = sat20(floor(w * pr / 2^20)),
                      beta_Q = sat20(floor(-(w * pi) / 2^20))
next alpha            alpha = sat28(floor(w * d / 2^18)), with the old d
gain                  g = 65535 if d' <= 2^16, else isqrt(q * 2^(z + 1))
====================  ==========================================================

isqrt(v) is the largest integer whose square is at most v. For d' > 2^16,
q * 2^(z+1) is below 2^32, so g fits in 16 bits. At d' = 2^16 it would be
65536, which is why that value takes the saturated gain.

Entry arithmetic, for row i of column j with L = (Lr, Li), x_i = (xr, xi) and
beta = (br, bi):

====================  ==========================================================
Step                  Integer operation
====================  ==========================================================
first product         u_I = pr Lr - pi Li, u_Q = pr Li + pi Lr
new x_i               x_I = sat20(xr - floor((u_I + 2^13) / 2^14)),
                      x_Q = sat20(xi - floor((u_Q + 2^13) / 2^14))
second product        v_I = br x_I - bi x_Q, v_Q = br x_Q + bi x_I
new L_ij              L_I = sat16(Lr + floor((v_I + 2^17) / 2^18)),
                      L_Q = sat16(Li + floor((v_Q + 2^17) / 2^18))
====================  ==========================================================

The reference model (model/tracker_model.py) implements exactly these
operations. The widths were checked against a double-precision run of the same
recurrence in the model's error analysis (``python3 model/tracker_model.py
--error``), whose figures are recorded in runs/model_error.rst.

Lane organisation
-----------------

=======================  =======================================================
Unit                     Function
=======================  =======================================================
``lane_command``         Accepts command beats into a staging buffer, holds the
                         context registers of the four groups in flight, and
                         stalls a command whose group is still in flight, being
                         restored or being read out
``lane_schedule``        Issues one slot a cycle from the slot table: a pivot
                         slot or an entry slot of one of the four contexts
``pivot_unit``           Magnitude, new diagonal, rejection test, reciprocal,
                         beta, next alpha and gain (the pivot loop)
``reciprocal``           q = floor(2^47 / m), one radix-4 engine that takes one
                         division every four cycles
``inverse_sqrt``         The gain from q and z, two stages and one shared loop
                         block, outside the loop
``entry_unit``           The two complex multiply-accumulates of an entry slot
``complex_multiplier``   Pipelined complex multiplier
``factor_store``         Bank mapping, read-modify-write, undo log, written
                         masks, restore after a rejection, clear
``diagonal_store``       Diagonal memory, read into the staging buffer, written
                         at commit and by a clear
``result_unit``          Coefficient and gain beats after a commit or a clear,
                         and the rejection event beats
``tone_stage``           The lane's one register of the 269-bit tone stream
Wrappers                 ``sram_2p_512x32``, ``sram_1p_256x48``, ``clock_gate``,
                         ``reset_sync``
=======================  =======================================================

Contexts
~~~~~~~~

A lane works on four groups at once, one in each context c (0 to 3). Each
context holds the group's local index k, x_0 to x_7, alpha, d_0 to d_7 (which
the pivots overwrite with d'), two beta registers (selected by the parity of
the column), the eight gains, a 28-bit written mask and the state (idle,
active, rejected). Each beta register also holds beta_I + beta_Q (21 bits),
which the entry unit's second product takes as an operand.

Slot table
~~~~~~~~~~

Issue follows a cycle counter T that advances in every cycle in which issue is
not stalled. Context c begins a group lifetime of 144 cycles whenever
T mod 144 = 36 c. Within a lifetime the local time t runs from 0 to 143, and
the group's 36 slots stand at the local times below. No two of them are equal
modulo 36, so in every cycle exactly one context owns the slot: in cycle T with
r = T mod 36, the table entry for r gives the slot and its round m = t div 36,
and the slot belongs to context ((T div 36) - m) mod 4. A slot of a context
that is idle or rejected issues nothing.

Entry e of a group is L_ij at e = 7 j - j (j - 1) / 2 + (i - j - 1), which
numbers the entries column by column (L_10 to L_70 are 0 to 6, L_21 is 7,
L_76 is 27).

===  ========  ==  ==  ====  ===  ========  ==  ==  ====
t    Slot      i   j   e     t    Slot      i   j   e
===  ========  ==  ==  ====  ===  ========  ==  ==  ====
0    pivot         0         48   pivot         3
10   entry     1   0   0     51   entry     7   2   17
13   entry     6   0   5     56   entry     6   1   11
14   entry     3   0   2     58   entry     4   3   18
16   pivot         1         61   entry     5   3   19
17   entry     2   0   1     64   pivot         4
19   entry     5   0   4     66   entry     7   3   21
21   entry     7   0   6     69   entry     6   2   16
26   entry     2   1   7     74   entry     5   4   22
27   entry     5   1   10    75   entry     7   4   24
29   entry     7   1   12    77   entry     6   3   20
31   entry     4   0   3     80   pivot         5
32   pivot         2         83   entry     6   4   23
35   entry     3   1   8     90   entry     6   5   25
37   entry     4   1   9     95   entry     7   5   26
42   entry     3   2   13    96   pivot         6
43   entry     4   2   14    106  entry     7   6   27
45   entry     5   2   15    112  pivot         7
===  ========  ==  ==  ====  ===  ========  ==  ==  ====

The table was found with an SMT solver from the rules below, and the reference
model checks it cycle by cycle (``python3 model/tracker_model.py --slots``).

The table meets these rules, which follow from the pipeline below:

* A pivot comes at least 16 cycles after the previous pivot (the pivot loop
  through alpha).
* An entry of column j comes at least 10 cycles after pivot j (beta).
* Pivot j + 1 comes at least 6 cycles after entry (j + 1, j), whose new x
  is the pivot.
* Entry (i, j) comes at least 6 cycles after entry (i, j - 1), whose new x_i
  it reads.
* Entry (i, j) comes at most 9 cycles after pivot j + 2, because pivot j + 2
  overwrites the beta register of column j.

The pipelines keep running while issue is stalled, so a stall inside a round
can separate an entry from the pivot that later overwrites its beta register.
Issue therefore stalls only at the end of a round, after the slot with
r = 35, where no such pair straddles the stall. A rejection found inside a
round lets the round finish (the rejected context's slots issue nothing) and
then stalls.

A group therefore takes 36 slots, and a lane finishes one every 36 cycles. In
a steady stream of corrections in group order the tracker finishes one group
every 9 cycles and a sweep every 2,304 cycles. An order that sends one lane
several corrections in a row is slower, because the ingress waits while that
lane is full.

``MULTIPLIERS`` is 2, which gives the entry unit one entry a cycle. The first
estimate of a lane was 18,000 cells. The lane as synthesized has 50,228 logic
cells, buffers and ties aside (the sign-off size check on the RTL of
runs/rtl_numbering.rst), and that measured size replaces the estimate as the
planned size. One multiplier would remove about 6,000 cells and leave
the lane about 2.5 times the first estimate, while each entry would take two
cycles, a group 64 and a sweep 4,096 cycles instead of 2,304. Three need dual
issue, which the slot table above does not give. The parameter therefore stays
at 2.

Pipeline
~~~~~~~~

A slot issues in cycle T when the slot register that holds it is visible in
that cycle. "Cycle T + n" is the n-th cycle after issue. A value that a table
gives in cycle T + n is read or registered at the end of that cycle.

=======  ==================================================================
Cycle    Pivot slot of column j
=======  ==================================================================
T        x_j and d_j are read from the context
T+4      alpha is read from the context
T+6      the rejection flag and d'_j reach the context
T+13     alpha is read from the context again, for w
T+18     beta and the next alpha reach the context
T+29     the gain reaches the context (at the latest)
=======  ==================================================================

=======  ==================================================================
Cycle    Entry slot of entry e in bank b = e mod 4
=======  ==================================================================
T        p = x_j is read from the context; bank b's read address
         register is loaded
T+1      bank b samples the read address
T+2      the read data is captured in the flop at bank b's pins
T+4      x_i is read from the context
T+5      the new x_i reaches the context
T+9      beta of column j is read from the context
T+11     the new L_ij and the old L_ij are loaded into the write registers
T+12     bank b samples the new L_ij on port B, and bank (e + 2) mod 4
         samples the old L_ij into the undo log
=======  ==================================================================

The pivot loop runs from one pivot's issue (T) to the next alpha being
written (T+18), which the same context's next pivot, 16 cycles later at the
earliest, reads at its own T+4. Its stages are budgeted
as below, each at most one stage of logic at the slow corner (about 7.3 ns once
clock-to-output, setup, 0.25 ns of uncertainty and the 5% derate are taken off
the 8.5 ns period).

=============  ==============================================
Cycles         Step
=============  ==============================================
T+1 to T+2     square of the real part, then square of the imaginary
               part added to it, on one multiplier
T+3 to T+4     magnitude held, then alpha times magnitude on the same
               multiplier, 28 by 29 bits
T+5            new diagonal, rejection test, saturation
T+6            leading zeros and normalisation
T+7 to T+13    reciprocal: operands and 3m at T+7, three radix-4 digits
               in each of T+8 to T+11, the quotient held to T+13
T+14 to T+15   w = alpha times q, shifted
T+16 to T+17   beta (real part at T+16, imaginary part at T+17, on one
               multiplier) and the next alpha
=============  ==============================================

Pivots issue at least four cycles apart, and the pivots of one context at least
16 cycles apart. The pivot unit relies on both. It keeps the pivot and the old
diagonal of each context from issue until T+16 instead of carrying them down
the pipeline. Any operator that one pivot uses only within four consecutive
cycles is built once and shared, because no other pivot reaches it in those
cycles. One multiplier forms both squares and alpha times the magnitude (T+1,
T+2 and T+4), one forms alpha q at T+14 and w d_j at T+16, and one forms the
two parts of beta (T+16 and T+17). The reciprocal keeps one engine, free again
four cycles after its start, and the inverse square root one loop block for
its stages 2 to 5. Assertions in each unit stop a start that would find them
busy.

Each cycle of the reciprocal is three radix-4 steps, where its stages had
four radix-2 steps before the area recovery. A synthesis of only the
reciprocal's paths met 8.5 ns with 0.308 ns to spare, against 0.105 ns for the
pipelined unit. After placement the reciprocal no longer has one of the worst
paths of the lane, which run from a bank's capture flop to the entry unit's
first product (runs/lane_area.rst).

Because every entry is written at the same stage, the two writes of a cycle
belong to one entry and fall on two different banks. A bank therefore sees at
most one read on port A and one write on port B in each cycle.

Memories
--------

=====================  ===================================  =================
Memory                 Macro                                Count in a lane
=====================  ===================================  =================
Factor bank 0 to 3     ``RM_IHPSG13_2P_512x32_c2_bm_bist``  4
Diagonal memory        ``RM_IHPSG13_1P_256x48_c2_bm_bist``  1
=====================  ===================================  =================

Entry e of local group k lies in bank (e mod 4) at word 7 k + (e div 4),
with I in bits 15:0 and Q in bits 31:16. Words 448 to 511 of each bank hold
the undo log: the old value of entry e of context c is written to bank
((e + 2) mod 4) at word 448 + 7 c + (e div 4). Word 4 k + n of the diagonal
memory holds d_2n in bits 23:0 and d_2n+1 in bits 47:24.

Port A of a bank reads and port B writes. The result unit and the restore
read on port A in cycles in which no entry slot reads that bank. The wrappers
tie the BIST inputs inactive, the bit masks to all ones, and A_DLY and B_DLY
to 1.

Commit, rejection and restore
-----------------------------

A group commits in the last cycle of its lifetime (local time 143), once its
pivot of column 7 has passed the rejection test (at local time 118), its last
entry write has landed (118) and its last gain is ready (141). The next group
of the context is loaded at the end of the same cycle. At commit the
lane writes the eight new diagonals to the diagonal memory (four words) and
hands k and the eight gains to the result unit, which reads the 28 new entries
back and sends the group's eight result beats. If the result unit is still
busy with an earlier group, issue is stalled until it is free (local time 143
is the last slot of a round, so this stall is at a round's end).

When the pivot of column j finds s <= 0, the context is marked rejected and its
remaining slots issue nothing. At the end of the round the lane stalls issue,
lets the pipelines drain (13 cycles), and copies back from the undo log exactly the entries whose
bits are set in the context's written mask. A bit is set when the entry's write
reaches the bank, so the mask covers entries of earlier columns that were still
in flight when the later pivot failed, and none that never issued. Columns are
not restored whole, because entries of earlier columns can still be unissued
when a later pivot fails. After the copy the group's factor is bit-exact as
before, its diagonals were never written, and the result unit sends one
rejection event beat with k and j. Issue then resumes. A second rejection
found during a restore waits for the first to finish.

Commands and hazards
--------------------

A command waits in the staging buffer of ``lane_command`` until its group is
free: not in any context, not being restored and not waiting in or being read
out by the result unit. For a correction the lane then reads the group's four
diagonal words into the buffer, and the correction enters its context at the
start of that context's next lifetime. A later command waits behind it, so
commands of one lane are applied in order.

An initialize command waits until the lane is idle (no context active, no
restore, the result unit idle), and holds later commands back until it is done.
It then clears one group (L = 0, each diagonal to the initial diagonal that the
command carries) or all 64, and the result unit sends the eight result beats of
every cleared group: seven words of zeros and the eight gains of the initial
diagonal. The precoder therefore holds the factor that the lane holds.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
``reset_sync`` in each partition, which ``test_mode`` bypasses. It must be
held low for at least 4 cycles of ``clk``. A reset returns every register to
its reset value and abandons any packet in progress. The lane then clears all
64 groups with the initial diagonal of the configuration register (1.0 after
reset), which takes 448 cycles for the banks, and sends the 512 result beats of
the cleared groups. Its ready status rises when the last of them is accepted.
The tracker holds ``in_ready`` low until all four lanes are ready, about 2,100
cycles after release, so no register write or packet can land during a clear.

Each partition releases through its own synchronizer, so the strip and the
four lanes can leave reset in different cycles. No port shows this, because
``in_ready`` waits for every lane's clear. The reset therefore needs two
things only: the assertion must reach every synchronizer well within the
minimum reset of 4 cycles, and the release must reach them close enough
together that the order of release stays bounded. The constraints bound the
path from ``rst_n`` to every synchronizer to two periods in func mode at both
levels (half the minimum reset, and releases within three cycles of each
other).

Clocking and test
-----------------

One clock ``clk`` drives every register and SRAM. The top's tree starts at the
west pin and drives the four lane clock pins and the strip's registers. The
lane clock pins are balanced to each other, and the strip's registers to the
mean arrival of the lanes' registers, so that port budgets taken against the
mean arrival hold at both levels. Insertion from ``clk`` to any flop or SRAM
clock pin is at most 5.1 ns.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. Every register is a scan flop. Each lane has four
chains, and the tracker eight: chain c (0 to 3) runs through lane 0 and lane 1
chain c, then the top's own segment c; chain c + 4 runs through lane 2 and
lane 3 chain c, then the top's segment c + 4. The segments come last because
the RTL already wires the first lane of each pair to the ``scan_in`` ports and
the second to the ``scan_out`` ports, so stitching changes only the drivers of
the ``scan_out`` ports, which the comparison of the layout's netlist with the
RTL leaves out. A segment ahead of the lanes would rewire lane pins that the
comparison checks.

The lane's chains are stitched after global placement, from the placed flops
and the placed scan ports. From release 1.4 on, each chain
begins at the flop nearest its ``scan_in`` pin and ends at the flop nearest
its ``scan_out`` pin (Manhattan distance from the pin, among the flops that no
other chain has taken), and the flops between run in rows through a strip of
the lane that holds exactly that chain's flops, so that no chain begins with
flops left over from another strip. A long wire in a chain then lies between
two of its flops, where it has the whole period, and not between a scan port
and a flop, where the port budget leaves the lane 2.0 ns in func mode. The
layouts of releases 1.2 and 1.3 keep their order, in which chain 3 begins
830 um from ``scan_in[3]`` and sets the lane's setup figure in func mode
(runs/lane_scan_input.rst). The top's segments follow the same rule: each
begins at the strip flop nearest the ``scan_out`` pin of the second lane
that its chain passes, and ends at the one nearest the tracker's
``scan_out`` port. The floorplan check holds both ends of every chain and
segment to the rule, within 30 um for detailed placement.

Metal revision field
--------------------

Bits 7:0 of the ID register hold the metal revision, and bits 31:8 the fixed
value 0x4A4E00 (Tracker interface, section Registers). Each bit of the
revision comes from a pair of kit tie cells in the wrapper ``revision_field``,
which ``config_regs`` instantiates as ``u_revision`` with the value of its
``REVISION`` parameter. The bit's net is connected to the cell of its value,
and the other cell's output drives a net that nothing reads.

===================  ====  =========================================
Cell                 Pin   Instance in the netlist (i = 0 to 7)
===================  ====  =========================================
``sg13g2_tiehi``     L_HI  ``u_config.u_revision.g_bit[i].u_high``
``sg13g2_tielo``     L_LO  ``u_config.u_revision.g_bit[i].u_low``
===================  ====  =========================================

Both cells of every pair carry ``keep``, so synthesis keeps all 16 under these
names and does not fold the field into the read logic. For simulation, models
of the two cells stand beside the RTL as ``rtl/sg13g2_tiehi.sv`` and
``rtl/sg13g2_tielo.sv``, because the testbench reads every source file of that
folder and no other model of theirs. Synthesis, the design description and
the layout never read these two files, and take the kit's cells. The layout flow places
each pair side by side and fixes it. A revision in the metal layers alone can
then move any bit's net from one cell to the other and set any value.

The field is a change after RTL freeze, made for release 1.2. A functional
change that is made in the metal layers alone needs a revision number that
software can read, and only a field that metal alone can set gives it one.

Release 1.2 reads 0x01. Release 1.3, the first metal revision, reads 0x02:
bit 0 is connected to its ``u_low`` cell and bit 1 to its ``u_high`` cell,
and the ``REVISION`` parameter is 0x02 to match.

A base-layer revision that leaves the function unchanged keeps the ID, so
its field keeps the value of the metal revision that it follows. Release 1.4
is such a revision of release 1.3, and release 1.5 one of release 1.4's
tracker. Both read 0x02, built with the ``REVISION`` parameter at 0x02. The
next metal revision of release 1.5 moves the field on from there.

Metal revision 1.3
------------------

Release 1.3 changes one function of ``config_regs``. A write to COMMIT_COUNT,
REJECT_COUNT or MALFORMED_COUNT sets the counter to the number of its events
in the cycle of the write, where release 1.2 cleared it to 0 and lost those
events (Tracker interface, section Registers). In the RTL only the three
load values of a written counter change, from 0 to the registered event
count (``commit_events``, ``reject_events``) or the parser's malformed pulse.
The count has three bits, so only bits 2:0 of the commit and reject counters
and bit 0 of the malformed counter take a new next state. Every other
register, output port and lane input keeps its function.

The revision is built in the metal layers of release 1.2. Each of the seven
registers takes a spare ``sg13g2_mux2_1`` in front of its D pin, which selects
the event bit when the counter's write strobe is active and the old next state
otherwise. The base layers, the cells and their places are those of release
1.2, and the lane is unchanged. A synthesis of the revised RTL placed and
routed from the start would be a new base-layer revision instead. The
integration notes give the procedure and the masks that change.

Spare cells
-----------

Both levels hold spare cell modules in their standard-cell areas, so that a
functional fix found after tape-out can be made in the metal layers alone. A
module holds the cells below. Its inputs are tied and its outputs are left
open.

====================  =====  ===========================================  =====================
Cell                  Count  Serves                                       Inputs tied to
====================  =====  ===========================================  =====================
``sg13g2_inv_1``      2      inversions in control logic                  low
``sg13g2_nand2_1``    2      gating an enable, decoding an address bit    high
``sg13g2_nor2_1``     2      the same with the other polarity             low
``sg13g2_xor2_1``     1      one bit of a counter, a parity or a compare  low
``sg13g2_mux2_1``     1      a register bit's load select, a bypass       low
``sg13g2_buf_2``      1      a fix's output over distance or to up to     low
                             eight loads
``sg13g2_sdfrbpq_1``  1      one more register bit, of the design's own   low (D, SCD, SCE),
                             scan flop with asynchronous reset            high (RESET_B)
``sg13g2_tielo``      2      the low inputs, at most 8 loads each
``sg13g2_tiehi``      1      the high inputs
====================  =====  ===========================================  =====================

The gates are of the smallest drive, since a register block, a counter or a
lane's control logic drives a few loads over a short distance, and the one
buffer of drive 2 covers a longer wire or a wider fanout. A register with a
synchronous enable (flop and mux), a three-input AND or OR, a majority, a
parity of three and a counter bit with enable and clear each fit in one
module. No module holds a hold delay cell. A path into an SRAM input needs
about 1 ns of hold at the slow corner, which repair met with delay cells of
about 0.6 ns each, so a fix on such a path keeps those cells and inserts its
logic ahead of them.

The module covers 166.92 um2 in two rows. The flop row holds the flop, the
mux and one low tie, and the gate row the gates between the other low tie and
the high tie in its middle. Releases 1.2 and 1.3 had the high tie at the end
of the flop row, where it left a port buffer of the tracker and three lane
cells up to 101.2 um from the nearest one.

The flop's clock pin is a sink of the clock tree, balanced with the design's
own registers by the tree builder. A metal change cannot add or move a clock
buffer, so a register that a fix builds on a spare flop must meet setup and
hold at 8.5 ns with the derates and the uncertainty on the tree as it stands.
As a balanced sink, the spare flop does so like any register beside it,
while a flop with its clock tied would need a new branch whose insertion and
skew were never timed. Its data, scan data and scan enable are tied low and
its reset high, so it is outside the scan chains, which the scan shift check
reports, and it holds 0. A fix connects its reset pin to the partition's reset
net in the same metal change.

Grid
~~~~

The modules stand on a staggered grid, rows 85 um apart with a module every
170 um in a row and every other row shifted by half a pitch, which leaves no
point of the core farther than 85 um from a grid point (Manhattan). The
cells of a module stand within about 13 um of its centre, and the mux, the
farthest kind that the module holds once, about 9 um. A grid point
over a macro or a blockage moves to the nearest free rows within 110 um, and a
point with no cell or port within 100 um of its place is left out. Every free
row is then sampled every 10 um, and a module is added at the nearest free
place to a sample that no module reaches within 96 um. The samples judge the
two tie polarities as kinds of their own. Every standard
cell of the level then has a spare of every kind within 100 um, measured from
the cell's centre to the spare's, which the spare check measures on the final
layout.

The tracker's strip is 250 um wide and 6.2 mm tall and holds cells all along
it at about a third of its area, so the reach, not the cell area, sets the
number of modules there. No placement covers such a strip with fewer than
about 136 modules (4.4%), and the rows of port buffers at the north and south
edges need more. The tracker's grid is therefore narrower than the lane's,
130 x 105 um, which leaves no point farther than 85 um from a grid point as
well, and covers every row apart from the gap beside the lanes, because
repair and the tree put cells where placement left none.

The modules are inserted after global placement and scan stitching, fixed in
place, and kept from repair from then on, the flops once the tree is built.
They count in the lane's utilization, and the outline allows 3.1% of the scan
netlist's area for them (section Sizes).

Counter modules
~~~~~~~~~~~~~~~

A module holds one mux, so a fix that changes several registers of one block
takes the muxes of as many modules around it. The fix of release 1.3 changed
seven counter registers (``u_config.commit_count[0..2]``,
``u_config.malformed_count[0]``, ``u_config.reject_count[0..2]``) through the
seven muxes nearest them. On the strip's grid those reached 236 um from their
registers, and 2,011 cells of the tracker were left with no mux within 100 um
(worst 282.5 um).

The tracker therefore places counter modules near the low three bits of its
event counters (``u_config.commit_count``, ``reject_count`` and
``malformed_count``, bits 0 to 2). A counter module holds the cells of a
module and seven more muxes with four low ties, in four rows of 23.52 um
(322.96 um2): four muxes below the flop row and three above the gate row.
Each of its eight muxes lies within 13.1 um of its centre.

A fix of up to seven of these registers then leaves every module at least one
mux, so no cell loses the kind. A fixed register has a module centre within
85 um, because the grid leaves no point farther than that. If that module is a
counter module, one of its eight muxes is still free when the register's turn
comes, so the register takes no mux farther than 85 + 13.1 = 98.1 um, and a
module can only lose a mux if its centre lies within 98.1 + 13.1 = 111.2 um
of a fixed register. Every grid point and every added module within 130 um of
such a register therefore takes the counter layout. The margin over 111.2 um
covers modules that stand off their grid points, since the distance is judged
at the grid point.

The other ways to keep the reach after such a fix cost more area or leave
cells uncovered. The table gives each on the layout of release 1.3, with the
seven muxes nearest the seven registers taken as used. The added cells were
placed by calculation at their places in or beside the existing modules, not
by the flow.

=================================================  ==========  =======  ==========  ===========
Spares                                             Added area  Share    Cells lost  Worst reach
=================================================  ==========  =======  ==========  ===========
one mux a module (release 1.3)                     0 um2       6.59%    2,011       282.5 um
a second mux in every module                       3,719 um2   7.26%    1,099       185.8 um
modules twice as dense, rows 52.5 um apart         34,220 um2  12.37%   1,043       185.8 um
both of these                                      41,659 um2  13.53%   87          133.3 um
a mux and a low tie every 50 um over the strip     15,622 um2  9.32%    0           99.6 um
counter modules within 130 um of the counters      624 um2     6.70%    0           97.6 um
=================================================  ==========  =======  ==========  ===========

A second mux or a denser grid still leaves the seven muxes in a few
neighbouring modules, which then cover nothing. A grid of mux-only modules
dense enough to survive the fix anywhere in the strip exceeds the 7% bound,
and such a module would not be complete.

Figures
~~~~~~~

=========  =====================  ==============  ===================  ======  ===========
Level      Modules                Spare area      Standard-cell area   Share   Worst reach
=========  =====================  ==============  ===================  ======  ===========
lane       170                    28,377 um2      1,012,568 um2        2.80%   97.9 um
tracker    201 and 4 counter      34,844 um2      516,132 um2          6.75%   97.3 um
=========  =====================  ==============  ===================  ======  ===========

The lane's share must lie between 1% and 3% of its standard-cell area (spares
included, fill left out), and the tracker's must not exceed 7% of its own.
Over the whole subsystem, the tracker's own cells with those of its four
lanes, the spares take 3.25%. The figures come from the working build of
commit 67ed50f, whose lane spares are those of release 1.3, with the tie order
of releases 1.2 and 1.3.

A fix on spares
~~~~~~~~~~~~~~~

A module with a used cell no longer counts as complete. Once a fix has used
spares, listed in ``signoff/LEVEL.used_spares``, the reach is judged for each
kind of cell over the unused spares, and every standard cell that no longer
has a spare of some kind within 100 um is listed with that kind and its
distance. Such a loss is the price of the fix and stays listed as open,
because the base layers, and with them the spares, cannot change in a metal
revision.

You can try the fix of release 1.3 on a new layout with
``make tracker-spare-trial``. It lists the seven muxes nearest the seven
counter registers, nearest pair first by the check's distance, as used and
runs the spare check on them. The trial must pass
for every kind.

=======================  ==========================  ============  ===========
Layout                   Muxes taken                 Cells lost    Worst reach
=======================  ==========================  ============  ===========
release 1.3              7 modules, up to 236.0 um   2,011         282.5 um
1.4 without counter      7 modules, up to 207.7 um   2,251         269.4 um
modules
1.4                      3 counter modules, up to    0             97.1 um
                         73.9 um
=======================  ==========================  ============  ===========

A patch must draw from every mux of a counter module, not only from the cell
named ``spare_rNNcNN_mux``, because the others are named ``mux1`` to ``mux7``.
Drawn from the first muxes alone, the same fix would leave 281 cells without a
mux within 100 um (worst 160.1 um). The patch plan (``scripts/eco_plan.py``)
therefore takes every spare of the mux's master.

Floorplan
---------

The lane is laid out from west to east in the order of its data flow. The
command and result ports stand on the west edge. The logic region follows,
with the command unit, the schedule, the entry unit and the result unit, and
the pivot unit at its south end. The four banks stand in one column east of the
logic as two facing pairs: bank 0 (R0, pins facing south) over bank 1 (MX, pins
facing north), and bank 2 (R0) over bank 3 (MX). Each pair shares a pin
channel of about 60 um that holds the read capture flops and the write and
address drivers of both banks. The diagonal memory (R0) closes the column at
its south end, with its pins facing a channel along the lane's south edge,
beside the pivot unit.

A corridor free of macros, about 120 um wide, runs down the lane's east edge for
the tone stream, which therefore never crosses an SRAM. The tone register
stands in the southern part of the corridor, so that the long corridor wire
lies on the input side.

The tracker stacks the four lanes north to south in R0 with channels of 20 um.
The top strip, about 250 um wide, lies along their west side, 20 um away, with
the ingress and egress pins at the middle of the west edge and each lane's
register slices beside that lane. The strip carries one command bus and one
result bus in each half (about 280 wires) on vertical Metal2 and Metal4 tracks
besides its own logic, because the lanes block Metal1 to Metal5 for the top's
signals.

Sizes
~~~~~

The lane's outline is derived from its netlist mapped to scan flops. The core
must hold the expected routed cell area at 52% of the area left free by the
macros, and its height and width are chosen together so that the tracker die,
four lane dies and three 20 um channels tall and one lane die, a 20 um gap and
the 250 um strip wide, is three times as tall as it is wide. The column of
banks and diagonal memory needs about 1,200 um of the height, and the rest
opens as a logic region above the diagonal memory, beside the corridor.

===========================================  ================================
Figure                                       Value
===========================================  ================================
Cells of the lane netlist                    45,975 (8,161 flops)
Cell area as scan netlist                    906,146 um2
Allowance for tree, hold and repair          10%
Allowance for spare modules                  3.1%
Macro area (four banks, diagonal memory)     673,450 um2
Lane core                                    1,766.88 x 1,496.88 um
Lane die                                     1,776.48 x 1,504.44 um
Rows for tone port buffers                   15 (56.7 um) at the tracker's
                                             north and south edges
Tracker die                                  2,065.92 x 6,206.76 um
Channels between lanes                       20 um (at most 30 um)
===========================================  ================================

The figures come from the floorplan of release 1.4, whose netlist holds the
changes for power (runs/power.rst). On release 1.3's core (1,753.44 x
1,489.32 um) the expected routed cell area of that netlist would stand at
52.9%, and the routed cell area of release 1.4 at 53.2%, outside the half
point around the target, so the outline was derived again. The spare allowance is the area of the 162 modules that the
outline of release 1.1 took, over the scan netlist's area. The routed lane of
release 1.4 stands at 52.29% (``make lane-check-final``).

Power and layers
----------------

=========  ==============  ======================================================
Level      Signals         Grid
=========  ==============  ======================================================
lane       Metal1-Metal5   Metal1 rails, Metal5 straps (also across the SRAMs'
                           Metal4 supply pins), TopMetal1 stripes as supply pins
tracker    Metal1-Metal5   TopMetal1 over the strip, TopMetal2 over the die,
                           joined to the lanes' TopMetal1 pins
=========  ==============  ======================================================

The static IR drop is at most 3% of the supply on each rail, shared as 2.0%
inside a lane and 1.0% at the top.

Timing budgets
--------------

All paths are timed at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
of setup uncertainty, and hold also at the fast corner with 50 ps. Port budgets
count from the mean clock arrival at the registers, so clock insertion cancels
at the boundary.

The tone stream has one lane budget for all four instances. Lane 0's register
is fed from the ``tone_in`` port with 3.8 ns outside, an inner lane's from its
neighbour's register across a 20 um channel, and lane 3's register drives
``tone_out`` with 3.4 ns outside. A lane's output budget is also its
neighbour's input path, so the lane's input and output budgets must add up to
at least the period less the setup uncertainty plus the channel delay (about
8.35 ns). With the register in the south of the corridor, the input side takes
the corridor wire (about 2 ns at the slow corner) and the output side a short
wire. An input budget of 3.9 ns and an output budget of 4.45 ns cover lane 0,
lane 3 and every inner crossing in the mean-arrival frame.

These budgets hold only when the clock arrives at a lane's tone register and at
its neighbour's at the same time (within the skew that sign-off allows at port
registers). They do not hold against an ideal clock at the ``clk`` pin: with
3.9 ns of insertion, ``tone_in`` changing right after the pin's edge reaches lane
0's register through the 2 ns corridor wire before that register's edge, and an
output path that uses its whole 4.45 ns budget misses the 3.4 ns that the
precoder allows. Matching latency at neighbouring tone registers is therefore a
condition of the tone ports, stated in the integration notes with the insertion
delay at each corner.

The lane port budgets are the lane constraint set shared by all four instances
(flow/lane_budgets.tcl, with the table in doc/integration.rst). They were first
written from this specification, are checked by flat timing with extracted
parasitics across both levels, revised once from that run, and shown to hold
for every port of every instance at both corners.
