Seychelles-SDE specification
============================

Seychelles-SDE searches replayed oscilloscope records for serial-protocol
events. The memory controller replays a record as 512-bit beats on
``clk_rd``. Each beat carries sixteen 8-bit samples for each of four channels
and a segment tag. Each of ``LANES`` decode lanes reads one channel, which
software chooses (section Channel select), slices its samples, recovers the
bit clock, aligns and decodes 8b/10b or 64b/66b, and compares the
first eight symbols of every frame with four masked patterns. Each match
becomes a mark on a valid/ready output. Software configures the lanes and
reads the decoded symbol history over AXI4-Lite.

The block is one flat level, ``seychelles_sde``, in ASAP7. With three lanes
it holds about 58,000 placed standard cells and 13 SRAM macros. The
four-lane derivative of release 2.0 holds about 71,000 cells and 17 macros
(section Four-lane derivative). The ports and registers are specified in
the interface manual. This document gives the structure, the algorithms
that the reference model and the RTL both implement, the floorplan and
clocking, and the main sizes and margins.

Parameters
----------

========== ======= =====================================================
name       value   meaning
========== ======= =====================================================
LANES      3       decode lanes, 2 to 4; lane k decodes channel k or a channel without a lane
SEGMENTS   64      segment tags (6 bits)
DEPTH      128     readout buffer entries for each lane
QUEUE      64      mark queue entries
HISTORY    128     symbol history entries for each lane
========== ======= =====================================================

The plan allows 2 to 4 lanes after trial synthesis, and the count that comes
nearest the planned 50,000 placed cells is taken. Once placed, two lanes
gave 40,375 cells (19% under) and three 58,408 (17% over), so the block has
three lanes (runs/, records 006 and 010). It then has 13 macros: six
readout, three symbol, three carry-state and the mark queue. Release 1.0
read no lane from channel 3 of ``replay_data``; release 1.1 lets each lane
take channel 3 in place of its own (section Channel select), so that any
three of the four channels are searched at once. The RTL and the scripts
keep every size from 2 to 4 lanes.

The requirements plan four lanes, and their list of 17 macros is the
four-lane one. Their cell count is an estimate, and the rule above, which
weighs the lane count against it, chose three for the block. Release 2.0 is
the four-lane configuration that the requirements plan: release 1.1's
function and register map at ``LANES`` = 4, with 17 macros, built through the
whole flow in an outline sized from its own netlist (section Four-lane
derivative). It places 70,825 cells, 42% over the estimate and within the
locked size limit of 100,000 (runs/, record 023). The table above and the
figures of the clock, floorplan, size and power sections are the three-lane
block's, which the derivative leaves unchanged.

Clocks and modes
----------------

========= ============ =========== ==================================== =================================================
clock     func period  shift       source                               contents
========= ============ =========== ==================================== =================================================
clk_core  1000 ps      10 ns       acquisition PLL                      issue, lanes, carry state, symbol write, mark queue, readout read side
clk_cfg   2000 ps      10 ns       acquisition PLL divided by two       AXI4-Lite slave, registers, symbol read
clk_rd    833.33 ps    10 ns       memory controller PLL, asynchronous  replay input registers, readout write side, credits
========= ============ =========== ==================================== =================================================

``clk_cfg`` rises with every other ``clk_core`` edge. Paths between the two
are timed as synchronous in both directions, and the clock tree builds
``clk_cfg`` to the mean insertion delay of ``clk_core`` within 20 ps. An event
that crosses between them is sent as a toggle, never as a one-cycle pulse,
because ``clk_cfg`` samples only every other ``clk_core`` edge. Levels that
only change while the receiver ignores them (lane configuration) cross
directly.

``clk_rd`` is asynchronous to both, and crosses only with ``clk_core``, at
the readout buffer: the write and read pointers in Gray code through
two-flop synchronizers, the four flush levels and the two unit resets
through two-flop synchronizers, and the tag column and readout macros as
FIFO storage qualified by the synchronized write pointer. The lanes' channel
choice crosses as data qualified by the synchronized flush levels, which
hold it still while the write side takes it (section Channel select). At
four lanes there is no choice to cross (section Four-lane derivative).

Shift mode runs every clock at 100 MHz with ``scan_en`` at 1. No chain mixes
clock domains, so no shift path crosses clocks.

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the macros, whose Liberty views are typical only.

Clock trees and the skew schedule
---------------------------------

Each clock has its own tree, built with SLVT buffers and routed on M5 and
above. The ``clk_core`` tree aims at a mean insertion of at most 260 ps at SS
and a skew of at most 80 ps among the registers that the schedule does not
name, so that a register delayed by the largest offset stays within the
350 ps limit. ``clk_cfg`` is delayed at its root to ``clk_core``'s mean.

Offsets are allowed only on the SRAM clock pins and on the loop registers
(H2's level, R3's state), each within -60 to +90 ps of its clock's mean,
and every row of the schedule gives its reason. The flow applies the
schedule after the tree and before timing repair, with a delay cell and a
buffer ahead of the scheduled registers on each leaf net, and the routed
arrivals must land within 25 ps of it at SS and at FF.

========================== ============== ==================================================================
registers                  offset         reason
========================== ============== ==================================================================
R3 ``phase_q``, lane 0     +51 ps         see below
R3 ``phase_q``, lane 1     +46 ps         see below
R3 ``phase_q``, lane 2     +47 ps         see below
H2 ``level_q``, each lane  0              paths into and out of the loop are within 45 ps of each other
every SRAM clock pin       0              no path to or from a macro needs an offset (DR13)
========================== ============== ==================================================================

The R3 offset was planned as +60 ps, because the paths into the phase loop
had 108 to 118 ps of setup slack after the tree and the paths out about
600 ps. The tree step sized a delay cell and a buffer on each leaf net for
+60 ps at SS. Those cells give +59 to +66 ps at SS and only +32 to +36 ps at
FF, since every cell of the kit takes 0.5 to 0.62 of its SS delay at FF,
so no choice of cells lands +60 ps within 25 ps at FF. The offsets of
release 1.1 lie between what the built cells give at the two corners, so
every scheduled sink lands within 25 ps at both. Timed on the routed layout
with the delay cells and buffers taken out (``make report-offsets``), the
offset gives the paths into the loop 59 to 65 ps of setup slack at SS
(53.5 to 74.4 ps with it, -5.2 to +12.0 ps without) and takes 69 to 76 ps
from the paths out, which keep 569 ps or more. Hold repair also put 22 or
23 hold buffers ahead of each lane's phase registers, which the loop would
not need without the offset; a rebuilt tree should weigh the offset again.

The flow's table (``flow/skew_schedule.csv``) holds the planned rows by
instance and builds release 1.0's tree; release 1.1 keeps that tree and is
judged against its own table (``eco/skew_schedule.csv``). Timing figures
that depend on the macros rest on their typical-only views and are
estimates.

Data flow
---------

============== ========= =====================================================================
unit           clock     work
============== ========= =====================================================================
replay ingress clk_rd    input registers, write pointer, tag column write, credits, flush (write side)
issue          clk_core  read pointer, tag look-ahead, swap decision, carry-state port schedule, mark-space reservation, flush (read side)
lane           clk_core  stages C1 to M7, swap register, write-back register, symbol writer, segment valid bits
mark queue     clk_core  per-lane frame FIFOs, round-robin arbiter, queue macro, output stage
register file  clk_cfg   AXI4-Lite slave, lane configuration and status, history reads
============== ========= =====================================================================

A beat is written at the write pointer into the lane's two readout macros
(samples 0 to 7 in the low macro, 8 to 15 in the high one, for each lane)
and its tag and first flag into the tag column. The issue unit reads the
head of the tag column, decides whether the beat starts a swap, and issues it
to every lane at once. All lanes see the same beats in the same cycles.

Lane pipeline
-------------

The lane pipeline accepts one beat every ``clk_core`` cycle and never stalls.
Cycle ``i`` is the cycle in which the lane's readout and carry-state
addresses are presented (stage I0). The macros return data in cycle ``i+1``.

===== ===== ============================================================ ==============================
stage cycle work                                                         state kept between beats
===== ===== ============================================================ ==============================
I0    i     readout read address; carry-state read address at a swap     none
C1    i+1   32 flags, each sample against the high and the low threshold none
H2    i+2   16 levels with hysteresis, edge vector                       last level
R3    i+3   first-edge priority encode, sampling points, next phase      phase, beat count
G4    i+4   selects up to seven bits at the sampling points              none
A5    i+5   comma or sync-header search, lock, slip, symbol assembly     lock, counters, assembly
D6    i+6   two 8b/10b symbols or one descrambled 66-bit block           running disparity or scrambler
M7    i+7   frame start, incremental match against four patterns         frame progress, match flags
===== ===== ============================================================ ==============================

Control from the issue unit is registered once inside each lane, so no
single-cycle path crosses the die. What a later stage needs of a beat
(levels, sampling points, bit times, beat count) travels beside the beat in
pipeline registers. A stage never reads another stage's state registers,
because they may already hold another segment.

G4 keeps no state. The plan placed the bit buffer in G4; it sits in A5 with
the search, because the search decides where each symbol starts, and a slip
decided in A5 must not feed back into an earlier stage.

Times
~~~~~

The time of a sample is its index counted from sample 0 of the segment's
first beat, the beat that carried ``replay_first``. The beat count of a
segment counts its decoded beats from 0, so sample ``s`` of beat ``b`` has
time ``16*b + s``. Times are 48 bits wide. A beat that a lane skips does not
advance the beat count.

Inside the pipeline a pending time is kept as an age, the number of samples
between that time and the start of the next beat. An age grows by 16 with
every beat of its segment that the stage processes, so the carry state
stores ages and never a full 48-bit time. The mark time is computed in M7 as
``16*(b+1) - age``, where ``b`` is the beat count of the beat in M7.

C1 compare
~~~~~~~~~~

For sample ``s`` (0 to 15) of the lane's channel, with thresholds ``high``
and ``low`` from the lane's THRESHOLD register:
``above[s] = sample > high`` and ``below[s] = sample < low``. Both flags may be
set if ``low > high``; ``above`` then wins in H2.

H2 hysteresis
~~~~~~~~~~~~~

``level[-1]`` is the stored last level. For ``s`` = 0 to 15:
``level[s] = 1`` if ``above[s]``, else ``0`` if ``below[s]``, else
``level[s-1]``. An edge is ``edge[s] = level[s] != level[s-1]``. The stored
last level becomes ``level[15]``. The reset state is level 0.

R3 recovery
~~~~~~~~~~~

Positions inside a beat are in units of 1/16 sample, so the beat spans 0 to
255 and sample ``s`` covers ``16*s`` to ``16*s+15``. The lane's bit period
``P`` comes from the PERIOD register (samples per bit times 16) and is
clamped to 40..1024, which is 2.5 to 64 samples per bit. The phase ``phi``
(0 to 1023) is the position of the next sampling point relative to the start
of the beat.

Let ``e`` be the index of the first edge in the beat. Sampling points are:

* the old points ``phi + k*P`` for k = 0, 1, ... that lie below ``16*e``
  (below 256 when the beat has no edge);
* when the beat has an edge, the new points ``base + k*P`` for k = 0, 1, ...
  that lie below 256, with ``base = 16*e + floor(P/2)``.

The next phase is ``t - 256`` for the first point ``t`` of the last series
(new points if there is an edge, else old points) that is 256 or more. At most
seven points fall in one beat, since ``P`` is at least 40 and the gap at an
edge is more than ``P/2``. A point at position ``t`` samples
``level[floor(t/16)]``. The bit it takes begins half a period earlier, so
the bit's time is the sample ``floor((t - floor(P/2))/16)`` of the beat, an
offset from -32 to 15 that is negative for a bit that began in an earlier
beat. For a point placed at an edge this is exactly the edge's sample. The
reset state is phase 0 and beat count 0. R3 also increments the beat count; the beat's
count travels with it to M7.

H2 holds the old level for a sample between the thresholds, so at an edge
with such a sample R3 sees the edge one sample late and places the sampling
point up to two samples plus half a bit after the true edge. That point lies
inside the bit only for PERIOD 63 or more, about 4 samples per bit. Below
4 samples per bit, bits are taken exactly only where each edge crosses the
threshold band between two samples.

G4 gather
~~~~~~~~~

G4 takes the beat's phase, first edge and levels from R3's pipeline
registers, and the multiples of ``P`` from registers that the lane computes
once when it is enabled (the period is fixed while the lane is enabled). It
forms up to seven bits in time order, each with its signed 6-bit start
offset, and their number (0 to 7).

When a beat has no edge, the next phase is ``(phi - 256) mod P``, one
conditional subtraction, because the phase always stays below ``P``.

A5 align
~~~~~~~~

A5 processes the new bits one after another in time order, within one
cycle. The time of each new bit is known from its offset, so every stored
time is taken from a new bit.

8b/10b. The bits are transmitted ``a`` first, so a symbol ``abcdei fghj`` is
the ten bits in time order. A comma is the ten bits ``0011111010`` or
``1100000101`` (K28.5) in time order. The window is the last nine stored bits
followed by the new bits. After each new bit A5 tests whether the last ten
bits form a comma. On a comma the lane is locked, the next bit starts a
symbol, and the first pair after it tells D6 to start from positive running
disparity after ``0011111010`` and from negative after ``1100000101``. The comma itself is not
passed on. A comma found while locked at another alignment realigns the lane
in the same way; one at the current alignment is a normal symbol. While
locked, bits are assembled into pairs of symbols. The time of each symbol is
the time of its first bit. When the twentieth bit of a pair arrives, the pair
is passed to D6 with both times. At most one pair completes in a beat. The
8b/10b lane never loses lock except through a reset, a disable, a flush or a
new segment.

64b/66b. The bits of a block are the two sync-header bits followed by the 64
payload bits, payload bit 0 first. A5 counts the bits of the current
candidate block (0 to 65) and keeps the bit before the current one. When the
second bit of a candidate arrives, the header formed by the first two bits is
valid if they differ.

* Unlocked: a valid header increments the good count and the candidate is
  assembled; the eighth good header in a row sets lock and clears the good
  count, and that block is the first passed on. An invalid header clears the good count and slips by one
  bit: the second bit becomes the first bit of the next candidate, with its
  own time.
* Locked: an invalid header increments the bad count, a valid one clears it.
  The fourth bad header in a row clears lock, the good count and the bad
  count; that block is not passed on, but its invalid header is counted as a
  code error like the three before it. The block's bits are still counted to
  its 66th bit, and the search starts again at the next block boundary
  without a slip.

