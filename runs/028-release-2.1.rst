028: release 2.1, the 1.1 GHz grade, signed off beside releases 2.0 and 1.1
===========================================================================

A clean clone of commit b29fb56, placed beside the locked limits, with
``build/`` a link to an empty cache folder and an empty HOME, on eight
threads:

``SIGNOFF_ARGS=--record make four-lanes-1100mhz-signoff`` built release
2.0's layout, against which the grade's ``frozen`` check compares, then the
grade's sources, synthesis, floorplan with release 2.0's pins, placement,
tree, route and GDS, the whole sign-off run and the own checks, in 46
minutes, while a CI run shared the machine at low priority. Release 2.0's
routed DEF came out as signed off (md5 18cf61c0…), and the grade's as in
record 025's build (md5 6e0304a0…). It ended:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 341 s
   PASS  faults       9 of 9 items passed, 151 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, record
   === timing views read at an empty top: passed
   own checks and sign-off: 0 failed, 0 open

``lock`` passed with the grade's limits and release 2.0's die-area goal in
the lock, ``frozen`` held pins, pin order and outline to release 2.0's
routed layout, ``faults`` caught release 2.0's nine project faults planted in
the grade's sources, and signoff/pending is empty.

The record was committed in the clone (runs/signoff.csv), and the release
run on the same build, ``signoff run
signoff/seychelles_sde_four_lanes_1100mhz.toml --release``, then gave:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 287 s
   PASS  faults       9 of 9 items passed, 224 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes_1100mhz: 31 passed; not applicable: antenna, rebuilt, levels

in 42.6 minutes, every check run again on the same build and its figures
within the record. It ran beside release 2.0's sign-off below, on seven
threads each.

Release 2.0 from the same clone, ``make four-lanes-signoff``, was first run
beside the grade's release run, and its ``faults`` check failed 5 of 9: the
two runs' copies of the project filled the disk ("No space left on device"
in the faults' compile logs and copies). With the scratch clones of earlier
work deleted, it was run again alone on eight threads, in 40.4 minutes:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 312 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS seychelles_sde_four_lanes: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks and sign-off: 0 failed, 0 open

with release 2.0's die-area goal now read from the lock, and its figures
within record 024's.

``make eco-route`` in the same clone then rebuilt release 1.0's layout and
release 1.1's change on it in 6.2 minutes. The routed DEFs' md5 sums:

=============================== ================================
layout                          md5
=============================== ================================
release 1.0, route step         a3701a1ec8eac33eab01b67231cc5aa4
release 1.1, the change         43a222adbb6a40a67a5b37a4c905a333
release 2.0, route step         18cf61c0089e9ca47b3adc56020e1954
release 2.1, route step         6e0304a0c6f8687ecb85c3076d124c92
=============================== ================================

Releases 1.0, 1.1 and 2.0 are byte for byte as signed off in records 016,
019 and 024, and release 2.1 as in record 025's build.

``make check`` on a clean clone of commit 87ed6e5 (b29fb56 and a note in
tools/) with an empty HOME: ``.ci/run`` passed 33 of 33 steps in 31.5
minutes on eight threads, the benches with mutants of the four
configurations taking 29.7 minutes (release 2.1's 443 s) and the layout steps
31.1 minutes (release 2.1's early sign-off 355 s). It ran at low priority
while release 2.1's sign-off run above took the rest of the machine, so the
time is over the aim of about 25 minutes and was not measured on a quiet
machine.

================================== ========================== ==========================
figure                             release 2.0 (record 024)   release 2.1
================================== ========================== ==========================
clk_core, clk_cfg                  1000 ps, 2000 ps           909.09 ps, 1818.18 ps
setup at SS, func / shift          +34.6 / +106.7 ps          +35.1 / +114.7 ps
hold at FF / SS                    +5.4 / +12.2 ps            +7.6 / +22.8 ps
worst setup path                   swap register to A5        G4 to A5, lane 3
clk_core insertion, mean / latest  229.7 / 242.0 ps           250.4 / 259.0 ps
skew, unscheduled clk_core flops   20.1 ps                    14.7 ps
clk_cfg against clk_core's mean    +9.5 ps                    +11.1 ps
schedule                           every offset 0             every offset 0, within 8.6 ps
hold buffers                       2.92%                      3.06% (5,290)
SLVT share                         6.23%                      6.26%
synthesis cells (sign-off)         71,533                     71,870
routed cells, taps and fill apart  82,757                     83,460
IR drop, VDD / VSS                 1.88% / 2.20%              1.95% / 2.27%
power at TT on the workload        161.1 mW                   168.3 mW (macros 145.2 mW)
samples per lane per cycle         16.00                      16.00
mutants, all / control             29 of 30 / 18 of 20        29 of 30 / 18 of 20
coverage, line / branch            100% / 99.6%               100% / 99.6%
views at an empty top, residual    -7.2 to +22.2 ps           -21.7 to +21.8 ps
================================== ========================== ==========================

Timing, power and IR drop through the SRAMs rest on their typical-only
views and are estimates.
