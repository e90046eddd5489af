020: the four-lane derivative's first layout, with the block's schedule
=======================================================================

Release 2.0 builds release 1.1's sources at ``LANES`` = 4 through the whole
flow (``make four-lanes-route``, eight threads). The first synthesis gave
71,526 cells and 15,276 registers (three lanes: 54,700 and 11,809), and
11,144.5 um2 of cells after the scan mapping beside 9,829.2 um2 of macros.
The outline rule of the specification then gives a core of 581 rows by
4,648 sites (250.992 x 156.870 um) at 54.06%, and the flow takes it as the
derivative's fixed outline (specification, Four-lane derivative). The
flops split the 32 chains 23, 3 and 6 by clock (three lanes: 22, 4, 6),
since the stitch failed on the block's split: ``SCAN_CHAINS no longer fits
the netlist: clk_core has 22 chains, not 23``.

At placement the floorplan was judged as the plan asks. The placed design
had 76,739 cells (6,024 taps), 55.02% of the core less the keep-out, and a
trial global route of the placed netlist (``make four-lanes-congestion``)
overflowed on 6 tracks of 6 gcell edges, none short of tracks, with the
tightest area 98% full beside lane 1's symbol macro. Each lane's replay
share of the south edge held its 128 pins in 268 to 304 places. The loop
paths at placement, with ideal clocks at SS:

============================= =========== =========== =========== ===========
figure                        lane 0      lane 1      lane 2      lane 3
============================= =========== =========== =========== ===========
into the R3 phase loop        +112.0 ps   +129.5 ps   +92.0 ps    +102.3 ps
into the H2 level loop        +165.7 ps   +287.0 ps   +188.8 ps   +244.3 ps
C1 to H2 flag route, median   81.4 um     31.9 um     33.8 um     91.2 um
============================= =========== =========== =========== ===========

``clk_core``'s worst placed path, -2.6 ps, was lane 2's 32-bit skipped-beat
counter, which the repair after the tree closes. The tree and route then
ran with the block's skew schedule: +60 ps on the R3 phase registers of the
lanes it names. With lanes 0 to 2 delayed and lane 3 not, the route met
setup at +41.4 ps and hold at +8.5 ps at FF, but the FF arrivals missed
their rows by up to 30.3 ps, as in release 1.0: the delay cells give about
0.55 of their SS delay at FF.

A second run put +60 ps on all four lanes, and ``make four-lanes-report-offsets``
timed each loop on that routed layout as built, with the offset taken out,
and without the hold buffers in front of the phase registers as well:

=============================== ========== ========== ========== ==========
into R3 from H2, setup at SS    lane 0     lane 1     lane 2     lane 3
=============================== ========== ========== ========== ==========
as built, +60 ps                +36.5      +41.5      +73.1      +49.3
offset out                      -14.6      -14.5      +17.9      -8.9
offset and hold buffers out     +79.1      +39.4      +83.2      +62.9
hold buffers in front           20         22         18         23
=============================== ========== ========== ========== ==========

The offset bought 51 to 58 ps into the loop, but at FF it left the paths
into the phase registers short of hold, and the buffers that repair put in
front of them took 90 to 117 ps from the same setup paths. Without both,
the loop kept more setup slack than with them, and hold at FF of +62.7 to
+73.4 ps. The offset was taken out (record 021). This run also met setup at
+25.0 ps and hold at +6.8 ps at FF, with 5,204 hold buffers (3.03% of cell
area), and again missed the FF arrivals by up to 30.6 ps.
