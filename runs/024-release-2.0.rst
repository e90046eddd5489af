024: release 2.0, the four-lane derivative, signed off beside release 1.1
=========================================================================

A clean clone of commit 7a51999, placed beside the locked limits, with
``build/`` a link to an empty cache folder and an empty HOME, on eight
threads:

``SIGNOFF_ARGS=--record make four-lanes-signoff`` made the derivative's
sources, synthesis, floorplan, placement, tree, route and GDS, then the
whole sign-off run and the own checks, in 42.1 minutes. The route step's
DEF came out byte for byte as in record 023's build (md5 18cf61c0…). It
ended:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 163 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seychelles_sde_four_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   === timing views read at an empty top: passed
   own checks and sign-off: 0 failed, 0 open

``lock`` passed (the project's copy of the locked limits equals the lock),
``faults`` judged nine project faults and caught each, and signoff/pending
is empty. The record was committed (runs/signoff.csv), and the release run
on the same build then gave:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 171 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes: 30 passed; not applicable: frozen, antenna, rebuilt, levels

in 34.8 minutes, every check run again on the same build and its figures
within the record.

Release 1.1 from the same clone, ``make signoff``, in 30.4 minutes:

.. code-block:: text

   SIGNOFF PASS seychelles_sde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks and sign-off: 0 failed, 0 open

Its routed DEF had md5 43a222ad… as in record 019, and release 1.0's
a3701a1e… as before the derivative's changes to the scripts.

``make check`` on a clean clone of commit 68db5bd with an empty HOME:
``.ci/run`` passed 28 of 28 steps in 21.4 minutes on eight threads, the
benches with mutants of the three configurations taking 20.0 minutes (388,
413 and 400 s on five threads) and the layout steps 21.1 minutes beside
them on three. The derivative's early sign-off took 321 s of that. A sign-off
run shared the machine's 15 cores for the whole of it.

================================== ========================== ==========================
figure                             release 1.1 (record 019)   release 2.0
================================== ========================== ==========================
lanes, macros                      3, 13                      4, 17
die                                221.994 x 139.590 um       253.152 x 159.030 um
setup at SS, func / shift          +46.5 / +101.7 ps          +34.6 / +106.7 ps
hold at FF / SS                    +11.9 / +30.9 ps           +5.4 / +12.2 ps
least hold, and where              ports at FF, +18.6 ps      ``replay_data[160]`` at FF, +5.4 ps
standard-cell area                 9,482 um2                  12,098 um2
synthesized / routed cells         58,730 / 65,515            71,533 / 82,757
clk_core insertion, mean / latest  227.9 / 293.8 ps           229.7 / 242.0 ps
skew, unscheduled clk_core flops   12.6 ps                    20.1 ps
schedule                           R3 +46 to +51 ps           every offset 0
arrivals against it, SS / FF       16.2 / 16.2 ps, 56 of 56   10.3 / 10.5 ps, 74 of 74
hold buffers                       3.45%                      2.92%
SLVT share                         6.20%                      6.23%
IR drop, VDD / VSS                 2.14% / 2.26%              1.88% / 2.20%
power on the workload at TT        124.1 mW (macros 106.8)    161.1 mW (macros 139.9)
coverage, line / branch            100% / 99.8%               100% / 99.6%
mutants, all / control             30 of 30 / 19 of 20        29 of 30 / 18 of 20
bench runs together                34.8 s                     6.2 s
views at an empty top, residual    -17.1 to +20.6 ps          -7.2 to +22.2 ps
================================== ========================== ==========================

Power, IR drop and the timing of paths through the SRAMs rest on their
typical-only views and are estimates. Each sign-off figure is from its
report (build/four_lanes/signoff/full/report.json); the insertion, skew,
schedule, hold-buffer and SLVT figures from the own checks of the same
build.

Not run: the Murphi models (``make model``), as in every release; a top
level with its own clock tree reading the views.
