036: release 2.4's first layout
================================

Release 2.4's patched sources were built through the whole flow in the
working folder, on eight threads, with release 2.3's pins (the pin map made
from release 2.3's routed layout equals release 2.0's, pin for pin) and the
spare plan made from this placement. Synthesis gave 72,378 cells and 15,272
registers, placement 77,708 cells and 54.8% of the core. Each macro clock
gate was legalized 2.5 to 3.8 um from its macro's clock pin:

.. code-block:: text

   macro gates: 30 placed beside their macros' clock pins
   macro gates: 30 within 5 um of their clock pins
   spare plan: 76 groups of 26 cells (3.40 um2 each), 1976 cells, 258.2 um2, 15272 registers within 23 um

The tree builder balanced through the gates, so every macro pin arrived
within +4.3 to +16.5 ps of its clock's mean after the tree. The first build
found no gate to move, because the step looked for the macro pin on the
gate's output net, where the tree had put a buffer. Once it traced through
the buffers, the step moved the four write gates of lanes 0 and 3's readout
macros, whose pins had arrived +13.9 to +16.5 ps late, up one net, and the
macro pins came within -4.2 to +9.9 ps of the mean. The routed
layout keeps the margins of release 2.3 or more, with no DRC left and no
overflow at global route:

.. code-block:: text

   ss clk_core  setup    58.7 ps  hold    14.8 ps
   ff clk_core  setup   267.2 ps  hold     7.1 ps

Sign-off's power check, run on the first routed layout in a folder of its
own, gave 94.13 mW against release 2.3's 168.84 mW (record 035):

.. code-block:: text

   PASS  power        5 of 5 items passed, 534 s
   figures: power_mw=94.126

================== ============ ============ ============
class (mW)         release 2.3  release 2.4  change
================== ============ ============ ============
macros             145.25       70.83        -74.42
clock tree         8.93         8.74         -0.19
sequential         12.90        12.74        -0.16
combinational      1.76         1.81         +0.06
total              168.84       94.13        -74.71
without the 58 mW  110.84       36.13        -74.71
================== ============ ============ ============

Leakage is 2.31 and 2.32 mW inside these classes. Each gate group saves
what the screen expected, summed from ``power/instances.tsv`` and split
between a readout macro's two pins by their edge counts:

================== ============ ============
gates              expected     measured
================== ============ ============
readout write (8)  20.9         20.9
readout read (8)   18.8         18.7
carry-state (4)    11.8         11.8
symbol (4 + 4)     17.1         17.1
mark queue (2)     5.9          5.9
================== ============ ============

The 30 gates themselves take 0.02 mW. The gated-clock check on the
synthesized netlist counted on every pin exactly the edges of its enabled
cycles (0.36% to 20.81% of the root clock's edges), and failed on the copy
with lane 2's carry-state gate held open:

.. code-block:: text

   PASS gated clocks: 30 macro clock pins, each clocked only for its accesses, 0.36% to 20.81% of root edges
   FAIL gated clocks: 1 of 30 macro clock pins fail: lanes[2].u_lane.u_carry_ram.u_macro/clk (the gate never shuts)

Its netlist step, given a copy with the mark queue's write gate's test
enable tied low, stopped on it:

.. code-block:: text

   gated clocks: FAULT u_mark_queue.u_queue_ram.u_macro/wclk: the test enable of u_mark_queue.u_queue_ram.u_write_gate.u_icg comes from 1'b0, which nothing drives, not scan_en

The enable report (``make four-lanes-1100mhz-low-power-gate-enables``)
gave the slacks of the specification's table at each gate's clock pin, the
least +212.4 ps at SS and +87.8 ps at FF. Before the sign-off run the
review of the plan (design review, DR84 to DR95) found the four-state fault
of ``tag_lookup_ahead``. The RTL was rebuilt with the assertion fixed, which
changes no cell, and the flow repeated every figure above. The new
placement and tree scripts left releases 2.2 and 2.3 as signed off: their
routed DEFs, rebuilt with them, keep md5 da368108 and 52d5b311.

Sign-off on the working build
-----------------------------

``make four-lanes-1100mhz-low-power-signoff`` then ran the whole sign-off
and every own check on that build (eight threads, 39 minutes for the
sign-off). Every check passed but two:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 331 s
   PASS  power        5 of 5 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 2005 s
   PASS  goals        12 of 12 items passed, 0 s
   FAIL  faults       12 of 13 items passed, 424 s
           fail gate_enable_stuck_open: the command exited with 2 and did not print 'u_mark_queue.u_queue_ram.u_macro/rclk (the gate never shuts)'
   figures: ... cell_area_um2=12485 wire_length_um=5.9664e+05 power_mw=94.152 period_ns=0.90909 setup_slack_ns=0.073385 hold_slack_ns=0.005915 ...
   own checks and sign-off: 1 failed, 0 open

``record`` failed because runs/signoff.csv has no row for the
configuration yet, which only a ``--record`` run writes. The stuck-open
fault was caught, but not as expected: synthesis drops a gate whose enable
is the constant 1, so the check found the mark queue's read pin with no gate
in front of it rather than a gate that never shuts. The fault now expects
that message (the gate that is kept but never shuts is the check's
broken-input case), and ``--only faults`` in a folder of its own passed 13
of 13 in 539 s. Every own check passed, among them the gated-clock check on
the routed netlist (30 pins, each clocked only for its accesses), the spare
check (every register within 22.98 um of a complete group), the clocks at
SS and FF (74 of 74 scheduled sinks within 25 ps, worst +11.3 ps at SS and
-8.7 ps at FF) and the shift through all 32 chains.

The variants' runner then showed that ``reset_min``, which starts every
register at random, failed on ``tag_lookup_ahead`` at time 0 for 5 of 40
seeds (sign-off's seed 1 passes): a random start can hold the unit reset
high before any reset has reached the lane. Each look-ahead assertion now
waits for the reset to have set the registers it reads, by a flag that only
simulation sees. On the rebuilt bench none of 60 seeds fails, the bench
passes 17 of 17, and the rebuilt routed DEF is the one signed off above
(md5 beec563a).
