012: clock trees and the skew schedule
======================================

The clock tree step builds the three trees with SLVT buffers on M5
estimates, balances ``clk_cfg`` to ``clk_core``, applies the skew schedule
and repairs setup at SS and hold at SS and FF. Three trial runs on the
unstitched placement of run 010 decided its form; the figures below that
name no trial are from the stitched placement of run 011.

First tree
----------

Built with a skew limit of 40 ps and no schedule, the trees came out tight,
but ``clk_cfg``'s registers were clocked 98 ps before ``clk_core``'s, against
the plan's 20 ps, because the tree builder balances each clock alone:

::

  clk_core  8300 registers, insertion mean  244.9 ps,  236.8 to  251.9 ps, skew  15.1 ps
  clk_cfg   2127 registers, insertion mean  146.4 ps,  139.1 to  150.2 ps, skew  11.1 ps
  clk_rd    1343 registers, insertion mean  151.3 ps,  149.1 to  160.2 ps, skew  11.1 ps

The step now puts delay cells at ``clk_cfg``'s root until its mean is within
10 ps of ``clk_core``'s. One HB3 cell took the gap to 6.7 ps.

The SRAM clock pins, left on the tree, arrived 2 to 12 ps after their
clock's mean, so they stay at offset 0 with no further work (DR13).

Setting the schedule
--------------------

The first tree gave these slacks at SS around the loop registers, with every
sink at offset 0 (paths from ``scan_en`` aside, which shift mode times):

=================== ===================== ====================== =========================
registers           paths in, worst        paths out, worst       hold at FF, in and out
=================== ===================== ====================== =========================
R3 ``phase_q``      +108.3 to +118.3 ps   +597.0 to +677.7 ps    +15.6 to +22.1 ps
H2 ``level_q``      +277.8 to +309.4 ps   +287.8 to +328.0 ps    +12.1 to +13.4 ps
=================== ===================== ====================== =========================

The phase registers gain setup from a later clock, and lose only on paths
with about 600 ps to spare, so the schedule delays them by 60 ps. That
keeps their insertion near 305 ps, under the 350 ps limit, with room for
routing. Paths into and out of the level registers are balanced, so those
stay at 0. The schedule is the flow's table (``flow/skew_schedule.csv``),
with its reasons.

A second trial found two faults in how the offsets were made. The delay
cells from BUFx2 to HB4 in RVT gave steps of about 30 ps, so the phase
registers landed at +45 or +75 ps; the ladder now holds RVT, LVT and SLVT
variants and came within 0.4 to 2.5 ps of the offset at the tree. And the
HB cells' slow output broke sign-off's 60 ps clock-slew limit at the
typical corner on the 19 scheduled flops (86.6 ps, record 013); a BUFx4
after each delay cell now drives the registers.

Results
-------

========================================== ===========================
figure (SS, placement estimates)           this run
========================================== ===========================
``clk_core`` insertion                     244.1 ps mean, 238.0 to 252.5 ps, skew 14.5 ps
``clk_cfg`` insertion                      250.7 ps mean, skew 9.0 ps
``clk_rd`` insertion                       153.4 ps mean, skew 14.2 ps
R3 phase registers                         +60 ps planned, within 2.5 ps at the tree
setup after repair, SS                     +11.2 ps ``clk_core``, +129.2 ps ``clk_rd``, +468.9 ps ``clk_cfg``
hold after repair, SS and FF               +10.0 ps or more at FF, +23.6 ps or more at SS
hold buffers                               2,487
========================================== ===========================

Most hold buffers sit on the scan paths from one flop's output to the next
flop's scan input, which the step times with ``scan_en`` free so that shift
mode gets hold repair too.
