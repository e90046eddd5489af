Seychelles-SDE interface
========================

This manual gives every port and register of ``seychelles_sde`` and what each
shows in operation, where requests meet, and during and after each reset.
The algorithms behind the marks and the symbol history are in the
specification.

Ports
-----

Every functional port is registered at the boundary: inputs go first into a
register clocked by the port's clock, and outputs come from registers. The
exceptions are the ready inputs of the three outputs that carry valid data
(``mark_ready``, ``axi_bready`` and ``axi_rready``). Each also selects the
hold path of its output register directly, so that a transfer ends at the
edge where it happens and a mark can leave every cycle.

======================== ====== ===== ======== =================================================================
port                     dir    width clock    meaning
======================== ====== ===== ======== =================================================================
clk_core                 in     1              1 GHz main clock
clk_cfg                  in     1              500 MHz, clk_core divided by two and phase-aligned
clk_rd                   in     1              1.2 GHz replay clock, asynchronous
rst_core_n               in     1     clk_core synchronous reset, active low
rst_cfg_n                in     1     clk_cfg  synchronous reset, active low
rst_rd_n                 in     1     clk_rd   synchronous reset, active low
replay_valid             in     1     clk_rd   a beat is presented
replay_data              in     512   clk_rd   channel c, sample s at [c*128 + s*8 +: 8], sample 0 first in time
replay_tag               in     6     clk_rd   segment tag of the beat
replay_first             in     1     clk_rd   the beat is the first of its segment
replay_credit            out    1     clk_rd   one pulse for each readout entry freed
replay_active            out    1     clk_rd   the write side is open; credits are valid
mark_valid               out    1     clk_core a mark is presented
mark_time                out    48    clk_core sample at which the frame's start symbol begins, in its segment
mark_segment             out    6     clk_core segment tag of the frame
mark_lane                out    2     clk_core lane that decoded the frame
mark_pattern             out    2     clk_core pattern that matched
mark_ready               in     1     clk_core the receiver takes the mark
axi_awvalid, axi_awready in/out 1     clk_cfg  write address handshake
axi_awaddr               in     14    clk_cfg  byte address; bits 1:0 are ignored
axi_wvalid, axi_wready   in/out 1     clk_cfg  write data handshake
axi_wdata                in     32    clk_cfg  write data
axi_wstrb                in     4     clk_cfg  byte strobes
axi_bvalid, axi_bready   out/in 1     clk_cfg  write response handshake
axi_bresp                out    2     clk_cfg  always OKAY (00)
axi_arvalid, axi_arready in/out 1     clk_cfg  read address handshake
axi_araddr               in     14    clk_cfg  byte address; bits 1:0 are ignored
axi_rvalid, axi_rready   out/in 1     clk_cfg  read data handshake
axi_rdata                out    32    clk_cfg  read data
axi_rresp                out    2     clk_cfg  always OKAY (00)
scan_en                  in     1     clk_core scan shift enable; 0 in functional mode
scan_in                  in     32    by chain scan chain inputs: bits 21:0 clk_core, 25:22 clk_rd, 31:26 clk_cfg
scan_out                 out    32    by chain scan chain outputs, on the same clocks as ``scan_in``
======================== ====== ===== ======== =================================================================

The four-lane derivative (release 2.0) has the same ports. Its chains split
23, 3 and 6, so ``scan_in`` and ``scan_out`` bits 22:0 are on ``clk_core``,
25:23 on ``clk_rd`` and 31:26 on ``clk_cfg``.

Its 1.1 GHz grade (release 2.1) runs ``clk_core`` at 909.09 ps and
``clk_cfg`` at 1818.18 ps, with ``clk_rd`` and every budget unchanged. It has
release 2.0's ports and registers and behaves as release 2.0 in every
``clk_core`` cycle: every latency that this manual gives or leaves free is
the same number of cycles, so each is 9% shorter in time.

Replay
~~~~~~

