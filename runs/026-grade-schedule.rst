026: the grade's skew schedule
==============================

The schedule was weighed on record 025's first route, on which every offset
was 0 and the paths into the phase loop kept +53.0 to +117.5 ps and those
into the level loop +165.0 to +285.1 ps at SS. Each candidate offset was
then routed on its own, with everything else as in record 025, from the
schedules committed here:

* ``FLOW=build/four_lanes_1100mhz/exp_phase_30 SKEW_SCHEDULE=runs/026-schedule-phase-30.csv``:
  +30 ps on every lane's R3 phase registers.
* ``FLOW=build/four_lanes_1100mhz/exp_sram_40 SKEW_SCHEDULE=runs/026-schedule-sram-early-40.csv``:
  every SRAM clock pin 40 ps early, made by moving each pin up its tree
  (flow/cts.tcl).

===================================== ============== ============== ==============
figure                                every row 0    phase +30 ps   SRAM -40 ps
===================================== ============== ============== ==============
``clk_core`` setup at SS, route step  +19.2 ps       +19.4 ps       +14.8 ps
hold at FF, route step                +7.4 ps        +6.4 ps        +8.7 ps
into the phase loop, routed           +53.0..+117.5  +26.5..+41.9   +24.4..+49.3
hold buffers                          5,290 (3.06%)  4,585 (2.69%)  14,229 (9.29%)
hold buffers on macro inputs          1,791          1,792          984
===================================== ============== ============== ==============

The phase offset was built as +40 ps at SS. Timed on its routed layout as
built and with the offset taken out
(``make four-lanes-1100mhz-report-offsets``):

======== =============================== ============================== ====================
lane     into the loop, built / without  out of the loop, built / without hold buffers in front
======== =============================== ============================== ====================
0        +41.9 / 0.0 ps                  +499.6 / +547.6 ps             9
1        +30.5 / -9.0 ps                 +518.7 / +564.2 ps             5
2        +32.0 / -8.1 ps                 +542.7 / +588.4 ps             10
3        +26.5 / -13.9 ps                +509.4 / +556.4 ps             8
======== =============================== ============================== ====================

The offset bought 39.5 to 41.8 ps into the loop, but the hold buffers that
repair put in front of the phase registers at FF carried 28.5 to 60.5 ps of
cell delay on the same paths. The loop kept 26.5 ps or more with the offset
and 53.0 ps or more without it, so the phase registers stay at 0. As in
release 2.0 (record 021), the offset costs more than it buys.

The early SRAM clock pins moved up to nets that gave 0.9 to 76.9 ps from the
row at the tree step, since the tree's levels are 30 to 50 ps apart. They
halved the hold buffers on the macros' data inputs, 984 against 1,791, but
the macros' read data then reached its registers about 40 ps early: the
carry-state read into the swap register, the readout read data into C1, the
symbol read data into the register file and the mark queue's read data.
Repair padded those paths and their fan-out, and the hold buffers rose to
14,229, 9.29% of the cell area, under the 10% limit only just. The SRAM
clock pins stay at 0.

Both trials rebuilt the same placement as record 025. Neither was signed
off.
