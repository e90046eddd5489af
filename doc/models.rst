Protocol models
===============

Two Murphi models check the readout buffer crossing and the carry-state swap
pipeline, and fix the rules that replay ingress and issue implement. They are
explicit-state models, checked with rumur at the smallest sizes at which
requests collide.
``make model`` generates, compiles and runs them on four threads in
``build/model`` (about six minutes, of which the flush model takes under
three), ``make model-depth4`` runs the flush model at four entries (about 15
minutes), and ``make model-broken`` runs each rule that the models showed to
be wrong, each of which must fail with a known message. None of these
targets runs in CI.

Every model carries ``cover`` properties for the cases that matter (buffer
full, reset in mid-traffic, a held swap, and so on). A cover that is never
reached counts as an error, so a change that makes a case unreachable fails
the run instead of passing it vacuously.

Readout buffer crossing
-----------------------

``model/flush.m`` holds the write side (clk_rd, replay ingress), the read
side (clk_core, issue) and the memory controller. The two sides step as
asynchronous processes with interleaved clock edges. The controller is
synchronous to clk_rd and steps with the write side. It sees
``replay_active`` and ``replay_credit`` one edge after the block registers
them, and its beat reaches the buffer one edge after it sends it.

Pointers carry one wrap bit and cross in Gray code. Each crossing signal (the
two pointers and the four handshake levels) has a two-flop synchronizer that
shifts on its own clock's edge. A first stage that samples a signal which
changed since its previous edge may keep its old value for that edge. This
covers metastability and bounds the skew between two synchronizers at one
destination cycle.

Each side has a requester and an acknowledger:

============ ========== ======================================================
sub-machine  state      level and action
============ ========== ======================================================
requester    IDLE       request low
requester    PEND       request low until the peer's acknowledge is seen low
requester    REQ        request high until the acknowledge is seen high
requester    WAIT       request high, own pointer cleared on entry, counts
                        ``WAIT_EDGES`` edges of the peer clock
requester    DROP       request low until the acknowledge is seen low
acknowledger IDLE       acknowledge low
acknowledger ACK        acknowledge high, own pointer cleared on entry
============ ========== ======================================================

A side is open when it is out of reset, its requester and acknowledger are
IDLE and the peer's request is seen low. Only an open write side returns
credits, accepts beats and drives ``replay_active`` high. Only an open read
side reads. Credits chase a limit of the synchronized read pointer plus the
depth. Beats carry a sequence number, which the controller restarts at 0 each
time it sees ``replay_active`` rise.

The model checks the following. Each item is an assertion, an invariant or
the liveness property.

* The controller never holds more credits than free entries (credits held,
  credit pulses and beats in flight, and unread entries together never
  exceed the depth).
* No entry is overwritten before it is read.
* No beat is read that was written before the read side's last pointer
  clear, read twice, or read after the write side gave it up, and beats are
  read in sequence order.
* Neither side ever sees more beats, or more credited entries, than the
  buffer holds.
* Messages that no state expects are errors: a beat at an open write side
  without an outstanding credit, a credit while ``replay_active`` is low, an
  acknowledge seen high by an IDLE requester, and an acknowledge that falls
  during WAIT. A beat presented while the write side is closed is expected
  and discarded.
* Deadlock is checked twice. Rumur flags any state whose successors all
  equal it, and a liveness property requires that from every state both
  sides can reach open. A rule may declare the resets released for good, after
  which neither reset can be asserted, so a deadlock cannot hide behind a
  later reset.

Resets are asserted and released at any time, on either side alone or on
both, and may be as short as one edge, so they overlap by any number of edges,
including fewer than the synchronizer latency, and end in either order. Each
side sees the other's reset through a synchronizer like the levels'. The
model starts at the end of the power-up sequence: both sides in reset, each
having seen the other's reset, in PEND with its pointer cleared, and every
level low. The four-state simulation shows that the netlist reaches this
state from an unknown one.

The flush model is run twice at two entries: for safety with traffic, and for
liveness on the handshake alone, with no beats sent. No rule's effect on the
handshake depends on the beats, and every clock edge can fire without one,
so whether both sides can reopen does not depend on traffic. Liveness is
asked only of states after the resets are released for good, since every
earlier state reaches one of those by releasing its resets. The run at four
entries checks safety only.

