Tracker interface
=================

The tracker takes correction, initialize and register packets on its ingress
and writes coefficient words, register read data and rejection events to its
egress. Every functional port is registered at the boundary of the level that
owns it. All ports are synchronous to the rising edge of ``clk`` except
``rst_n``.

Ports of ``tracker``
--------------------

==================  ===  =====  ======  =========================================
Port                Dir  Width  Edge    Function
==================  ===  =====  ======  =========================================
``clk``             in   1      west    Clock, 8.5 ns in ``func``, 20 ns in
                                        ``shift``
``rst_n``           in   1      west    Reset, active low, asynchronous assertion
``scan_en``         in   1      west    Scan shift enable
``test_mode``       in   1      west    Reset bypass for test, 0 in operation
``scan_in``         in   8      west    Scan chain inputs
``scan_out``        out  8      west    Scan chain outputs
``in_valid``        in   1      west    Ingress beat valid
``in_ready``        out  1      west    Ingress beat accepted when high with
                                        ``in_valid``
``in_last``         in   1      west    Last beat of a packet
``in_data``         in   128    west    Ingress beat
``coef_valid``      out  1      west    Egress word valid, no backpressure
``coef_addr``       out  12     west    Egress address
``coef_data``       out  128    west    Egress word
``tone_in``         in   269    north   Precoder tone stream
``tone_out``        out  269    south   Tone stream, four cycles after
                                        ``tone_in``
==================  ===  =====  ======  =========================================

The ingress follows the usual valid/ready rule: a beat transfers in each cycle
in which ``in_valid`` and ``in_ready`` are both high, and the sender holds the
beat unchanged until it transfers. ``in_ready`` and ``coef_valid`` are low
while ``rst_n`` is low, and ``in_ready`` stays low until the clear after reset
has finished in all four lanes, at most 2,100 cycles after ``rst_n`` rises.
While ``rst_n`` is low the sender must abandon any packet in progress, so the
first beat that transfers after a reset is a header.

``tone_out`` equals ``tone_in`` delayed by exactly four cycles. The stream has
no reset and no handshake.

Ports of ``lane``
-----------------

=========================  ===  =====  ======  =================================
Port                       Dir  Width  Edge    Function
=========================  ===  =====  ======  =================================
``clk``                    in   1      west    Clock
``rst_n``                  in   1      west    Reset, active low
``scan_en``                in   1      west    Scan shift enable
``test_mode``              in   1      west    Reset bypass for test
``scan_in``                in   4      west    Scan chain inputs
``scan_out``               out  4      west    Scan chain outputs
``cmd_valid``              in   1      west    Command beat valid
``cmd_ready``              out  1      west    Command beat accepted
``cmd_last``               in   1      west    Last beat of a command
``cmd_data``               in   128    west    Command beat
``res_valid``              out  1      west    Result beat valid
``res_ready``              in   1      west    Result beat accepted
``res_addr``               out  10     west    Result address
``res_data``               out  128    west    Result beat
``cfg_initial_diagonal``   in   24     west    Initial diagonal for the clear
                                               after reset (static)
``sts_ready``              out  1      west    High once the clear after reset
                                               and its result beats are done
``sts_commit``             out  1      west    One-cycle pulse for each commit
``sts_reject``             out  1      west    One-cycle pulse for each
                                               rejection
``tone_in``                in   269    north   Tone stream from the north
``tone_out``               out  269    south   Tone stream to the south, one
                                               cycle later
=========================  ===  =====  ======  =================================

``cmd_`` and ``res_`` follow the valid/ready rule. ``cmd_ready`` is low during
reset and the clear after reset. The lane uses bits 7:2 of a command's group as
its local index k and ignores bits 1:0. ``res_addr`` is {0, k[5:0], word[2:0]}
for a result beat and {1, k[5:0], column[2:0]} for a rejection event.

After a reset the lane sends the 512 result beats of its clear (eight for each
of its 64 groups). ``sts_ready`` stays low until the last of them is accepted,
that is, until the cycle in which ``res_valid`` and ``res_ready`` are both high
for the 512th time. It is high from the third cycle after that one until the
next reset. A verifier can count the accepted beats at ``res_`` and check
``sts_ready`` in every cycle.

