027: the grade's hold repair
============================

Release 2.0's signed-off layout has 1,217 hold buffers that drive another
hold buffer and 1,831 that end on macro data inputs, counted by
``make four-lanes-check-cells`` on record 024's layout. Record 025's first
route at 909 ps has 1,428 and 1,791 of its 5,290. Every hold buffer there is
one of the kit's delay cells: 3,295 HB1, 583 HB2, 499 HB3 and 913 HB4.

The smallest delay cell was then left out of hold repair
(``FLOW=build/four_lanes_1100mhz/exp_no_hb1 HOLD_DONT_USE='HB1xp67_ASAP7_75t_*'``),
with everything else as in record 025:

================================== ================ ================
figure                             every delay cell without HB1
================================== ================ ================
hold buffers                       5,290            4,766
of which BUFx2                     0                1,563
hold buffer area                   371.5 um2, 3.06% 375.4 um2, 3.09%
driving another hold buffer        1,428            922
ending on macro inputs             1,791            1,799
ending on scan inputs              1,388            1,380
hold at FF, route step             +7.4 ps          +8.5 ps
``clk_core`` setup at SS           +19.2 ps         +19.5 ps
into the phase loop, routed        +53.0..+117.5 ps +33.2..+123.5 ps
================================== ================ ================

Without HB1 the repair chained a third fewer cells, but took BUFx2 in its
place and the same area, and the macro and scan inputs needed as many
buffers as before. Together with record 026, which moved the need from the
macro inputs to the read paths, no form served the short paths better than
the chains of delay cells that the repair already builds, and the grade
keeps release 2.0's hold repair: no margin before the detailed route and
2 ps after it, with every delay cell allowed.
