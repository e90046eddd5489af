Seychelles-SDE design review
============================

The plan was reviewed before design work, and again later by reading the
plan against the requirements. Each finding below was worked through a
concrete case, and the specification now holds the fix. Cycle ``i`` is the
cycle in which a swap's carry-state read is presented. A bench run is named by
its plusargs (``test=NAME``), a model by its file, and a layout run by its
record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - ``rst_core_n`` alone while the read pointer reads zero. The write side
       acknowledged, saw the synchronized read pointer at zero, reopened at
       once and returned 128 credits while the core was still in reset; the
       core then waited for a write pointer of zero that never came.
     - serious
     - A four-phase flush handshake; the requester clears its pointer and
       waits out the synchronizer before dropping its request, and reopening
       never depends on a pointer value.
     - model/flush.m; ``test=reset_core`` and ``test=reset_rd`` with the
       pointers at zero and at wrap
   * - DR2
     - Segment A, then B for one to eight beats, then C. B's slices
       overwrote A's in the single write-back register, and A was stored
       with B's phase and time.
     - serious
     - The issue unit holds a swap until the previous write-back has been
       written (nine cycles between swaps).
     - model/swap.m; ``test=short_runs`` (A-B-C and A-B-A, runs of one to
       nine beats)
   * - DR3
     - At a swap a stage's registers took the new state while the next
       stage still read the old segment's last beat from them, so a bit was
       lost at every swap at 2.5 samples per bit.
     - serious
     - Each stateful stage takes its state through a multiplexer from its
       own registers or from the swap register; per-beat values travel in
       pipeline registers.
     - model/swap.m; ``test=workload`` (every mark time across swaps)
   * - DR4
     - The write-back register captured the loop's next state, so the loop
       registers' offset bought nothing (970 ps).
     - serious
     - The write-back register copies each stage's state from its outputs in
       the cycle after the old segment's last beat.
     - placed timing of the write-back and loop paths, runs/ record 010;
       routed timing of the same paths at SS, runs/ record 014
   * - DR5
     - The path into the recovery loop gained about 25 ps, not 90, from a
       +90 ps offset when its launching flops spread over the skew window.
     - serious
     - Hysteresis and edge detection form their own stage, H2, so R3's cone
       starts from registered edges; the launching registers are held as a
       tight group and the schedule is set from placed and routed figures.
     - placed timing of the loop paths, runs/ record 010; the schedule set
       from the tree's loop slacks, runs/ record 012; routed arrivals
       against the schedule (``make check-clocks``), runs/ records 013 and
       014
   * - DR6
     - Lane 1's flags ran 143 um from its readout pair to its carry-state
       macro, through the keep-out, which takes no repeaters.
     - serious
     - The west column mirrors the east: lane 0's carry-state macro upper,
       lane 1's lower.
     - placement run with each lane's C1-to-H2 route lengths, runs/ record
       010
   * - DR7
     - A lane disabled two cycles after a swap never completed its
       write-back, so a later swap to that segment was held for ever.
     - serious
     - A disabled lane stops at once, discards its beats in flight and its
       write-back, clears its segment valid bits and leaves the hold rule.
     - ``test=disable``; ``test=reset_cfg``
   * - DR8
     - ``rst_cfg_n`` alone reset a toggle at 1 to 0, and the core saw an
       event and cleared every segment valid bit in mid-record.
     - serious
     - Each toggle receiver also takes the sender's unit reset and copies
       the toggle without firing while it is asserted.
     - ``test=toggles``
   * - DR9
     - A one-segment record replayed twice: the second pass kept the first
       pass's time base, so every mark was late.
     - serious
     - A ``replay_first`` beat starts a swap to the reset state even with an
       unchanged tag.
     - ``test=short_runs`` (one segment replayed twice)
   * - DR10
     - The 64b/66b worst case at a swap needed about 262 bits of carry state
       before the aligner's counters.
     - serious
     - Times in the carry state are 14-bit ages; the field table fits in
       231 bits.
     - specification, section Carry-state fields; ``test=short_runs``
       (swap at the worst point)
   * - DR11
     - Reserving four marks per lane for every beat in flight throttled issue
       to about 9 samples per lane per cycle.
     - serious
     - Space is reserved for the frames that can complete, one queue entry
       (a frame result of up to four marks) for each lane and run in flight.
     - ``test=workload`` (16.0 samples per cycle); ``test=backpressure``
   * - DR12
     - An outline sized before scan mapping reads 55 to 56% once scan flops
       are in.
     - minor
     - The outline is sized from the scan-mapped netlist.
     - scripts/check_floorplan.py on the placed design, runs/ records 011
       and 014
   * - DR13
     - A -60 ps offset on the carry-state macros' clock had no setup need and
       took the swap path's FF hold to about -12 ps.
     - minor
     - SRAM clock pins stay at offset 0 until a timing report shows a need.
     - placed timing of the carry-state macro paths, runs/ record 010 (no
       path to or from a macro needs an offset); the routed schedule report
       (``make check-clocks``), every SRAM clock pin within 10 ps of its
       clock's mean, runs/ records 013 and 014
   * - DR14
     - The north band overlapped the upper carry-state macros' pin edges,
       where their lanes' loop stages sit.
     - minor
     - A strip of about 15 um along each upper carry-state macro's pin edge
       stays out of the north band.
     - congestion along the carry-state macros' pin edges at global route,
       runs/ record 006 (two lanes); global routing of the three-lane block
       with no overflow anywhere, runs/ records 013 and 014
   * - DR15
     - With loop registers at +90 ps, a 350 ps insertion limit leaves a mean
       of 260 ps.
     - minor
     - The tree aims at a mean insertion of at most 260 ps at SS.
     - insertion and skew script (``make check-clocks``) after the tree,
       runs/ record 012, and on the routed layout, runs/ records 013 and
       014
   * - DR16
     - A 64b/66b block with its header exceeds one 64-bit history word.
     - minor
     - A block takes two history entries.
     - ``test=workload`` and ``test=axi`` (history read against the
       reference model)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR17
     - ``rst_rd_n`` alone discarded a segment's buffered beats but left its
       valid bit set, so the lane resumed the segment from its old state and
       every later mark came early, with no error shown.
     - serious
     - Every flush, whichever side requested it, makes the read side discard
       beats in flight and clear every lane's segment valid bits.
     - ``test=reset_rd``
   * - DR18
     - With two flush levels each side's level meant request or
       acknowledge. Resets that overlapped and ended at different times left
       each side waiting for the other.
     - serious
     - Four levels: a request and an acknowledge in each direction. Each
       side answers the other's request while its own is pending and reopens
       only when both exchanges have ended.
     - model/flush.m (the two-level form shown to deadlock);
       ``test=reset_min``
   * - DR19
     - At a swap two 64b/66b blocks completed in consecutive cycles, one
       from each segment, and asked for four history writes in two cycles
       on a single write port.
     - serious
     - A four-entry holding FIFO before the symbol write port.
     - ``test=short_runs`` (the swap_blocks case)
   * - DR20
     - The lane clock gate followed lane enable, so neither a disable's
       clean-up nor ``rst_core_n`` reached the gated flops, and a lane first
       enabled after power-up started from random state.
     - serious
     - The gate stays open while the unit reset is asserted and for sixteen
       cycles after a disable or a flush.
     - ``test=disable``; ``test=reset_min`` (from a random start state)
   * - DR21
     - A running lane overwrote its whole history in about 660 ns, while
       software needed about 2 us to read it, so the display mixed entries.
     - serious
     - A per-lane freeze bit stops symbol writes at a group boundary, with a
       readable frozen status and write pointer; history reads are
       consistent only while frozen.
     - ``test=axi``