A beat is transferred at a ``clk_rd`` edge where ``replay_valid`` is 1. The
controller sends a beat only against a credit it holds. It holds no credits
while ``replay_active`` is low, and a beat presented then is discarded. Each
``replay_credit`` pulse (one cycle high at a ``clk_rd`` edge) grants one beat.
When ``replay_active`` rises the block sends one pulse for each free entry,
128 after a flush, at most one a cycle. After that it sends one pulse for
each beat that the issue unit has read from the buffer. ``clk_rd`` may stop
between beats outside a reset and its flush exchange, and the block keeps
every beat and credit while it is stopped.

A beat with ``replay_first`` at 1 starts its segment anew in every lane,
also if the tag is unchanged. A lane decodes a segment only from such a beat.
The tag of every beat selects the segment's carry state, so segments can
interleave in runs of any length. A run of fewer than nine beats may hold the
next swap for a few cycles; the beats are still taken and credits are then
returned later.

Marks
~~~~~

A mark is transferred at a ``clk_core`` edge where ``mark_valid`` and
``mark_ready`` are both 1. ``mark_valid`` stays high and the mark fields stay
unchanged until the transfer. One frame gives one mark for each enabled
pattern that matches, in pattern order, one after another. Marks of one lane
leave in the order in which the lane completed its frames. Marks of different
lanes leave in the order in which their frames complete, except that frames
of different lanes that complete within ``2 x LANES`` cycles of each other may
leave in either order, since the round-robin arbiter can let a later frame of
one lane into the queue before an earlier frame of another. Marks are
never dropped. When ``mark_ready`` is held low, the queue fills and the issue
unit stops issuing beats, which holds back credits.

