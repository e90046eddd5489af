021: the four-lane schedule without offsets
===========================================

The schedule was planned again on record 020's figures: every R3 and H2 row
and every SRAM clock pin at 0. The same flow, with only the schedule
changed, routed as follows.

================================== ============== ================
figure                             +60 ps (020)   0 (kept)
================================== ============== ================
into the R3 loop, routed, SS       +30.3 to +73.1 +98.0 to +109.6
into the H2 loop, routed, SS       (not taken)    +234.3 to +302.8
``clk_core`` setup at SS           +25.0 ps       +26.7 ps
hold at FF                         +6.8 ps        +7.6 ps
hold buffers                       5,204 (3.03%)  5,090 (2.99%)
scheduled sinks at FF within 25 ps 40 of 74       74 of 74
================================== ============== ================

The loop now closes with 98 ps of margin and no hold buffer in front of the
phase registers, and the routed arrivals meet the schedule at both corners
(``make four-lanes-check-clocks``: worst miss +9.3 ps at SS, +10.4 ps at FF).
``clk_core``'s worst path moved out of the loops to lane 0's G4 into A5. The
tree took a mean of 248.8 ps over the unscheduled registers at SS and the
latest sink 260.6 ps, with a skew of 18.0 ps.

The hold buffers are not the offsets': 1,493 end on scan inputs, 1,359 drive
other hold buffers, 1,716 end on macro data inputs (carry-state write data
and readout write data) and 385 on the replay input registers, all paths
that are short at FF on any schedule.
