006: two lanes
==============

The block now has two decode lanes (``LANES`` = 2), which read channels 0 and
1 of ``replay_data``. This run takes the RTL through synthesis, the two-lane
floorplan and placement, with the scan placeholders of run 007 and the macro
positions of run 008, and routes the placed design once as a trial.

Lane count
----------

The lane count was chosen from trial synthesis against the plan's 50,000
placed cells. ``make units`` keeps the units as modules; its counts at four
lanes (``make units LANES=4``) and at two are:

=================== ====================== ======================
unit                cells at ``LANES`` = 4 cells at ``LANES`` = 2
=================== ====================== ======================
lanes               53,872 (4 x 13,468)    26,928 (13,547 + 13,381)
register file       11,624                 5,854
tag column          3,728                  3,503
mark queue          1,794                  1,159
replay ingress      1,270                  746
issue               315                    322
top (reset pins)    61                     63
all                 72,664                 38,575
flat synthesis      71,608                 37,912
=================== ====================== ======================

A lane costs about 13,500 cells, and with it the register file grows by
2,885, the mark queue by 318, the replay ingress by 262 and the tag column
by 112, so each lane adds (72,664 - 38,575) / 2 = 17,045 cells and the rest
comes to 38,575 - 2 x 17,045 = 4,485. Three lanes then give 4,485 + 3 x
17,045 = 55,620, against 55,666 from ``make units LANES=3``.

The choice was made while placement still gave every scan pin its own tie
cell, which took 72,535 synthesized cells to 106,671 placed ones in run 005
(a factor of 1.47). At that rate two lanes came to about 60,000 placed cells
and three to about 83,000. Since run 007 placement adds 6.5% at two lanes, and
the placed counts are:

========== ================== ============= ============== ====================
``LANES``  flat synthesis     placed cells  taps apart     against 50,000
========== ================== ============= ============== ====================
2          37,912             40,375        3,495          -19%
3          54,454             58,024        4,778          +16%
4          71,608             76,345        6,034          +53%
========== ================== ============= ============== ====================

So three lanes now lie nearer the planned size than two. The RTL default
stays at 2, and the specification still gives the size at four lanes.

Floorplan
---------

The outline follows from 5,947 um2 of cells after scan mapping and 5,032 um2
of macros at 54% of the core less the keep-out, in a 1.6:1 rectangle: a core
of 182.898 x 114.480 um inside a die of 185.058 x 116.640 um. The keep-out
lies at (49.686 46.320) to (73.686 70.320) um.

======================================== ================ ============ ===========
macro                                    position (um)    orientation  pins face
======================================== ================ ============ ===========
``lanes[0].u_readout_low.u_macro``       (29.444 1.104)   MY           east
``lanes[0].u_readout_high.u_macro``      (55.820 1.104)   R0           west
``lanes[1].u_readout_low.u_macro``       (120.884 1.104)  MY           east
``lanes[1].u_readout_high.u_macro``      (147.116 1.104)  R0           west
``lanes[0].u_lane.u_carry_ram.u_macro``  (1.098 36.672)   MY           east
``lanes[1].u_lane.u_carry_ram.u_macro``  (150.716 36.672) R0           west
``lanes[0].u_lane.u_symbol_ram.u_macro`` (51.332 81.936)  MY           east
``u_mark_queue.u_queue_ram.u_macro``     (104.636 87.552) R0           west
``lanes[1].u_lane.u_symbol_ram.u_macro`` (125.228 81.936) R0           west
======================================== ================ ============ ===========

Each readout pair sits under its lane's half of the south edge, with its
channel (18 um) between the pins. With one carry-state macro in each column,
the macro stands right on the south band, so that its read data pins, at its
foot, face the top of its lane's channel; the keep-out then lies north-east
of lane 0's path from its channel to the pin edge. Each symbol macro stands
above its own lane at the edge of the 15 um strip along its column, since it
is written on ``clk_core`` and read on ``clk_cfg`` at twice the period, and
the queue macro lies east of the centre under the mark pins. At three and
four lanes the scripts keep the four-lane arrangement.

