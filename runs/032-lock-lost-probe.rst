032: release 2.3's change, a scratch run during the review
============================================================

While the plan of release 2.3 was under review, the change stage was run
once in a scratch folder (``FLOW`` and ``CHANGE_LIST`` pointed outside the
repository) on the generator's dry-run list, to measure the new paths before
the list was committed. The list was then that of the plan: 98 pins and 27
spares, with no delay cell on the scan hops into the flags.

The stage took 16.4 s, moved no cell, and routed the 77 touched nets with no
violation left after the third pass. The change reports were then run at
SS and FF in the sign-off modes:

.. code-block:: text

   ss clk_core  setup    18.6 ps  hold    23.0 ps
   ff clk_core  setup   272.2 ps  hold     4.1 ps
   FF func  spare_g53_flop_core_0/SI  _008715_  setup 808.6 ps  hold 4.1 ps

The block's worst ``clk_core`` hold at FF was the new hop from
``lanes[0].u_lane.u_d6.out_symbols[29]`` into lane 0's flag, +4.1 ps,
against +6.2 ps for release 2.2. The other three hops into a flag kept
+13.8 to +22.3 ps and the hops out of the flags +19.3 to +27.6 ps. The new
functional paths kept +353.9 ps of setup at SS and +19.8 ps of hold at FF.

The fix went into the generator: each hop into a flag takes the group's HB1,
which the four lane groups hold once each and which keeps every kind's reach.
Run again on that list (31 spares, 106 pins), the hop into lane 0's flag
keeps +19.8 ps at FF, the least of any changed pin, and the block's
``clk_core`` hold at FF is +8.4 ps in the stage's own report.

On the same scratch layout the floorplan and scan check with the change list
passed (``clk_core`` chains of 479 and 480 flops, 15,268 scan flops), the
scan shift passed every chain with the four flags on them, the clock check
passed, and the spare check with the change list passed. The four-state
check on the changed netlist failed, since its bench still expected ID
version 0x02 (``ID reads 0x5de50304``), which the review found as DR74.
