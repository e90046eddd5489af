037: release 2.4
================

Release 2.4 was built and signed off from a clean clone of commit 9fabee5,
placed beside the locked limits, with ``build/`` a link to an empty cache
folder, an empty HOME and eight threads. The disk had 100 GB free before
the run. After the sources had been made once for every release, one make
chain rebuilt releases 2.1, 2.0, 1.0 and 1.1 in the same clone on four
threads, in build folders of their own, beside the sign-off, and the
variants of the gate enables ran on two more threads in the working folder.

``SIGNOFF_ARGS=--record make four-lanes-1100mhz-low-power-signoff`` built
release 2.2's layout and release 2.3's change on it, against which
``frozen`` compares, then release 2.4 from its patched sources to GDS, ran
the whole sign-off and the project's own checks, in 61 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 318 s
   PASS  frozen       3 of 3 items passed, 321 s
   PASS  power        5 of 5 items passed, 1456 s
   PASS  rtl          6 of 6 items passed, 1594 s
   PASS  gatesim      24 of 24 items passed, 1752 s
   PASS  mutants      2 of 2 items passed, 2036 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       13 of 13 items passed, 565 s
   figures: bench_lane_samples_per_cycle=16 synth_cells=72361 die_area_um2=40259 core_area_um2=39373 cell_area_um2=12485
            wire_length_um=5.9664e+05 power_mw=94.152 period_ns=0.90909 setup_slack_ns=0.073385 hold_slack_ns=0.005915 ...
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record
   own checks and sign-off: 0 failed, 0 open

``frozen`` found 0 changes to the pins, their order and the outline of
release 2.3's routed layout, ``goals`` held the power at 94.152 mW against
the goal of 150.0 and the outline to release 2.0's, and ``faults`` caught
the grade's nine, release 2.3's two and the two of the gates
(``gate_enable_late`` in ``test=workload``, ``gate_enable_stuck_open`` by
the gated-clock check). Sign-off's mutant draw caught 28 of 30. Every own
check passed in the run itself, each having passed on the working build
first (record 036):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS chains: 32 chains by domain (clk_core 23 of 479-480, clk_rd 3 of 491-492, clk_cfg 6 of 461-462 flops), balanced, ...
   PASS reach: 15272 registers within 25 um of a group that holds every kind unused (76 of 76 do), worst 22.98 um, ...
   PASS schedule arrivals: 74 of 74 scheduled sinks within 25 ps of their clock's mean plus the offset, worst miss +11.3 ps
   PASS schedule arrivals at FF: 74 of 74 scheduled sinks within 25 ps of their clock's mean plus the offset, worst miss -8.7 ps
   PASS hold buffers: 5355 listed, 376.59 um2, 3.02% of 12484.8 um2 of standard cells, under 10%
   PASS slvt share: 6702 of 86224 standard cells, 7.77%, at most 32%
   shift: PASS 32 chains, 15272 flops, 732 cycles at every chain's own clock, faults: 0
   PASS gated clocks: 30 macro clock pins, each clocked only for its accesses, 0.36% to 20.81% of root edges
   FOUR-STATE PASS (RTL, synthesized and routed netlists, and the three reset skews on the RTL and the routed netlist)
   PASS timed ports: every port check timed in both or in neither, over 3 corners and 2 modes; untimed in both: 15 ports

The gate enables' report gave the specification's slacks (least setup
+210.8 ps at SS, least hold +87.6 ps at FF, and +133.8 and +21.0 ps into
``tag_valid_ahead``). The 38 variants of the enables, on the same sources in
the working folder, came out as their table expects:

.. code-block:: text

   38 of 38 variants as expected

Release run
-----------

With the record committed (commit 0e0aae0, to which the clone was brought,
no stage's input having changed), ``signoff run
signoff/seychelles_sde_four_lanes_1100mhz_low_power.toml --release`` took
51 minutes on the same build:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 220 s
   PASS  frozen       3 of 3 items passed, 309 s
   PASS  faults       13 of 13 items passed, 516 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_low_power: 31 passed; not applicable: antenna, rebuilt, levels

CI
--

``.ci/run`` then ran on a second clean clone, of commit e2d3925, with an
empty HOME and nothing else on the machine. It passed 40 of 43 steps in
16.6 minutes: the reference model's test of the generated cases failed in
each of its three configurations, since it takes every folder of
tests/cases for a generated case and the variants of the gate enables had a
folder of their own. The variants became files beside the cases (commit
5ebf126), which changes no source of any layout, and on a third clean
clone, of that commit, 43 of 43 steps passed in 19.1 minutes on 15 threads,
in eight lanes. The longest lane was release 1.0's layouts (1,134 s), and
release 2.4's bench with its coverage and mutants took 1,071 s. Not run:
``make model``, and the sign-offs of releases 1.0 to 2.3, whose layouts came
out byte for byte as signed off.

Routed DEFs
-----------

In the same clone the routed DEFs' md5 sums:

============ ================ ===========================
release      routed DEF md5   as signed off in
============ ================ ===========================
1.0          a3701a1e…        record 016
1.1          43a222ad…        record 019
2.0          18cf61c0…        record 024
2.1          6e0304a0…        record 028
2.2          da368108…        record 031
2.3          52d5b311…        record 034
2.4          beec563a…        this record; the working build's too
============ ================ ===========================

Release 2.4 against release 2.3 (record 034), sign-off's figures unless an
own check is named. Timing, power and IR drop through the SRAMs rest on
their typical-only views and are estimates.

======================================= ======================== ========================
figure                                  release 2.3              release 2.4
======================================= ======================== ========================
setup at SS, func / shift               +30.5 / +94.6 ps         +73.4 / +126.0 ps
hold at FF / at SS                      +6.2 / +19.6 ps          +5.9 / +14.3 ps
setup at FF                             +273.9 ps                +288.3 ps
power at TT on the workload             168.84 mW                94.15 mW
of it macros                            145.25 mW                70.83 mW
of it clock tree                        8.93 mW                  8.74 mW
of it sequential cells                  12.90 mW                 12.75 mW
of it combinational cells               1.76 mW                  1.83 mW
of it leakage, in the classes above     2.31 mW                  2.33 mW
without the 58 mW of per-macro figures  110.84 mW                36.15 mW
static IR drop, VDD / VSS               1.95 / 2.28%             0.99 / 1.16%
clk_core insertion mean / latest (own)  257.2 / 264.5 ps         238.1 / 252.7 ps
clk_core skew (own)                     17.3 ps                  23.0 ps
macro clock pins from their mean (own)  on the tree, within 25   -11.0 to +11.3 ps at SS
hold buffers, SLVT share (own)          2.87%, 6.30%             3.02%, 7.77%
views at an empty top, residual         -9.9 to +21.3 ps         -19.3 to +23.3 ps
synthesized cells                       72,506                   72,361
placed cells, of them spares            85,058, 1,950            86,224, 1,976
standard-cell area                      12,375 um2               12,485 um2
wire length                             584,419 um               596,635 um
spare reach, worst against D = 25 um    24.95 um                 22.98 um
mutants, all / control                  29 of 30 / 18 of 20      28 of 30 / 18 of 20
faults                                  11 of 11                 13 of 13
======================================= ======================== ========================