Ingress packets
---------------

A packet is one or more beats, the last marked by ``in_last``. The type is in
bits 127:120 of the first beat (the header). Bits not listed are reserved and
must be zero; the tracker ignores them.

============  ====  =====  ===================================================
Type          Code  Beats  Header fields
============  ====  =====  ===================================================
correction    0x01  3      group in 7:0, downdate in 8 (0 update, 1 downdate)
initialize    0x02  1      group in 7:0, all groups in 9
write         0x03  1      register address in 23:16, data in 63:32
read          0x04  1      register address in 23:16
============  ====  =====  ===================================================

The second and third beats of a correction carry x_0 to x_3 and x_4 to x_7:
x_m of a beat lies in bits 32 m + 31 to 32 m (m = 0 to 3), with I in the low 16
bits and Q in the high 16 bits, in the format of the specification (16 bits,
14 fractional bits).

A packet whose type is unknown, or whose number of beats differs from its
type's, is malformed. The parser drops it whole, up to and including its
``in_last`` beat, and counts it in MALFORMED_COUNT. A correction is forwarded
to its lane only once its third beat has arrived with ``in_last``, so a
truncated or overlong correction never reaches a lane.

An initialize packet is forwarded to the lane of its group, or to all four
lanes when bit 9 is set. The parser copies the INITIAL_DIAGONAL register into
bits 55:32 of the beat when it accepts the packet, so a later write of that
register never changes an earlier initialize. The lane clears the group or
groups as the specification describes and sends their result beats.

Registers
---------

========  ===================  ====  ===========  ===================================
Address   Name                 Kind  Reset        Function
========  ===================  ====  ===========  ===================================
0x00      ID                   RO    0x4A4E0002   Bits 31:8: 0x4A4E00, identifies
                                                  the tracker. Bits 7:0: metal
                                                  revision (0x02 in release 1.3)
0x01      CONTROL              RW    0x00000001   Bit 0: send rejection events on
                                                  the egress
0x02      INITIAL_DIAGONAL     RW    0x00100000   Bits 23:0: the initial diagonal
                                                  (1.0), at least 1, copied into
                                                  initialize packets and used
                                                  after reset
0x03      STATUS               RO    0x00000000   Bits 3:0: ready status of lanes
                                                  0 to 3
0x04      COMMIT_COUNT         RC    0x00000000   Corrections committed
0x05      REJECT_COUNT         RC    0x00000000   Corrections rejected
0x06      MALFORMED_COUNT      RC    0x00000000   Malformed packets dropped
========  ===================  ====  ===========  ===================================

The metal revision in bits 7:0 of ID is set in the metal layers alone, and it
rises by one with each metal revision of the chip (Tracker integration notes,
section Metal revision). Read the low byte to tell the mask sets apart, and do
not compare the whole word with a constant.

RC counters are 32 bits and wrap at 2^32. A read leaves an RC counter as it
is. A write of any value restarts the counter: it then holds the events that
the counter takes in the cycle of the write, and the events of earlier cycles
are discarded.
A read returns the value when the read packet is accepted, so corrections that
are still inside the lanes are not counted yet. It holds the events of the
cycles before that one, so a write after a read discards the events between
them. To count every event, read without writing and take differences modulo
2^32.
A write to a read-only or unmapped address is ignored, and a read of an
unmapped address returns 0. Unused bits read as 0. A read packet is answered by
one egress word at address 0x800 + register address with the value in bits
31:0 and zeros above. Answers leave in the order of their read packets.

A counter takes its events in one cycle: up to four commits or four rejections
(one from each lane, when lanes finish together) or one malformed packet. An
event in the cycle of a write to its counter is counted in the new value, so
the counter reads 1 to 4 (0 or 1 for MALFORMED_COUNT) right after such a write,
and no event is lost. In release 1.2 and earlier, the write cleared the counter
to 0 and such an event was not counted.