When the 66th bit of a block arrives while locked, the block, its header
validity and the time of its first bit are passed to D6. At most one block
completes in a beat. The fourth bad header is counted in the beat in which
its second bit arrives, and M7 ends a frame in progress after that beat's
own symbols have been compared.

Eight good headers set lock, far fewer than the 64 of IEEE 802.3, so that a
segment locks within about sixty beats at 2.5 samples per bit. On scrambled
payload a wrong offset can pass eight headers by chance (about one try in
256), and such a false lock ends after four bad headers in a row.

In both protocols the comma and header tests treat the zero bits of the
reset state as received bits, and a comma is at the current alignment when
the lane is locked and its last bit is the tenth or twentieth bit of the
pair. The assembly fields hold the most recent bits received, the newest in
the highest bit. Stored ages grow by 16 with every valid beat, whether or not
they are in use.

D6 decode
~~~~~~~~~

8b/10b. Each symbol of the pair is decoded by the 5b/6b and 3b/4b tables of
IEEE 802.3 clause 36, taking ``abcdei`` as the 6b sub-block and ``fghj`` as
the 4b sub-block. A symbol is the 9-bit value ``{K, HGFEDCBA}``. A symbol has
a code error if either sub-block is not in the column of the current running
disparity, or if the symbol is not a valid data or control code. The running
disparity then follows each received sub-block as IEEE 802.3 clause 36 defines
it: positive after a sub-block with more ones than zeros and after ``000111``
or ``0011``, negative after one with more zeros and after ``111000`` or
``1100``, and unchanged otherwise. A symbol with a code error
decodes as 0x000 with its error flag set.

64b/66b. The payload is descrambled by the self-synchronizing scrambler
``1 + x^39 + x^58``: ``out[n] = in[n] xor in[n-39] xor in[n-58]`` over the
stream of scrambled payload bits, headers excluded. The stored state is the
last 58 scrambled bits. A block's symbols are its eight payload octets,
octet ``j`` being bits ``8j`` to ``8j+7``, each with ``K`` equal to 1 for a
block whose first header bit is 1 and 0 otherwise, also when the header is
invalid. A valid control block has the header ``10`` in time order and a data
block ``01``.

The scrambler state advances over every payload bit while locked, including
blocks with an invalid header. Blocks assembled while unlocked do not pass
through D6.

M7 match
~~~~~~~~

A frame starts with a start symbol: ``K27.7`` (``{1, 0xFB}``) in 8b/10b, or in
64b/66b a block whose first header bit is 1 and whose first octet is 0x78,
also when its header is invalid (``11``). The frame's time is the
time of the start symbol's first bit (for 64b/66b, the first header bit of
the start block). The next eight symbols after the start symbol are compared
with the four patterns, one symbol at a time, as they arrive. A start symbol
is never compared; it starts a new frame at its own time whether or not a
frame is in progress. Loss of lock ends the frame in progress. Pattern ``p``
matches if, for every one of the eight symbols ``j``, ``(symbol[j] xor value[p][j]) and mask[p][j]`` is zero. M7 keeps one match
flag for each pattern and the number of symbols compared so far. A start
symbol seen before the eighth symbol restarts the frame. A symbol with a code
error is compared like any other. When the eighth symbol is compared, the
frame is complete: the lane counts it, and if at least one enabled pattern
matches, passes one frame result (time, segment, match flags of the enabled
patterns) to its frame FIFO in the mark queue. Each set flag gives one mark.

In 64b/66b the eight symbols are the octets of the block after the start
block. In 8b/10b the symbols after the start symbol may arrive in the same
pair as the start symbol.

Symbol writer
~~~~~~~~~~~~~

Every pair of 8b/10b symbols makes one history entry, and every 64b/66b block
makes two, the header entry and then the payload entry. Entries enter a
four-entry holding FIFO, which writes one entry per cycle to the lane's
symbol macro at the history write pointer (0 to 127, wrapping). Within a run
of one segment blocks complete at least nine cycles apart, but at a swap two
blocks can complete in consecutive cycles, one from each segment, which asks
for four writes in two cycles. The FIFO absorbs that. A symbol write never
stalls the lane.

======= ===================================================================
kind    bits
======= ===================================================================
8b/10b  [63:62] 00, [61:56] segment, [19] error of symbol 1, [18] error of symbol 0, [17:9] symbol 1, [8:0] symbol 0; others 0
header  [63:62] 01, [61:56] segment, [2] header invalid, [1:0] header bits (bit 0 first in time); others 0
payload [63:0] descrambled payload, bit 0 first in time
======= ===================================================================

The writer accepts or drops the entries of one cycle whole. When the lane's
freeze bit is set, the writer stops at the next entry that starts a group
(an 8b/10b entry or a header entry); entries accepted before are written,
and the status shows frozen from the second cycle after the FIFO has
emptied. Later entries are dropped,
the write pointer holds, and the status shows frozen. History reads return
consistent entries only while the lane is frozen. Clearing freeze resumes
writing at the held pointer.

Segment swap
------------

The issue unit sees the next beat's tag and first flag at the head of the
tag column. A beat starts a swap if its tag differs from the current segment
or it carries ``replay_first`` (so a segment replayed twice restarts). In the
beat's issue cycle ``i`` the carry-state read of the new segment is presented
with the readout read. The read data arrives in cycle ``i+1`` and loads the
swap register at the end of that cycle. A ``replay_first`` beat loads the
reset state instead and sets the segment's valid bit.

Each stateful stage takes its state through a two-input multiplexer: its own
registers, or, for the first beat of a new segment, its slice of the swap
register. H2 takes the new slice in cycle ``i+2``, R3 in ``i+3``, A5 in
``i+5``, D6 in ``i+6`` and M7 in ``i+7``. The plan delayed the slices by one
register for each stage after H2. That is not needed, because the swap
register holds its value until the next swap, at least nine cycles later, so
each stage reads its slice from it directly. The old segment's final state stays in each stage's registers for the
cycle after its last beat, and the write-back register copies each slice from
the stage's outputs in that cycle: H2's at the end of ``i+2``, M7's at the end
of ``i+7``. The write-back is written to the old segment's carry-state entry
in cycle ``i+8``. No path into the write-back register starts inside a loop
cone.

The carry-state macro has one port. The issue unit holds a swap until the
previous write-back has been written, so swap reads are at least nine cycles
apart and a read never meets a write or returns stale state. A run of n
beats, for n from 1 to 8, holds the next swap for 9 - n cycles, so runs of
nine beats or more never stall. The hold counts from the last swap issued,
whatever the lanes' valid bits, so a disabled lane cannot block it. The swap
model (Murphi) checks the port, the ownership of every stage's state, the
state read back for each segment and the hold, with three tags and two lanes.

A lane decodes a segment only from its ``replay_first`` beat. Each lane keeps
a valid bit for each segment. A ``replay_first`` beat sets it. The beats of a
segment whose bit is clear are skipped and counted, and that segment gets no
write-back. The valid bits are cleared by a ``clk_core`` reset, by a lane
disable, by the lane's SEGMENT_CLEAR command, and by every flush of the
readout buffer, whichever side requested it.

Carry-state fields
~~~~~~~~~~~~~~~~~~

A lane's carry state is one 256-bit entry for each segment. The reset state
of every field is 0: level low, phase 0, unlocked, the last nine bits 0,
running disparity negative (bit 150 at 0) and the scrambler state 0. The fields of
H2, R3 and M7 are common to both protocols; A5 and D6 overlay their fields by
protocol. Unused bits are written as 0.

=========== ====== ============ ============================================================
bits        width  stage        field
=========== ====== ============ ============================================================
0           1      H2           last level
10:1        10     R3           phase
54:11       44     R3           beat count
149:55      95     A5           alignment, by protocol (below)
207:150     58     D6           running disparity in bit 150 (8b/10b), or scrambler state (64b/66b)
230:208     23     M7           frame active [208], symbols compared [212:209], match flags [216:213], frame age [230:217]
255:231     25                  unused
=========== ====== ============ ============================================================

A5 fields, as offsets from bit 55:

====== ================================== ==========================================
offset 8b/10b                             64b/66b
====== ================================== ==========================================
0      lock                               lock
9:1    last nine bits, newest in bit 1    7:1 bits of the candidate so far (0 to 65), 8 previous bit
14:10  bits of the pair so far (0 to 19)  11:9 good count, 13:12 bad count
33:15  pair assembly (19 bits)            78:14 block assembly (65 bits)
61:34  ages of symbols 0 and 1 (2 x 14)   92:79 age of the block's first bit
63:62  start disparity pending and value
====== ================================== ==========================================

An age is at most the span of a 64b/66b start block and the next block at 64
samples per bit plus one beat, 132 x 64 + 48 = 8,496 samples, which needs 14
bits. The 44-bit beat count with four bits of sample offset gives the 48-bit
mark time. The fields add up to 231 bits in 64b/66b and fewer in 8b/10b,
within the macro's 256.

Mark-space reservation and backpressure
---------------------------------------

Lanes never stall once a beat is issued, and marks are never dropped. A
lane passes each completed frame with a match to its frame FIFO as one frame
result (time, segment, lane and one flag for each pattern), so the queue
holds frame results and the output stage turns each into one mark for each
set flag, in pattern order. Each queue entry thus holds up to four marks. A
frame result (48 + 6 + 2 + 4 = 60 bits) fits the 64-bit queue macro.

The free count is ``QUEUE`` less the frame results in the frame FIFOs, the
arbiter register and the queue macro, counting the result whose marks the
output stage is handing out until its last mark has left the macro's read
register; the output register and the skid register behind it can hold the
last marks of two more results. The count is registered.

A beat decided in cycle ``c`` passes the issue register, the lane's input
register, stages I0 to M7 and M7's output register, so its frame results are
pushed into the frame FIFOs in cycle ``c+10`` and the count shows them from
``c+11``. At a decision the beats decided in cycles ``c-10`` to ``c``, eleven
with the candidate, can still complete frames that the count does not show.
At 2.5 samples per bit or more two frames of one segment complete at least
four 8b/10b pairs (80 bits, 200 samples) or two 64b/66b blocks apart, so a
segment completes at most one frame in each lane in any 12 of its beats. Swaps are issued at least nine cycles apart, so the eleven beats
belong to at most three segment runs: the candidate's, one more if the
candidate starts a swap, and one more if a swap was issued in cycles ``c-9``
to ``c-1``.

The issue unit therefore issues a beat only if the free count is at least
``LANES * k``, where ``k`` is 1, plus 1 if the candidate starts a swap, plus 1
if a swap was issued in cycles ``c-9`` to ``c-1``. Every result that arrives
after a decision then has its entry reserved, and the count never goes below
zero. While the count is at or above zero a frame FIFO that holds a result
always finds room in the macro. A lane pushes at most two results within nine
cycles (the last beat of one run and the first of the next), and the
round-robin arbiter drains both within ``2 * LANES - 1`` cycles, so the two
entries of a frame FIFO never overflow. Assertions in the mark queue
(``free_not_negative``) and in each frame FIFO (``push_into_full``) check both
in every simulation. A held beat stays in the buffer and holds back its
credit, so the controller stops.

The issue unit issues at most one beat a cycle, so a lane decodes 16 samples
a cycle while the buffer holds beats, the queue has room and no swap is
held. Runs of nine beats or more are never held by the swap spacing.

Releases 1.0 to 2.3 reserve ``LANES * 2`` entries only at a swap and for
eight cycles after it, and ``LANES`` otherwise, which misses the results of a
run between two swaps nine cycles apart. They can lose marks when the queue
fills while segments interleave in short runs.

Credits
-------

While ``replay_active`` is low the controller holds no credits and sends
nothing, and a beat presented in such a cycle is discarded. The write side
keeps a credit pointer that counts credits sent. It sends one
``replay_credit`` pulse a cycle while the credit pointer differs from the
synchronized read pointer plus ``DEPTH``, so after a flush it sends 128
credits. The controller sends a beat only against a credit it holds.

Resets
------

Each reset is active low and synchronous to its own clock. It is registered
at the pin and then fanned out through one register for each unit, so a
unit's reset follows the pin by two cycles.

============ ================================================================================================
reset        effect
============ ================================================================================================
rst_core_n   issue unit, lanes (pipelines, valid bits, write-back, symbol writers, counters), mark queue; read side of the flush
rst_rd_n     replay ingress (input registers, ``replay_active`` and ``replay_credit``); write side of the flush
rst_cfg_n    register file and AXI4-Lite slave: registers to their defaults, which disable every lane
============ ================================================================================================

The readout pointers and the credit pointer have no reset. The flush clears
them, as the next section gives. ``rst_cfg_n`` alone starts no flush, so beats
already in the buffer stay there and reach the lanes once they are enabled
again. Software that restarts a search from a clean buffer asserts
``rst_rd_n`` or ``rst_core_n`` as well.

Flush handshake
~~~~~~~~~~~~~~~

A reset on either side of the readout buffer starts a flush. The handshake
uses four levels, a request and an acknowledge in each direction, each
through a two-flop synchronizer. The plan's two levels deadlock when both
resets overlap and end at different times: each side then takes the other's
level as its acknowledge and waits for it to fall. Each side has a requester
and an acknowledger:

* While its unit reset is asserted the side is closed, and its requester
  makes no move of its own. A reset in IDLE, REQ or WAIT moves it to REQ, with
  the request raised (a wait in progress starts again). A reset that comes
  while the request is down after an exchange (DROP, below) moves it to PEND,
  where it waits, with the request still down, until the old acknowledge has
  been seen low, so that the old acknowledge is not taken for an answer to
  the new request. A reset in PEND stays in PEND.
* Each side also sees the other side's unit reset through a two-flop
  synchronizer. At every edge in reset at which the synchronized peer reset
  is asserted, the side moves to PEND, whatever its state, and clears its
  pointer. Both sides are closed then, and each will request an exchange once
  out of reset, so neither can read a pointer that jumps. This rule makes
  every flop of the crossing known after a power-up reset, because it
  depends on nothing that the crossing holds itself. The buffer and the tag
  column are the exception: they stay unknown until written, and are read
  only below the synchronized write pointer.
* The side's pointer otherwise keeps its value in reset, because the peer may
  not yet have seen the request, and a pointer that jumped to 0 would let an
  open peer read entries that were never written or return a credit without
  a free entry. The pointers (write, read and credit) are cleared only by the
  exchange or by both resets, so they need no reset of their own.
