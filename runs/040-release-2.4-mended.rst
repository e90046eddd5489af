040: release 2.4 signed off again, with the mark-space mend
============================================================

Release 2.4 as laid out in record 039 was built and signed off from a clean
clone of commit 659cd8c, placed beside the locked limits, with ``build/`` a
link to an empty cache folder, an empty HOME and eight threads.
``SIGNOFF_ARGS=--record make four-lanes-1100mhz-low-power-signoff`` built
release 2.2's layout and release 2.3's change on it, against which
``frozen`` compares, then release 2.4 from its patched sources to GDS, and
ran the whole sign-off and the project's own checks. The machine also ran
the other releases' layouts on four threads and, for most of the run, the
test command on seven, so the whole chain took 97 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, ...
   PASS  electrical   13 of 13 items passed, 1028 s
   PASS  slack        36 of 36 items passed, 1040 s
   PASS  power        5 of 5 items passed, 2040 s
   PASS  mutants      2 of 2 items passed, 3462 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       14 of 14 items passed, 1064 s
   figures: bench_lane_samples_per_cycle=16 synth_cells=72623 die_area_um2=40259 core_area_um2=39373 cell_area_um2=12477
            wire_length_um=5.9644e+05 power_mw=94.249 period_ns=0.90909 setup_slack_ns=0.041673 hold_slack_ns=0.005754 ...
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

``faults`` caught all 14, ``mark_space_old_reservation`` among them
(``MARK SPACE FAIL`` from the mark-space testbench), and ``frozen`` found no
change to release 2.3's pins, their order or the outline. Sign-off's mutant
draw caught 28 of 30 and 18 of 20 control mutants; the survivors are the
three known equivalents and the clock inverted at lane 1's carry-state gate
(record 039, README). Every own check passed but two: the hand-off folder,
whose manifest did not know release 2.4's own mode constraints, and the
views check, which read the grade's. With both taught the files (commit
a733e55, no stage's input changed), they passed on the same build, with
the clone brought to b183129. The views time every port but ``scan_en`` as
the block does, within -12.5 to +21.8 ps once the insertion is taken out:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS reach: 15272 registers within 25 um of a group that holds every kind unused (79 of 79 do), worst 23.11 um, ...
   PASS clk_core insertion mean: 230.2 ps over 11220 unscheduled registers, at most 260 ps
   PASS schedule arrivals: 74 of 74 scheduled sinks within 25 ps of their clock's mean plus the offset, worst miss -22.9 ps
   PASS hold buffers: 4943 listed, 355.04 um2, 2.85% of 12477.4 um2 of standard cells, under 10%
   PASS slvt share: 7076 of 85925 standard cells, 8.24%, at most 32%
   shift: PASS 32 chains, 15272 flops, 732 cycles at every chain's own clock, faults: 0
   PASS gated clocks: 30 macro clock pins, each clocked only for its accesses, 0.36% to 20.81% of root edges
   FOUR-STATE PASS (RTL, synthesized and routed netlists, and the three reset skews on the RTL and the routed netlist)
   PASS timed ports: every port check timed in both or in neither, over 3 corners and 2 modes; untimed in both: 15 ports

In shift mode sign-off times ``scan_en`` from its port: the worst setup
path from it keeps +3,144.7 ps at SS, to a register file flop's scan
enable. Its worst hold, in a session of the flow's own at each corner on the
same layout, is +220.5 ps at SS and +69.3 ps at FF.

Release run
-----------

With this record committed (commit 47a3c32, to which the clone was
brought, no stage's input having changed), ``signoff run
signoff/seychelles_sde_four_lanes_1100mhz_low_power.toml --release`` took
53 minutes on the same build, on twelve jobs:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 374 s
   PASS  frozen       3 of 3 items passed, 515 s
   PASS  faults       14 of 14 items passed, 727 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_low_power: 31 passed; not applicable: antenna, rebuilt, levels

Routed DEFs
-----------

In the same clone the routed DEFs' md5 sums, the other releases built on
four threads beside the sign-off:

============ ================ ===========================
release      routed DEF md5   as signed off in
============ ================ ===========================
1.0          a3701a1e…        record 016
1.1          43a222ad…        record 019
2.0          18cf61c0…        record 024
2.1          6e0304a0…        record 028
2.2          da368108…        record 031
2.3          52d5b311…        record 034
2.4          e693edde…        this record; record 039's working build
============ ================ ===========================

Release 2.4 against its first sign-off (record 037), sign-off's figures
unless an own check is named. Timing, power and IR drop through the SRAMs
rest on their typical-only views and are estimates.

======================================= ======================== ========================
figure                                  record 037               this record
======================================= ======================== ========================
setup at SS, func / shift               +73.4 / +126.0 ps        +41.7 / +122.0 ps
hold at FF / SS                         +5.9 / +14.3 ps          +5.8 / +19.0 ps
power on the workload at TT             94.15 mW                 94.25 mW
IR drop, VDD / VSS                      0.99 / 1.16%             1.00 / 1.17%
placed cells, spares                    86,224, 1,976            85,925, 2,054
spare reach                             22.98 um                 23.11 um
clk_core insertion mean / latest        238.1 / 252.7 ps         230.2 / 243.8 ps
hold-buffer area, SLVT share            3.02%, 7.77%             2.85%, 8.24%
faults                                  13 of 13                 14 of 14
timed endpoints                         65,622                   81,289 (scan_en timed in shift)
======================================= ======================== ========================

CI
--

The test command ran on a clean clone of commit b183129 with an empty HOME
and only PATH in the environment, on seven threads beside the sign-off
(``THREADS=7 make check``, since ``.ci/run`` takes fifteen), in 51 minutes:
48 of 51 steps passed. The three that failed were the reference model's
tests, because that run skipped ``.ci/run``'s package step and the machine
had no pytest; with ``python3-pytest`` installed they passed by hand in the
same clone (25, 30 and 30 tests). Not run: ``.ci/run`` itself on fifteen
threads, the variants of the gate enables (record 038) on the mended
sources, and ``make model``.
