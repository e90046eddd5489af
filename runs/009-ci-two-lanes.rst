009: continuous integration at two lanes
========================================

The CI script ran on a fresh clone of the repository with the working
tree's flow files added, an empty home folder and only ``PATH`` set. It
took 3 minutes 3 seconds:

=========================================== ======== ==========================================
step                                        time     result
=========================================== ======== ==========================================
bench (lock, design, bench)                 49 s     passed: 16 of 16 bench items, 16.0 samples per lane and cycle
flow through global placement               25 s     passed
equivalence of the placed netlist           10 s     passed: equivalent, 9 macros at their pins
early sign-off on the placed DEF            93 s     passed: placement, constrained, exceptions, sdc
floorplan and scan targets                  3 s      passed: 8 items, chains pending
=========================================== ======== ==========================================

Outside the project's workspace the sign-off command finds no locked limits
to compare, so its lock item reads not applicable there.

The floorplan check now reports the chain item as pending while no scan
input reaches a flop, and holds the placeholders of run 007 instead; it
counts as a failure once a chain is stitched wrong or if the flag is dropped
before the chains exist. On inputs made wrong on purpose it still fails:

::

  FAIL keep-out: ... _39425_ (INVx1_ASAP7_75t_R) lies in the keep-out
  FAIL macros: ... lanes[1].u_lane.u_carry_ram.u_macro is not in the east column facing west
  FAIL pins: ... replay_data[400] of channel 3 at (20.00 0.03) is outside lane 1's share of the south edge
       replay_data[342] and replay_data[400] on M7 of the bottom edge lie 0.208 um apart
  FAIL scan cells: ... scan flop lanes\[0\].u_lane.u_h2.out_edge\[3\]$_DFF_P_ takes SE from _39423_
       1 scan flops take SI from a tie cell, such as lanes\[0\].u_lane.u_h2.out_edge\[3\]$_DFF_P_
  FAIL chains: placeholders before stitching
       1 scan flops neither stitched nor on their own QN, such as lanes\[0\].u_lane.u_h2.out_edge\[3\]$_DFF_P_

The trial route (``make route-check``) and the congestion report stay out of
CI; together they take under a minute at two lanes.
