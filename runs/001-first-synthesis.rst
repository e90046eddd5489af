001: first synthesis of the full RTL
====================================

The first synthesis of the complete RTL at ``LANES`` = 4, with the
functional constraints, registers kept as written and clock gates inferred on
banks of 16 bits and more.

Results
-------

========================= =========================
figure                    value
========================= =========================
cells                     77,095
registers                 14,311
clock gates               290 (4 in the RTL)
cell area after scan      11,373 um2 (LEF sizes)
macro area                9,829 um2
SLVT share                8.8% of cells
estimated worst slack     -201 ps on ``clk_core``
========================= =========================

The design holds 54% more cells than the 50,000 that the plan assumed. A
second synthesis with the units kept as modules gives the share of each unit:

=================== =========== ============ =========== ==============
unit                instances   cells each   flops each  cells in all
=================== =========== ============ =========== ==============
lane                4           14,939       2,383       59,756
register file       1           11,473       2,936       11,473
tag column          1           3,700        896         3,700
mark queue          1           1,791        725         1,791
replay ingress      1           1,230        573         1,230
issue               1           325          73          325
top (reset pins)    1           61           3           61
=================== =========== ============ =========== ==============

Each lane costs about 14,900 cells and each lane's share of the register file
(pattern registers and status) about 2,600, so ``LANES`` = 3 would give about
60,000 cells and ``LANES`` = 2 about 42,500.

The estimate's worst path is the R3 loop, from H2's ``out_newseg`` through
the first-edge selection to ``phase_q``:

::

  Path from lanes[3].u_lane.u_h2.out_newseg$_SDFF_PP0_/QN
         to lanes[3].u_lane.u_r3.phase_q[9]$_DFF_P_/D: slack -201.317
     191.012   58.4496   106.479    56  INVx6_ASAP7_75t_SL
     439.551    1.6169    83.718     1  FAx1_ASAP7_75t_R
     ...        (eleven full adders in a row)
     898.658    1.1596    22.462     1  OR4x1_ASAP7_75t_SL

Placement sizes this path down (see run 003), but the chain of full adders
in the sampling-point arithmetic stays the longest logic of R3.

Unchecked
---------

One read in the mark queue (``fifo_valid`` indexed past its 4 entries) is
left to any value by synthesis and to x by simulation.
