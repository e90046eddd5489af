007: scan placeholders on real nets
===================================

Until the chains are stitched, the scan swap used to tie SE and SI of every
scan flop low, one tie cell for a group of sixteen flops. Repair then gave
each tied pin a tie cell of its own (28,898 cells at four lanes in run 003),
so the placed cell count said more about the placeholders than about the
design.

Fix
---

SE now takes ``scan_en``, its final connection, and repair builds a buffer
tree for it. SI takes the flop's own QN. With ``scan_en`` at 0 each flop still
loads D, and every QN carries the one SI load that a stitched chain will give
it, so the placeholders add no repeaters of their own. The inferred clock
gates keep their test enable on ``scan_en``. Equivalence of the placed
netlist with the RTL, with ``scan_en`` held at 0, passes.

The floorplan check follows: every scan flop must take SE from ``scan_en``,
through buffers or inverter pairs at most, no SI may come from a tie cell, and
until the chains are stitched every SI must come from its own flop's QN
(repair puts 138 of them behind a buffer or an inverter pair on that net).
The chain item is reported as pending while no scan input reaches a flop.

Before and after
----------------

Both runs use the same two-lane netlist and floorplan:

=================================== ================= =================
figure                              tied placeholders ``scan_en`` and QN
=================================== ================= =================
placed cells (taps apart)           56,577            40,375
tie cells                           17,323            631
buffers                             610               875
standard-cell area                  6,811 um2         6,122 um2
utilization, placed                 58.16%            54.78%
``clk_core`` WNS                    +39.6 ps          +58.7 ps
hold before the tree, endpoints     215               298
=================================== ================= =================

The 631 tie cells that remain hold the macros' write masks and unused write
data and the registers that synthesis keeps with a constant input. Of the
buffers, 452 form the ``scan_en`` tree, ten levels deep over 8,539 SE pins.
At four lanes the placed count falls from 106,671 (run 005) to 76,345.
