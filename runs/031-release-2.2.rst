031: release 2.2
================

Release 2.2 was built and signed off from a clean clone of commit eefe01d,
placed beside the locked limits, with ``build/`` a link to an empty cache
folder, an empty HOME and eight threads. The disk had 81 GB free before the
run, and no other whole sign-off ran beside it.

``SIGNOFF_ARGS=--record make four-lanes-1100mhz-spares-signoff`` built
release 2.1's layout (against which ``frozen`` compares), then release 2.2
from the grade's sources to GDS, ran the whole sign-off and the project's
own checks, in 50.6 minutes:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  faults       9 of 9 items passed, 181 s
   PASS  mutants      2 of 2 items passed, 2209 s
   figures: bench_lane_samples_per_cycle=16 synth_cells=71870 die_area_um2=40259 core_area_um2=39373 cell_area_um2=12375
            wire_length_um=5.8362e+05 power_mw=168.84 period_ns=0.90909 setup_slack_ns=0.030561 hold_slack_ns=0.006192 ...
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
   === scan shift on the routed netlist: FAILED
   own checks and sign-off: 1 failed, 0 open

Every own check passed but the scan shift. Its simulation passed every
chain, but its trace counted the 300 spare flops, which are tied off and on
no chain by plan, as scan flops that no chain reaches:

.. code-block:: text

   shift: FAULT 300 of 15564 scan flops lie on no traced chain, such as spare_g00_flop_cfg_0

The check now reads the spare plan and leaves its flops out of that count,
failing if one is missing from the netlist (commit 3cb26be). No stage's
input changed, so the clone was brought to commit ef46bba and the shift
check run again on the same routed netlist, where it passed:

.. code-block:: text

   shift: 300 planned spare flops stand on no chain, as four_lanes_1100mhz_spares/spare_plan.csv plans them
   shift: PASS 32 chains, 15264 flops, 732 cycles at every chain's own clock, faults: 0

With the record committed, ``signoff run
signoff/seychelles_sde_four_lanes_1100mhz_spares.toml --release`` on the
same build passed the release bars (below). In the same clone ``make
four-lanes-route`` rebuilt release 2.0's layout and ``make eco-route``
release 1.0's and release 1.1's change on it. The routed DEFs' md5 sums:

============ ================ ===========================
release      routed DEF md5   as signed off in
============ ================ ===========================
1.0          a3701a1e…        record 016
1.1          43a222ad…        record 019
2.0          18cf61c0…        record 024
2.1          6e0304a0…        record 028
2.2          da368108…        this record; the working build's too
============ ================ ===========================

Release 2.2 against release 2.1 (record 028), sign-off's figures unless an
own check is named. Timing, power and IR drop through the SRAMs rest on
their typical-only views and are estimates.

======================================= ======================== ========================
figure                                  release 2.1              release 2.2
======================================= ======================== ========================
setup at SS, func / shift               +35.1 / +114.7 ps        +30.6 / +94.6 ps
hold at FF / at SS                      +7.6 / +22.8 ps          +6.2 / +19.6 ps
setup at FF                             not recorded             +273.9 ps
power at TT on the workload             168.3 mW                 168.8 mW, spares 0.35 mW
leakage at TT                           2.305 mW                 2.307 mW, spares 1.6 uW
clock tree power at TT                  8.67 mW                  8.93 mW
static IR drop, VDD / VSS               1.95 / 2.27%             1.95 / 2.28%
placed standard cells                   83,460                   85,058, spares 1,950
standard-cell area                      12,157.3 um2             12,374.9 um2, spares 254.8 (2.06%)
utilization, core less the keep-out     56.67%                   57.23%
hold buffers (own check)                5,290, 3.06%             5,025, 2.87%
SLVT share (own check)                  6.26%                    6.30%
``clk_core`` insertion mean (own)       250.4 ps                 257.1 ps
``clk_core`` skew (own)                 14.7 ps                  17.1 ps
schedule arrivals, worst miss SS / FF   within 8.6 ps            +6.7 / +9.3 ps
views at an empty top, residual         -21.7 to +21.8 ps        -9.8 to +21.2 ps
spares within reach (own)               no spares                every register within
                                                                 25 um, worst 24.95 um
======================================= ======================== ========================

The worst setup path runs from lane 0's G4 into its A5 state, and the
worst hold is a scan input of a flush synchronizer, both classes that
release 2.1's record names. The spares' power is their share of
sign-off's per-instance report, nearly all of it the 300 spare flops'
clock pins, which switch with no clock gate ahead of them.

Release run
-----------

``signoff run signoff/seychelles_sde_four_lanes_1100mhz_spares.toml
--release`` took 38.9 minutes on the same build:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 352 s
   PASS  faults       9 of 9 items passed, 313 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz_spares: 31 passed; not applicable: antenna, rebuilt, levels

``.ci/run`` ran on a second clean clone of eefe01d with an empty HOME, at
lower priority beside this sign-off, and passed 36 of 36 steps in 34.1
minutes. CI then gained the shift check on release 2.2's spared netlist,
and on a clean clone of 5442707, with the machine otherwise idle, passed 37
of 37 in 29.4 minutes. Not run: ``make model``, and release 1.1's
``make signoff``, whose layout came out byte for byte as signed off.