* Every clear of the write pointer also clears the credit pointer.
* Requester (IDLE, PEND, REQ, WAIT, DROP): once out of reset and
  acknowledged, it clears its pointer, waits eight cycles of its own clock
  (WAIT) and drops its request (DROP). Its exchange ends when the
  acknowledge falls. Out of reset, PEND counts twelve cycles of its own clock
  before it trusts a low acknowledge, and a reset restarts the count. A request dropped by a reset in REQ or WAIT
  may already be on its way to the peer, and the acknowledge that answers it
  arrives at most four edges of the peer clock and three of its own later.
* Acknowledger: the synchronized peer request registered once, also while
  the side is in reset, so that a reset never drops an acknowledge that the
  peer is counting on. On a request the side stops, clears its pointer and
  ignores the synchronized peer pointer. The synchronizers of the levels, the
  resets and the pointers therefore have no reset.
* A side reopens only when its requester is IDLE, its own acknowledge is low
  and the peer's request is seen low. Reopening never depends on a pointer value.

The replay and flush model (Murphi) checks this at a buffer of two entries,
with every reset alone or overlapping, of any length, ending in either order,
overlapping by less than the synchronizer latency, and with each synchronizer
taking one destination cycle more or less. It showed the plan's two-level
form deadlocking, and each rule above on resets (pointer, acknowledge, PEND,
PEND with both resets, the clear with both resets, the PEND guard) failing
when left out or changed. The model counts the PEND guard in edges: four of
the peer clock, then three of its own. Twelve cycles of either clock cover
that at the specified clock ratio (four clk_core edges are 4.8 ``clk_rd``
cycles). The guard and the minimum reset lengths hold while neither clock's
period exceeds 2.25 times the other's, for example ``clk_rd`` at 444 MHz or
more with ``clk_core`` at 1 GHz, and ``clk_core`` at 533 MHz or more with
``clk_rd`` at 1.2 GHz. Both clocks must run from the start of a reset until
the block has reopened. The eight-cycle wait is margin: the model passes with no wait,
because the pointer clears at least one edge before the request drops. The
controller is assumed to drop its credits and stop sending within one
``clk_rd`` cycle of ``replay_active`` falling. After a write-side reset, the
read side may still issue beats written before it until the request arrives;
they are whole and in order, and the flush then discards them in the lanes.

Power-up
~~~~~~~~

At power-up ``rst_core_n`` and ``rst_rd_n`` overlap: each stays asserted for
at least its minimum length (below) after the later of the two has been
asserted, with both clocks running. ``rst_cfg_n`` overlaps them, asserted
before both have ended and held for its own minimum length, so that the
CHANNEL registers hold their reset values while the read side, in reset or
in PEND, loads its copy of them. Each side then sees the other's unit
reset before its own ends, takes PEND and clears its pointer, and the
acknowledges settle low through the synchronizers. After the resets end, both
sides request an exchange, and the block opens once both exchanges have
ended, 30 ``clk_core`` cycles later in the four-state simulation. The
four-state simulation shows every crossing flop known from an unknown start with
the resets at their minimum lengths, from the end of each side's unit reset
on. If the resets overlap for less, each side follows the rules for a reset
of its own, which are safe from any known state, but flops of the crossing
may stay unknown.

``replay_active`` is low from the start of a flush until the write side
reopens. The beats in the buffer are discarded. While the read side is
closed, every lane clears as for a disable (beats in flight, pending
write-back, segment valid bits), and the issue unit takes the first beat
after the flush as a swap, so a flush started by ``rst_rd_n`` alone also
restarts every segment at its next ``replay_first`` beat. The mark-space
check reads the queue's free entries and holds no reservation, so a flush
leaves nothing behind there.

When the two resets overlap and end far apart, the write side can reopen
after its own exchange and close again when the other side's request
arrives, so ``replay_active`` may be high for only a few cycles. Each fall
discards every beat not yet written, and the controller drops its credits,
as after any flush.

Lane disable
~~~~~~~~~~~~

A lane that is disabled, by register or by ``rst_cfg_n``, stops at once,
discards its beats in flight and its pending write-back, clears its segment
valid bits and takes no part in the hold rule, so the other lanes run on.
The issue unit stops reading only when every lane is disabled, and credits
then stop. The first beat that it issues after every lane was disabled, as
after a flush, is a swap. A lane that is disabled or flushing takes its next
issued beat as the start of a new segment, so a lane enabled again while the
others stream treats its first beat as a change of segment, though the issue
unit does not mark that beat a swap. The lane's valid bits are clear by
then, so that beat reads no carry state and is skipped unless it carries
``replay_first``. A lane's clock gate stays open while its unit reset is asserted
and for sixteen cycles after a disable, so that the synchronous clear
reaches every flop of the lane. The gate closes only when the clear is done.

Channel select
~~~~~~~~~~~~~~

Each lane decodes one channel of ``replay_data``, chosen in the lane's
CHANNEL register: lane ``k`` takes either its own channel ``k`` or a spare
channel, one that has no lane (``LANES`` to 3). At three lanes lane ``k``
takes channel ``k`` or channel 3, so any three of the four channels are
decoded at once, each at the full rate of 16 samples per lane per cycle: to
leave out channel ``j`` (0 to 2), lane ``j`` takes channel 3. Two lanes may
take the same channel; each then decodes it on its own and marks with its
own lane number. At two lanes each lane chooses among three channels, and at
four lanes every lane keeps its own. The reset value puts lane ``k`` on
channel ``k``, which is release 1.0's behaviour. ``mark_lane`` always names
the lane, never the channel.

Network. The write side registers all four channels at their pins. A
multiplexer for each lane, ahead of the write data of its readout pair,
chooses between the input registers of its own channel and those of the
spare channels: two inputs at three lanes, three at two lanes. A spare
channel's pins share the south edge with lane (channel mod ``LANES``), so at
three lanes channel 3 lies beside channel 0 in lane 0's third, and its 128
bits run east to lanes 1 and 2: 256 wires cross the boundary between the
first and second thirds and 128 the next. Sending the whole bus to every
lane, with a four-input multiplexer each, would take 768 and 640 wires
across the same boundaries, 1,024 long wires in all against 256. Placement
and global route of the chosen network are in runs/, record 017.

Taking effect. The choice crosses to ``clk_rd`` through ``clk_core``, as
data that the flush handshake holds still:

* The register file keeps the choice that software writes (``clk_cfg``).
* The read side keeps a copy, which it loads from the register at every
  ``clk_core`` edge at which its flush request and acknowledge are both low.
  While either level is high the copy holds.
* The write side keeps its own copy, which it loads from the read side's at
  two edges of an exchange only: where it raises its acknowledge to the read
  side's request, and where, as requester out of reset, it first sees the
  read side's acknowledge. At both, the synchronized level shows that the
  read side's copy has held for at least two ``clk_rd`` cycles, and the
  level cannot fall until the write side has answered, so the copy stays
  still while it is taken. The write side writes every beat with its copy.
* The read side also keeps the applied choice, a copy taken at every edge at
  which its request or acknowledge is high, so that it equals what the write
  side takes in that exchange. CHANNEL[9:8] reads it.

Every exchange clears both pointers, so the buffer never holds beats written
with an older choice, and the write side changes its copy only while closed.
A new choice thus takes effect at the next flush, started by ``rst_rd_n`` or
``rst_core_n``, and a flush restarts every segment of every lane at its next
``replay_first`` beat. A channel change therefore restarts the search in
every lane, and the controller replays the record from its start.

Rule. The register takes a write only while the lane is disabled (its
CONTROL enable bit at 0) and only for the lane's own or a spare channel; any other write leaves it unchanged. A lane can be enabled only while its
chosen and applied channels agree: a CONTROL write that sets the enable bit
while they differ leaves the bit at 0 and writes the other fields. They
differ after a CHANNEL write until the next flush, and after ``rst_cfg_n``
alone where a lane had been moved, since that reset sets the choice back
but starts no flush. The choice changes only while the lane is disabled, and
the applied channel only to the read side's copy of the choice, so an
enabled lane's two channels always agree. To move a lane, software disables it, writes CHANNEL,
takes the write response, asserts ``rst_rd_n`` for at least its minimum
length and enables the lane. A write taken while the read side is in an
exchange takes effect at the next flush; CHANNEL[9:8] shows when it has.

Resets. The read and write sides' copies have no reset. The applied choice
is set to the lane's own channel by the read side's unit reset, so that the
enable rule is known from power-up on, and the exchange that follows every
such reset sets it again. The read side's copy is loaded at every edge of its
unit reset at which both its levels are low, which the power-up
sequence gives once the peer reset is seen, and the write side's copy and the applied choice are loaded in the exchanges
that follow power-up, before any lane runs. ``rst_cfg_n`` is asserted at power-up while the other two are, so
that the register holds its reset value by then (section Power-up).

Cross-domain events
~~~~~~~~~~~~~~~~~~~

The SEGMENT_CLEAR command crosses from ``clk_cfg`` to ``clk_core`` as a
toggle. The receiver also takes the sender's unit reset over a timed path
and, while it is asserted, copies the toggle without firing, so neither
reset alone makes a false event.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must be held long enough for the pin register, the unit register and
one clock with every flop in reset, and for a ``clk_cfg`` receiver to copy a
``clk_core`` sender's toggle after the toggle has taken its reset value (three
``clk_core`` cycles). A flush started by a reset alone
needs no length of its own, because the request stays raised after the reset
until the exchange ends. For power-up, each of ``rst_core_n`` and
``rst_rd_n`` must also last until its side has seen the other's unit reset:
the peer's pin and unit registers (two peer cycles, at most three of its
own), one edge to sample, one of metastability, the second synchronizer stage
and the edge that takes PEND. That is six ``clk_core`` or seven ``clk_rd``
cycles, so both are given eight. For a reset alone the same eight cycles
apply, though the flush alone would need only four. ``rst_cfg_n`` needs
three, for the pin and unit registers and one cycle in reset, and its
toggle receivers in ``clk_core`` copy the toggles while it is asserted.

========== ===================== ==============================================================
reset      minimum               derivation
========== ===================== ==============================================================
rst_core_n 8 clk_core cycles     peer registers 2, synchronizer 3, PEND 1, margin 2
rst_cfg_n  3 clk_cfg cycles      pin register 1, unit register 1, clear 1 (toggles copied while asserted)
rst_rd_n   8 clk_rd cycles       peer registers 3, synchronizer 3, PEND 1, margin 1
========== ===================== ==============================================================

Clock gating, scan and test
---------------------------

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. Each lane has one on its pipeline, open while the lane
is enabled, in reset or clearing. Synthesis infers gates on wide register
banks. Scan replaces every flip-flop after the floorplan and stitches 32
chains by location after a first global placement. Each clock domain gets
chains in proportion to its flops (22 on ``clk_core``, 4 on ``clk_rd`` and 6
on ``clk_cfg``), and a domain's chains differ in length by one flop at most.
No chain mixes domains, so no lockup latch is needed, and no chain starts or
ends on a synchronizer's first stage or a pin reset register. The scan ports
stand in the RTL with ``scan_out`` tied low, and the stitching connects them.
The placement step writes each chain's order, which the shift simulation
and the floorplan check trace in the netlist.

Sizes and margins
-----------------