``mark_time`` is the sample at which the first bit of the frame's start
symbol begins, as the recovered clock places it (half a bit period before the
bit's sampling point), counted from sample 0 of the segment's
``replay_first`` beat.

AXI4-Lite
~~~~~~~~~

The slave handles one write and one read at a time, on independent
channels. It raises ``axi_awready`` for one cycle while it holds no write
address, and ``axi_wready`` for one cycle while it holds no write data, so
address and data may come in either order or together. Once it holds both it
performs the write at the next edge and raises ``axi_bvalid`` two cycles
later, held until ``axi_bready``; a SEGMENT_CLEAR has then taken effect. A
read raises ``axi_arready`` for one cycle and answers with ``axi_rvalid`` two
cycles after the address is taken, for a register or a history word, held
until ``axi_rready``. A new address is taken only after the
previous response on its channel has been transferred, and ``axi_awready``
and ``axi_wready`` stay low from their handshake until the write response has
been transferred. A read returns each register, counter and status bit as it
stands after the edge at which its address is taken, so it sees a write
performed at that edge. A ready
output is never high in two consecutive cycles, because the inputs are
registered before the slave decides. Both responses are OKAY. A read and a
write that are taken in the same cycle are independent: a read of a register
that the write changes returns the old value. Reads of unmapped addresses
return 0, and writes to them and to read-only registers are ignored.

Registers
---------

Addresses are byte addresses. Lane ``k`` (0 to LANES-1) has its registers at
``0x400 + 0x100*k`` and its history at ``0x2000 + 0x400*k``. Addresses of lanes
at or above LANES are unmapped. The three-lane block reads 3 in ID[3:0] and
leaves lane 3's addresses (``0x700`` and ``0x2C00`` upwards) unmapped. The
four-lane derivative of release 2.0 reads 4 there (ID 0x5DE50204) and maps
all four lanes, and its ``mark_lane`` takes the values 0 to 3.

Global
~~~~~~

======= ========= ====== ==================================================
address name      access fields
======= ========= ====== ==================================================
0x000   ID        RO     [31:16] 0x5DE5, [15:8] version 0x02, 0x03 from release 2.3, [3:0] LANES
0x004   STATUS    RO     [0] readout read side open, [1] issue held by mark space, [2] every lane disabled
======= ========= ====== ==================================================

Lane k (offsets from ``0x400 + 0x100*k``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ============== ====== =========== ========================================================================
offset name           access reset       fields
====== ============== ====== =========== ========================================================================
0x00   CONTROL        RW     0x00000000  [0] enable, [1] protocol (0 8b/10b, 1 64b/66b), [2] freeze history, [7:4] pattern enables
0x04   THRESHOLD      RW     0x000060A0  [7:0] high threshold, [15:8] low threshold
0x08   PERIOD         RW     0x00000028  [10:0] samples per bit times 16; used clamped to 40..1024
0x0C   SEGMENT_CLEAR  WO     reads 0     writing 1 to bit 0 clears every segment valid bit of the lane
0x10   STATUS         RO                 [0] enabled, [1] locked, [2] history frozen, [3] lock lost (release 2.3), [14:8] history write pointer
0x14   FRAMES         RO     0           [31:0] frames completed, wrapping
0x18   MATCHES        RO     0           [31:0] frames with at least one enabled match, wrapping
0x1C   CODE_ERRORS    RO     0           [31:0] 8b/10b symbols with a code error and 64b/66b blocks with an invalid header while locked, wrapping
0x20   SKIPPED        RO     0           [31:0] beats skipped because their segment was not valid, wrapping
0x24   VALID_LOW      RO     0           segment valid bits 31 to 0
0x28   VALID_HIGH     RO     0           segment valid bits 63 to 32
0x2C   CHANNEL        RW     k, see text [1:0] channel chosen: k or a spare channel (LANES to 3); [9:8] channel applied (RO)
0x80   PATTERN        RW     0           pattern p, symbol j at 0x80 + 0x20*p + 4*j: [8:0] value, [24:16] mask
====== ============== ====== =========== ========================================================================

Bits not listed read 0 and ignore writes. Writes take the byte strobes.

The counters (FRAMES to SKIPPED) and VALID_LOW and VALID_HIGH count in
``clk_core`` and are cleared by ``rst_core_n`` only. A disabled lane counts no
skipped beats, starts no new history entry and keeps its counters; entries
already in its four-entry holding FIFO are written within four cycles. STATUS[1] is the lock of
the segment whose beats last left A5. It holds through skipped beats, a
disable and a flush, and ``rst_core_n`` clears it. The history write pointer
in STATUS[14:8] is cleared by ``rst_core_n`` only.

Lock lost. From release 2.3 (ID version 0x03), STATUS[3] shows that a
64b/66b segment of the lane lost lock since the lane was last enabled: the
fourth invalid sync header in a row while that segment was locked, in any of
the lane's segments. The bit is set at the second ``clk_core`` edge after A5
finds the loss, which is the edge at which the loss enters the CODE_ERRORS
increment, so a STATUS read whose sample is taken after CODE_ERRORS has
counted the loss shows it. It then holds through disable, flush,
SEGMENT_CLEAR and segment swaps, and reading does not clear it.
``rst_core_n`` clears it with the counters, and ``rst_cfg_n`` and
``rst_rd_n`` leave it as it is. The CONTROL write that sets CONTROL[0] on a
disabled lane clears it: the bit is 0 from the second ``clk_core`` edge after
the edge at which the write is performed, that is, one ``clk_cfg`` cycle
later. A STATUS read answered after that write's response therefore shows
the new search alone, while one whose address is taken in the cycle of the
write may show the lane enabled with the previous search's bit. A write that
sets enable on an enabled lane leaves the bit as it is. 8b/10b never sets it.
Releases before 2.3 read 0 in STATUS[3].

Enable and configuration. The lane copies the protocol from the CONTROL write
that sets enable and the period from PERIOD as it stands then, and keeps them while enabled. A write to
them while the lane is enabled is stored and takes effect at the next enable.
THRESHOLD, the pattern enables and PATTERN act on the next beat that enters
C1 or the next symbol that M7 compares after the write. A frame in progress
at a pattern change is compared symbol by symbol with the values current at
each symbol. Clearing enable disables the lane at once: its beats in flight
are discarded, its segment valid bits are cleared and its write-back is
dropped. Other lanes run on.

Channel. CHANNEL[1:0] chooses the channel of ``replay_data`` that the lane
decodes: its own channel ``k`` or a spare channel, one with no lane
(``LANES`` to 3; channel 3 at three lanes). Its reset value is ``k``. A write
is taken only while the lane is disabled (CONTROL[0] at 0) and only for one
of these channels; any other write leaves the register unchanged, with an
OKAY response as for every write. CHANNEL[9:8] reads the channel that the
write side applies to the lane's beats. ``rst_core_n`` sets it to ``k``,
and it changes otherwise only in a flush exchange, which follows every
``rst_core_n``, so after power-up it reads ``k``. A choice takes effect at
the next flush, started by ``rst_rd_n`` or ``rst_core_n``, and every flush
restarts the search of every lane, so a channel change needs the record to
be replayed from its start. A lane can be enabled only while CHANNEL[1:0]
and [9:8] agree: a CONTROL write that sets the enable bit while they differ
leaves it at 0 and writes the other fields. To move a lane: disable it, write
CHANNEL, take the write response, assert ``rst_rd_n`` for at least its
minimum length, and enable the lane. Two lanes may take the same channel.
``mark_lane`` names the lane, not the channel. ID version 0x02 is the first
with CHANNEL; version 0x01 decoded channel ``k`` in lane ``k`` only.

At four lanes no channel is spare, and the derivative holds no channel
choice: CHANNEL[1:0] and [9:8] read ``k`` from constants. A write of ``k``
while the lane is disabled is accepted and changes nothing, and every other
write is ignored, each with an OKAY response. A CONTROL write never has its
enable refused because of the channel. The version stays 0x02 until release
2.3, which reads 0x03 (ID 0x5DE50304) for the lock-lost bit.

History. Entry ``e`` (0 to 127) of lane ``k`` is read as two words: bits 31:0
at ``0x2000 + 0x400*k + 8*e`` and bits 63:32 at the next word. The entry
formats are in the specification, section Symbol writer. Reads return
consistent entries only while STATUS[2] (frozen) is 1. A read of an entry
that is written in the same cycle returns undefined data, and a history read
while the lane is not frozen may return a mix of two entries. Setting freeze
stops writing at the next group boundary. The write pointer in STATUS is the
entry that will be written next, so the newest entry is the one before it.

SEGMENT_CLEAR. A write of 1 to bit 0 clears every segment valid bit of the
lane from some ``clk_core`` cycle after the write, before the write response.
A segment whose ``replay_first`` beat is in flight at that point may stay
valid or be cleared; the order is free.

Where requests meet
-------------------

=============================================== ==============================================================================
case                                            outcome
=============================================== ==============================================================================
configuration write while a lane runs           protocol and period at the next enable; thresholds and patterns from the next beat or symbol
history read while written                      undefined data for that entry; consistent only while frozen
history freeze while a 64b/66b block is stored  the header and payload entries of that block are both written, then writing stops
mark queue full                                 the issue unit holds beats, credits stop, nothing is lost
two frames complete in one cycle                both enter the queue, in round-robin lane order
swap held                                       the swap beat waits at the head of the buffer; beats behind it wait too
two blocks at a swap in consecutive cycles      the holding FIFO stores all four history entries; none is lost
replay_first with an unchanged tag              starts a swap to the reset state
AXI read and write in the same cycle            independent; the read returns the value before the write
SEGMENT_CLEAR and a replay_first beat together  the order is free
CHANNEL write while the lane is enabled         ignored; the register keeps its value
CHANNEL write of neither k nor a spare channel  ignored; the register keeps its value
CHANNEL write during a flush exchange           takes effect at the next flush; CHANNEL[9:8] shows the channel applied
enable while CHANNEL[1:0] is not yet applied    CONTROL[0] stays 0; the other CONTROL fields are written
loss of lock as the lane is disabled            a loss that D6 passes on at the edge at which the lane is disabled, or a flush
or a flush starts                               starts, sets STATUS[3], and CODE_ERRORS does not count it
loss of lock and the enabling write             cannot meet: a disabled lane clears its pipeline, so no loss reaches STATUS[3]
                                                in the cycle that clears it; if one did, the clear would win
=============================================== ==============================================================================

Resets
------

Each reset reaches its units two cycles after the pin, through a pin
register and a unit register. The minimum lengths are in the specification.
A port therefore keeps working for two edges after its reset pin falls, and
stays in reset for two edges after the pin rises.

rst_rd_n alone
~~~~~~~~~~~~~~

From the third ``clk_rd`` edge with ``rst_rd_n`` low, ``replay_active`` and
``replay_credit`` are 0 and presented beats are discarded. The write side
requests a flush. The read side acknowledges it: it discards the buffer,
clears every lane's segment valid bits and its beats in flight, and stops
issuing. Marks already in the queue still leave. After ``rst_rd_n`` rises the
exchange ends, both sides reopen, ``replay_active`` rises and 128 credits
follow. A beat presented in the first cycle after the reset ends is
discarded, because ``replay_active`` is still low.

rst_core_n alone
~~~~~~~~~~~~~~~~

From the third ``clk_core`` edge with ``rst_core_n`` low, ``mark_valid`` is 0,
the mark queue is empty, the lanes are cleared with their segment valid bits
and counters, and the read side requests a flush at the third ``clk_core``
edge. The write side acknowledges it: ``replay_active`` is 0 from the eighth
``clk_rd`` edge after ``rst_core_n`` falls (the synchronizer, the output
register and one edge for the request changing within the first flop's
sampling window), presented beats are discarded and credits stop. The
registers keep their values, so enabled lanes run again after the flush. An
enabled lane then takes its protocol and period from CONTROL and PERIOD as
they stand. A ``mark_ready`` in the first cycle after the reset ends meets
``mark_valid`` at 0.

rst_cfg_n alone
~~~~~~~~~~~~~~~

From the third ``clk_cfg`` edge with ``rst_cfg_n`` low, every AXI ready and
valid output is 0 and the registers hold their reset values, which disable
every lane. Disabled lanes discard their beats in flight and clear their
segment valid bits. With every lane disabled the issue unit stops reading, so
credits stop while the buffer fills, and ``replay_active`` stays high. Marks
already in the queue still leave. Every CHANNEL register reads ``k`` in
[1:0], while the applied channel in [9:8] is kept until the next flush, so a
lane that had been moved cannot be enabled again until a flush applies
``k``. An AXI request presented in the first cycle after the
reset ends waits: the slave raises its ready no earlier than the
third edge after the reset ends. A pending SEGMENT_CLEAR toggle does not fire
in the core while the register file is in reset.

Resets together
~~~~~~~~~~~~~~~

Resets that overlap in any order end in the same state as each alone: every
lane disabled, both flush exchanges ended, ``replay_active`` high once the
write side reopens, and 128 credits sent. The applied channel of a lane that
had been moved is ``k`` where ``rst_cfg_n`` reached the register before the
read side's copy was held for the exchange, and the old channel otherwise;
in the second case the lane cannot be enabled until the next flush.

At power-up ``rst_core_n`` and ``rst_rd_n`` must be asserted together and each
held for at least its minimum length (8 cycles of its clock), and
``rst_cfg_n`` asserted before both of them have ended and held for at least
3 ``clk_cfg`` cycles, so that every lane's applied channel is taken from the
register's reset value. Each side of the readout
buffer then sees the other's reset and starts from a known state, and
``replay_active`` rises once both flush exchanges have ended.