Review of the flush change
--------------------------

The rules added for DR22 changed the specification's sections on resets, the
flush handshake, power-up and minimum reset lengths. Those sections were
then read against the requirements by a reviewer who had no part in them,
and DR23 to DR33 are its findings with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR22
     - A power-up reset from an unknown state left the flush requesters, the
       acknowledgers, the synchronizers and the pointers unknown on the
       netlist, because the requester's reset state was chosen from its own
       state and the rest has no reset. The RTL passed only because an ``if``
       on an unknown state takes its ``else`` branch.
     - serious
     - Each side sees the other's unit reset through a synchronizer; a side
       in reset that sees it takes PEND and clears its pointers. PEND trusts
       a low acknowledge only after twelve cycles. ``rst_core_n`` and
       ``rst_rd_n`` last at least eight cycles.
     - ``make four-state`` (RTL, both netlists, skewed resets); ``make four-
       state-broken-flush``; model/flush.m
   * - DR23
     - Reviewing DR22: at minimum lengths the resets may be asserted up to
       about 3 ns apart. Asserted 4 ns apart, the clk_rd side could see the
       core's reset only after its own had ended, and stay unknown.
     - moderate
     - Power-up is stated as an overlap: each reset lasts its minimum length
       after the later of the two is asserted, with both clocks running.
     - ``make four-state-skew`` (each reset 4 ns late)
   * - DR24
     - The requester's moves under its own reset were given only for DROP. A
       reading in which WAIT keeps counting through a reset reopens the read
       side with a stale pointer and returns 37 credits without a free entry.
     - moderate
     - The specification gives every move: IDLE, REQ and WAIT to REQ, DROP
       and PEND to PEND, PEND with the peer's reset seen; no other move in
       reset.
     - model/flush.m (reset rule); ``test=reset_min`` (a second reset of
       either side in each cycle of WAIT)
   * - DR25
     - The reset table listed the write pointer and credits among
       ``rst_rd_n``'s effects, while the flush text says the pointers have no
       reset, and only the both-resets rule named the credit pointer.
     - moderate
     - The table names only the registers that reset; every clear of the
       write pointer also clears the credit pointer.
     - ``test=reset_rd`` and ``test=reset_core`` (exactly 128 credits after
       each flush)
   * - DR26
     - The issue unit's state across a flush started by ``rst_rd_n`` alone
       was not stated: a pending write-back, the swap hold, mark-space
       reservations and the tag look-ahead.
     - moderate
     - The specification states that closing the read side clears every lane
       as for a disable, makes the next beat a swap, and that the mark-space
       check reads the queue's free entries and holds no reservation.
     - ``test=reset_rd`` (whole case again after the flush)
   * - DR27
     - Ports keep their outputs for two edges after a reset pin falls, and an
       AXI master reset by the same pin could start a write that the slave's
       unit reset then drops.
     - moderate
     - The interface manual states the two-edge lag at both ends, and the
       integration notes ask the top to start no AXI transfer in the two
       ``clk_cfg`` cycles before ``rst_cfg_n`` falls.
     - ``test=reset_cfg`` (an access in the first cycle after the reset)
   * - DR28
     - A bench at nominal clocks sees only six relative phases and no
       synchronizer uncertainty, so it cannot reach the cases that needed the
       PEND guard.
     - moderate
     - The model covers every synchronizer outcome; the bench adds directed
       resets at the cycles of an exchange that the model's counterexamples
       name.
     - model/flush.m; ``test=reset_min`` (``rst_rd_n`` twice under a held
       ``rst_core_n``, the second in each cycle of REQ and of DROP)
   * - DR29
     - The minimum lengths and the PEND guard hold only over a range of clock
       ratios, which was not stated.
     - minor
     - The specification states that they hold while neither clock's period
       exceeds 2.25 times the other's, with both clocks running from the
       reset until the block reopens.
     - none beyond the statement
   * - DR30
     - The rule for a ``clk_cfg`` toggle receiver, to sample the sender's
       reset once, is not enough: a receiver must copy the toggle after it
       has taken its reset value.
     - minor
     - The derivation now asks for three ``clk_core`` cycles, which the
       eight-cycle minimum covers.
     - ``test=toggles``
   * - DR31
     - With long, overlapping resets the write side can reopen after its own
       exchange and close again when the other side's request arrives, so
       ``replay_active`` is high for a few cycles.
     - minor
     - The specification states it; each fall discards what was not written
       and the controller drops its credits.
     - model/flush.m (credits and beats in flight); ``test=reset_min``
       (``rst_core_n`` ending around the end of a long ``rst_rd_n``)
   * - DR32
     - ``rst_cfg_n`` alone starts no flush, so beats of an aborted replay
       stay in the buffer.
     - minor
     - The specification states it and asks software to assert ``rst_rd_n``
       or ``rst_core_n`` too for a clean restart.
     - ``test=reset_cfg``
   * - DR33
     - A lane's clock gate could keep the core reset from the lane's flops
       after power-up.
     - none
     - Already specified: the gate is open while the unit reset is asserted
       (DR20).
     - ``test=disable``; ``make four-state`` (lanes enabled and a replay
       after the resets)

