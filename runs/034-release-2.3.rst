034: release 2.3
================

Release 2.3 was built and signed off from a clean clone of commit 91ad9b7,
placed beside the locked limits, with ``build/`` a link to an empty cache
folder, an empty HOME and eight threads. The disk had 71 GB free before the
run. Beside the sign-off, one make chain rebuilt releases 2.1, 2.0, 1.0 and
1.1 in the same clone on four threads, in build folders of their own, after
the sources had been made once for both.

``make four-lanes-1100mhz-spares-route`` built release 2.2's layout first,
and ``SIGNOFF_ARGS=--record make four-lanes-1100mhz-lock-lost-signoff``
then made release 2.3's change on it, synthesized the patched RTL, ran the
whole sign-off and the project's own checks:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  rtl          6 of 6 items passed, 1586 s
   PASS  gatesim      24 of 24 items passed, 2102 s
   PASS  mutants      2 of 2 items passed, 2244 s
   PASS  faults       11 of 11 items passed, 496 s
   figures: bench_lane_samples_per_cycle=16 synth_cells=72506 die_area_um2=40259 core_area_um2=39373 cell_area_um2=12375
            wire_length_um=5.8442e+05 power_mw=168.84 period_ns=0.90909 setup_slack_ns=0.030517 hold_slack_ns=0.006192 ...
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_lock_lost: 30 passed; not applicable: antenna, rebuilt, levels, record
   own checks and sign-off: 3 failed, 0 open

``frozen`` gave 0 changes to the base layers, pins, pin order and outline
and 81 nets rerouted, and ``faults`` caught the grade's nine and the two new
ones (``lock_lost_never_set`` and ``lock_lost_cleared_by_disable``, each in
the ``disable`` run). Three own checks failed. The project's equivalence
check could relate the four flags, which the changed netlist names as
spares, to no register of the RTL's netlist, and was stopped once the
working build had shown it inconclusive; the hand-off folder and the views
check failed because the manifest did not know the configuration. The
generator now writes the flags' register names and the check gives them to
the flags in a copy of the netlist (commit eda3b51), and the manifest knows
the configuration (1308dc2). No stage's input changed, so the clone was
brought to 1988d6a, with the record committed, and the three were run again
on the same build, where they passed:

.. code-block:: text

   register names: spare_g53_flop_core_0 is lanes[0].u_lane.status_lock_lost$_SDFFE_PP0P_
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS timed ports: every port check timed in both or in neither, over 3 corners and 2 modes; untimed in both: 15 ports

Every other own check passed in the run itself: the floorplan and scan check
with the change list (chains of 479 and 480 flops), the spare check with it
(31 used spares within 21.65 um of a register of their fix, every register
within 24.95 um of an unused spare of each kind), the clocks at SS and FF,
the cells, the scan shift through all 32 chains of the changed netlist, and
the four-state check on the patched RTL, its netlist and the changed routed
netlist, with the resets aligned and skewed.

In the same clone the routed DEFs' md5 sums:

============ ================ ===========================
release      routed DEF md5   as signed off in
============ ================ ===========================
1.0          a3701a1e…        record 016
1.1          43a222ad…        record 019
2.0          18cf61c0…        record 024
2.1          6e0304a0…        record 028
2.2          da368108…        record 031
2.3          52d5b311…        this record; the working build's too
============ ================ ===========================

Release 2.3 against release 2.2 (record 031), sign-off's figures unless an
own check is named. Timing, power and IR drop through the SRAMs rest on
their typical-only views and are estimates.

======================================= ======================== ========================
figure                                  release 2.2              release 2.3
======================================= ======================== ========================
setup at SS, func / shift               +30.6 / +94.6 ps         +30.5 / +94.6 ps
hold at FF / at SS                      +6.2 / +19.6 ps          +6.2 / +19.6 ps
setup at FF                             +273.9 ps                +273.9 ps
new paths, setup SS / hold FF (stage)   none                     +353.9 / +19.8 ps
rerouted nets, setup SS / hold FF       none                     +123.0 / +19.8 ps
power at TT on the workload             168.8 mW                 168.8 mW
leakage / clock tree power at TT        2.307 / 8.93 mW          2.307 / 8.93 mW
static IR drop, VDD / VSS               1.95 / 2.28%             1.95 / 2.28%
placed standard cells                   85,058, spares 1,950     85,058, 31 spares used
standard-cell area                      12,374.9 um2             12,374.9 um2
hold buffers, SLVT share (own)          2.87%, 6.30%             2.87%, 6.30%
``clk_core`` insertion mean (own)       257.1 ps                 257.2 ps
``clk_core`` skew (own)                 17.1 ps                  17.3 ps
schedule arrivals, worst miss SS / FF   +6.7 / +9.3 ps           +6.6 / +9.3 ps
views at an empty top, residual         -9.8 to +21.2 ps         -9.9 to +21.3 ps
scan chains, ``clk_core`` lengths       479 or 480               479 or 480, four flags
                                                                 in chains 16, 5, 6, 13
mutants, all / control                  29 of 30 / 18 of 20      29 of 30 / 18 of 20
faults                                  9 of 9                   11 of 11
======================================= ======================== ========================

Release run
-----------

With the record committed, ``signoff run
signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml --release`` took
43.2 minutes on the same build, beside the three own checks run again and a
second mutant draw (``--seed 2``, outside sign-off, in the working build),
which passed and, like sign-off's own draw, put no mutant in the new logic:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 378 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  faults       11 of 11 items passed, 544 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_lock_lost: 31 passed; not applicable: antenna, rebuilt, levels

``.ci/run`` then ran on a second clean clone, of commit 9d61d85, with an
empty HOME and nothing else on the machine: 39 of 39 steps passed in 16.3
minutes on 15 threads, in seven lanes. The longest lane was release 2.3's
bench with its coverage and mutants, 874 s. Not run: ``make model``, and
``make signoff`` and ``make four-lanes-signoff``, ``make
four-lanes-1100mhz-signoff`` and ``make four-lanes-1100mhz-spares-signoff``,
whose layouts came out byte for byte as signed off.