What the model found
~~~~~~~~~~~~~~~~~~~~

The handshake as first specified had four faults, and later rules were tried
for resets that overlap. Each is a switch in the model, and
``make model-broken`` shows each of them failing. Step counts vary by a few
from run to run with the thread schedule.

===================== ===================== ====================================================
rule as specified     check that fails      counterexample
===================== ===================== ====================================================
two levels, one per   deadlock (9 steps)    Both resets are asserted. The read side leaves
side, meaning                               reset first, takes the write side's raised level
request or                                  for an acknowledge, clears, waits and drops its
acknowledge                                 level. The write side leaves reset later and
                                            keeps its level high as a request. Each side now
                                            waits for the other's level to move.
a reset clears the    beat read after the   The write side has accepted one beat. Its reset
side's pointer        write side gave it    moves the write pointer to 0 and raises the
                      up (22 to 25 steps)   request in the same edge. The read side's
                                            pointer synchronizer takes the new value while its
                                            request synchronizer lags one edge. The read side,
                                            still open, reads the beat that the reset gave up,
                                            and then sees a write pointer of 0 against its own
                                            pointer of 1, which is three beats in a two-entry
                                            buffer.
a reset clears the    acknowledge falls     The write side acknowledges the read side's
side's acknowledger   during WAIT (5 steps) request. Its own reset then drops the acknowledge
                                            while that request is still up, and the read side
                                            sees the acknowledge fall during its WAIT. With
                                            that check removed, the requester later takes a
                                            gap in the acknowledge for the answer to its drop,
                                            reopens while the peer acknowledges again, and the
                                            read side reads a beat that the write side had
                                            given up.
a reset raises the    acknowledge falls     A side is reset while in DROP, before the peer has
request at once       during WAIT           seen the request fall. It raises the request at
                      (12 steps)            once, takes the peer's old acknowledge for the new
                                            one and enters WAIT, and the acknowledge then
                                            falls as the answer to the earlier drop. With that
                                            check removed, the side reopens on that fall, the
                                            peer clears for the new request in the middle of
                                            new traffic, and a beat written before the read
                                            side's last clear is read.
a reset moves the     beat read that was    The write side has raised its request and the
requester to PEND     written before the    read side has acknowledged and cleared for it. A
whatever its state    last flush (about 50  write-side reset alone drops the request, so the
                      steps)                read side reopens on the fall and reads a beat
                                            written before its clear.
both resets: raise    acknowledge falls     The write side leaves reset, exchanges and drops
the request at once   during WAIT (about    its request while the read side is still in
                      20 steps)             reset. A second write-side reset sees the read
                                            side's reset and raises the request at once, so
                                            the read side's old acknowledge is taken for the
                                            answer and then falls.
both resets: clear    acknowledge falls     The write side raises its request while the read
the acknowledge       during WAIT (about    side is held in reset. The read side
                      20 steps)             acknowledges, then sees a short write-side reset
                                            and drops the acknowledge that the write side has
                                            already seen.
both resets: PEND     acknowledge falls     Both resets end together and the write side is
with no guard         during WAIT (12 to    reset again at once, still seeing the read
                      22 steps)             side's reset. Its request, already seen by the
                                            read side, drops. PEND sees the acknowledge low,
                                            raises the request, and then takes the late
                                            acknowledge of the dropped request for its
                                            answer, which falls during WAIT.
both resets: guard    acknowledge falls     As above, with the acknowledge arriving after
of three peer and     during WAIT (about    the guard has ended.
two own edges         22 steps)
===================== ===================== ====================================================

A constant reset state (the fifth row) fails when the peer is out of reset,
so the both-resets rule applies only while the peer's reset is seen. The
guard passes with two peer edges and three own, and with four and two. The
committed model counts four and three, which twelve cycles of either clock
cover. Clearing the pointers with both resets is not needed for safety (the
model passes without it); it makes the pointers known at the end of a
power-up reset, which the four-state check requires.

