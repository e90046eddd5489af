010: three lanes
================

Run 006 found that, once each scan placeholder stopped costing a tie cell,
placement grows the netlist by about 6.5%, and that two lanes place 40,375
cells (19% under the plan's 50,000) while three place 58,024 (16% over).
Three lanes are therefore the nearest count, and the RTL's default is now
``LANES`` = 3. This run takes that RTL through the CI flow: synthesis, the
floorplan (the four-lane arrangement, with lane 2's carry-state macro in the
lower east column and lane 3's place left free), the scan swap and placement.

Results
-------

=========================================== =====================================
figure                                      value
=========================================== =====================================
placed cells (taps and end caps apart)      58,408 (4,778 taps and end caps)
of which scan flops, clock gates            11,803, 270
macros                                      13 (6 readout, 3 symbol, 3 carry-state, 1 queue)
core                                        219.834 x 137.430 um, aspect 1.600
utilization at the floorplan                53.96% of the core less the keep-out
utilization once placed                     54.76% of the core less the keep-out
SLVT share                                  4.8% of cells
``clk_core`` WNS / TNS                      +49.8 ps / 0 (floor -50 ps)
``clk_rd`` WNS                              +252.9 ps (floor -41.7 ps)
``clk_cfg`` WNS                             +446.7 ps (floor -100 ps)
hold before the clock tree                  -6.7 ps at 298 clk_rd and -6.3 ps at 39 clk_cfg input-port endpoints
C1 to H2                                    lane 0 7.5 to 21.5 um, lane 1 13.3 to 32.1 um, lane 2 5.5 to 18.6 um; no hop meets the keep-out
equivalence with the RTL                    proved, ``scan_en`` held at 0
early sign-off                              lock, placement, sdc, constrained and exceptions pass
=========================================== =====================================

Figures are at SS with ideal clocks and placement estimates of the wires,
5% derates on cells and nets and 10% on the macros, scan flops and clock gates
in. The hold misses are all on input ports into their port registers, with a
minimum input delay of 0, and are left to hold repair after the clock tree.

The worst path of each clock:

=========== ============ ===================================================================================
clock       worst slack  path
=========== ============ ===================================================================================
clk_core    +49.8 ps     ``lanes[0].u_lane.swap_record[57]`` to ``lanes[0].u_lane.u_a5.state[83]``
clk_rd      +252.9 ps    input port ``replay_valid`` to ``u_ingress.beat_valid_q``
clk_cfg     +446.7 ps    ``lanes[2].u_lane.enabled`` to ``u_regfile.status_sample[2]``
=========== ============ ===================================================================================

The ``clk_core`` path runs from the swap register into A5's state, through
the bit-serial steps of the 64b/66b header search:

::

  lanes[0].u_lane.swap_record[57] -> lanes[0].u_lane.u_a5.state[83]   arrival 896.6 ps, slack +49.8 ps
    seven AO32 / AO332 levels, one for each new bit of the beat

Loop, write-back and swap paths
-------------------------------

``make place`` writes the worst path of each lane into and out of the loop
registers, the write-back register and the swap register
(``reports/loops.txt``), for review findings DR4 and DR5:

==================================== =========== =========== ===========
path, worst slack at SS (ps)         lane 0      lane 1      lane 2
==================================== =========== =========== ===========
into R3's phase loop                 +131.0      +107.8      +133.6
into H2's level loop                 +403.0      +398.6      +427.4
into the write-back register         +691.9      +710.8      +727.8
write-back register to the macro     +608.5      +673.9      +719.7
macro read data to the swap register +605.2      +594.9      +586.7
==================================== =========== =========== ===========

The loops close without any schedule offset at placement. No path into the
write-back register comes near the period, because it copies the stages'
state outputs and never a loop's next state. The loop paths start at H2's
registered edges and C1's outputs, one register from the loop.

Not checked
-----------

No clock tree, routing or extraction: those are the next work package. The
scan chains are not stitched (the floorplan check lists them as pending).