============================== ============================================================================
size                           derivation
============================== ============================================================================
readout depth 128 beats        the credit loop (read pointer synchronizer, credit register, the controller's turn-around) takes a few tens of ns, far less than 128 beats at 1.2 beats per ns, so the buffer stays full under a sustained replay
beat count 44 bits             2^44 beats of 16 samples give the 48-bit mark time
at most 7 bits a beat          P is at least 40 (2.5 samples per bit) and the gap at an edge exceeds P/2, so 256 positions hold at most seven points
swap spacing 9 cycles          the write-back is written in cycle i+8, one cycle after M7 (i+7) has handed over, so the next read is at i+9 or later
ages 14 bits                   the longest pending time is a 64b/66b start block and the next block at 64 samples per bit: 132 x 64 + 48 = 8,496 samples < 16,384
carry state 231 of 256 bits    the field table below; 25 bits spare
mark queue 64 results          each holds up to four marks; the issue unit keeps LANES x k entries free (k at most 3), so the queue never overflows
frame FIFO 2 entries           a lane pushes at most two results within nine cycles, and the round-robin arbiter drains both within 2 x LANES - 1 cycles
symbol writer FIFO 4 entries   two blocks in consecutive cycles at a swap ask for four writes in two cycles; entries otherwise arrive at most two in nine cycles
flush wait 8 cycles            longer than the two-flop synchronizer and one cycle of sampling uncertainty, three peer cycles, for either clock pair
clk_core insertion 260 ps      the limit of 350 ps at every sink less the largest schedule offset of +90 ps
============================== ============================================================================

Floorplan
---------

The outline was fixed at RTL freeze and does not move with the netlist: die
221.994 x 139.590 um and core 219.834 x 137.430 um, 1.08 um (four rows) inside
the die on every side, with the long edges south and north. The monitor
keep-out is 24 x 24 um, centred at a third of the die width from the west
edge and at mid-height, and is closed to cells, macros and M1 to M4. Signals
route on M1 to M7, and M8 and M9 carry power only.

The core was sized from the frozen netlist after scan mapping, with every
plain flip-flop counted as its scan twin, for 54% utilization of cells and
macros over the core less the keep-out, in a 1.6:1 rectangle:

============================== ================================================================
quantity                       derivation
============================== ================================================================
cells and macros               8,561.2 um2 of scan-mapped cells and 7,430.4 um2 of macros, 15,991.6 um2
core area                      15,991.6 / 0.54 + 24 x 24 = 30,190 um2
core width                     sqrt(30,190 x 1.6) = 219.78 um, rounded up to 4,071 sites of 0.054 um: 219.834 um
core height                    219.834 / 1.6 = 137.40 um, rounded up to 509 rows of 0.27 um: 137.430 um
die                            the core and 1.08 um on each side: 221.994 x 139.590 um
utilization reached            15,991.6 / (219.834 x 137.430 - 576) = 53.96%
============================== ================================================================

The flow takes the die and core as fixed settings. The floorplan step prints
the utilization that the current netlist reaches in that outline beside the
53.96% at freeze, and the floorplan check reports the same figure and fails
when the layout's die or rows differ from the fixed outline.

============================ ===========================================================================================
region                       contents
============================ ===========================================================================================
south band                   a mirrored readout pair under each lane's share of the south edge, with the input registers, the channel multiplexer and C1 in the channel between the pair; ingress control at the centre; at three lanes channel 3's input registers in the gap between lane 0's and lane 1's readout pairs
west column                  carry-state macros of lane 1 (lower) and lane 0 (upper), pins facing east
east column                  carry-state macros of lane 2 (lower) and lane 3 (upper), pins facing west
west and east centre         lanes 0 and 1, and lanes 2 and 3, with H2 and R3 at their carry-state macro's pin edge
north band                   symbol macros in two mirrored pairs, mark queue macro east of centre, register file west of centre
============================ ===========================================================================================

At three lanes lane 3's places stay free: the east column holds lane 2's
carry-state macro in its lower half, and the north band three symbol macros.
At two lanes each column holds one carry-state macro, standing on the south
band, and each symbol macro stands above its lane. The 512 ``replay_data``
pins lie on the south edge on M5 and M7, since one layer at the minimum
spacing holds too few for a quarter of the edge. Macros are placed so that
their pins lie on the routing tracks, which the router needs to reach them.

Macros stand in R0 or MY, since their pins lie on one vertical edge on M4.
The macro positions and the halos are derived in the floorplan script from
the outline and the macro sizes.

.. image:: floorplan_lanes.png

The picture (``make picture``) shows the routed layout with the registers of
each lane in its colour, the gates between them in light grey, and each
lane's data flow as lines: from its replay pins on the south edge through its
readout pair to the median of its registers (the square), and from there to
its carry-state macro's pin edge, its symbol macro and the mark queue macro.

Three lanes
~~~~~~~~~~~

Lane 1's readout pair lies under the centre of the south edge, but its
carry-state macro stands in the west column, so its swap path is the longest.
The swap path runs from the carry-state read data through the swap register
to R3's registers. The route step times its two legs apart at SS and
measures its length pin to pin in x and y, from the macro pin through the
swap register to the R3 register, for each of R3's 54 bits. On the routed
layout:

==== ============================= ====================== ================================
lane read data to swap register    swap register to R3    macro pin to R3, median and most
==== ============================= ====================== ================================
0    +588.5 ps                     +102.4 ps              30.1 um, 66.8 um
1    +592.9 ps                     +84.2 ps               68.3 um, 119.1 um
2    +610.1 ps                     +142.0 ps              48.0 um, 63.7 um
==== ============================= ====================== ================================

The swap register sits at the macro's pins and R3 next to H2, between the
readout pair and the keep-out, so lane 1's swap path is nearly twice as long
as the other lanes'. Its worst leg still keeps 84 ps, more than twice the
slack of the paths into R3's phase loop (31 to 42 ps).

Two other places for lane 1's macro were tried at placement in the same
outline, where the arrangement above gives lane 1 a longest swap path of
119 um. Over its own readout pair, with its pins facing west above the
pair's channel, lane 1's longest swap path fell to 84 um, but lane 2 and the
shared units lost their room. Lane 2's grew from 70 to 120 um, and the slack
into its phase loop fell from +118.3 to -11.5 ps, which became the worst
``clk_core`` slack (+56.1 ps before). In the lower east place, with lane 2's
macro moved to the upper one, lane 1's longest swap path fell to 56 um, but
lane 2's C1-to-H2 routes reached 166 um, and the slack into lane 0's phase
loop fell from +110.5 to +16.1 ps. Lane 1's macro therefore stays in the
west column, where its longer swap path costs slack only on a path that has
margin.

Power
-----

M1 and M2 carry the cell rails. M5 and M6 straps cross the macros and reach
their M4 supply pins, and M8 and M9 straps carry power to the block pins on
M9. Each net has an M5 and an M6 strap every 2.7 um, an M7 strap every
5.4 um, and 2.0 um M8 and M9 straps every 7.2 um, because the block draws
about 4 W/mm2 and is fed only at bumps. For static IR the macros draw 3 mW for each 128x64, 2 mW for the 64x64
and 5 mW for each 64x256. The drop is judged at sources on a 40 um staggered
bump pitch, which the integration notes state as an assumption.

Four-lane derivative
--------------------

Release 2.0 is the block at ``LANES`` = 4, with 17 macros: eight readout,
four symbol, four carry-state and the mark queue. Its function and register
map are release 1.1's, without the channel choice registers that four
lanes leave with nothing to choose. It is built through the whole flow in an
outline of its own, as a production configuration of the same RTL and not as
a change of the three-lane layout. ``make four-lanes-TARGET`` builds any
target of the flow in this configuration, in ``build/four_lanes``, and
``signoff/seychelles_sde_four_lanes.toml`` signs it off against the
block's targets, in a locked limits file of its own, and against the outline
of this section. Release 1.1 stays as it is and is still built by the plain
targets. Clocks, modes, resets, ports, budgets and the lane pipeline are
those of the sections above.

The derivative's figures below are measured on its own layouts (runs/,
records 020 to 023). The outline and the first placement come from the first
synthesis (record 020). The clock tree, the loops, the cell counts, the pins
and the route come from the layout of record 023, which the same flow built
from the sources that are released. Sign-off's timing, IR drop and power come
from the layout of record 022, built by the same flow before the channel
choice registers were taken out. The final figures of release 2.0 are in its
release record and the release history (section Release 2.0). Timing
through the macros, the power and the IR drop rest on the typical-only SRAM
models and are estimates.

Channels and registers
~~~~~~~~~~~~~~~~~~~~~~

Every channel has a lane, and lane ``k`` decodes channel ``k``. The
multiplexer ahead of each readout pair (section Channel select) has no spare
channel to choose, so each pair is always written from its own channel's
input registers, and no replay data crosses from one lane's share of the
south edge into another's.

With no choice to make, the derivative's RTL generates no channel choice
registers when ``LANES`` is 4 (``four_lanes/no_spare_channel_rtl.patch``,
design review DR48). The register file's choice, the read side's copy and
the applied choice are constants that select the lane's own channel:

* CHANNEL[1:0] and CHANNEL[9:8] read ``k`` from constants.
* A write of ``k`` with byte 0 strobed while the lane is disabled is
  accepted and changes nothing. Every other write is ignored. Each gets an
  OKAY response.
* The enable bit of a CONTROL write is never refused because of the
  channel.
* No choice crosses to ``clk_rd``, so the derivative's constraints
  (``four_lanes/func.sdc`` and ``shift.sdc``) carry no channel crossing
  bound.

Synthesis of the derivative gives 15,264 registers and 71,550 cells, 12
registers fewer than with release 1.1's sources (runs/, record 023).
Release 1.1 keeps its sources, in which the patch would change nothing at
three lanes.

Software reads the lane count in ID[3:0], which reads 4, so ID reads
0x5DE50204 (0x5DE50203 at three lanes). The version stays 0x02, because the
register map is release 1.1's. Lane 3 has its registers at 0x700 and its
history at 0x2C00, ``mark_lane`` takes the values 0 to 3, and STATUS[2] is
set while all four lanes are disabled.

The 15,276 flip-flops of the first synthesis are 11,027 on ``clk_core``,
1,474 on ``clk_rd`` and 2,775 on ``clk_cfg``, so the 32 scan chains are
split 23, 3 and 6 in proportion (32 x 11,027 / 15,276 = 23.1, then 3.1 and
5.8). ``scan_in`` and ``scan_out`` bits 22:0 are on ``clk_core``, 25:23 on
``clk_rd`` and 31:26 on ``clk_cfg``, and the derivative's constraints time
the same ranges. Without the choice registers the 15,264 flip-flops are
11,019, 1,474 and 2,771, which keeps the split.

Outline
~~~~~~~

The outline follows the rule of section Floorplan at the derivative's first
synthesis (71,526 cells, 15,276 registers) after scan mapping, for 54%
utilization of cells and macros over the core less the keep-out, in a 1.6:1
rectangle 1.08 um inside the die. The core height is a whole number of
0.27 um rows and the width a whole number of 0.054 um sites. One row's
height times 1.6 is 0.432 um, which is eight sites, so a core of ``n`` rows
and ``8n`` sites is 1.6:1 to the site, and ``n`` is the row count that comes
nearest 54%.

=================== ==============================================================================================
quantity            derivation
=================== ==============================================================================================
cells and macros    11,144.5 um2 of scan-mapped cells and 9,829.2 um2 of macros, 20,973.7 um2
core area           20,973.7 / 0.54 + 24 x 24 = 39,416 um2
core height         sqrt(39,416 / 1.6) = 156.96 um or 581.3 rows, so 581 rows of 0.27 um: 156.870 um
core width          8 x 581 = 4,648 sites of 0.054 um: 250.992 um
utilization reached 20,973.7 / (250.992 x 156.870 - 576) = 54.06% (580 rows give 54.25%, 582 rows 53.87%)
die                 the core and 1.08 um on each side: 253.152 x 159.030 um
monitor keep-out    centred at a third of the die width and at mid-height: (72.384, 67.515) to (96.384, 91.515) um
=================== ==============================================================================================

The edges are 1.14 times as long as the three-lane block's, and the die area
of 40,259 um2 is 1.30 times as large. The flow takes the die, the core and
54.06% as fixed settings of the derivative. Once placed, the cells took
11,517.3 um2, 55.02% of the core less the keep-out with the macros, and the
routed layout of record 023 reaches 56.52%.

Macro placement
~~~~~~~~~~~~~~~

The floorplan script derives every position from the outline, the macro
sizes in the kit's LEF (readout and symbol 8.360 x 33.600 um, carry-state
33.250 x 46.800 um, mark queue 8.360 x 28.000 um), the 2.0 um halo, the
18.0 um channel of a pair and the 15.0 um strip that each upper carry-state
macro keeps for its lane. Each macro is then moved toward the middle of the
core by less than 0.15 um, so that its pins lie on the routing tracks.

* Readout pair ``k`` is centred in lane ``k``'s quarter of the core width,
  at x = 1.08 + (k + 0.5) x 62.748 um, on the core's south edge. The low
  macro stands west of the channel and the high macro east of it, and their
  pins face the channel.
* The carry-state columns divide the height above the south band, whose top
  is at 36.68 um (the readout macros and their halo), into three gaps of
  9.22 um around two macros. Lane 1's macro is the lower and lane 0's the
  upper in the west column, and lane 2's the lower and lane 3's the upper in
  the east column (design review, DR6).
* The symbol macros stand on the core's north edge in two mirrored pairs
  between the columns. The outer macro of each pair stays 17 um, the strip
  and a halo, from its upper carry-state macro's pin edge.
* The mark queue macro stands on the north edge, centred halfway between
  the die's centre and lane 2's symbol macro, under the mark pins.

=================== =========== ================ =========
macro               orientation lower left (um)  pins face
=================== =========== ================ =========
lane 0 readout low  MY          15.188, 1.104    east
lane 0 readout high R0          41.564, 1.104    west
lane 1 readout low  MY          77.972, 1.104    east
lane 1 readout high R0          104.204, 1.104   west
lane 2 readout low  MY          140.468, 1.104   east
lane 2 readout high R0          166.844, 1.104   west
lane 3 readout low  MY          203.252, 1.104   east
lane 3 readout high R0          229.628, 1.104   west
lane 1 carry-state  MY          1.098, 45.936    east
lane 0 carry-state  MY          1.098, 101.904   east
lane 2 carry-state  R0          218.684, 45.936  west
lane 3 carry-state  R0          218.684, 101.904 west
lane 0 symbol       MY          51.332, 124.320  east
lane 1 symbol       R0          77.708, 124.320  west
lane 2 symbol       MY          166.964, 124.320 east
lane 3 symbol       R0          193.340, 124.320 west
mark queue          R0          142.652, 129.936 west
=================== =========== ================ =========

The keep-out lies 38.0 um east of the west column's pin edge (34.348 um),
above lane 1's readout pair and 30.8 um above the south band. Lane 1's flags
run west to its carry-state macro through that gap, below the keep-out. As
in the block, the north band west of the centre, between lane 1's symbol
macro and the clock pins, is left to the register file under the AXI pins.

Pins
~~~~

Channel ``k``'s 128 ``replay_data`` pins lie in lane ``k``'s share of the
south edge, on M5 and M7, and the other ``replay_*`` pins, ``clk_rd`` and
``rst_rd_n`` in the 16 um span at the centre (118.58 to 134.58 um). Each
share is 62.748 um less 2 um at each end, and lanes 1 and 2 also stop 1 um
short of the centre span. A pin needs 0.36 um, which is eight M5 tracks
(0.048 um) or six M7 tracks (0.064 um), so 0.384 um on either layer. The
pin placer packs each channel into 24.3 to 25.0 um over its pair's channel,
as placed in the layout of record 023:

==== ============================ ====== ========================
lane share of the south edge (um) places channel pins placed (um)
==== ============================ ====== ========================
0    3.08 to 61.83                304    19.4 to 43.7
1    65.83 to 117.58              268    81.6 to 106.6
2    135.58 to 187.32             268    144.6 to 168.9
3    191.32 to 250.07             304    208.3 to 232.7
==== ============================ ====== ========================

The north edge holds the AXI pins west of the centre (4.0 to 118.5 um), the
clock and reset pins of ``clk_core`` and ``clk_cfg`` within 6 um of the
centre, and the mark pins east of it (134.6 to 145.9 um), over the mark
queue macro. ``scan_en`` and ``scan_in`` lie on the west edge and
``scan_out`` on the east edge, each moved near its chain's first or last
flip-flop when the chains are stitched.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the block's (section Power). Its straps have fixed widths,
pitches and offsets, so they cover the larger die at the same density. The
feed points are package bumps on the same 40 um staggered pitch, which the
bump generator lays over the die, centred on the core at (126.576,
79.515) um. Rows lie 20 um apart at odd multiples of 10 um from the centre
and alternate between the rails, each row has a bump every 40 um, and
alternate rows are shifted by 20 um. Each bump feeds the nearest point of an
M9 strap of its rail. The die holds 8 rows and 12 columns, so 48 bumps, 24
for each rail (18 at three lanes):