Egress
------

``coef_valid`` marks a word in each cycle in which one leaves. The egress has
no backpressure, and the tracker never needs any.

==============  ===========================  ==================================
Address         Word                         Data
==============  ===========================  ==================================
0x000 - 0x7FF   {group[7:0], word[2:0]}      words 0 to 6: entries 4 w to
                                             4 w + 3 of the group, entry 4 w + m
                                             in bits 32 m + 31 to 32 m (I low,
                                             Q high); word 7: gain n in bits
                                             16 n + 15 to 16 n
0x800 - 0x8FF   0x800 + register address     register read data in 31:0
0xC00 - 0xCFF   0xC00 + group                rejection event: column in 2:0,
                                             bits 127:3 zero
==============  ===========================  ==================================

Entries are numbered column by column as in the specification (entry 0 is
L_10, entry 6 is L_70, entry 27 is L_76). After a commit or a clear a group's
eight coefficient words leave in word order 0 to 7. A lane's word sets leave
whole and in the order of its commands. The words of different lanes, register
read data and events may interleave in any order.

Where requests meet
-------------------

=========================================  ======================================
Case                                       Outcome
=========================================  ======================================
Two corrections for one group              The second waits in its lane until the
                                           first has committed or been restored and
                                           its result beats have left. Each is
                                           applied to the factor that the other
                                           left, in packet order.
Correction, then initialize of its group   The initialize waits until the lane is
                                           idle, so the correction commits or is
                                           rejected first, and the group ends with
                                           the initial factor.
Initialize, then correction of its group   The correction waits behind the
                                           initialize and applies to the initial
                                           factor.
Write of INITIAL_DIAGONAL after an         The initialize keeps the value copied
initialize                                 when it was accepted.
Write of INITIAL_DIAGONAL, then            The initialize copies the new value.
initialize
Malformed packet, then a read or write of  The read counts the packet, and the
MALFORMED_COUNT                            write discards it.
Write of CONTROL while a rejection event   Bit 0 is applied as the event reaches
is in flight                               the egress merge, so the event of a
                                           correction accepted before the write
                                           may leave or not. REJECT_COUNT counts
                                           the rejection either way.
Register access during the clear after     Not possible: ``in_ready`` stays low
reset                                      until the clear is done in every lane.
A result read-out while a correction of    The correction waits in its lane until
the same group waits                       the last beat has left the lane.
Four lanes finishing together              The egress merge takes the lanes in
                                           round-robin order, first within each
                                           half and then at the centre with
                                           register data and events. Each lane's
                                           beats keep their order. Which lane's
                                           words leave first is free.
Register read and event in one cycle       Round-robin at the centre merge; the
                                           order is free.
Counter events in the cycle of a write to  The write sets the counter to the
that counter                               number of those events (1 to 4, or 1
                                           malformed packet). No event is lost.
Two rejections in one lane found in the    The lane restores the two groups one
same round                                 after the other, in either order, so
                                           their event words can leave in either
                                           order. The order depends on the phase
                                           of the lane's slot table, which is not
                                           fixed after a reset.
=========================================  ======================================

Cycles that are not fixed
-------------------------

Some cycles are left free by design. A verifier must accept any of them and
must not tie a port event to a particular one.

The strip and each of the four lanes release reset through their own two-stage
synchroniser, so they can leave reset in different cycles after ``rst_n``
rises. The release paths are constrained so that the five partitions leave
reset within three cycles of each other, but the cycle in which any one of
them leaves reset is not specified. No port shows the difference, because
``in_ready`` stays low until every lane has finished its clear.

After a rejection the lane lets the round finish, waits for its pipelines to
drain (13 cycles), copies the written entries back from the undo log and then
sends the event beat. The length of the restore is not specified, and neither
is the cycle in which the event leaves or in which the lane issues again. No
upper bound is given, so the drain cannot be timed at the ports either. You
can rely only on the order: the event comes after the restore, and a later
correction of the group applies to the restored factor. An initialize likewise
starts its clear at an unspecified cycle once the lane is idle.
