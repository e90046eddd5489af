005: the continuous-integration run
===================================

The whole CI script ran once from the working tree: the bench through
sign-off, the flow through global placement, equivalence of the placed
netlist, the early sign-off run on the placed DEF, and the floorplan check.
It took 13 minutes 10 seconds, of which the bench took 9 minutes 34 seconds.

========================================== =========================================
step                                       result
========================================== =========================================
bench (lock, design, bench)                failed: 10 of 15 bench items passed
flow through global placement              passed
equivalence of the placed netlist          passed: equivalent
early sign-off on the placed DEF           passed: lock, placement, constrained, exceptions, sdc
floorplan and scan targets                 failed: chains not checked, the other 8 items pass
========================================== =========================================

The RTL had grown again by this run, to 72,535 cells and 15,240 registers.
The outline followed it to a core of 251.5 x 157.4 um at 53.90%, and every
clock met at placement:

=========== ================ ==================================================================
clock       worst slack      path
=========== ================ ==================================================================
clk_core    +50.4 ps         ``lanes[3].u_lane.u_a5.state[2]`` to ``lanes[3].u_lane.u_a5.state[85]``
clk_rd      +222.0 ps        ``u_ingress.u_read_pointer_sync.stage2_q[6]`` to ``u_ingress.credit_pointer_q[3]``
clk_cfg     +543.6 ps        ``lanes[3].u_lane.u_writer.write_pointer[6]`` to ``u_regfile.core_sample[3][14]``
=========== ================ ==================================================================

Hold before the tree missed by up to 4.7 ps at 295 ``clk_rd`` endpoints and
4.6 ps at 46 ``clk_cfg`` endpoints, all behind input ports. The floorplan
check fails on purpose until the chains are stitched, since an unchecked
item must not read as a pass.
