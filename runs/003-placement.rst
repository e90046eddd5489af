003: placement through the make flow
====================================

The first run of ``make place`` from a clean build folder, with the reset
inputs named to synthesis, the pins of each interface spread along their
edge, and the macros placed on the manufacturing grid rather than the site
grid, so that the north band and the east column sit flush with the core.

Results
-------

=================================== ==================================
figure                              value
=================================== ==================================
core                                252.2 x 157.7 um
utilization at the floorplan        53.97% (11,324 um2 cells, 9,829 um2 macros)
scan flops swapped                  14,311
inferred clock gates on scan_en     322, all of them
placed standard-cell area           13,050 um2
SLVT share                          5.7% of cells
``clk_core`` WNS / TNS              -28.8 ps / -126.0 ps, 12 endpoints
``clk_rd`` worst slack              +230.7 ps
``clk_cfg`` worst slack             +455.5 ps
hold before the tree                366 endpoints, worst -5.6 ps
equivalence with the RTL            equivalent
=================================== ==================================

Worst paths
-----------

::

  lanes[3].u_lane.u_g4.out_newseg  -> lanes[3].u_lane.u_a5.state[27]          -28.8 ps
  lanes[3].u_lane.u_d6.out_newseg  -> lanes[3].u_lane.u_m7.out_frame_time[46] -19.4 ps
  lanes[2].u_lane.u_d6.out_symbols -> lanes[2].u_lane.u_m7.out_frame_time[46] -18.3 ps

The A5 path runs through 19 levels of AO32, OA21 and AO332 cells, one group
for each new bit that the aligner takes in turn, so the bit-serial search
sets the cycle. The M7 paths end in the 48-bit subtraction
``16*(beat+1) - age`` behind the start-symbol selection.

Notes
-----

The tie cells that hold the scan placeholders low take 28,898 cells and 5.8%
of area after repair, and go when the chains are stitched. Every inferred
clock gate reports a minimum pulse width miss before the clock tree, because
its clock net is still unbuffered; the clock tree stage judges these.