The rules in the committed model follow from these cases:

* A side's reset closes it and moves its requester to REQ, or to PEND when
  the requester is in DROP or PEND, or when it sees the peer's reset. From
  PEND the request is raised again only after the guard and once the old
  acknowledge has been seen low.
* A reset alone never changes the side's pointer, credit pointer or
  acknowledger. With both resets seen, the pointers are cleared.
  The pointer is cleared only on entry to WAIT or ACK, when the peer is
  closed and no longer uses it.
* The acknowledger is the synchronized peer request, registered once, in and
  out of reset. It clears its own pointer when it rises.

The model also showed that the WAIT count is margin only. It passes with
``WAIT_EDGES`` of 0 and 1 at depth 2 and of 0 at depth 4. The requester clears its pointer
at least one edge before it drops the request. The acknowledger reopens one
edge after it sees the request fall, and by then its pointer synchronizer
already shows the cleared pointer. This holds only while the skew between the
pointer and request synchronizers stays within one destination cycle, so the
count of two peer edges is kept. Because clk_rd is asynchronous, the RTL count
must cover two edges of the slower clock in cycles of its own. Likewise, the
term of the open condition that closes a side in the edge in which it first
sees the peer's request is not needed for safety at depth 2, since the
acknowledger closes the side one edge later, but it is kept.

After a write-side reset the read side may still issue beats that were
written before the reset, until the request reaches it. Those beats are whole
and in order, because the write pointer is held. Beats presented while the
write side is closed are discarded, and the controller must drop its credits
when it sees ``replay_active`` low.

Sizes and what the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed model has a depth of 2, and ``make model-depth4`` runs it at a
depth of 4 (64.3 million states, 930 s on four threads, no error). It leaves
out the following:

* The controller's latency is fixed at one register each way. A controller
  that reacts later needs ``replay_active`` to stay low for longer than the
  model requires.
* The WAIT count and the PEND guard are counted in edges, not in the
  requester's own cycles. The specification derives the cycle counts from
  the clock ratio.
* The four-state behaviour of power-up is not modelled; the start state is
  the one that the four-state simulation reaches.
* Beat data is only a sequence number, modulo twice the depth. The tag
  column, the lanes and the mark queue are not modelled.
* A reset takes effect at one edge. The reset registers in front of each unit
  are not modelled.
* clk_cfg and lane enables are not modelled.

Carry-state swap pipeline
-------------------------

``model/swap.m`` steps the lane pipeline one clk_core cycle per rule
firing, with the issue stage I0 and the registers C1, H2, R3, G4, A5, D6 and
M7. Each cycle a source either offers a beat, with a tag and a first flag, or
offers nothing. The beat waits at the head of the buffer while the issue unit
holds it. The model has three segment tags (A, B and C, as a symmetric
type) and two lanes. Each lane may be disabled or enabled again at any cycle
boundary.

Each lane has its own carry-state memory (single port, one slice for each
segment), a valid bit for each segment, a state slice for each stateful
stage, and a write-back register with one slice for each stage. A slice is
modelled as the segment that owns it and the number of that segment's beats
it has taken in, modulo ``COUNT``. A beat carries its tag, a swap flag, its
number within its segment, and for each lane a skip flag, a write-back flag
and the swap register slice. That slice travels with the beat, which is the
same as a delay of one register for each stage after H2.

The timing is the specification's, counted from cycle i, in which the swap
beat is at I0:

=============== ============================================================
cycle           action
=============== ============================================================
i               carry-state read presented with the readout read, unless the
                beat is a first beat or its segment's valid bit is clear
i+1             read data, or the reset state for a first beat, loads the
                swap register at the end of the cycle
i+k, k = 2..7   stage k takes its slice from the delayed swap register, and
                the write-back register copies the old segment's final slice
                from the stage's outputs at the end of the cycle
i+8             write-back to the old segment's address, if its valid bit
                was set at the swap
=============== ============================================================

The model checks the following:

* The single port never sees a read and a write in one cycle.
* A swap read returns the state last written for its segment, with the
  segment's full beat count, and never another segment's state or a state not
  yet written back.