The south edge carries all 512 ``replay_data`` pins and 12 control pins. A
lane's half of the edge, less the 16 um of control pins at the centre, is
80.45 um long and holds 209 places at the pin spacing (0.36 um, rounded up
to 0.384 um on the M5 and M7 tracks), too few for the 256 pins that fall in
it: its own channel and one that no lane reads (channel 2 in lane 0's half,
channel 3 in lane 1's). The pins therefore use both vertical layers M5 and
M7, which give 418 places per half. The trial route of run 008 reaches all
of them with no violation.

Results
-------

=========================================== ==========================================
figure                                      value
=========================================== ==========================================
placed cells (taps and end caps apart)      40,375 (3,495 taps and end caps)
scan flops, clock gates                     8,346, 193
buffers, of which in the ``scan_en`` tree   875, 452
tie cells                                   631
standard-cell area                          6,122 um2
utilization, cells, taps and macros         53.76% of the core
utilization, cells and macros               53.92% at the floorplan, 54.78% placed, of the core less the keep-out
global route                                2 tracks over on 2 gcell edges, 18.8% of tracks used, 366,913 um
trial detailed route                        0 violations, 277,720 um
equivalence with the RTL                    equivalent
early sign-off on the placed DEF            passed (lock, placement, constrained, exceptions, sdc)
=========================================== ==========================================

Setup at SS with ideal clocks, against a floor of 5% of each period:

=========== ========== ======== ======== ==========================================
clock       WNS (ps)   floor    TNS      hold before the tree
=========== ========== ======== ======== ==========================================
clk_core    +58.7      -50.0    0        +17.3 ps
clk_rd      +187.5     -41.7    0        -6.7 ps at 244 endpoints
clk_cfg     +586.1     -100.0   0        -6.6 ps at 54 endpoints
=========== ========== ======== ======== ==========================================

::

  clk_core  lanes[0].u_lane.u_g4.out_newseg        -> lanes[0].u_lane.u_a5.state[10]         +58.7 ps
            lanes[0].u_lane.u_d6.out_symbols[2]    -> lanes[0].u_lane.u_m7.out_frame_valid   +60.2 ps
  clk_rd    u_ingress.u_read_pointer_sync.stage2_q[7] -> u_ingress.credit_pointer_q[4]       +187.5 ps
  clk_cfg   lanes[1].u_lane.u_writer.write_pointer[1] -> u_regfile.core_sample[1][9]         +586.1 ps

The hold misses are again the input ports' paths into their port registers.

Each lane's flags, measured pin to pin along the worst path of each flag:

====== ==================== =================== ====================== ============================
lane   C1 to H2             worst slack to H2   readout pin to H2      hops whose box meets the keep-out
====== ==================== =================== ====================== ============================
0      14.7 to 38.3 um      +491.2 ps           37.5 to 77.2 um        0
1      6.8 to 36.1 um       +413.1 ps           48.4 to 74.2 um        0
====== ==================== =================== ====================== ============================

The two overflowing gcell edges of global routing lie on lane 0's low
readout macro at its pin edge, (37.1 12.0) and (37.1 18.8) um, and the
tightest area is in the same channel, at (29.6 16.0) um, at 96% of what
detailed routing can fill. The trial route clears both. Along the carry-state
macros' pin edges, in a strip of 15 um, the global routes use:

========================= ===== ===== ===== ===== ===== =====
strip                     M2    M3    M4    M5    M6    M7
========================= ===== ===== ===== ===== ===== =====
lane 0, x 34.3 to 49.3    27%   63%   50%   47%   32%   35%
lane 1, x 135.7 to 150.7  24%   53%   46%   37%   28%   34%
========================= ===== ===== ===== ===== ===== =====

These shares count each guide longer than one gcell as one track over the
nominal tracks less the 25% adjustment, so they run above the router's own
figures for the whole die (21.8% on M3, 26.8% on M4), which allow for the
power grid.

Unchecked
---------

There is no clock tree yet, so hold and the clock gates' pulse width are
not judged, and the trial route runs on unbuffered clocks. The scan chains
are not stitched. The power grid leaves out 80 vias from M2 to M5 on two VSS
straps (x = 66.222 and 115.026 um), each in the first site of rows that start
at a macro's halo; the grid check still finds every shape connected.