==== =================================== =====
rail rows (um from the die's south edge) bumps
==== =================================== =====
VDD  9.5, 49.5, 89.5, 129.5              24
VSS  29.5, 69.5, 109.5, 149.5            24
==== =================================== =====

The readout macros (1.1 to 34.7 um) lie under a row of each rail. In the
three-lane block the highest VDD drop was at a readout macro (runs/, record
014), and the nearest VDD row was at 39.8 um. The derivative's drop is
therefore taken from sign-off's static IR check on its routed layout, with
these feed points, and not scaled from the block's (design review, DR46).

Clock tree and skew schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built anew in the derivative's outline, so the schedule was set
on the derivative's own routed layouts and not taken over from release 1.1.
The rules are those of section Clock trees and the skew schedule:

* Offsets are set only on the SRAM clock pins and on the loop registers
  (H2's level, R3's phase), each within -60 to +90 ps of its clock's mean.
* Every row of the schedule (``four_lanes/skew_schedule.csv``) gives its
  reason, with the figures that it rests on.
* The routed arrivals land within 25 ps of the schedule at SS and at FF.
* Each offset is the smallest that leaves the paths that it serves the
  flow's setup margin at SS on the routed layout.
* The hold buffers that each offset costs at FF are counted and stated in
  its reason.

Inside that window, a register may be delayed by at most the smaller of
+50 ps and 325 ps less the ``clk_core`` mean at SS after the tree. The delay
cells give 0.5 to 0.62 of their SS delay at FF, so a larger offset than
+50 ps lands more than 25 ps short of its row at FF. The second bound keeps
a delayed register within the 350 ps insertion limit with the 25 ps routing
tolerance (design review, DR45).

Every offset of the measured schedule is 0:

========================== ====== =============================================================================
registers                  offset reason
========================== ====== =============================================================================
R3 ``phase_q``, each lane  0      paths into the phase loop keep +98.0 to +109.6 ps routed at SS and need no hold buffer
H2 ``level_q``, each lane  0      paths into the level loop keep +234.3 to +302.8 ps routed at SS
every SRAM clock pin       0      no timing report shows a path to or from a macro that needs an offset (DR13)
========================== ====== =============================================================================

The first routed layouts took the block's +60 ps on the R3 phase registers
(runs/, record 020). Timed on that layout as built, with the offset taken
out, and with the hold buffers in front of the phase registers taken out as
well (``make four-lanes-report-offsets``), the offset bought 51 to 58 ps into
the phase loop. At FF, though, it left the paths into the phase registers
short of hold, and repair put 18 to 23 hold buffers in front of them in each
lane, whose delay left the loop only 30 to 73 ps of setup slack at SS. Routed
without the offset, the same paths kept 98 to 110 ps and needed no hold
buffer (record 021). The smallest offset that closes the loop with margin is
therefore 0, which costs no hold buffer. The +60 ps rows also missed their
FF arrivals by up to 30.6 ps, while every row at 0 lands within 25 ps at
both corners.

On the layout of record 023 the paths into the phase loop keep +82 to
+127 ps at SS, and those into the level loop +205 to +454 ps. The least is
lane 0's, whose flags run up to 103.2 um from C1 to H2 at placement. The
loops are judged by this routed slack, which the route step reports for
each lane, and not by the length of the C1-to-H2 routes (design review,
DR44). All 74 scheduled sinks land within 25 ps of their rows at SS and at
FF (``make four-lanes-check-clocks``).

Sizes and margins at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - size
     - derivation
   * - south edge share 62.748 um
     - 250.992 / 4. A readout pair with its channel and outer halos
       takes 2 x 8.36 + 18.0 + 2 x 2.0 = 38.72 um, which leaves 24.03 um
       between neighbouring pairs (34.56 um at three lanes, where
       channel 3's input registers also sat). The 16 um centre span lies
       in the 27.9 um between lane 1's and lane 2's pairs.
   * - replay pins, 128 a share
     - one channel in each share, in 2 x int(58.75 / 0.384) = 304 places
       for lanes 0 and 3 and 2 x int(51.75 / 0.384) = 268 for lanes 1
       and 2, so at most 48% of the places are used (at three lanes lane
       0's share held 256 pins in 360 places, 71%)
   * - C1 to H2 about 90 um
     - from the top of a pair's channel (36.68 um) to the middle of its
       carry-state macro's pin edge, 1.9 + 88.6 = 90.5 um for lanes 0
       and 3 and 60.9 + 32.7 = 93.5 um for lanes 1 and 2. Placed in the
       layout of record 023, the routes run 4.4 to 103.2 um (median 93.6)
       in lane 0, 12.8 to 68.4 (50.8) in lane 1, 6.8 to 39.7 (28.0) in
       lane 2 and 66.1 to 82.2 (72.0) in lane 3, none through the
       keep-out (DR6). The length is not a limit, because the level loop
       is judged by its routed slack.
   * - clk_core insertion 229.7 ps
     - the mean at SS over the registers that the schedule does not name,
       with the latest sink at 242.0 ps, against the tree's aim of 260 ps
       and 350 ps at every sink (DR15). The mean is 140.6 ps at FF.
       ``clk_cfg`` lands +9.5 ps from it at SS, within 20 ps, and
       ``clk_rd``'s mean is 138.4 ps at SS.
   * - skew 20.1 ps
     - among the unscheduled ``clk_core`` registers at SS, against 80 ps
   * - schedule, every offset 0
     - the measured schedule above. A delayed register could take at most
       +50 ps, the smaller of +50 ps for the two corners and
       325 - 229.7 = 95.3 ps for the insertion limit.
   * - hold buffers 2.92%
     - 4,845 hold buffers against the limit of 10% of the cell area. With
       every offset at 0 none is needed in front of the phase registers.
       In record 021 they ended on scan inputs, on other hold buffers, on
       the macros' data inputs and on the replay input registers, paths
       that are short at FF on any schedule.
   * - scan chains of at most 492
     - 23 chains of 479 or 480 flip-flops on ``clk_core``, 3 of 491 or
       492 on ``clk_rd`` and 6 of 461 or 462 on ``clk_cfg``. The longest
       loads in 4.92 us at 100 MHz (380 flip-flops and 3.80 us at three
       lanes).
   * - IR drop 2.20%
     - sign-off's static IR check on the layout of record 022, on the
       worse rail, 0.80% under the 3% limit. It counts for each macro its
       Liberty power on the workload, from the typical-only models, with
       the requirements' figure added, 12 x 3 + 2 + 4 x 5 = 58 mW in all
       (44 mW at three lanes), so it is an estimate.
   * - placed cells 70,825
     - 76,849 placed cells less 6,024 taps and end caps, 42% over the
       requirements' estimate of about 50,000 and under the locked size
       limit of 100,000. Three lanes placed 58,408 at the same stage
       (runs/, record 010), so the fourth lane adds 12,417 cells (21%).
   * - mark queue reserve 8 of 64
     - ``LANES`` x k with k at most 2, as in releases 1.0 to 2.3. The
       arbiter serves every lane within 4 cycles. This reserve can lose
       marks; section Mark-space reservation and backpressure gives why,
       and release 2.4's reserve of up to 12.

The derivative closes as follows. Sign-off's figures are from the layout of
record 022, the others from that of record 023.

====================================== ============================== ====================
figure                                 measured                       from
====================================== ============================== ====================
setup at SS, func and shift            +30.9 ps and +89.9 ps          sign-off, record 022
hold at FF and SS                      +4.1 ps and +19.3 ps           sign-off, record 022
``clk_core`` setup at SS               +22.7 ps                       route step, record 023
hold at FF                             +6.6 ps                        route step, record 023
power at TT on the workload            161.1 mW (macros 139.9 mW)     sign-off, record 022
SLVT share                             6.23% of the cells             record 023
====================================== ============================== ====================

1.1 GHz grade
-------------

Release 2.1 is the four-lane derivative at a faster speed grade. ``clk_core``
runs at 1.1 GHz and ``clk_cfg``, still its half, at 550 MHz, so a record
takes 9% less time. ``clk_rd`` belongs to the memory controller and stays at
1.2 GHz. The replay, mark and AXI
budgets, the uncertainties, the corners and the modes keep their figures in
picoseconds. The grade drops into release 2.0's place in the ASIC. Its
outline, pins, pin order, macros and register map are release 2.0's, and its
ports behave cycle for cycle as the interface manual specifies, so release
2.0's testbench and reference model judge it, with one bench patch that
sets the ``clk_rd`` period. The grade adds no cycle of latency anywhere.

``make four-lanes-1100mhz-TARGET`` builds any target in
``build/four_lanes_1100mhz`` from release 2.0's sources and the patches of ``four_lanes_1100mhz/``, and
``signoff/seychelles_sde_four_lanes_1100mhz.toml`` signs it off against the
grade's locked limits. Its ``[frozen]`` table holds the pins, their order
and the outline to release 2.0's routed layout. Releases 1.1 and 2.0 are
built as before.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

========= ============ =========== ===============================================
clock     func period  shift       constraint file
========= ============ =========== ===============================================
clk_core  909.09 ps    10 ns       ``four_lanes_1100mhz/func.sdc``, ``shift.sdc``
clk_cfg   1818.18 ps   10 ns       as above
clk_rd    833.33 ps    10 ns       as above
========= ============ =========== ===============================================

The grade's constraints set the two periods and then read the block's, so
every budget and exception is the same text. Paths from ``clk_cfg`` to
``clk_core`` and back get one ``clk_core`` period, 909 ps. The readout
crossing's bound of 800 ps stays below the shorter of ``clk_rd``'s and
``clk_core``'s periods. The reset and scan inputs keep their rule of half
their clock's period, so ``rst_core_n`` is budgeted 454.5 ps and
``rst_cfg_n`` 909.1 ps outside the block (500 and 1000 ps in release 2.0).
Synthesis reads the same constraints, so it maps for 909 ps.

The two-flop synchronizers from ``clk_rd`` into ``clk_core`` have 90.9 ps
less to resolve in, so their mean time between failures falls by a factor
of 1.1 e^(90.9/tau), about 100 at a flip-flop time constant tau of 20 ps
and about 10,000 at 10 ps. The kit gives no time constant for its
flip-flops, so no absolute figure is stated for either release.

The locked bench derives ``clk_rd`` from the period that it is given, as
5/6 of it. The grade's one bench patch (``four_lanes_1100mhz/bench_tb.patch``)
lets ``+rd_period_ns`` set it instead, and every run of the grade gives
``+rd_period_ns=0.83333``. The simulator rounds each half period to its
precision, so at 1 ps the bench's ``clk_core`` came out at 910 ps. The
workload counts cycles of the nominal period, so 3,387 beats in 3,387
cycles of 910 ps read as 3,390 cycles, 15.99 samples per lane per cycle.
The grade's design description therefore sets a precision of 1 fs, at which
the bench reads 16.00.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Release 2.0's routed layout, timed by sign-off at SS (runs/, record 024),
has 120 ``clk_core`` endpoints with less than 100 ps of setup slack at
1.0 GHz. The grade takes 90.9 ps from each, so these classes would fail or
lie near zero at 909 ps on the same netlist:

=============================== ========= ============ ========== =====================================
class (start, end)              endpoints worst at 1.0 at 909 ps  path
=============================== ========= ============ ========== =====================================
swap register to A5 state       15        +34.6 ps     -56.3 ps   swap slice into the alignment steps
G4 to A5 state                  78        +36.2 ps     -54.7 ps   new-segment flag and bits into A5
A5 state to A5 state            15        +50.2 ps     -40.7 ps   seven alignment steps in one cycle
swap register to M7             3         +69.6 ps     -21.3 ps   match state into the frame flag
D6 to M7                        5         +77.1 ps     -13.8 ps   symbol count into the frame flag
lane registers to G4            2         +81.1 ps     -9.8 ps    step offsets into the gather count
R3 to G4                        1         +92.0 ps     +1.1 ps    edge index into the gathered bits
H2 to R3 (phase loop)           1         +94.7 ps     +3.8 ps    edge flags into the phase update
=============================== ========= ============ ========== =====================================

None of them is in a path that the ports see, and none is the segment-swap
load, which starts at the carry-state macro and keeps more than 350 ps. The
A5 classes sit in one module whose state is a loop of its own, since each
beat's seven alignment steps start from the last beat's count. They were
planned to close, in this order, by synthesis mapped for 909 ps, by the
flow's sizing and threshold swaps within the 32% SLVT limit, and only then by
an RTL change of A5 that moves the swap-slice multiplexer ahead of the
state register. Such a change was to be made only for a class whose worst
slack at the first placement at 909 ps fell below the placed floor, -5% of
the period or -45.5 ps, which the flow allows a placement because the tree
and the route's repair are expected to recover it. The phase loop and the
segment-swap load close with the schedule below if at all.

The ``clk_cfg`` paths lose twice as much, 181.8 ps. Release 2.0's worst
path captured by ``clk_cfg`` kept +424.6 ps at 2000 ps (``clk_core`` into
the register file's samples), so no ``clk_cfg`` endpoint lies within
181.8 ps, and the AXI paths, with 900 ps outside the block, kept more.

The first placement at 909 ps left every class above the floor (runs/,
record 025), the least at +0.9 ps in A5. Mapped
for 909 ps, synthesis gave a netlist of 71,887 cells, 0.5% more than at
1.0 GHz, whose estimated worst slack was -134 ps against -214 ps for
release 2.0's netlist at its own period. Placed in release 2.0's outline
and pins, with ideal clocks, the worst ``clk_core`` path keeps +0.9 ps, in
A5. No RTL change was needed, so the grade's RTL is release 2.0's. The
routed layout closes every class with the tree at SS (sign-off, runs/,
record 025):

=============================== ============ ===========================
class                           worst routed after
=============================== ============ ===========================
G4 to A5 state                  +35.1 ps     synthesis at 909 ps, repair
R3 to G4                        +39.7 ps     synthesis at 909 ps, repair
swap register to A5 state       +47.0 ps     synthesis at 909 ps, repair
A5 state to A5 state            +49.1 ps     synthesis at 909 ps, repair
H2 to R3 (phase loop)           +64.1 ps     no offset needed
D6 to M7                        +64.7 ps     synthesis at 909 ps, repair
swap register to M7             +73.1 ps     synthesis at 909 ps, repair
lane registers to G4            +94.8 ps     synthesis at 909 ps, repair
=============================== ============ ===========================

At the ports the grade keeps +163.4 ps on ``mark_ready``, +203.9 ps on the
mark outputs, +154.8 ps on ``replay_valid``, +627.7 ps on the AXI inputs and
+656.8 ps on the AXI outputs at SS. The ``clk_cfg`` to ``clk_core`` paths
keep +157.9 ps, those back +415.7 ps, and those within ``clk_cfg``
+661.8 ps. Paths through
the macros rest on their typical-only views, and those figures are
estimates.

Pins and outline
~~~~~~~~~~~~~~~~

The grade's own pin placement would follow its netlist, and the first one
put 712 of the 763 signal pins elsewhere than release 2.0. The grade
therefore takes every signal pin from a pin map
(``four_lanes_1100mhz/pins.csv``), which ``scripts/pin_map.py`` writes from
release 2.0's routed layout (``make four-lanes-1100mhz-pin-map``). The
floorplan places each pin on its mapped shape, and the scan stitch leaves
the scan pins where they are, so each chain runs from release 2.0's
``scan_in`` pin to its own first flop. The chains keep their clock domains
and lengths, but their order of flip-flops is the grade's own, so scan
patterns must be generated for the grade. The outline, the keep-out, the macro
places, the grid and the feed points are those of section Four-lane
derivative, from the same settings.

Skew schedule of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the rules of section Clock trees and the skew schedule, and
the bounds of section Four-lane derivative:

* A late row may take at most +50 ps, the smaller of +50 ps for the two
  corners and 325 ps less the ``clk_core`` mean at SS (262.6 ps after the
  grade's tree, so 62.4 ps). A delay cell sized at SS gives 0.5 to 0.62 of
  its delay at FF, so +50 ps is a safe bound: a row matched at SS misses
  its FF arrival by at most 25 ps. A row between the corners' figures, as
  release 1.1's, can go somewhat higher.
* An early row (an SRAM clock pin only) takes no delay cell. Each pin is
  moved up its tree to the net where its arrival at SS comes nearest the
  row, and it can go no further up than its clock gate. The tree scales
  between the corners as the delay cells do, so an early row may take at
  most -50 ps.
* Each offset must buy slack on paths that need it, and the hold buffers
  that it costs at FF count against it.

The schedule was set from the first routed layout at 909 ps, before any
offset, and each offset was then tried on its own route (runs/, record
026). Every offset stays 0:

========================== ====== ==================================================================================
registers                  offset reason
========================== ====== ==================================================================================
R3 ``phase_q``, each lane  0      paths into the phase loop keep +53.0 to +117.5 ps routed (route step); +30 ps bought 40 ps, but its hold buffers left 26.5 to 41.9 ps
H2 ``level_q``, each lane  0      paths into the level loop keep +165.0 to +285.1 ps routed (route step)
every SRAM clock pin       0      40 ps early took the hold buffers from 5,290 to 14,229, since the read data then arrives early
========================== ====== ==================================================================================

With +30 ps on the phase registers the tree gave them 40 ps at SS. Timed as
built and with the offset taken out (``make four-lanes-1100mhz-report-offsets``),
the offset bought 39.5 to 41.8 ps into the loop and took 45.5 to 48.0 ps
from the paths out of it, which kept 499.6 ps or more. At FF, though, repair
put 5 to 10 hold buffers in front of each lane's phase registers, and with
their delay the paths into the loop kept only 26.5 to 41.9 ps, against
+53.0 ps or more without the offset. The SRAM clock pins 40 ps early took
the hold buffers on the macros' data inputs from 1,791 to 984. The macros'
read data then reaches the registers after them 40 ps early, and repair
padded those paths and their fan-out, 14,229 hold buffers in all (9.29% of
the cell area, against 3.06%). The moves up the tree also landed 0.9 to
76.9 ps from the row, so that trial shows an early SRAM clock of
varying size rather than exactly -40 ps.

Hold repair
~~~~~~~~~~~

Hold is repaired at SS and FF against the constraints' 8 ps uncertainty,
with no margin after the tree and global route and 2 ps after the
detailed route, as in release 2.0. Repair pads a path that is short of
hold at FF, and never further than its setup slack allows (it is not
allowed to break setup). With every offset at 0 the paths into the loop
registers are not short: sign-off gives the phase registers' data inputs
+28.2 ps of hold at FF and the level registers' +44.9 ps, and the first
route put one hold buffer in front of a phase register and none in front of
a level register. Hold buffers are expected to take about 3% of the cell
area.
The first route at 909 ps placed 5,290, 371.5 um2 or 3.06%.

Release 2.0's signed-off layout has 1,217 hold buffers that drive another
hold buffer and 1,831 that end on macro data inputs (``make
four-lanes-check-cells``, which counts them by what they drive). Repair
already uses only the kit's delay cells, HB1 to HB4, so the chains are
chains of delay cells, and most links are the smallest, HB1 (3,295 of
5,290). Without HB1 the repair chained 922 instead of 1,428, but with BUFx2
in its place it took the same area, 375.4 um2 against 371.5 um2, and gained
1.1 ps of hold at FF (runs/, record 027). An early clock on the SRAM clock
pins serves the macro inputs but moves their need to the read paths, as
above. Neither serves better than the chains, so the grade keeps release
2.0's repair. Its first route has 1,428 chained hold buffers and 1,791 on
macro inputs.

The flow's timer and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 2.0's layout the route step reported ``clk_core`` setup +22.7 ps
at SS where sign-off reported +34.6 ps, and on the grade's first route
+19.2 ps against +35.1 ps. Both read the same constraints, so the 5% OCV,
the 10% on the macros, the uncertainties, the port budgets and the
typical-only SRAM views are the same. They differ in the wires and the
corners:

* The route step repairs on working parasitics, priced exactly on the 7,400
  or so nets that can decide timing or a limit and estimated on the rest
  (about 2% off, with couplings to ground). Its final report reads its own
  extraction.
* Sign-off extracts the layout afresh, with couplings above 0.1 fF, and
  times each mode and corner in a session of its own. The route step loads
  SS and FF together.

The flow's steps therefore repair to their own timer, with setup margins of
10 ps after the tree and 5 ps after the route. For setup that timer reads
12 to 16 ps pessimistic on these layouts, which is margin in hand. For hold
it is not: on the grade's first route it gave +7.4 ps at FF and sign-off
+7.6 ps, and in release 2.0 (record 022) sign-off's hold was 1.1 ps short
of the route step's, which the 2 ps routed hold margin covers. The route
step's figures in this section are marked as such, and the others are
sign-off's. Sign-off decides.
A scripted ECO stage on the routed database would read sign-off's own
parasitics for each corner. The grade's routed layout met every target
without one, so none was run.

Spare cells
-----------

Release 2.2 is release 2.1 built again with groups of spare cells, so that a
later functional fix can be made in the metal layers alone. Its RTL, pins,
outline, clocks, constraints, locked limits and testbench are release 2.1's,
and the spares have no function at the ports.
``make four-lanes-1100mhz-spares-TARGET`` builds any target in
``build/four_lanes_1100mhz_spares``, and
``signoff/seychelles_sde_four_lanes_1100mhz_spares.toml`` signs it off against
the grade's locked limits. The plan
(``four_lanes_1100mhz_spares/spare_plan.csv``) gives every spare its group,
master, site, tie and clock. ``scripts/spare_plan.py`` writes it from
release 2.1's placed layout (``make four-lanes-1100mhz-spares-spare-plan``).

Group contents
~~~~~~~~~~~~~~

Every group holds the same 26 cells:

============ =================== ===== ===========================================================
kind         cell                count fix that it serves
============ =================== ===== ===========================================================
flop_core    SDFHx1_ASAP7_75t_R  3     a state or counter bit on ``clk_core``
flop_cfg     SDFHx1_ASAP7_75t_R  1     a state or counter bit on ``clk_cfg``
nand2, nor2  NAND2x1, NOR2x1     2, 2  a gate of either sense, a reset or a term of a condition
and2, or2    AND2x2, OR2x2       1, 1  a gate of either sense without an inversion
xor2, xnor2  XOR2x2, XNOR2x2     1, 1  a compare
ao22, oa22   AO22x1, OA22x2      1, 1  a two-way select, or an enable around a register
ao21, oa21   AO21x1, OA21x2      1, 1  an enable, or a set or clear term
inv          INVx2               2     an inversion, including a spare flop's output
buf          BUFx2               1     a repeater for a new net
buf_strong   BUFx4               1     a repeater for a longer new net
delay_short  HB1xp67_ASAP7_75t_R 1     hold padding of a changed path
delay_long   HB4xp67_ASAP7_75t_R 1     hold padding of a changed path
tie_lo       TIELOx1_ASAP7_75t_R 3     the group's own inputs
tie_hi       TIEHIx1_ASAP7_75t_R 1     a constant one
============ =================== ===== ===========================================================

The gates and buffers are low-threshold (``_ASAP7_75t_L``). SDFHx1 has only
an inverted output (QN). A fix uses the state inverted or through a spare
inverter.

The 1,474 ``clk_rd`` registers (the replay input registers, the readout
write side and the credits) get no spare flop of their own. A fix there takes
a ``clk_core`` spare flop near them and moves its clock pin from its
``clk_core`` leaf net to a ``clk_rd`` leaf net of the tree. The flop's
arrival then moves from about 257 ps to about 147 ps at SS, and both leaves
change load, so their sinks must be timed again at SS and FF. The fix must
still cross to ``clk_core`` only through the readout macros (section Clocks
and modes). A fix that needs a second ``clk_cfg`` flop near one group moves
a ``clk_core`` spare's clock pin to a ``clk_cfg`` leaf in the same way.

One group serves one small fix: a register, up to six gates, two inversions
and two delay cells. A larger fix also takes the next group, which lies
beyond D for 2,022 of the 15,264 registers (519 of them on ``clk_cfg``), so
its nets must be timed before the change is made.

Count and area
~~~~~~~~~~~~~~

The plan holds 75 groups of 26 cells, 1,950 cells in all. A group takes
3.40 um2 and the spares 254.8 um2. The figures below are those of the
route step's layout (runs/, record 029), and the release record gives the
signed-off ones.

=================== ====================================== =======================
quantity            release 2.2                            release 2.1
=================== ====================================== =======================
standard-cell area  12,374.9 um2, spares 2.06% of it       12,157.3 um2
utilization         57.23% of the core less the keep-out   56.67%
hold buffers, area  5,025, 355.7 um2, 2.87%                5,290, 371.5 um2, 3.06%
SLVT share of cells 5,360 of 85,058, 6.30%                 6.26%
=================== ====================================== =======================

Placement by the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups are placed on release 2.1's placed registers. Candidate centres lie
on a 2 um grid outside the monitor keep-out and the 2 um macro halos. Each
group in turn goes to the candidate that reaches most registers not yet in
reach, until every register is, and is named after the unit that holds most
registers in its reach. Each lane's slicer (C1), clock recovery (H2, R3),
aligner (G4, A5), decoder (D6) and matcher (M7), the mark queue and the
register file must lead at least one group, or one is added at the unit's
densest point. The cover placed 51 groups and this rule 19. The cells stand
on legal sites on four rows around the centre, clear of taps, up to 4 um
from the point that the group was aimed at. Every register is then measured
against the centre of each group's cells, and one that lies beyond D gets a
group of its own, aimed 4 um closer and numbered after the others. That
added five groups (g70 to g74).

=============================== ==============================
unit                            groups
=============================== ==============================
each of the five named above    one in every lane, 20, and a
                                second aligner group in lane 2
symbol writer                   1, 1, 0 and 3 in lanes 0 to 3
counters and pipeline of a lane 8, 6, 6 and 6 in lanes 0 to 3
register file                   12
readout control                 8
mark queue                      3
=============================== ==============================

Distance rule
~~~~~~~~~~~~~

Every register lies within D = 25 um of a group, measured Manhattan from
the register's centre to the centre of the group's cells. The plan holds
the rule on release 2.1's placement and the spare check on the routed
layout, where the worst register lies 24.95 um from its group. Every group
holds every kind, and the nearest group serves any fix. On the routed
layout the nearest group lies 10.7 um from a register at the median and
within 19.4 um for 90% of them.

A net added in the metal layers is routed wherever tracks are free. The
bound therefore takes the highest resistance and capacitance of M2 to M4,
where such a net meets the cells (M2's resistance with M4's capacitance).
The expected case takes the extracted wire of release 2.1's routed two-pin
nets of 15 to 35 um, which run 17% on M2 and M3, 22% on M4 and 61% higher.
A kohm times a fF is a ps.

============================ ========= =======
wire                         kohm/um   fF/um
============================ ========= =======
M2                           0.0462    0.185
M3                           0.0363    0.154
M4                           0.0203    0.189
two-pin nets, extracted      0.026     0.172
============================ ========= =======

A spare's drive is its delay slope s at SS. Each cell was timed alone on the
kit's SS views with a 30 ps input transition into lumped loads of 1 to
10 fF, and s is the straight-line fit of delay against load:

=========== ========== ========== ==================
cell        rise ps/fF fall ps/fF delay at 1 fF (ps)
=========== ========== ========== ==================
NAND2x1     5.13       3.50       20.9 and 12.1
NOR2x1      4.99       3.98       16.2 and 17.3
AO22x1      5.24       4.17       29.3 and 34.6
XOR2x2      2.82       2.43       40.8 and 34.6
INVx2       2.83       2.33       11.3 and 9.2
BUFx4       1.53       1.39       30.5 and 34.8
SDFHx1, QN  7.38       6.70
HB1xp67     9.65
HB4xp67     10.37
=========== ========== ========== ==================

The block's own registers drive at SDFHx1's slope, since 14,612 of them are
that flop, and a delay cell drives weaker still. A net that a register or a
delay cell drives to a group therefore costs more than one that a spare gate
drives.

The weakest gates drive at about s = 5.2 ps/fF, and release 2.1 holds no
logic cell weaker than x1. A typical fix inserts one spare gate into a
register-to-register path, which gains the gate and two nets of up to about
D, to the group and back. The gate adds about 30 ps (NAND2x1 rising into
1 fF takes 27 to 33 ps at the 60 to 90 ps transition that such a net
gives). A net of routed length L adds to its driver's delay the slope on the
wire's capacitance, with s in place of 0.69 R_drive, and the wire's Elmore
delay into the far pin of C = 1 fF::

   t = s c L + r L (0.38 c L + 0.69 C)

The first term is about 90% of t. The spare's drive, not the wire's
resistance, sets the reach. L is taken as 1.1 (D + 2 um). The 10% is for
detour, since 99% of the two-pin nets above run within 9% of their bounding
box, and 2 um is for a cell's place in its group.

The budget is the slack that a fix can use. Release 2.2's routed layout
(the route step's, runs/, record 029), timed at SS alone with its extracted
parasitics, the functional constraints and the propagated tree, has 12,530
functional ``clk_core`` endpoints (data inputs, clock-gate enables, macro
inputs and ports, without scan inputs). The worst keeps +18.7 ps, in A5.

======= ============== ================ ================ ==========================
fix     a net          routed length    D                endpoints with that slack
======= ============== ================ ================ ==========================
80 ps   25 ps          22.9 to 26.1 um  18.8 to 21.7 um  12,132 (96.82%)
100 ps  35 ps          31.3 to 35.9 um  26.4 to 30.6 um  11,816 (94.30%)
110 ps  35 and 45 ps   26.8 to 30.4 um  22.4 to 25.6 um  11,648 (92.96%)
======= ============== ================ ================ ==========================

Each range runs from the bound wire to the extracted one. The first two rows
take a spare gate as the driver of both nets. The last takes a register's
QN as the driver of the net to the group, which is the usual case, since a
fix taps an existing register. D = 25 um holds that case to 110 ps: at
25 um a net costs 28.7 to 33.1 ps from a spare gate and 39.7 to 45.3 ps from
a register, so a one-gate fix at the edge of the reach costs 99 to 108 ps,
which 92.96% of the endpoints keep. A fix needs less the nearer its group,
and for 90% of release 2.1's endpoints under 100 ps the nearest group lies
within 17.9 um (measured with the first plan's 70 groups, to which the
final plan only adds).

A fix has a floor, whatever its distance. One spare gate next to its
register costs about 34 ps, and 33 endpoints keep less than 35 ps, all in
A5. A fix on those paths must be retimed by the fix itself, for example by
moving its gate to the far side of a register.

Connections
~~~~~~~~~~~

Every input of a gate, buffer or delay cell, and a spare flop's D, SI and
SE, are tied low through the group's own TIELO cells. A group has 48 such
inputs, 16 on each TIELO. The TIEHI is left open for a fix that needs a one,
and every gate and flop output is open. A spare flop's clock pin joins
``clk_core`` or ``clk_cfg`` ahead of the tree, so the tree builder balances
it like any other sink. The flop is on no scan chain.

SDFHx1 has no reset or enable pin. The block's resets are synchronous and
its enables are clock gates or multiplexers. A fix that uses a spare flop
therefore wires them in logic:

========= ==========================================================================
use       wiring
========= ==========================================================================
function  D from the new logic, QN to its loads, inverted or through an INVx2
reset     a spare AND2 or NOR2 on D with the unit's reset term, which for a lane
          register includes the lane's own clear (disabled or flushed)
enable    an AO22 with the enable and the new value on one pair and the enable's
          inverse and the register's value on the other, which takes both INVx2
          (one for the enable, one for QN); an OA21 or AO21 cannot hold the value
clock     none, since the tree already balanced the pin
scan      SE to the nearest ``scan_en`` net, SI and the successor's SI rewired
========= ==========================================================================

A used spare flop is stitched into a chain of its own clock domain, into the
shorter of the chains that pass nearby, so that the chains' lengths stay
within one of each other. The fix moves SE to the nearest ``scan_en`` net,
takes SI from one chain flop's output and gives QN to that flop's
successor. The chain then grows by one and inverts after the new flop, the
two new hops are timed for hold at FF in shift mode, and the chain order
and the scan patterns are made again. Left off the chains, the new register
could be neither loaded nor read by scan, and faults in the logic that only
it observes would be lost to scan coverage.

Spares through the flow
~~~~~~~~~~~~~~~~~~~~~~~

The spare stage runs after the placement step (global placement, scan
stitching, timing-driven placement, port buffers, repair and detailed
placement) and before the clock tree. It places each spare FIRM on its
site, which the DEF writes as FIXED, and legalizes the cells that the
spares overlap. The later steps leave the spares as placed and connected:

=================== =====================================================================
step                why the spares are kept
=================== =====================================================================
detailed placement  the spares are fixed
repair              gates, delay cells, buffers, ties and tie nets are kept from changes,
                    so setup, electrical and hold repair, buffer removal and the tree's
                    repair do not resize, remove or buffer them
spare flops         they are sinks of the tree, and not kept from changes, because the
                    tree builder refuses such a sink. Nothing removes a register, and
                    with D tied and QN open no timing path carries data through them
hold repair         a tie net holds a constant, so no hold path runs through it
fill and route      fill goes around the spares, and the tie nets and the flops' clock
                    leaves are routed like other nets
=================== =====================================================================

The project's spare check (``scripts/check_spares.py``) confirms on the
routed layout that every planned spare is present, of its master, on its
site, with its inputs tied and its outputs unloaded. It also holds the
routed registers to the distance rule, measured from the centre of each
group's cells. The rule holds with 0.05 um to spare. In the first build,
registers moved up to 2.6 um between the placement that the plan reads and
the route that the check reads, so a rebuild that moves them further fails
the check, and the plan is then made again from that placement.

Effect on the layout
~~~~~~~~~~~~~~~~~~~~

The spare stage's detailed placement moved cells by at most 1.7 um, 758.6 um
in all. Release 2.2's figures are those of its route step (runs/, record
029). The global route figures are taken on the placed layouts.

=========================================== ============= =============
figure                                      release 2.1   release 2.2
=========================================== ============= =============
placed setup at SS, ``clk_core``            +0.9 ps       +0.8 ps
global route overflow, tracks (gcell edges) 6 (6)         2 (2)
global route track use                      22.24%        22.37%
tightest gcell (no group near it)           96%           96%
hold buffers within 5 um of a group centre  864           725
hold buffers within 10 um of a group centre 2,779         2,541
hold buffers                                5,290         5,025
``clk_core`` tree sinks                     10,975        11,200
``clk_cfg`` tree sinks                      2,771         2,846
``clk_core`` insertion mean, own check      250.4 ps      257.1 ps
setup at SS, route step                     +19.2 ps      +18.7 ps
hold at FF, route step                      +7.4 ps       +6.2 ps
=========================================== ============= =============

The spares add 225 sinks to ``clk_core`` and 75 to ``clk_cfg``, which move
the insertion mean 6.7 ps later, within its 260 ps target. Fewer hold
buffers lie near the groups than in release 2.1, so hold repair did not work
around them. The 300 spare flops are clocked on every edge, since no clock
gate stands ahead of them, and their clock pins and leaves are the spares'
main power. The release record gives the power with and without them.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix is made by a change list, which names each pin that moves, the net
that it joins and the net that it leaves (``four_lanes_1100mhz_spares/trial/``
holds an example). ``flow/metal_change.tcl`` applies the list to the routed
database, lifts dont_touch only for the edit, destroys the wires of every
touched net, routes them again between the incremental marks of the global
route and in detail, and writes the database, DEF, netlist, parasitics and
GDS. It stops before writing anything if a pin is not on the net that the
list names, or if any cell was added, removed, resized, moved or turned. The
changed RTL is synthesized, and sign-off judges the result with ``frozen``
keeping the base layers (every cell, its place and the fill), the pins and
the outline against release 2.2's routed layout, and ``equiv`` against the
changed RTL's netlist. The spare check and the floorplan check then take
the change list as the spares that it used.

The stage was tried once, on a scratch configuration that is not released
(runs/, record 030). The trial delays the register file's write response by
one ``clk_cfg`` cycle with group g64's NOR2, HB1 delay cell and ``clk_cfg``
flop. It touched eight nets in 17 s, moved no cell, and passed ``frozen``,
``equiv``, timing, routing, DRC and LVS. Its flop was left off the chains,
which a released fix would not do.

Metal-only change of release 2.3
--------------------------------

Release 2.3 is release 2.2's routed layout with one change made in the
metal layers alone: a per-lane lock-lost flag in lane STATUS[3], and ID
version 0x03. Every cell, its place, the taps and the fill stay as release
2.2 signed them off, and the change is wired from release 2.2's spares.
``make four-lanes-1100mhz-lock-lost-TARGET`` builds in
``build/four_lanes_1100mhz_lock_lost``, and
``signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml`` signs it off
against the grade's locked limits, with ``frozen`` keeping the base layers,
the pins, their order and the outline of release 2.2's routed layout.

Behaviour
~~~~~~~~~

The interface manual gives the register bit. In the RTL the flag is one
register a lane on the free ``clk_core``, ``status_lock_lost``:

================================ ===========================================================
at a ``clk_core`` edge where     the flag becomes
================================ ===========================================================
the unit reset is asserted       0
``enabled`` is 1 and             0, the first enabled cycle after the CONTROL write that
``enabled_previous`` is 0        enabled the lane
D6's ``out_lock_lost`` is 1      1
otherwise                        its value
================================ ===========================================================

The rows are in priority order. A5 registers a loss at edge t (the fourth
invalid header in a row while locked, in a 64b/66b beat), D6 passes it on at
t+1, and the flag is 1 from t+2, the edge at which ``error_pending`` takes
the loss's increment. CODE_ERRORS counts it at t+3, so a STATUS read whose
sample follows the count sees the flag. D6 registers nothing while the lane
is cleared (disabled or flushing), and the lane is cleared in the cycle
before ``enabled`` rises, so no loss can meet the clearing cycle. A loss that
reaches D6 in the cycle in which the lane is disabled sets the flag, while
``error_pending`` drops it, and CODE_ERRORS then does not count it.

The flag runs on the free clock, so it holds while the lane's clock gate is
closed, and it is no part of the segment record, so swaps leave it alone.
The register file samples it with the other STATUS bits in the first read
cycle, over the same timed ``clk_core`` to ``clk_cfg`` paths. The RTL,
model and bench changes are patches in ``four_lanes_1100mhz_lock_lost/``
that make applies to a copy of the grade's sources.

The change in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

``four_lanes_1100mhz_lock_lost/make_changes.py`` writes the change list
(``changes.csv``, ``make four-lanes-1100mhz-lock-lost-change-list``) from
release 2.2's routed DEF, its spare plan and its chain order. It traces each
tapped net back through buffers and inverters to the register that it
carries, stops if the net does not carry the expected register and polarity
or a tapped register is not a scan flop with QN alone, and evaluates the two
address decodes that it taps over every address value. Each lane takes the
group nearest its D6 lock-lost register:

========================= ===================================================================
spare (group g, lane k)   function
========================= ===================================================================
``flop_core_0``           the flag; D from the NOR2, QN is the flag inverted
``and2_0``                idle = flag inverted AND lock-lost pulse inverted (D6's QN)
``ao21_0``                drop = (enable with unit reset AND ``enabled_previous`` inverted)
                          OR unit reset
``nor2_0``                next = NOT (idle OR drop)
``inv_0``                 the flag, driving the wire to the register file
``delay_short_0``         HB1 on the scan hop into the flag
========================= ===================================================================

The enable with unit reset is the existing D input of ``enabled_previous``
(an AND2 of ``enabled`` and the lane's ``reset_out_n``), and the unit reset
is the nearest copy of ``reset_out_n``'s QN. The register file adds the flag
to bit 3 of ``core_sample[k]`` under the STATUS offset select, the existing
decode ``read_address[5:0] == 4`` (``_096991_``). Each read term takes a
form whose kind its group holds twice, or that another group within D also
holds, so that every kind keeps its reach for a later change. Distances run
from the centre of the group's cells to the register served:

====== ============================ ================================== ======================= ==================
lane   spares                       function                           served, distance        flag wire, routed
====== ============================ ================================== ======================= ==================
0      g53 flop and gates           flag                               D6, 8.1 um              31.4 um
0      g51 AO21                     flag AND select OR old term        sample, 24.0 um
1      g30 flop and gates           flag                               D6, 11.9 um             80.7 um
1      g47 AO22                     (flag AND select) OR (old AND old) sample, 17.7 um
2      g31 flop and gates           flag                               D6, 12.1 um             112.1 um
2      g47 OA22                     (old OR flag) AND (old OR select)  sample, 21.7 um
3      g48 flop, gates and NAND2    flag; NAND(flag, select)           D6, 3.7 um              1.0 um
3      g59 INVx2 and NAND2          NAND(that, NOT old)                sample, 11.6 um
====== ============================ ================================== ======================= ==================

Group g59 alone reaches 256 registers, so it gives lane 3 only kinds that it
holds twice. The select's NAND2 then comes from lane 3's own group g48: a
NAND2 of g47 would lie 31.6 um from ``core_sample[3][3]`` and farther from
the flag, beyond the reach of every register of its fix, so the select net
runs 56 um further (108.2 um in all) and the NAND2's output 64.1 um to g59.
The version's low bit is an OR2 of g68, 4.6 um from ``axi_rdata[8]``, that
adds the ID select (``read_address == 0``, ``_096954_``) to the answer's
bit 8. The change takes 31 spares of 1,950, moves 106 pins and reroutes 81
nets. No cell is added, moved or resized.

Scan
~~~~

Each flag flop is stitched into the nearest of the ``clk_core`` chains of
479 flops, after its nearest flop there, so that the ``clk_core`` chains
keep 479 or 480 flops. Its SI takes the net that fed the successor's SI
through the group's HB1, the successor's SI takes the flag's QN, and SE
joins the nearest copy of ``scan_en``. Each of these chains then has one
more inversion. The change stage traces the chains from the changed netlist
and writes their order again (``reports/chains.json``), and the hand-off
folder carries it as ``scan_chains.json``.

====== ===== ============================================ ============================================
lane   chain after                                        before
====== ===== ============================================ ============================================
0      16    ``lanes[0].u_lane.u_d6.out_symbols[29]``     ``lanes[0].u_lane.u_d6.out_entry0[8]``
1      5     ``lanes[1].u_lane.u_writer.holding[2][2]``   ``lanes[1].u_lane.u_writer.holding[2][7]``
2      6     ``lanes[2].u_lane.u_writer.holding[2][4]``   ``lanes[2].u_lane.u_writer.holding[3][4]``
3      13    ``lanes[2].u_lane.u_m7.out_frame_time[21]``  ``lanes[2].u_lane.u_m7.out_frame_time[37]``
====== ===== ============================================ ============================================

The HB1 is there for the hop from the chain's leaf to the flag's: on the
scratch run without it the hop into lane 0's flag kept +4.1 ps of hold at
FF (runs/, record 032), and with it +19.8 ps.

Budgets
~~~~~~~

Release 2.2's routed layout at SS and FF, with its extracted parasitics, has
these slacks at the tapped points (functional mode, before the change):

=================================================== ================ ==============
point                                               setup SS (ps)    hold FF (ps)
=================================================== ================ ==============
``core_sample[k][3]`` D, worst path                 +470.5 to +488.2 +47.9 to +69.6
``axi_rdata[8]`` D                                  +985.6           +75.5
through D6's ``out_lock_lost`` QN                   +621.2 to +687.6 +24.9 to +36.0
through ``enabled_previous`` QN                     +567.0 to +567.7 +33.1 to +40.6
through the unit reset copies                       +130.2 to +258.2
through the enable with unit reset                  +343.9 and more
through the STATUS select                           +1142.2          +129.9
through the ID select                               +1081.5          +103.7
=================================================== ================ ==============

The new paths are short. Into the flag they are two gates from ``clk_core``
registers within 25 um, against a 909 ps period; from the flag to
``core_sample[k][3]`` they are an inverter, a wire of up to 112 um and one
or two gates, against the 909 ps between a ``clk_core`` edge and the next
``clk_cfg`` edge. Each must keep the grade's limits, setup at SS and hold at
FF, in both modes, and the existing paths through a rerouted net must keep
them too. The change stage reports every changed pin and every rerouted net
at SS and FF in both sign-off modes (``reports/change_*``), each corner and
mode in a session of its own:

================================================= ============ ============ ============ ============
worst slack (ps)                                  setup SS     setup SS     hold FF      hold FF
                                                  func         shift        func         shift
================================================= ============ ============ ============ ============
paths through a changed pin                       +353.9       +9,059.8     +19.8        +19.8
paths through a rerouted net                      +123.0       +9,059.8     +19.8        +19.8
================================================= ============ ============ ============ ============

Pins of the scan enable, the ``scan_en`` copies and the tie nets are
constant in both modes and not timed. The least setup is through the unit
reset copy ``net3702`` (7.2 ps less than before, since the route lengthened
it), and the least hold is the scan hop into lane 0's flag. The release
record gives sign-off's figures for the whole block.

A second change
~~~~~~~~~~~~~~~

The change leaves 221 spare flops on ``clk_core`` and 75 on ``clk_cfg``, and
every register within D of an unused spare of each kind, kind by kind, as
the spare check with the change list shows (worst 24.95 um, as before). Its
used spares lie within 21.65 um of a register of their fix. Group g47 has
lost its AO22 and OA22, g51 its AO21, g59 a NAND2 and an inverter, g68 its
OR2, and the lane groups g30, g31, g48 and g53 their AND2, AO21, HB1, a
NOR2 and an inverter (g48 also a NAND2). Seven groups no longer hold every
kind, so a second change that needs one of those kinds near them takes it
from the next group, and the spare map marks what is used.

Power recovery of release 2.4
-----------------------------

Release 2.4 is release 2.3's function with each of the 30 macro clock pins
behind a clock gate of its own, built again through every layer from
release 2.3's sources with the patch of ``four_lanes_1100mhz_low_power/``.
The register map, the ID (0x5DE50304), the latencies in cycles, the clocks,
the outline, the pins and their order are release 2.3's, so the block drops
into release 2.3's place. ``make four-lanes-1100mhz-low-power-TARGET``
builds in ``build/four_lanes_1100mhz_low_power``, and
``signoff/seychelles_sde_four_lanes_1100mhz_low_power.toml`` signs it off
against the grade's locked limits with one goal, ``power_mw`` at most 150.0,
and ``frozen`` keeping the pins, their order and the outline of release
2.3's routed layout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on release 2.3's routed layout gives 168.8 mW at TT
on the workload run (17,033.6 ns, runs/, record 035). The macro views are
typical only, so every macro figure is an estimate.

=========================================== ============
class                                       mW
=========================================== ============
macros, the requirements' per-macro figures 58.0
macros, clock pins                          85.0
macros, leakage and data pins               2.2
clock tree                                  8.9
sequential cells                            12.9
combinational cells                         1.8
total                                       168.8
=========================================== ============

The limits add 3.0 mW for each 128x64 register file, 2.0 mW for the 64x64
one and 5.0 mW for each carry-state memory, whatever the macro does. The
typical view charges 1.345 pJ on each clock edge, rising and falling,
whether or not the port is enabled: 2.96 mW for a port on ``clk_core``,
3.23 mW on ``clk_rd`` and 1.48 mW on ``clk_cfg``. A readout macro takes
6.32 mW, a symbol macro 4.57 mW, a carry-state macro 3.09 mW and the mark
queue 6.05 mW, each with 0.13 mW of leakage. The standard cells' 23.6 mW
include 2.3 mW of leakage.

Port duty on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~

The enabled cycles of each port were counted on the workload run of release
2.3's RTL, at the falling edge of the port's clock (runs/, record 035). The
gated-clock check counts the same on release 2.4's netlists.

=================== ========== ========== ============= ===========
port                clock      edges      enabled       duty
=================== ========== ========== ============= ===========
readout write (8)   clk_rd     20,441     3,900         19.08%
readout read (8)    clk_core   18,737     3,900         20.81%
carry-state (4)     clk_core   18,737     67            0.36%
symbol write        clk_core   18,737     436 to 1,241  2.33 to 6.62%
symbol read (4)     clk_cfg    9,369      256           2.73%
queue write         clk_core   18,737     157           0.84%
queue read          clk_core   18,737     157           0.84%
=================== ========== ========== ============= ===========

The readout read ports are not enabled in nearly every cycle, as the plan
assumed. The bench measures 16 samples per lane and cycle over the 3,387
cycles in which beats stream, but the workload runs 18,737 cycles and reads
each readout macro in 3,900 of them. Every port therefore saves far more
than its gate costs, and every port is gated. The expected saving is each
port's clock-pin power times its idle share, 74.4 mW in all, which puts the
estimate near 94 mW rather than the plan's 140 to 146 mW.

=================== ============== ============
ports               saving (mW)    share
=================== ============== ============
readout write       20.9           28%
readout read        18.8           25%
carry-state         11.8           16%
symbol write        11.4           15%
symbol read         5.8            8%
queue write, read   5.9            8%
=================== ============== ============

Gates and enables
~~~~~~~~~~~~~~~~~

Each memory wrapper holds one ICG, through the ``clock_gate`` wrapper, in
front of each of its macro's clock pins, with the test enable on ``scan_en``.
The gate's enable is the port's access enable of the same cycle, computed
where the gate can see it before the edge:

============= ============================================================== ============================================
port          gate enable                                                    from
============= ============================================================== ============================================
readout write ``readout_write_enable``, the registered beat while open       registers, in the access cycle
readout read  ``i0_issued && (i0_first || tag_valid_ahead)``                 registers, the tag's valid bit a cycle ahead
carry-state   ``(i0_newseg && !i0_first && tag_valid_ahead) || carry_write`` registers, the tag's valid bit a cycle ahead
symbol write  the symbol writer's ``write_enable``                           a register
symbol read   the register file's ``history_read_enable``                    a register
queue write   ``arbiter_valid``                                              a register
queue read    ``read_enable``, from the result state and the read data       registers and the macro's read register
============= ============================================================== ============================================

The readout read and the carry-state ports are enabled through the valid
bit of the beat's segment, ``segment_valid[i0_tag]``, a 64-way select behind
the I0 registers. Each lane therefore registers that bit a cycle ahead as
``tag_valid_ahead``, from ``segment_valid[issue_tag]`` and the valid bit that
the beat in I0 sets, cleared with ``segment_valid``. It is a pipeline
register, not a register of the map, and no port is added. The assertion
``tag_lookup_ahead`` holds it equal to ``segment_valid[i0_tag]`` after reset
in every bench run, and the issue proof (section Checks of the gates) holds
it for every issued beat, so both gates open exactly in the access cycles.

The ports see no change. A macro acts only on a clock edge with its port
enabled, and a gate is shut only in a cycle whose access enable is low, so
every access keeps its edge and an idle cycle loses an edge that did
nothing. A read port that is not read holds its output register, with or
without the edge, which the mark queue relies on. In shift ``scan_en``
opens every gate, as it opens the lane gates, and the gated-clock check
fails a gate whose test enable does not come from ``scan_en``. In capture,
with ``scan_en`` low, each gate follows its enable as in function. The
macros are black boxes to scan, so the enable logic is observed only at the
gates' enable pins and the macros' own pins. Each gated wrapper
carries assertions, ignored by synthesis, that fail if an access reaches a
shut gate (``write_gate_open``, ``read_gate_open``, ``gate_open``), in every
bench run on the RTL.

Checks of the gates
~~~~~~~~~~~~~~~~~~~

The ports cannot show a gate that opens too often, so several checks share
the work. The wrapper assertions and ``tag_lookup_ahead`` fail an access that
meets a shut gate, in every bench run on the RTL. The gate monitor holds each
gate's enable equal to its macro's access enable at every edge of the port's
clock, after the unit reset and with ``scan_en`` low. Every clock gate also
asserts that its gated clock rises only while its clock is high
(``gated_clock_in_phase``), since a gate clocked in the wrong phase passes a
zero-delay simulation. The gate monitor runs on the RTL
beside every run of the bench (``make four-lanes-1100mhz-low-power-gate-exact``)
and beside a directed testbench (``make four-lanes-1100mhz-low-power-gate-cases``)
that makes the cycles that the locked workload lacks: beats reaching a
disabled lane, flushes while beats stream, ``replay_first`` beats followed by
beats of other segments, valid or not, and SEGMENT_CLEAR while beats stream.
The gated-clock check (``make four-lanes-1100mhz-low-power-gated-clocks``)
runs the workload on the routed netlist and counts, for each macro clock pin,
its edges, the root clock's edges and the cycles with the port enabled. It
fails a pin with no gate, a gate whose test enable is not ``scan_en``, a gate
that never shuts, a share of edges above the port's access duty, and any
access at a shut gate. Sign-off's faults plant a late enable and a gate held
open, and 38 hand-made variants of the enables, listed with their outcomes
in ``tests/cases/gate_variants.csv``, are run through the bench and the
directed cases by ``make four-lanes-1100mhz-low-power-gate-variants``:

========================================== ===== ===============================================
variants                                   count caught by
========================================== ===== ===============================================
gate shut, enable late, wrong access term  22    assertion, bench and gate monitor
look-ahead bit wrong                       3     ``tag_lookup_ahead`` or a gate assertion, the
                                                 bench and the gate monitor
look-ahead bit not cleared, or held at 1   3     ``tag_lookup_ahead`` and the gate monitor
gate held open                             7     gated-clock check and gate monitor
gate opened at swaps that need no read     1     gated-clock check and gate monitor
gate opened for beats of a disabled lane   1     gate monitor, in the directed cases and in
                                                 three runs of the bench
look-ahead bit set after any first beat    1     none, equivalent
========================================== ===== ===============================================

Three rules of the issue unit are proved on the RTL of the unit and one lane,
with every input free (``make four-lanes-1100mhz-low-power-issue-proof``):
issued swaps are at least nine cycles apart, a first beat and a beat of
another segment are each a swap, and no beat is issued while a flush runs.
An issued ``replay_first`` beat is therefore never followed in the next
cycle by a beat of another tag, and the proof shows ``tag_valid_ahead``
equal to ``segment_valid[i0_tag]`` for every issued beat. The last variant,
which sets the look-ahead bit after any first beat whatever tag follows,
differs from the design only in that cycle, and the same proof holds on it,
so it is equivalent. The variant that opens the readout read gate for
``i0_valid`` rather than the issued beat opens it for beats of a disabled
lane alone, since a flushing lane has none in I0.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A gate latches its enable against its own clock pin, which sees the edge
earlier than the macro by the gate and the stub behind it (64 to 75 ps at
SS, 35 to 41 ps at FF). ``make four-lanes-1100mhz-low-power-gate-enables``
reports each enable's slack at the gate, at SS and FF in sessions of their
own. On the release's routed layout (runs/, record 040) the least setup
slack at SS is +142.5 ps and the least hold slack at FF +87.2 ps:

=================== ================ ================
enable              setup SS (ps)    hold FF (ps)
=================== ================ ================
readout write       +142.5 to +425.7 +115.7 to +230.6
readout read        +222.1 to +329.0 +133.0 to +191.3
carry-state         +201.1 to +291.4 +139.5 to +161.1
symbol write        +610.8 to +625.5 +87.2 to +92.9
symbol read         +1,329.5 to      +111.8 to +150.9
                    +1,442.2
queue write         +533.0           +119.2
queue read          +247.0           +104.2
=================== ================ ================

The queue read enable starts at the macro's read data, so its slack rests on
the typical-only view and is an estimate. ``tag_valid_ahead`` is the one
register that takes control from the issue unit in the cycle after it
leaves ``issue_tag_q``, through the 64-way select of ``segment_valid``,
where every other such signal is first registered in the lane (section
Lane pipeline). The exception keeps +108.4 ps of setup at SS and
+23.1 ps of hold at FF on the routed layout.

Gates in the layout
~~~~~~~~~~~~~~~~~~~

After global placement each gate is put just outside its macro's halo, on
the edge that holds the clock pin and level with it, and legalized there.
Placement stops if a gate lies more than 5 um from its pin, pin to pin
(``MACRO_GATE_REACH``), and the release's layout has them 2.5 to 3.8 um
away. The
tree builder balances through the gates, so each macro pin is a sink one
gate deeper than the registers. The tree's target for a gated macro pin is
its clock's mean insertion, as the skew schedule's SRAM rows at 0 ask. After
the tree, the clock pin of each gate whose macro pin lands off the mean
moves up the tree, net by net, to the net that brings the macro pin nearest
the mean, and stops below a net whose driver or sinks it would take over
their slew or capacitance limit. The clocks check holds every macro pin
within 25 ps of its clock's mean at SS and FF, and on the routed layout they
arrive within -22.9 to +10.8 ps of it at SS and -16.1 to +7.6 ps at FF. Hold into the macros' data pins is repaired at
FF on the short paths only, as before.

Skew schedule
~~~~~~~~~~~~~

Release 2.4 has a schedule of its own (``four_lanes_1100mhz_low_power/``),
with the grade's rows and bounds, each reason giving the figures of release
2.4's routed layout from ``make four-lanes-1100mhz-low-power-report-schedule``,
which times each scheduled group at SS and FF in a session of its own. Every
offset stays 0:

========================== ====== ==================================================================================
registers                  offset reason
========================== ====== ==================================================================================
R3 ``phase_q``, each lane  0      paths into the loop keep +68.7 to +115.4 ps of setup at SS and +28.0 ps or more of hold at FF, with no hold buffer in front of a phase register
H2 ``level_q``, each lane  0      paths into the loop keep +158.1 ps or more at SS, and out of it +265.4 ps or more
every SRAM clock pin       0      paths into and out of every macro group keep +111.6 ps or more at SS and +16.2 ps or more of hold at FF
========================== ====== ==================================================================================

Spares
~~~~~~

Every cell moves in an all-layer build, so the spare groups are planned
again from release 2.4's own placement, with release 2.2's kinds and D =
25 um. The plan covers each register from 23 um, so that the spare check,
which measures from the centre of each group's cells at 25 um, keeps 2 um of
margin where release 2.2 kept 0.05 um. It gives 79 groups of 26 cells
(2,054 cells, 268.4 um2, 2.15% of the standard-cell area), and on the
routed layout the farthest register lies 23.11 um from a group that holds
every kind, 1.89 um inside D. The spare flops stay on the free clocks. A gate
in front of them would save about 0.35 mW, 0.4% of the estimate, but every
fix that uses a spare flop would then also rewire that gate's enable and
take a flop that sits a gate deeper than the tree's mean.
