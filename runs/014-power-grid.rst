014: the power grid for bump-fed IR drop
========================================

Run 013 met every sign-off check but the static IR drop, 12.1% on VDD and
7.3% on VSS against 3%, at the readout macros on the south edge. The grid
above M4 was too sparse for the current that the macros draw: sign-off adds
the requirement's macro figures to the macros' own Liberty power, so the 13
macros draw 107 of the block's 123 mW, and each readout macro took its
current through one M7 strap of its net every 10.8 um and one M8 and M9
strap every 21.6 um.

Grid trials
-----------

The grid was rebuilt on the tree database of run 012 for each trial, and the
drop solved with the layout tool's own analysis, fed at the same bump
points, with the kit's sheet and via resistances and the timer's default
activity. These drops are lower than sign-off's, which uses the workload's
power and the macros' added figures, so only their ratios to the first row
count.

======== ========================================================================= ======== ========
trial    straps (each net)                                                         VDD      VSS
======== ========================================================================= ======== ========
base     M5, M6 every 5.4 um; M7 0.544 um every 10.8 um; M8, M9 1.6 um every 21.6   6.69%    5.38%
dense    M7 every 5.4 um; M8, M9 every 10.8 um                                      3.84%    3.07%
dense5   and M5 every 2.7 um                                                        2.78%    2.76%
dense6   and M6 every 2.7 um                                                        2.50%    2.50%
wide     and M8, M9 2.0 um wide every 7.2 um                                        1.87%    2.22%
wide7    and M7 1.088 um wide                                                       1.63%    1.92%
======== ========================================================================= ======== ========

The first sign-off run on the ``wide7`` grid passed the IR drop, at 1.89%
on VDD and 1.93% on VSS, but its 1.088 um M7 straps broke the kit's M7
width limit of 0.64 um (rule M7.W.2, 65 markers). The grid that the flow
now builds is ``wide``: M5 and M6 every 2.7 um, M7 0.544 um every 5.4 um,
M8 and M9 2.0 um every 7.2 um. The bump sources were generated again for
the new M9 straps.

Results
-------

The whole sign-off run on this grid passed every check:

::

  PASS  ir           2 of 2 items passed, 1103 s
        drop/VDD: 2.1207 % (at most 3), 14.8 mV at lanes[2].u_readout_low.u_macro (171, 18.048)
        drop/VSS: 2.2509 % (at most 3), 15.8 mV at u_mark_queue.u_queue_ram.u_macro (123.36, 124.416)
  PASS  drc          3 of 3 items passed, 1057 s
  SIGNOFF PASS seychelles_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================== ========================
figure                              run 013                  this run
=================================== ======================== ========================
IR drop, VDD / VSS                  12.07% / 7.31%           2.12% / 2.25%
setup slack, func SS                +68.0 ps                 +46.6 ps
setup slack, shift SS               +150.2 ps                +106.7 ps
hold slack, FF / SS                 +8.2 ps / +25.9 ps       +7.0 ps / +22.9 ps
wire length                         439.6 mm                 442.9 mm
placed cells, cell area             63,211, 9,298 um2        63,940, 9,328 um2
power at TT                         123.0 mW                 123.0 mW
=================================== ======================== ========================

The denser M7 took some of the signal layer, and ``clk_core`` lost 21 ps of
setup. The route step's own report of the loop paths at SS, on extracted
wires, shows why the schedule's offset is needed:

::

  lanes[0]   into the R3 phase loop         slack    36.6 ps
  lanes[1]   into the R3 phase loop         slack    41.7 ps
  lanes[2]   into the R3 phase loop         slack    31.3 ps
  lanes[0]   into the write-back register   slack   679.9 ps
  lanes[0]   from the write-back register   slack   532.2 ps

The paths into the phase registers start at H2's registers and have 31 to
42 ps of slack with the phase registers 57 to 65 ps late, so they would
fail without the offset. No path into the write-back register starts inside
a loop cone (DR4): its worst starts at M7's state.

The project's own checks on this layout: ``clk_core`` mean insertion
232.3 ps and 297.3 ps at the latest sink, skew 15.9 ps among unscheduled
registers, ``clk_cfg`` 13.2 ps from ``clk_core``'s mean, every scheduled
sink within 8.6 ps of its offset, hold buffers 3.03% of the cell area, SLVT
5.50% of the cells, the floorplan check and the shift simulation through
the routed netlist passed. The four-state check on the routed netlist
failed as in run 013 (signoff/pending).

``make signoff`` on a clean clone of the repository rebuilt the same routed
DEF (identical content) in 23 minutes, gave SIGNOFF PASS with the record
check within its 2%, and ended with ``own checks and sign-off: 0 failed, 1
open``.
