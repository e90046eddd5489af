025: the 1.1 GHz grade's first layout
=====================================

Release 2.0's sources were built at the grade's clocks, ``clk_core`` at
909.09 ps and ``clk_cfg`` at 1818.18 ps, with release 2.0's flow settings
and every offset at 0 (``make four-lanes-1100mhz-route``, eight threads).
Synthesis now reads the grade's constraints, so it maps for 909 ps.

================================= ================= =================
figure                            release 2.0       grade
================================= ================= =================
synthesis cells                   71,550            71,887
synthesis worst slack (estimate)  -214.4 ps         -134.1 ps
placed, ``clk_core`` WNS (ideal)  +21.2 ps          +0.9 ps
tree, ``clk_core`` setup at SS    +28.8 ps          +24.9 ps
routed, route step, SS / FF hold  +22.7 / +6.6 ps   +19.2 / +7.4 ps
routed, sign-off, SS / FF hold    +34.6 / +5.4 ps   +35.1 / +7.6 ps
hold buffers                      4,845             5,290 (3.06%)
SLVT share                        6.23%             6.26%
================================= ================= =================

Release 2.0's routed paths, less the 90.9 ps that the grade takes, left 88
endpoints failing in A5, M7 and G4 (specification, 1.1 GHz grade). Mapped
for 909 ps, the same RTL placed with no endpoint below zero. The placed
classes with the least slack (``make four-lanes-1100mhz-report-classes``
on the placement, ideal clocks):

================================ ========= ===========
class                            endpoints worst
================================ ========= ===========
A5 state to A5 state             172       +0.9 ps
lane registers to A5 state       60        +21.2 ps
G4 to A5 state                   54        +23.5 ps
swap register to M7              5         +29.0 ps
R3 to G4                         81        +36.7 ps
H2 to R3                         22        +49.0 ps
D6 to M7                         14        +55.4 ps
================================ ========= ===========

All were within the placed floor of 45.5 ps, so no RTL change was made, and
the tree and route closed them with the flow's sizing and threshold swaps.
Sign-off's timing on the routed layout passed (``--only timing,frozen``):
setup +35.1 ps at SS, in lane 3's G4 to A5, and hold +7.6 ps at FF.

The first floorplan let the pin placer follow the grade's netlist, and
sign-off's ``frozen`` check failed: 712 of 763 pins and 678 places in the
edge order differed from release 2.0's. The grade now takes release 2.0's
routed pins from a pin map (``four_lanes_1100mhz/pins.csv``), and the scan
stitch leaves them in place. The figures above are from that layout, on
which ``frozen`` passes. The pins moved the placed WNS from -0.3 to +0.9 ps.

The bench passed at the grade's clocks with ``clk_rd`` set by the new
plusarg, but the workload read 15.99 samples per lane per cycle, under the
goal of 16: 3,387 beats over what it counted as 3,390 cycles. The same run
at ``clk_core`` periods of 0.95, 0.85, 0.8 and 1.1 ns read 3,387 cycles,
and at 909.09 ps with ``clk_rd`` at 0.7 or 0.6 ns still 3,390, so the
block kept its rate and the count was off. At 1 ps precision each half of
909.09 ps rounds to 455 ps, and the bench counts the window in cycles of
909.09 ps. The grade's design description sets 1 fs, and the workload reads
16.00.