Review of release 1.0
---------------------

Release 1.0 was read against the requirements once it was signed off. Its
finding DR34 changed the architecture: each lane may take a channel that has
no lane (specification, section Channel select). The changed sections were
then read against the requirements and the plan by a reviewer who had no
part in them, and DR35 onwards are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR34
     - At three lanes lane ``k`` decoded channel ``k`` only, so a bus probed
       on channel 3 (``replay_data[511:384]``) could not be searched, while
       the requirements let fewer lanes decode fewer buses, not fewer
       channels.
     - serious
     - Each lane takes its own channel or a channel without a lane, chosen
       in its CHANNEL register and applied by the write side at the next
       flush.
     - ``test=channel`` (each lane on channel 3, a change between segments
       after a flush, forbidden writes)
   * - DR35
     - The first form took the choice straight from the ``clk_cfg`` register
       to the write side through a synchronizer on each bit, a new crossing
       with ``clk_rd`` that nothing constrained (166.7 ps between the
       nearest edges over more than 100 um) and that the plan does not
       allow, since ``clk_rd`` crosses only with ``clk_core``.
     - serious
     - The choice crosses through ``clk_core``. The read side holds a copy
       while its flush levels are high, and the write side takes it only at
       two edges of an exchange, qualified by the synchronized levels, under
       the crossing bound of 800 ps.
     - sign-off ``crossings`` and ``slack``; ``test=channel``
   * - DR36
     - With two spare channels the one-hot copy could be taken with one bit
       old and one new, in the last ``clk_rd`` cycles before the write side
       reopened, leaving a lane on both channels or on neither, and software
       could not see that the write side was still closed.
     - serious
     - The write side takes the read side's copy as one word that is held
       still (DR35), so it is always a value that the register held. The
       outcome of a write during an exchange is stated once.
     - ``test=channel`` (a write during an exchange); at three lanes the
       choice is one bit, and two lanes are not built
   * - DR37
     - After ``rst_cfg_n`` alone a lane that had been moved read its own
       channel in CHANNEL but still decoded the other one, and a driver
       that enabled it again took channel 3's marks for channel 0's.
     - serious
     - A lane can be enabled only while its chosen and applied channels
       agree; CHANNEL[9:8] shows the applied one.
     - ``test=channel`` (``rst_cfg_n`` after a move, the lane enabled
       before and after a flush)
   * - DR38
     - The integration notes still said that channel 3 is unread, untimed
       and may be tied at the top, which would leave a lane on channel 3
       with constant samples and no error.
     - serious
     - The notes state that all 512 bits are read and timed at the replay
       budget, the power-up rule for ``rst_cfg_n``, and that software needs
       control of ``rst_rd_n`` to move a lane.
     - ``make views-check`` (channel 3's pins timed as inputs)
   * - DR39
     - The floorplan text put channel 3's pins in a quarter of their own,
       while the pin script places a spare channel in lane (channel mod
       LANES)'s share, beside channel 0; the wire counts and the run that
       chose the network were missing.
     - moderate
     - The text gives the pins in lane 0's third and the wires across each
       boundary for both networks.
     - runs/, record 017 (placement and global route of the network)
   * - DR40
     - Moving one lane flushes the buffer, which restarts every lane's
       segments, and the documents did not say so.
     - moderate
     - Stated: a channel change restarts the search in every lane.
     - ``test=channel`` (the other lanes restart at their next
       ``replay_first`` beat)
   * - DR41
     - The outcome of a CHANNEL write during a flush was given three ways.
     - moderate
     - One outcome, in the interface manual's table.
     - ``test=channel``
   * - DR42
     - The reset value of CHANNEL did not hold for the applied field.
     - minor
     - ``rst_core_n`` sets the applied field to ``k``; it changes otherwise
       only in an exchange and reads ``k`` after power-up. Without that
       reset, an enable written before the power-up exchanges ended was
       unknown in the four-state check.
     - ``make four-state``; ``test=channel``
   * - DR43
     - The power-up rule for ``rst_cfg_n`` was stricter than needed and
       differed between the documents.
     - minor
     - One rule: ``rst_cfg_n`` overlaps the other two resets.
     - ``make four-state-skew`` (``rst_cfg_n`` asserted late)

Review of the four-lane derivative
----------------------------------

The sections that add the four-lane derivative (release 2.0) to the
specification, the interface manual and the integration notes were read
against the requirements by a reviewer who had no part in them, and DR44
onwards are its findings. The fixes were made once the derivative had
routed layouts (runs/, records 020 to 023).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR44
     - Lane 0's flags run 74.5 to 97.8 um from C1 to H2, inside the 105 um
       that the plan allows, and leave the level loop +165.7 ps at
       placement. The plan takes off the 120 ps that the block's level-loop
       paths lost up to the tree and stops there (+45 ps), while its R3 rows
       take off the whole loss up to the routed layout. The block's
       phase-loop paths lost most of theirs after the tree (+107.8 to
       +133.6 ps placed, 108 to 118 ps after the tree, -5.2 to +12.0 ps
       routed). A further 106 to 113 ps after the tree would leave lane 0
       near -65 ps. The stated fallback, an offset on H2, also delays the
       registers that launch the paths into R3, which are planned at -10 to
       -30 ps before their own offsets, so under the +50 ps corner limit H2
       could take at most +30 ps in lane 0, +20 ps in lane 3 and +10 ps in
       lane 2. The 105 um limit is derived nowhere.
     - serious
     - The loops were timed on the routed layouts, and the documents now
       judge them by routed slack, not by a length or a placed floor. The
       specification no longer states the 105 um rule. Routed, the paths
       into H2 keep +205 ps or more at SS without an offset, so no group
       was moved and H2 takes no offset.
     - runs/, records 020, 021 and 023 (loops timed routed, into H2
       +205 ps or more in 021 and 023); the route step's loop report (``flow/report_loops.tcl``,
       ``reports/loops.txt``); sign-off ``slack``
   * - DR45
     - The sizes table allows offsets up to +65 ps (350 - 260 - 25), while
       the rule for both corners allows +50 ps, because the delay cells give
       0.5 to 0.62 of their SS delay at FF. A row set at +60 ps under the
       table's limit lands 23 to 30 ps short at FF, as release 1.0's +60 ps
       did (29.5 ps short). The 260 ps mean is called an upper bound from
       the edge ratio alone, though the ``clk_core`` sinks grow from 8,333 to
       11,027 flip-flops (1.32 times). The insertion limit is the tighter
       one only above a mean of 275 ps, and no limit is stated for a tree
       that lands there.
     - moderate
     - Moot for the measured schedule, in which every offset is 0. The
       specification states one limit: a register may be delayed by at most
       the smaller of +50 ps and 325 ps less the ``clk_core`` mean at SS
       after the tree (229.7 ps measured, so +50 ps).
     - ``make four-lanes-check-clocks`` (offsets within -60 to +90 ps, the
       mean against 260 ps, arrivals at SS and FF), runs/, records 021 and
       023
   * - DR46
     - The planned drop of 2.2 and 2.3% scales the block's drop by the mean
       density (1.02 times), but the block's highest VDD drop was at a
       readout macro beyond the last feed row, and the derivative changes
       the load and the feeds at the edges. The readout pairs stand
       62.748 um apart against 73.278 um, so the south band draws 1.17
       times the power per um of edge. The lowest VSS row moves from 19.8 to
       29.5 um above the south edge. One rail's outer bump columns move from
       21.0 to 36.6 um from the west and east edges, so the four 5 mW
       carry-state macros (x 1.1 to 34.3 and 218.7 to 251.9 um) lie wholly
       outside them. The 2.3%, and the 0.7% that the integration notes
       leave to the top, are therefore not bounds.
     - moderate
     - The drop is taken from sign-off's static IR check on the routed
       derivative with its grid and feed points, and the top's share is
       stated from that figure.
     - sign-off ``ir`` on the routed derivative: 2.20% on the worse rail on
       the layout of runs/, record 022; the release record gives the final
       figure
   * - DR47
     - The plan names no CI for the derivative. Scaled from the block (4/3
       for the lanes, 1.21 for the cells), its bench with mutants and
       coverage takes about 7.3 min, synthesis and the flow to global
       placement about 6.1 min, the early sign-off about 2.4 min, and
       equivalence with the floorplan and scan check about 0.5 min. In
       series after the block's 18.5 min that is about 35 min against 25.
     - moderate
     - ``scripts/check.sh`` runs the benches and the layouts as two groups
       side by side, each on part of the threads, with the derivative's
       bench and its flow through global placement among them.
     - the CI run of the release record
   * - DR48
     - At four lanes the plan keeps the register file's choice bit, the read
       side's copy and the applied choice as 12 flip-flops that always hold
       0, with the CHANNEL write logic that feeds them, though CHANNEL always
       reads ``k``. They serve no function, never toggle in the bench, and a
       mutant of the write rule (one that drops the lane-disabled condition)
       cannot be seen at any port, since every write that is taken writes
       the value already held.
     - minor
     - Fixed by ``four_lanes/no_spare_channel_rtl.patch``: at ``LANES`` = 4
       the RTL generates no choice registers. CHANNEL[1:0] and [9:8] read
       ``k`` from constants, no write changes them, and the enable is never
       refused for the channel.
     - runs/, record 023 (15,264 registers, 12 fewer); sign-off ``rtl`` and
       ``equiv``; ``test=channel`` at four lanes
   * - DR49
     - The specification's Parameters section still takes the lane count
       nearest 50,000 placed cells, which chose three lanes, while release
       2.0 builds four as a production configuration at 70,715 cells, 41%
       over the estimate, and neither text gives the reason.
     - minor
     - The Parameters section now states that the requirements plan four
       lanes and 17 macros, that the lane-count rule chose three for the
       block, and that release 2.0 is the four-lane configuration, at
       70,825 placed cells, 42% over the estimate.
     - runs/, record 023 (placed cells); the derivative's floorplan check
       holds the outline at 54.06%
   * - DR50
     - The integration notes (Power and bumps), which the derivative's notes
       take over, give the block's power density as near 3 W/mm2. Release
       1.1 drew 4.00 W/mm2 and the derivative is planned at 4.09 W/mm2, the
       figures on which the grid and the feed points rest.
     - minor
     - The notes give about 4.0 W/mm2 for the block, and for the
       derivative sign-off's 161.1 mW at TT over its 253.152 x 159.030 um
       die, 4.0 W/mm2, an estimate because the SRAM models are typical
       only.
     - sign-off ``power`` on the layout of runs/, record 022

