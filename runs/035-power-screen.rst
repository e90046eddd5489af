035: where release 2.3's power goes
====================================

Before any RTL change for release 2.4, sign-off's power check was run on
release 2.3's routed layout, rebuilt in the working folder with its routed
DEF equal to the signed-off one (md5 52d5b311), in a folder of its own:

.. code-block:: text

   signoff run signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml --only power -j 8 --out <scratch>
   PASS  power        5 of 5 items passed, 519 s
   figures: power_mw=168.84

The check's figures split the 168.84 mW into 145.25 mW of macros, 8.93 of
clock tree, 12.90 of sequential and 1.76 of combinational cells, with 2.31
of leakage among them, over 17,033.6 ns of the workload at TT. Summed from
``power/instances.tsv``, the macros' own views give 87.25 mW, and the
limits' per-macro figures the other 58.0:

================== ===== ========== ========= =========== ==========
macro              count clock pins internal  leakage     each (mW)
================== ===== ========== ========= =========== ==========
readout buffer     8     2          6.187     0.129       6.32
symbol history     4     2          4.44      0.129       4.57
carry-state        4     1          2.959     0.129       3.09
mark queue         1     2          5.918     0.129       6.05
================== ===== ========== ========= =========== ==========

Every macro of a kind takes the same power to the microwatt, whatever its
lane does. The internal power is the clock pins' alone: 2.959 mW for a pin
on ``clk_core``, 3.228 on ``clk_rd`` and 1.48 on ``clk_cfg``, which is
1.345 pJ on each edge.

The ports' enabled cycles were then counted on the same workload, on
release 2.3's RTL, by a monitor sampled at the falling edge of each port's
clock, which the simulator ran beside the bench (a scratch file, not kept;
the gated-clock check of release 2.4 counts the same, record 036):

.. code-block:: text

   duty port readout_low_0_write clk_rd 3900
   duty port readout_low_0_read clk_core 3900
   duty port carry_0 clk_core 67
   duty port symbol_0_write clk_core 1241
   duty port symbol_0_read clk_cfg 256
   duty port queue_write clk_core 157
   duty port queue_read clk_core 157

The other lanes gave the same, but for symbol writes (630, 726 and 436 in
lanes 1 to 3). Over the power check's window of 18,737 ``clk_core``,
20,441 ``clk_rd`` and 9,369 ``clk_cfg`` edges, the readout read ports are
enabled in 20.8% of the cycles, not in nearly every cycle as the plan
expected: the bench's 16 samples per lane and cycle are measured over the
3,387 cycles in which beats stream. Each port's clock-pin power times its
idle share gives 74.4 mW of saving, so every port was given a gate and the
estimate moved from the plan's 140 to 146 mW to about 94 mW
(specification, Power recovery of release 2.4).
