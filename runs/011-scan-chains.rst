011: scan chains
================

The scan flops stood in the placed netlist since run 007, each taking its own
output as scan input. This run stitches the 32 chains after a first global
placement, by location and within each clock domain, and times each chain's
ports on the chain's own clock.

Chains
------

The split follows the flops of each domain and is committed in the flow's
settings (``SCAN_CHAINS``), which the stitch script holds to the netlist and
the constraints repeat.

========= ====== ====== =========== ============
clock     flops  chains ports       length
========= ====== ====== =========== ============
clk_core  8,333  22     bits 21:0   378 to 379
clk_rd    1,343  4      bits 25:22  335 to 336
clk_cfg   2,127  6      bits 31:26  354 to 355
========= ====== ====== =========== ============

Each domain's flops are cut into strips of equal count by height, and each
chain walks west to east in up-and-down columns, from its ``scan_in`` pin on
the west edge to its ``scan_out`` pin on the east edge, both moved to the
height of the chain's ends. The 23 synchronizer first stages and pin reset
registers stand inside chains only. The scan wiring came to about 31 mm once
placed (2.6 um a hop), and the total wire length rose from 362.8 to 372.2 mm.

``scan_en`` drives 12,073 pins (11,803 flops and 270 clock gates) through
654 repeaters in 11 levels, with at most 53 loads a driver.

Results
-------

============================= ============== ==============
figure (SS, ideal clocks)     run 010        this run
============================= ============== ==============
``clk_core`` WNS              +49.8 ps       +56.1 ps
``clk_rd`` WNS                +252.9 ps      +221.1 ps
``clk_cfg`` WNS               +446.7 ps      +497.0 ps
hold, worst                   -6.7 ps        +9.4 ps
placed cells                  58,408         58,898
============================= ============== ==============

The later figures include a buffer on every input port, which the first
whole sign-off run asked for (record 013); it also ended the hold misses at
the input ports before the tree.

The shift simulation passes a pseudo-random pattern and a walking one
through all 32 chains of the placed netlist in 619 cycles (about 1.3 s), and
each chain comes out after exactly its length, inverted where the length is
odd. On the committed broken-chain edit it fails:

::

  shift: FAIL chain 5: _000826_ reaches 2 scan inputs (...holding[2][5]..., ...holding[3][5]...) after 199 flops
  shift: FAIL chain  5 clk_core comes out after 378 cycles, expected after 379 cycles

The floorplan check now holds the real chains, and failed on a chain ending
on a synchronizer first stage, on a scan input moved to a flop of another
domain, on constraints out of step with the split and on a lowered fanout
limit. Equivalence with the RTL holds with ``scan_en`` at 0, on copies of
both designs without ``scan_out``, which the RTL ties low.