Review of the 1.1 GHz grade
---------------------------

The section that adds the 1.1 GHz grade (release 2.1) to the specification
was read against the requirements by a reviewer who had no part in it, once
its first layouts and trials were in (runs/, records 025 to 027). DR51
onwards are its findings, and the section was fixed as the table gives.
The reviewer also worked through, and found sound, the loss of 90.9 ps on
each ``clk_core`` endpoint, the phase loop at 0 and at +30 ps, the
insertion bound of 325 - 262.6 = 62.4 ps, the replay, mark and AXI time
left inside the block, the ``clk_cfg`` paths at one ``clk_core`` period, the
crossing bound of 800 ps, the supply of beats, and the bench's rounding at
1 ps and 1 fs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR51
     - The plan made the A5 RTL change depend on a class being "short of the
       placed floor of 5% (45.5 ps)". Read as a margin, the first
       placement's +0.9 ps in A5 is 44.6 ps short of it, yet no change was
       made.
     - medium
     - The floor is a lower bound on placed slack, -45.5 ps, which the
       flow's placement report uses; the section now says so and gives the
       A5 figure. The routed A5 classes keep +35.1 to +49.1 ps at sign-off.
     - runs/, record 025; sign-off ``slack``
   * - DR52
     - The screen of release 2.0's slack took 90.9 ps from ``clk_core``
       endpoints only. ``clk_cfg`` paths lose 181.8 ps, and the AXI time
       inside the block falls from 1040 to 858.2 ps, with no figure given.
     - medium
     - The section gives release 2.0's worst ``clk_cfg`` capture, +424.6 ps,
       so none lies within 181.8 ps, and the grade's AXI inputs (+627.7 ps),
       AXI outputs (+656.8 ps) and ``clk_cfg`` internal paths (+661.8 ps).
     - sign-off ``slack`` on the grade's first route (record 025)
   * - DR53
     - The plan argued that no hold buffer stands in front of a loop register
       because repair pads only within setup slack. The +30 ps trial padded
       those inputs from about 93 ps of setup slack down to 26.5 ps, so
       setup slack is not what keeps buffers off them.
     - low
     - The section now gives the cause, hold slack at FF (+28.2 ps on the
       phase registers, +44.9 ps on the level registers), and the count, one
       hold buffer in front of a phase register and none at a level register.
     - sign-off ``slack`` at FF; runs/, record 026
   * - DR54
     - The phase loop is given +53.0 ps in the schedule and +64.1 ps in the
       class table for the same layout, without saying that the first is the
       route step's and the second sign-off's.
     - low
     - Each figure names its timer.
     - runs/, record 025
   * - DR55
     - The +50 ps bound for late rows was derived as if a larger row always
       missed at FF, which release 1.1's +51 ps rows disprove; early rows had
       no corner bound, and a -60 ps row matched at SS lands 23 to 30 ps
       short at FF.
     - low
     - +50 ps is kept as the safe bound for a row matched at SS, and early
       rows are bounded at -50 ps. Every row of the grade is 0.
     - ``make four-lanes-1100mhz-check-clocks`` (arrivals at SS and FF)
   * - DR56
     - The early-SRAM trial landed 0.9 to 76.9 ps from its -40 ps row, so its
       14,229 hold buffers describe that build, not a -40 ps schedule.
     - low
     - The section and record 026 say so. The choice of 0 rests also on the
       read paths, which any early SRAM clock shortens.
     - runs/, record 026
   * - DR57
     - The tree's mean of 262.6 ps at the tree step exceeds the 260 ps aim,
       and the plan gave no latest sink, skew, ``clk_cfg`` landing or check
       of the 0 rows' arrivals for the grade.
     - low
     - The grade's routed figures are measured by the own clock check and
       given in the release record and the release history (section
       Release 2.1).
     - ``make four-lanes-1100mhz-check-clocks``; runs/, record 028
   * - DR58
     - "Searched 10% sooner" is 9.1% less time; "every port budget keeps its
       figure" conflicts with the reset inputs' half-period rule; "judge it
       unchanged" conflicts with the bench patch and the precision.
     - low
     - Reworded. The reset budgets at 909 ps (454.5 and 909.1 ps) are given.
     - sign-off ``sdc`` and ``constrained``
   * - DR59
     - The chains are stitched on the grade's own placement, so their flop
       order differs from release 2.0's, and release 2.0's scan patterns do
       not apply.
     - low
     - The specification and the integration notes say that the grade needs
       its own patterns. Chains, domains and lengths are unchanged.
     - ``make four-lanes-1100mhz-shift``
   * - DR60
     - The ``clk_rd`` to ``clk_core`` synchronizers lose 90.9 ps of
       resolution time, and the plan states no MTBF.
     - low
     - The section gives the factor, 1.1 e^(90.9/tau), about 100 at tau =
       20 ps. The kit gives no time constant, so no absolute MTBF is stated
       for either release.
     - not covered by a run: an open item
   * - DR61
     - The claim that the flow's timer is pessimistic rests on setup alone;
       the paired hold figures run the other way.
     - low
     - The claim is limited to setup. Hold is given from both: +7.4 ps at the
       route step and +7.6 ps at sign-off on the grade's first route, and
       the 2 ps routed hold margin covers the 1.1 ps seen in release 2.0.
     - sign-off ``slack`` at FF

