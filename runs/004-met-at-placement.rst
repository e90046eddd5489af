004: every clock met at placement
=================================

The RTL was revised between runs 003 and 004 (A5's bit-serial search and the
M7 frame time, among others, and R3 now takes its sampling steps from
registered multiples of the bit period). The flow itself changed only in its
reports, and in taking the lane count from the netlist.

Results
-------

=================================== =============================================
figure                              value
=================================== =============================================
cells after synthesis               68,337
registers                           14,752
clock gates                         385 (381 inferred, all on ``scan_en``)
core                                248.3 x 155.3 um
utilization at the floorplan        53.97% (10,670 um2 cells, 9,829 um2 macros)
placed standard-cell area           12,378 um2
SLVT share                          2.2% of cells
``clk_core`` worst slack            +18.0 ps
``clk_rd`` worst slack              +153.5 ps
``clk_cfg`` worst slack             +530.4 ps
hold before the tree                ``clk_rd`` -4.7 ps at 314 endpoints, ``clk_cfg`` -4.6 ps at 47, ``clk_core`` -3.7 ps at 1
global route                        no overflow after 4 extra passes, 19.0% of tracks used, 668,047 um of wire
equivalence with the RTL            equivalent
=================================== =============================================

Cells by unit, from a synthesis that keeps the units as modules (72,053
cells in all, against 68,337 flat):

=================== =========== ============ =========== ==============
unit                instances   cells each   flops each  cells in all
=================== =========== ============ =========== ==============
lane                4           13,306       2,439       53,224
register file       1           11,666       2,770       11,666
tag column          1           3,735        896         3,735
mark queue          1           1,790        681         1,790
replay ingress      1           1,273        573         1,273
issue               1           304          73          304
top (reset pins)    1           61           3           61
=================== =========== ============ =========== ==============

A lane with its share of the register file (about 2,600 cells of pattern
and status registers) costs about 15,900 cells, so ``LANES`` = 3 comes to
about 56,000 cells and ``LANES`` = 2 to about 40,000.

Worst paths
-----------

::

  lanes[2].u_lane.period[0]                   -> lanes[2].u_lane.multiples[39]   +18.0 ps
  u_ingress.u_read_pointer_sync.stage2_q[6]   -> u_ingress.credit_pointer_q[6]   +153.5 ps
  lanes[2].u_lane.enabled                     -> u_regfile.status_sample[2]      +530.4 ps

The ``clk_core`` path is the product ``k * period - 256`` that loads the
multiples at enable. Synthesis built it from a ripple of eight full adders,
since the estimate showed time to spare; it leaves 18 ps, which the clock
tree and routing will likely take. The multiples change only while the lane
is enabled and cleared, so the RTL can build them one addition a cycle
during the clear window, which takes the product off the timed paths.

The tightest global-route cell lies at (141.4, 130.0) um, beside the mark
queue macro, at 91% of what detailed routing can fill.

Notes
-----

The hold misses are what a placement with ideal clocks shows. They lie on
the input ports' paths into their port registers (``u_ingress.beat_data_q``
on ``clk_rd``, the AXI address and data registers on ``clk_cfg``), whose
least input delay is 0 ps, and miss by under 5 ps. Hold repair after the
clock tree takes them, when the port delays count from the tree's mean
arrival.