* Every stage that processes a beat works on a state owned by the beat's
  segment, with a count equal to the beat's number within the segment.
* A write-back holds, for every stage, the old segment's slice with the
  segment's beat count at the swap.
* A held swap issues within eight cycles.
* A run of nine beats or more never stalls.

Decisions
~~~~~~~~~

* G4 is modelled with a state slice, since the stage table of the
  specification gives it one (bit buffer, count and word time). It takes its
  slice in cycle i+4, and its slice is copied at the end of i+4.
* The hold rule is kept at the issue unit and depends on no lane. A swap is
  held while an earlier swap is in C1 to M7 or in its write cycle i+8,
  whether or not any lane writes in that cycle. A disabled lane therefore
  takes no part in the hold by construction, and the issue unit needs no
  valid bits.
* A ``replay_first`` beat with an unchanged tag is a swap like any other. Its
  write-back stores the old run's state, which the new run's own write-back
  replaces at least nine cycles later.
* A first beat sets the valid bit in every enabled lane when it issues. A
  beat of a segment whose valid bit is clear changes no state, and it needs
  no carry-state read. No write-back follows a swap away from that segment.
* A lane that is disabled drops its beats in flight, its pending write-back,
  its stage state and its valid bits at once. When enabled again, it decodes
  each segment from that segment's next first beat.

What the model found
~~~~~~~~~~~~~~~~~~~~

With the hold rule every check passes. The hold rule spaces swaps nine cycles
apart, so a run of n beats, with n from 1 to 8, holds the next swap for
9 - n cycles. A run of eight beats is the longest run that stalls (by one cycle),
and runs of nine beats or more never stall.

Without the hold rule the model fails in two ways. ``make model-broken`` runs
both.

============================== ==================================================
variant                        counterexample
============================== ==================================================
no hold rule                   Segment A starts with a first beat, one beat of B
                               follows, and then A again. The swap back to A
                               reads A's carry state in cycle i+1 of the A to B
                               swap, seven cycles before A's write-back (swap
                               read of a segment never written back, 5 steps).
no hold rule, source never     This is case DR2 of the design review. A swap
returns to a segment with a    that issues fewer than six cycles after the
write-back in flight           previous one, from a valid segment, copies that
                               segment's H2 slice into the single write-back
                               register before the previous write in cycle i+8.
                               Shorter gaps also overwrite the later stages'
                               slices, down to D6 at a gap of one cycle. In one
                               run, segment A took one beat, then B one beat,
                               then C one beat, then B again. The C to B swap
                               copied C's H2 slice over A's, and A was written
                               in cycle i+8 with C's H2 state (write-back holds
                               another segment's slice, 12 steps).
============================== ==================================================

The search runs on four threads, so the counterexample that is reported first
can differ between runs, and so can its number of steps.

Sizes and what the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed model has three tags, two lanes and a ``COUNT`` of 2, which
keeps the run under five minutes. ``make model`` also runs it with one lane
and a ``COUNT`` of 4, which detects count errors that the parity would miss.
The model leaves out the following:

* Mark-space reservation and the stalls it causes, the readout crossing and
  the replay credit flow. The swap hold is the only stall.
* The register that each lane puts on the control from the issue unit. The
  cycle numbers above are taken relative to cycle i as they stand.
* The contents of the slices. The memory keeps one slice for each segment,
  which the write-back checks allow.
* The register write path from clk_cfg. A lane enable changes at a cycle
  boundary, and the software clear of the valid bits is not modelled.
* More than three segments and more than two lanes.

Results
-------

Run times are for four threads on the project machine, and include neither
generation nor compilation.

=================== ============================= ========= ==========
model               size                          states    run time
=================== ============================= ========= ==========
flush               depth 2                       112,737   4 s
flush_depth4        depth 4                       1,110,223 45 s
swap                3 tags, 2 lanes, COUNT 2      8,167,411 135 s
swap_one_lane       3 tags, 1 lane, COUNT 4       8,576,258 74 s
=================== ============================= ========= ==========

A whole ``make model`` takes about five minutes, and ``make model-broken``
takes under a minute.
