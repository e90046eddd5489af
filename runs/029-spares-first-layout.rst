029: release 2.2's first layouts, with spare-cell groups
========================================================

Release 2.1's sources were built again with spare-cell groups between the
placement step and the tree (``make four-lanes-1100mhz-spares-route``,
eight threads). The plan (``four_lanes_1100mhz_spares/spare_plan.csv``) was
generated from release 2.1's placed layout with a reach of 25 um
(specification, Spare cells). The placement step's output was byte for
byte release 2.1's (md5 646bb0dd…), so every difference below comes from
the spares and what follows them.

First plan: 70 groups
---------------------

The first plan placed 70 groups of 26 cells, 1,820 cells and 237.8 um2. The
spare stage's detailed placement moved the cells under them by at most
1.7 um (697.8 um in all), and the placed slack did not move. A global route
of each placed layout (``make four-lanes-1100mhz-congestion`` and
``make four-lanes-1100mhz-spares-congestion``) showed no congestion from
the groups:

============================================ ============= =============
figure                                       release 2.1   70 groups
============================================ ============= =============
placed ``clk_core`` WNS (ideal clocks)       +0.9 ps       +0.8 ps
global route overflow (tracks on gcell edges) 6 on 6       2 on 2
global route track use                       22.24%        22.36%
tightest gcell                               96%           97%, no group near it
============================================ ============= =============

The route step then gave setup +45.1 ps at SS and hold +7.0 ps at FF, with
5,657 hold buffers against release 2.1's 5,290. Hold repair did not work
around the groups: 843 hold buffers lay within 5 um of a group's centre in
release 2.1 and 849 here. The 367 more were spread over the die, and most
end on scan inputs (1,732 against 1,388). Sign-off on that layout (``signoff run
signoff/seychelles_sde_four_lanes_1100mhz_spares.toml``, 39 minutes)
passed 30 checks, with ``frozen`` against release 2.1, ``equiv`` with the
unused spares in the netlist and ``faults`` 9 of 9, and failed only
``record``, which has no release 2.2 row before ``--record``.

The project's spare check failed ``reach``:

.. code-block:: text

   FAIL reach: 15264 registers within 25 um of a group that holds every kind unused (70 of 70 do), worst 25.60 um,
        lanes[2].u_lane.swap_record[147]$_DFFE_PP_, from the centres of the groups' cells (24.96 um from the plan's centres)

The generator aimed each group at a point of a 2 um grid, and the cells of a
group stand on the free sites nearest that point, up to 4 um away. Seven
registers were 25.002 to 25.596 um from the nearest group's cells.

Second plan: 75 groups
----------------------

The generator now measures every register against the centre of each placed
group's cells, and gives any register out of reach a group of its own,
aimed 4 um closer and numbered after the others. Five were added (g70 to
g74, in lane 2's pipeline and aligner, lane 3's pipeline, the register file
and the mark queue), and groups g00 to g69 kept their cells and sites. The
layout was built again from the spare stage:

============================================ ============= =============
figure                                       release 2.1   75 groups
============================================ ============= =============
spares                                       none          1,950 cells, 254.8 um2
standard-cell area                           12,157.3 um2  12,374.9 um2, spares 2.06%
utilization, core less the keep-out          56.67%        57.23%
routed, route step, setup SS / hold FF       +19.2 / +7.4  +18.7 / +6.2 ps
hold buffers                                 5,290, 3.06%  5,025, 2.87%
SLVT share                                   6.26%         6.30%
``clk_core`` insertion mean (own check)      250.4 ps      257.1 ps
``clk_core`` skew (own check)                14.7 ps       17.1 ps
============================================ ============= =============

The spare check passed every item on the routed layout: 1,950 of 1,950
spares present, of their master, on their sites, 3,600 inputs tied, 300
flops clocked from their port through the tree, no output loaded, and every
register within 25 um (worst 24.95 um). The clock check passed, with the
insertion mean 2.9 ps under its 260 ps target, 6.7 ps later than release
2.1's for the 300 added sinks.

Not checked here: the second layout's sign-off and the own checks other
than spares, cells and clocks, which the release run makes (record 031).