Review of the spare cells
-------------------------

The specification's section Spare cells was read against the requirements
and the plan by a reviewer who had no part in it, after release 2.2's first
layouts (runs/, record 029) and before its release. DR62 onwards are its
findings, and the section was fixed as the table gives. The reviewer also
worked through, and found sound, the tie cells' load of 16 pins, the proof
of the netlist with its unused spare flops, the spares' places and masters
after the route, the spare flops' clock arrivals among the registers', and
the spares' 2.06% of the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR62
     - The wiring table reset a spare flop with the domain's reset. A lane
       register also clears when its lane is disabled or flushed, so a bit
       added to lane 2 stays stale after lane 2 is disabled and enabled
       again in mid-record.
     - serious
     - The reset row takes the unit's reset term, which for a lane register
       includes the lane's own clear.
     - the trial's ``equiv`` against its changed RTL (runs/, record 030);
       a released fix runs the bench's lane-disable and flush runs
   * - DR63
     - D was derived from the weakest spare gate (5.2 ps/fF). A fix taps a
       register, whose SDFHx1 QN drives at 7.38 ps/fF, and a delay cell at
       9.65 to 10.37. At 25 um such a net costs 39.7 to 45.3 ps, so a
       one-gate fix at the edge costs up to 108 ps against the 100 ps that
       D was set for.
     - serious
     - The drive table adds the flop and delay cells, and the budget is
       taken with a register driving the net to the group: D = 25 um holds
       a one-gate fix to 110 ps, which 92.96% of release 2.2's endpoints
       keep.
     - runs/, record 029 (slack shares on the route step's layout); the
       trial's timing (record 030)
   * - DR64
     - One group holds one ``clk_cfg`` flop, two inverters and two delay
       cells, and the second-nearest group lies beyond 25 um for 2,022
       registers (519 on ``clk_cfg``), for example a 2-bit field at
       ``pattern_mask[3][8][4]``.
     - minor
     - The section states what one group serves, that a larger fix takes a
       group beyond D and must be timed first, and that a second
       ``clk_cfg`` flop is a ``clk_core`` spare moved to a ``clk_cfg``
       leaf.
     - not covered by a run: stated
   * - DR65
     - No wiring of an OA21 or AO21 holds a register's value for an enable,
       and the AO22 form needs both the enable's inverse and the register's
       value, which takes both inverters.
     - minor
     - The enable row gives the AO22 form and its cost in inverters.
     - not covered by a run: stated
   * - DR66
     - The section left a used spare flop off the chains by default, while
       the requirements ask for full scan, and the stitching recipe allowed
       a chain of another domain, a chain length two apart and untimed new
       hops.
     - minor
     - A used spare flop is always stitched into the shorter nearby chain
       of its own domain, the new hops are timed for hold at FF in shift
       mode, and the chain order and patterns are made again. The trial,
       which is not released, left its flop off the chains, and its record
       says so.
     - not covered by a run: the trial did not stitch (record 030)
   * - DR67
     - The project's spare and floorplan checks fail any layout that uses a
       spare: on the trial's layout the spare check failed tied, unloaded
       and reach.
     - minor
     - Both checks take the change list as the spares that a change used
       (``--used``).
     - ``make check-scripts-broken`` cases; the spare check on the trial's
       layout (record 030)
   * - DR68
     - The budget was taken on release 2.1's layout, and no floor was given.
       A gate next to its register still costs about 34 ps, more than the
       worst A5 endpoints keep.
     - minor
     - The budget table is taken from release 2.2's route, and the floor of
       about 35 ps and its 33 endpoints, all in A5, are stated.
     - runs/, record 029
   * - DR69
     - The text measured the reach to the planned centre, while the plan and
       the check measure to the centre of the group's cells, up to 4 um
       away.
     - low
     - The rule is stated from the centre of the group's cells.
     - the spare check's ``reach``
   * - DR70
     - The rule holds with 0.05 um to spare, and in the first build
       registers moved up to 2.6 um between the plan's placement and the
       route.
     - low
     - The section states the margin and that a rebuild that breaks the rule
       makes the plan again from its own placement. The spare check runs on
       every hand-off and sign-off.
     - the spare check in ``make four-lanes-1100mhz-spares-views`` and
       ``-signoff``
   * - DR71
     - After the tree a spare flop's clock is on a ``clk_core`` leaf, not the
       port net. Moving it to ``clk_rd`` moves its arrival from about 257 to
       147 ps and changes both leaves.
     - low
     - The wording is fixed, and both leaves are timed again at SS and FF.
     - not covered by a run: stated
   * - DR72
     - The spares' power was not stated, and their 300 flops are clocked
       with no clock gate.
     - low
     - The release record gives sign-off's power with and without spares.
     - sign-off ``power`` (runs/, record 031)
   * - DR73
     - The section left out the metal-only stage, its ``frozen`` check of
       base layers and the trial.
     - minor
     - A subsection Metal-only changes gives the stage and the trial's
       result.
     - runs/, record 030

Review of release 2.3
---------------------

The change of release 2.3 (specification, Metal-only change of release 2.3)
was read against the requirements and the plan by a reviewer who had no part
in it, at the plan's commit and with the generator's dry-run list, before
the change list was committed. The reviewer also applied that list to
release 2.2's routed netlist and compared the new logic with the RTL patch
over every input state, and timed the tapped nets on release 2.2's routed
layout. While the review ran, the change stage was run once on the dry-run
list in a scratch folder (runs/, record 032). DR74 onwards are its findings.
It found sound the logic of the four flags, the read terms and the version
bit, the two decodes tapped, the set and clear cycles, the flags' definition
one edge after the unit reset, their clocks, the chains' balance, and the
reach of every kind that the change leaves.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR74
     - The copied testbench and four-state bench expect ID version 0x02,
       so every run stops at its first ID read on the patched RTL and on
       the changed netlist.
     - serious
     - Bench and four-state patches expect 0x5DE50304.
     - every bench run on the RTL and in ``gatesim``; the four-state checks
       on the RTL and both netlists
   * - DR75
     - No run reads STATUS[3], and the model has no flag, so a flag never
       set or cleared by a disable passes, and mutants of the new register
       survive.
     - serious
     - The model keeps the flag, the bench checks it at every STATUS read
       of every run, and the ``disable`` run sets it in mid-record and
       holds it through every case. Two faults of the issue are added.
     - ``test=disable`` and every run's STATUS reads; faults
       ``lock_lost_never_set`` and ``lock_lost_cleared_by_disable``; eight
       hand-made variants of the flag (runs/, record 033)
   * - DR76
     - A loss that D6 passes on as the lane is disabled or a flush starts
       sets the flag, while CODE_ERRORS drops it. The interface said that
       every loss counts, and left out the flush case, ``rst_cfg_n`` and
       the meeting with the enabling write.
     - minor
     - The interface manual states each case, with rows in Where requests
       meet.
     - ``equiv`` and ``rtl`` against the patched RTL, which the interface
       text describes
   * - DR77
     - A STATUS read whose address is taken in the cycle of the enabling
       write can show the lane enabled with the previous search's flag.
     - low
     - The interface names the CONTROL[0] write and says that a read after
       its response shows the new search alone.
     - interface manual, Registers
   * - DR78
     - The specification took lane 3's select NAND2 from g47, the list from
       g48, and the reason given for g48 was wrong. Lane 2's flag wire runs
       about 111 um, not 70.
     - minor
     - g48 stays: a NAND2 in g47 lies 31.6 um from core_sample[3][3] and
       farther from the flag, beyond the reach of every register of its
       fix. The section gives the runs' lengths.
     - the spare check's used reach; the change report's slack on
       ``lock_lost_2`` and ``_040071_`` (runs/, record 033)
   * - DR79
     - The budget table left out the tapped nets with the least slack (the
       unit reset copies, the enable AND2, the scan hops) and shift mode.
     - minor
     - The change report times every rerouted net, and every changed pin,
       at SS and FF in both sign-off modes; the section gives the rows.
     - the change stage's reports (runs/, record 033)
   * - DR80
     - The integration notes and README did not say what an integrator
       must redo: chains 16, 5, 6 and 13 grow to 480 flops with one more
       inversion, and the ID and STATUS[3] change.
     - minor
     - The integration notes carry a section on release 2.3 and the
       hand-off folder the new chain order.
     - ``views`` and ``views-check`` on the changed layout
   * - DR81
     - At the plan's commit the stage could not read the generator's
       comment line, ``scan_shift.py order`` was missing, ``signoff.sh``
       had no case for the configuration, and the shift target took a
       chain file that a change configuration lacks.
     - minor
     - The parsers skip comment lines, the order step, the sign-off case
       and the shift defaults are in, and the order step fails on a broken
       chain.
     - ``make four-lanes-1100mhz-lock-lost-change`` and ``make
       shift-order-broken``
   * - DR82
     - The generator took the polarity of D6's and ``enabled_previous``'s
       outputs on trust, and crashed when the flag's group lay out of
       reach.
     - low
     - It checks that every tapped register is a scan flop with QN alone
       (synthesis keeps registers in their own polarity) and stops with a
       message.
     - ``equiv`` and ``rtl``, which would fail on a wrong polarity
   * - DR83
     - The spare check with ``--used`` held the unused spares to the reach
       rule but not the used ones.
     - low
     - ``--used`` fails a used spare that lies beyond D of every register
       of its fix, the registers on the nets that the list names and that
       connect to it through used spares.
     - ``make check-scripts-broken`` (a used spare beyond reach); the spare
       check on the changed layout

Review of release 2.4
---------------------

The plan of release 2.4 and its first RTL and layout were read against the
requirements before the sign-off run, with the four-state bench, the twelve
bench runs and the gated-clock check run on the patched RTL and its
synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR84
     - ``tag_lookup_ahead`` compared ``tag_valid_ahead`` with
       ``segment_valid[i0_tag]`` in every cycle after reset, but the tag has
       no reset and is unknown until the first beat issues, so the
       four-state bench failed 560 times although it printed its pass, and
       the two four-state faults could not pass on a clean copy.
     - serious
     - The assertion compares the two where a beat uses them
       (``i0_issued |->``), and is off while the unit reset is not known to
       be high.
     - ``make four-lanes-1100mhz-low-power-four-state-rtl`` and
       ``-four-state-skew-rtl`` with no assertion failure; ``faults``
   * - DR85
     - The late-enable fault was missing from the configuration, and its
       patch and one variant no longer applied once the carry-state wrapper
       took a reset for its assertion.
     - minor
     - ``gate_enable_late`` is a fault that must fail ``test=workload``, and
       every patch of the variants is checked to apply before it runs.
     - ``faults``; the variants' runner
   * - DR86
     - ``tag_valid_ahead`` takes ``issue_tag`` from the issue unit through
       the 64-way select in one cycle, against the rule that control from
       the issue unit is registered once inside each lane.
     - minor
     - The path is named in the specification with its slack at SS and FF,
       as the exception to that rule.
     - ``make four-lanes-1100mhz-low-power-gate-enables``; ``slack``
   * - DR87
     - The plan said that ``scan_en`` opens every gate in capture, where it
       is low, and nothing checked that each gate's test enable is on
       ``scan_en``: equivalence holds it at 0 and the shift simulation does
       not pass through the macros.
     - minor
     - The specification says how the gates act in shift and capture, and
       the gated-clock check fails a gate whose test enable does not trace
       to ``scan_en``.
     - the gated-clock check, seen failing on a copy with one test enable
       tied low (runs/, record 036)
   * - DR88
     - The workload streams beats in 3,387 of its 18,737 cycles, so its
       94 mW is an average over a mostly idle run, and the goal of 150 mW
       would still pass with both readout groups ungated. The gates' own
       power was not given.
     - minor
     - The release record gives each gate's saving against the screen and
       the gates' own power, and the gated-clock check, which fails a gate
       that never shuts, runs in every release run. No power figure is
       taken over the streaming cycles alone.
     - the gated-clock check; ``power``
   * - DR89
     - The spare plan's 2 um margin is less than the 2.6 um by which
       registers moved between two placements of release 2.2 (DR70), and
       the plan was older than the last placement.
     - minor
     - The plan is made from the final placement, which the generator
       reproduces exactly, and the spare check measures the margin on the
       routed layout.
     - ``make four-lanes-1100mhz-low-power-check-spares``
   * - DR90
     - The queue read gate's enable starts at the macro's read data, whose
       delay rests on the typical-only view.
     - low
     - Its slack is marked as an estimate.
     - ``make four-lanes-1100mhz-low-power-gate-enables``
   * - DR91
     - The tree step moves a gate up the tree by its macro pin's arrival
       alone, without regard to the load that it adds to the other sinks of
       that net.
     - low
     - The clocks check judges every sink against its clock's mean at SS
       and FF after the move.
     - ``make four-lanes-1100mhz-low-power-check-clocks``
   * - DR92
     - The specification cited records that runs/ did not yet hold.
     - low
     - Records 035 and 036 are written.
     - runs/
   * - DR93
     - The placement and tree scripts changed for every configuration, so
       every earlier release is rebuilt by them.
     - low
     - The new steps run only where ``MACRO_GATE_REACH`` is set.
     - the clean clone's md5 sums of releases 2.3 down to 1.0
   * - DR94
     - The plan named none of the integration items: the chains' new order,
       the views written again with gated macro clocks, the power figure's
       window, and that the ID does not tell release 2.4 from release 2.3.
     - minor
     - The integration notes have a section for release 2.4.
     - the integration notes
   * - DR95
     - In five of the seven gated ports the assertion compares a net with
       itself, so it can fail only where the enable is changed.
     - low
     - Hand-made variants of each enable are run through the bench, and the
       gated-clock check counts each pin's edges on the netlist. After the
       release the gate monitor compares each gate's enable with its
       macro's access enable, and the issue proof covers the look-ahead bit.
     - the variants' outcome table (specification); the gated-clock check;
       the gate cases, the gate monitor and the issue proof (runs/, record
       038)

Faults found after release 2.4's sign-off
-----------------------------------------

These were found in release 2.4 as first signed off (runs/, record 037) and
are mended in the layout that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR96
     - The mark-space reservation counted eight beats in flight and two
       segment runs, but eleven beats are decided before the free count
       shows their results, and two swaps nine cycles apart put three runs
       among them. With ``mark_ready`` low and segments interleaved in short
       runs the count went below zero and wrapped, the frame FIFOs
       overwrote their tails, and several hundred beats' marks were lost.
     - serious
     - The issue unit reserves ``LANES * k`` with ``k`` up to 3 over the
       real depth (specification, Mark-space reservation and
       backpressure). Releases 1.0 to 2.3 keep the fault.
     - assertions ``free_not_negative`` and ``push_into_full`` in every
       simulation; the mark-space testbench at LANES 4, 3 and 2, which
       fails on the RTL before the mend
   * - DR97
     - ``scan_en`` was held by case analysis in both modes, so its port
       budget was timed nowhere, though the integration notes called it met.
     - minor
     - Release 2.4's shift mode leaves ``scan_en`` free, so the port is
       timed to every scan enable and clock gate test enable at SS and FF.
     - sign-off's ``slack`` in shift mode; the views check
   * - DR98
     - The 1.1 GHz grade's skew schedule was release 2.0's file, whose
       reasons cite release 2.0's records and figures, and release 2.4
       handed it off.
     - minor
     - Release 2.4 has its own schedule, whose reasons give its routed
       layout's figures.
     - ``make four-lanes-1100mhz-low-power-report-schedule``; the hand-off
       folder's schedule report
