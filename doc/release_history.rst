Release history
===============

Seychelles-SDE was released six times before the current release 2.4, and
every one of those releases still comes out byte for byte as signed off
(runs/, record 040). Release 2.4 itself was first signed off with a fault
in its mark-space reservation and was then laid out again with the mend
(below). The same RTL is built in four configurations, and a fifth is made from
the fourth's layout in the metal layers alone:

======= ===== ====== ======== ================= ============================================================= ==========================================
release lanes macros clk_core die (um)          sign-off configuration                                        built by
======= ===== ====== ======== ================= ============================================================= ==========================================
1.1     3     13     1.0 GHz  221.994 x 139.590 ``signoff/seychelles_sde_eco.toml``                           ``make signoff``
2.0     4     17     1.0 GHz  253.152 x 159.030 ``signoff/seychelles_sde_four_lanes.toml``                    ``make four-lanes-signoff``
2.1     4     17     1.1 GHz  253.152 x 159.030 ``signoff/seychelles_sde_four_lanes_1100mhz.toml``            ``make four-lanes-1100mhz-signoff``
2.2     4     17     1.1 GHz  253.152 x 159.030 ``signoff/seychelles_sde_four_lanes_1100mhz_spares.toml``     ``make four-lanes-1100mhz-spares-signoff``
2.3     4     17     1.1 GHz  253.152 x 159.030 ``signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml``  ``make four-lanes-1100mhz-lock-lost-signoff``
======= ===== ====== ======== ================= ============================================================= ==========================================

Release 1.0 has no row of its own, since release 1.1 is made on its
routed layout. Timing, power and IR drop through the SRAMs rest on their
typical-only views and are estimates in every release.

Release 2.4 as first signed off
-------------------------------

Release 2.4 was first signed off from a clean clone of commit 9fabee5, and
``--release`` from commit 0e0aae0 (runs/, record 037). Its issue unit kept
the reservation of releases 1.0 to 2.3, which loses marks when the queue
fills while segments interleave in short runs (design review, DR96), and
its shift mode held ``scan_en`` by case analysis. The current release 2.4
replaces that layout. The first layout is built by ``make
four-lanes-1100mhz-low-power-signoff`` at commit 0e0aae0, and its routed
DEF's md5 sum began beec563a there (record 037) and at commit 5e337f6
(record 038).

Its figures, sign-off's unless an own check is named, with the timing,
power and IR drop through the SRAMs estimates:

========================================== ===================================================
target                                     release 2.4 as first signed off
========================================== ===================================================
setup at SS, func / shift                  +73.4 / +126.0 ps
hold at FF / SS                            +5.9 / +14.3 ps
clk_core insertion, mean / latest sink     238.1 / 252.7 ps
skew among unscheduled clk_core flops      23.0 ps
clk_cfg against clk_core's mean            +0.8 ps
routed arrivals against the schedule       74 of 74 within +11.3 (SS) and -8.7 ps (FF)
hold-buffer area, SLVT share               3.02%, 7.77%
static IR drop                             VDD 0.99%, VSS 1.16%
power on the workload                      94.2 mW at TT (macros 70.8 mW), 36.2 mW without the 58 mW
placed cells                               86,224 routed, 1,976 of them spares in 76 groups
spare reach                                22.98 um
sign-off                                   PASS, 30 checks, 13 of 13 faults; ``--release`` PASS, 31 checks
========================================== ===================================================

Release 2.3
-----------

Release 2.3 is the first fix in the metal layers alone: release 2.2's routed
layout with a per-lane lock-lost flag in lane STATUS[3] and ID version 0x03
(ID 0x5DE50304), made with 31 of its spares and new wires, every cell, its
place, the pins and the outline as release 2.2 signed them off.

.. image:: layout_four_lanes_1100mhz_lock_lost.png
   :width: 50%
   :alt: routed layout of release 2.3

The picture is release 2.3's routed layout: standard cells in grey, the
macros hatched, the monitor keep-out in red and the M8 and M9 power straps,
the spare groups framed in red, and the 31 used spares in yellow with black
frames, made by ``make four-lanes-1100mhz-lock-lost-picture``.

Sign-off
~~~~~~~~

Release 2.3 was **signed off** from one clean clone of commit 91ad9b7 placed
beside the locked limits, with ``build/`` a link to an empty cache folder
and an empty HOME (runs/, record 034).

* ``SIGNOFF_ARGS=--record make four-lanes-1100mhz-lock-lost-signoff`` built
  release 2.2's layout, made release 2.3's change on it and synthesized the
  patched RTL, and ended in SIGNOFF PASS on
  ``signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml`` (30 checks,
  with ``lock``, ``frozen`` against release 2.2's routed layout (base
  layers, pins, pin order, outline) and ``faults`` judged, 11 of 11 faults
  caught). Every own check passed but three: the equivalence check, which
  found no relation for the four flags under their spare names and was
  stopped, and the hand-off folder and the views check, whose manifest did
  not yet know the configuration. With the flags named as their registers
  (commit eda3b51) and the manifest taught the configuration (1308dc2), the
  three passed on the same build, no stage's input changed (clone brought
  to 1988d6a).
* ``signoff run signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.toml
  --release`` then passed the release bars on the same build (SIGNOFF PASS,
  31 checks, the record matched 16 of 16, 11 of 11 faults, in 43 minutes).
* In the same clone releases 2.2, 2.1, 2.0, 1.1 and 1.0 came out byte for
  byte as signed off (routed DEF md5 da368108…, 6e0304a0…, 18cf61c0…,
  43a222ad…, a3701a1e…), and release 2.3's changed DEF equals the working
  build's (52d5b311…).
* The change stage was run on the committed list in the working build
  before, and once on the plan's dry-run list in a scratch folder while the
  review ran (runs/, records 032 and 033).

Release 2.3's figures come from record 034's clean clone of commit 91ad9b7,
brought to 1988d6a for the release run and the three own checks run again:
sign-off's from its reports, the own checks' from the same build. The commits
after 1988d6a add the pictures, the README, the integration notes, records
032 to 034, the runs table and CI's timing.

Targets
~~~~~~~

The figures come from record 034's clean clone (commit 91ad9b7 for the
layout and sign-off, 1988d6a for the release run and the own checks that
were run again). Release 2.3 keeps the grade's locked limits, and its bench
is release 2.2's with the flag and the version checked. ``...-TARGET``
stands for ``make four-lanes-1100mhz-lock-lost-TARGET``. Timing, power and
IR drop through the SRAMs rest on their typical-only views and are
estimates.

===================================== =========================== ================================== ===========================
target                                required                    measured                           from
===================================== =========================== ================================== ===========================
STATUS[3] lock lost, ID 0x5DE50304    as the interface manual     set in mid-record, held through    bench run ``test=disable``,
                                      gives                       disable, flush, swaps, segment     every run's STATUS reads
                                                                  clear and ``rst_cfg_n``, cleared
                                                                  by the enabling write and
                                                                  ``rst_core_n``; never by 8b/10b
metal-only: base layers, pins, pin    release 2.2's routed layout 0 cells added, removed, resized or sign-off ``frozen``
order, outline                                                    moved; 81 nets rerouted
spares used, within reach             every used spare within D   31, worst 21.65 um from a register ``...-check-spares``
                                      of a register of its fix    of its fix
reach left for a later change         every register within D =   15,264 of 15,264, worst 24.95 um   ``...-check-spares``
                                      25 um of every kind
flags on the scan chains              each in a chain of its      chains 16, 5, 6 and 13 at 480      ``...-shift``, floorplan
                                      domain, chains balanced     flops; shift passes on all 32      check
equivalence, routed netlist to RTL    proved                      equivalent                         sign-off ``equiv``, ``rtl``;
                                                                                                     ``...-equivalence-change``
samples per lane per cycle            16.0                        16.00                              bench run ``test=workload``
mutants caught, all / control         26 of 30 / 14 of 20         29 of 30 / 18 of 20                sign-off ``mutants``
line and branch coverage              90% each                    100% and 99.6%                     sign-off ``coverage``
project faults caught                 every one listed            11 of 11                           sign-off ``faults``
setup at SS, every mode               met                         +30.5 ps (func), +94.6 ps (shift)  sign-off ``slack``
hold at SS and FF, every mode         met                         +6.2 ps at FF, +19.6 ps at SS      sign-off ``slack``
new paths, setup SS / hold FF         met in both modes           +353.9 / +19.8 ps                  the change stage's reports
clk_core insertion, mean / every sink 260 ps / 350 ps at SS       257.2 ps / 264.5 ps                ``...-check-clocks``
skew among unscheduled clk_core flops 80 ps                       17.3 ps                            ``...-check-clocks``
clk_cfg against clk_core's mean       within 20 ps                -3.6 ps                            ``...-check-clocks``
routed arrivals against the schedule  within 25 ps                74 of 74 at SS and FF, within      ``...-check-clocks``
                                                                  +6.6 and +9.3 ps
hold-buffer area, SLVT share          under 10%, at most 32%      2.87%, 6.30%                       ``...-check-cells``
static IR drop                        3% per rail                 VDD 1.95%, VSS 2.28%               sign-off ``ir``
power on the workload                 reported                    168.8 mW at TT (macros 145.2 mW)   sign-off ``power``
DRC, LVS, routing, antennas           clean                       clean; ASAP7 has no antenna rules  sign-off
four-state check after reset          no control output unknown   passes: RTL, both netlists,        ``...-four-state``
                                                                  resets aligned and skewed
timing views at an empty top          agree with the block        every port timed alike; residual   ``...-views-check``
                                                                  -9.9 to +21.3 ps
===================================== =========================== ================================== ===========================

Closed
~~~~~~

* Release 2.3 adds lane STATUS[3], lock lost, and ID version 0x03, made on
  release 2.2's routed layout by a committed change list
  (``four_lanes_1100mhz_lock_lost/changes.csv``, generated by
  ``make_changes.py`` beside it) with 31 spares and 81 rerouted nets: no
  cell added, removed, resized or moved, and ``frozen`` keeping the base
  layers, pins, pin order and outline against release 2.2's routed layout.
* The RTL, model and bench changes are patches applied to a copy of the
  grade's sources; the bench checks the flag at every STATUS read and sets
  it in mid-record in the ``disable`` run, and the two new faults (the flag
  never set, the flag cleared by a disable) each fail it.
* The four flag flops are stitched into the shorter ``clk_core`` chains
  with an HB1 on each hop in, the chain order is written again from the
  changed netlist and carried in the hand-off folder, and the shift
  simulation passes on every chain of the changed netlist.
* Every used spare lies within D of a register of its fix, and every
  register within D of an unused spare of each kind; the spare check with
  the change list judges both and fails on a used spare out of reach.
* A fresh review read the plan before the change list was made (DR74 to
  DR83), each finding with its fix and covering test or run.
* CI runs its steps in seven lanes on 15 threads, with release 2.3's bench,
  coverage and mutants added, and passed 39 of 39 in 16.3 minutes on an
  idle machine, within the aim of about 20 minutes; no step was dropped.
  The cell and spare checks share one LEF reader.

Open
~~~~

* Sign-off's mutant draw (seed 1) put no mutant in release 2.3's new logic;
  eight hand-made variants of the flag were each caught by the bench
  (record 033). A second draw (``--seed 2``, outside sign-off) passed and put
  none there either.
* Release 2.3 leaves seven groups without some kind (68 of 75 hold every
  kind unused); the reach of every kind still holds, at 24.95 um as before.
  Lane 2's flag runs 112.1 um to the register file and lane 3's select
  108.2 um; both keep their timing (specification, Metal-only change of
  release 2.3).
* A STATUS read whose address is taken in the cycle of the enabling write
  can show the lane enabled with the previous search's lock-lost bit; the
  interface manual states it, and software reads after the write response
  (DR77).
* ``scripts/spare_plan.py`` and ``scripts/check_floorplan.py`` still read
  LEF with their own code; the cell and spare checks share
  ``scripts/lef.py``.

Release 2.2
-----------

Release 2.2 is release 2.1 built again with 75 groups of spare cells (1,950
cells, 2.06% of the standard-cell area), so that a fix after tape-out can be
made in the metal layers alone, and it takes release 2.1's place unchanged.

.. image:: layout_four_lanes_1100mhz_spares.png
   :width: 50%
   :alt: routed layout of release 2.2

The picture is release 2.2's routed layout: standard cells in grey, the
macros hatched, the monitor keep-out in red, the M8 and M9 power straps and
the spare groups framed in red, made by ``make
four-lanes-1100mhz-spares-picture``.

Sign-off
~~~~~~~~

Release 2.2 was **signed off** from one clean clone of commit eefe01d placed
beside the locked limits, with ``build/`` a link to an empty cache folder
and an empty HOME (runs/, record 031).

* ``SIGNOFF_ARGS=--record make four-lanes-1100mhz-spares-signoff`` built
  release 2.1's layout and then release 2.2 from the grade's sources to
  GDS, and ended in SIGNOFF PASS on
  ``signoff/seychelles_sde_four_lanes_1100mhz_spares.toml`` (30 checks,
  with ``lock``, ``frozen`` against release 2.1's routed layout and
  ``faults`` judged, 9 of 9 faults caught), in 51 minutes. Every own check
  passed but the scan shift, whose trace counted the 300 tied-off spare
  flops as flops off the chains. The check now reads the spare plan
  (commit 3cb26be), and on the same routed netlist, with no stage's input
  changed, it passed. ``signoff run
  signoff/seychelles_sde_four_lanes_1100mhz_spares.toml --release`` then
  passed the release bars on the same build (SIGNOFF PASS, 31 checks,
  the record matched 16 of 16, in 39 minutes).
* In the same clone, releases 2.1, 2.0, 1.1 and 1.0 came out byte for byte
  as signed off (routed DEF md5 6e0304a0…, 18cf61c0…, 43a222ad…,
  a3701a1e…).
* The metal-only stage was tried once on a scratch configuration on
  release 2.2's routed layout: the register file's write response delayed
  by one cycle with a spare NOR2, delay cell and flop, eight nets rerouted
  and no cell added, moved or resized. ``signoff run --only
  frozen,equiv,slack,routing,drc,lvs`` passed every check, with ``frozen``
  keeping the base layers, pins and outline (runs/, record 030).

Targets
~~~~~~~

The figures come from record 031's clean clone of commit eefe01d. Release
2.2 keeps release 2.1's targets, limits and bench, so the bench, coverage
and mutant figures are release 2.1's figures again. ``...-TARGET`` stands
for ``make four-lanes-1100mhz-spares-TARGET``. Timing, power and IR drop
through the SRAMs rest on their typical-only views and are estimates.

===================================== =========================== ================================== ===========================
target                                required                    measured                           from
===================================== =========================== ================================== ===========================
spare groups                          near 2% of standard-cell    75 groups of 26 cells, 1,950       ``...-check-spares``
                                      area                        cells, 254.8 um2, 2.06%
spares within reach                   every register within D =   15,264 of 15,264, worst 24.95 um   ``...-check-spares``
                                      25 um of every kind
spares present, tied, unloaded,       every planned spare         1,950 of 1,950, 3,600 inputs tied, ``...-check-spares``
unresized                                                         300 flops clocked, none loaded
metal-only stage                      tried once, judged by       passed, 8 nets, no cell added,     runs/, record 030
                                      sign-off                    moved or resized
drop-in: pins, pin order, outline     release 2.1's               unchanged                          sign-off ``frozen``, goals
clocks, func                          clk_core 909.09 ps, clk_cfg as required                        sign-off ``sdc``, ``bench``
                                      1818.18, clk_rd 833.33 ps
samples per lane per cycle            16.0                        16.00                              bench run ``test=workload``
mutants caught, all / control         26 of 30 / 14 of 20         29 of 30 / 18 of 20                sign-off ``mutants``
line and branch coverage              90% each                    100% and 99.6%                     sign-off ``coverage``
project faults caught                 every one listed            9 of 9                             sign-off ``faults``
equivalence, routed netlist to RTL    proved                      equivalent, unused spares in the   sign-off ``equiv``, ``rtl``
                                                                  netlist
setup at SS, every mode               met                         +30.6 ps (func), +94.6 ps (shift)  sign-off ``slack``
hold at SS and FF, every mode         met                         +6.2 ps at FF, +19.6 ps at SS      sign-off ``slack``
clk_core insertion, mean / every sink 260 ps / 350 ps at SS       257.1 ps / 264.3 ps                ``...-check-clocks``
skew among unscheduled clk_core flops 80 ps                       17.1 ps                            ``...-check-clocks``
clk_cfg against clk_core's mean       within 20 ps                -3.6 ps                            ``...-check-clocks``
routed arrivals against the schedule  within 25 ps                74 of 74 at SS and FF, within      ``...-check-clocks``
                                                                  +6.7 and +9.3 ps; every offset 0
hold-buffer area                      under 10% of cell area      2.87%, spares counted in           ``...-check-cells``
SLVT share                            at most 32% of cells        6.30%, spares counted in           ``...-check-cells``
utilization                           reported                    57.23% of the core less the        ``...-check-cells``
                                                                  keep-out, spares counted in
static IR drop                        3% per rail                 VDD 1.95%, VSS 2.28%               sign-off ``ir``
power on the workload                 reported                    168.8 mW at TT (macros 145.2 mW,   sign-off ``power``
                                                                  spares 0.35 mW, of it 1.6 uW
                                                                  leakage)
DRC, LVS, routing, antennas           clean                       clean; ASAP7 has no antenna rules  sign-off
placed cells                          about 50,000                85,058 routed, 1,950 of them       sign-off ``placement``
                                                                  spares (taps and fill apart)
scan chains                           32, by domain, shift passes 32 chains, shift passes, spare     ``...-shift``
                                                                  flops off the chains
four-state check after reset          no control output unknown   passes: RTL, both netlists,        ``...-four-state``
                                                                  resets aligned and skewed
timing views at an empty top          agree with the block        every port timed alike; residual   ``...-views-check``
                                                                  -9.8 to +21.2 ps
===================================== =========================== ================================== ===========================

Closed
~~~~~~

* Release 2.2 is release 2.1 with 75 spare-cell groups, placed by a
  committed plan (``four_lanes_1100mhz_spares/spare_plan.csv``, from
  ``scripts/spare_plan.py``) between placement and the tree, where
  registers are dense in each lane's slicer, clock recovery, aligner and
  decoder, the matcher, the mark queue and the register file, and none in
  the keep-out or the macro halos. Every group holds three ``clk_core``
  flops, a ``clk_cfg`` flop, gates of both senses, XOR, XNOR, AO and OA
  gates, inverters, buffers, two delay cells and its own ties.
* The reach D = 25 um is derived from the spares' and the registers'
  drive at SS, the kit's wire RC and release 2.2's endpoint slack: a
  one-gate fix at the edge of the reach costs up to 108 ps, which 92.96% of
  the ``clk_core`` endpoints keep (specification, section Spare cells).
* The spares were judged at placement and global route before the detailed
  route: placed slack unchanged, overflow 2 tracks against release 2.1's 6,
  and fewer hold buffers near the groups than in release 2.1 (runs/,
  record 029). The first plan missed the reach by 0.6 um where groups' cells
  lay off their aim, and the generator now measures the placed groups.
* The own spare check (``scripts/check_spares.py``) passes on the routed
  layout and fails on a missing spare, a loaded output, an untied input, a
  wrong clock, a resized spare, a register out of reach and a listed spare
  left tied. It takes a change's list of used spares, as do the floorplan
  and scan shift checks.
* The metal-only stage (``flow/metal_change.tcl``) was tried once on a
  scratch configuration and passed ``frozen`` (base layers, pins,
  outline), ``equiv``, timing, routing, DRC and LVS (runs/, record 030).
* A fresh review of the section found DR62 to DR73, each fixed or stated,
  with its covering run in the review table.
* Release 2.2's hand-off folder adds the spare map, and the integration
  notes give the procedure of a metal-only change.

Open
~~~~

* The reach of 25 um holds with 0.05 um to spare on release 2.2's routed
  layout. A rebuild that moves registers further fails the spare check, and
  the plan is then made again from that placement (DR70).
* One group serves one small fix. A larger one takes the next group, which
  lies beyond the reach for 2,022 registers, and a fix on ``clk_rd``, or one
  that needs a second ``clk_cfg`` flop, moves a spare flop's clock pin to
  another leaf of the tree, which must be timed again (DR64, DR71). The
  33 A5 endpoints with less than 35 ps of setup at SS can take no gate from
  a spare at any distance (DR68).
* The trial's change delays the write response by a cycle. It is not
  released, and the interface would have to state the new latency before a
  release took it.
* The 300 spare flops are clocked on every edge and take 0.35 mW at TT on
  the workload; no clock gate stands ahead of them.
* Release 2.2 has 85,058 routed cells, 1,950 of them spares.

Release 2.1
-----------

Release 2.1 is release 2.0 at ``clk_core`` 1.1 GHz (909.09 ps) and
``clk_cfg`` 550 MHz (1818.18 ps), a faster grade that drops into release
2.0's place: the same outline, pins, pin order, macros, register map and
latencies in cycles. Its RTL is release 2.0's: synthesis mapped for 909 ps and the
flow's sizing closed every path class that release 2.0's routed timing
showed short at 909 ps, so no RTL change and no skew offset was needed
(runs/, records 025 to 027). Its only source patch is the bench's
``+rd_period_ns``, which keeps ``clk_rd`` at 833.33 ps. It takes release
2.0's pins from a pin map and its outline from the same settings, and a
fresh review of its plan found DR51 to DR61 (design review).

.. image:: layout_four_lanes_1100mhz.png
   :width: 50%
   :alt: routed layout of release 2.1

The picture is release 2.1's routed layout: standard cells in grey, the
macros hatched, the monitor keep-out in red and the M8 and M9 power straps,
made by ``make four-lanes-1100mhz-picture``.

Sign-off
~~~~~~~~

Release 2.1 was **signed off**, and release 2.0 **signed off** again, from
one clean clone of commit b29fb56 placed beside the locked limits, with
``build/`` a link to an empty cache folder and an empty HOME (runs/, record
028). Release 1.1's layout came out of the same clone byte for byte, so its
sign-off of record 024 stands; ``make signoff`` was not run again.

* ``SIGNOFF_ARGS=--record make four-lanes-1100mhz-signoff`` built release
  2.0's layout and then the 1.1 GHz grade from its sources to GDS, and ended
  in SIGNOFF PASS on ``signoff/seychelles_sde_four_lanes_1100mhz.toml`` (30
  checks, with ``lock``, ``frozen`` against release 2.0's routed layout and
  ``faults`` judged, 9 of 9 faults caught), with every own check passing and
  nothing pending, in 46 minutes. ``signoff run
  signoff/seychelles_sde_four_lanes_1100mhz.toml --release`` then passed the
  release bars on the same build (SIGNOFF PASS, 31 checks, the record
  matched 16 of 16, in 43 minutes).
* ``make four-lanes-signoff`` in the same clone passed release 2.0 again,
  now with its die-area goal in the lock (SIGNOFF PASS, 30 checks, 9 of 9 faults, the record matched 16 of 16,
  every own check passing, in 40 minutes). Its routed DEF
  is byte for byte record 024's (md5 18cf61c0…).
* ``make eco-route`` in the same clone rebuilt release 1.0's layout and
  release 1.1's change on it, and release 1.1's routed DEF came out byte for
  byte as signed off in record 019 (md5 43a222ad…), as did release 1.0's
  (a3701a1e…).

Targets
~~~~~~~

The figures come from record 028's clean clone of commit b29fb56. Timing,
power and IR drop through the SRAMs rest on their typical-only views and are
estimates.

===================================== =========================== ================================== ===========================
target                                required                    measured                           from
===================================== =========================== ================================== ===========================
clocks, func                          clk_core 909.09 ps, clk_cfg as required                        sign-off ``sdc``, ``bench``
                                      1818.18, clk_rd 833.33 ps
samples per lane per cycle            16.0                        16.00, two 8b/10b and two 64b/66b  bench run ``test=workload``
                                                                  lanes
bench runs                            pass, under 40 s together   12 of 12 pass                      sign-off ``bench``
gate simulation, both netlists        every run passes            24 of 24 items                     sign-off ``gatesim``
mutants caught, all / control         26 of 30 / 14 of 20         29 of 30 / 18 of 20                sign-off ``mutants``
line and branch coverage              90% each                    100% and 99.6%                     sign-off ``coverage``
project faults caught                 every one listed            9 of 9                             sign-off ``faults``
equivalence, routed netlist to RTL    proved                      equivalent                         sign-off ``equiv``, ``rtl``
drop-in: pins, pin order, outline     release 2.0's               unchanged                          sign-off ``frozen``, goals
setup at SS, every mode               met                         +35.1 ps (func), +114.7 ps (shift) sign-off ``slack``
hold at SS and FF, every mode         met                         +7.6 ps at FF, +22.8 ps at SS      sign-off ``slack``
port budgets                          replay 380/330, marks       met; least +154.8 ps (replay_valid sign-off ``slack``
                                      500/450, AXI 900 ps         at SS)
clk_core insertion, mean / every sink 260 ps / 350 ps at SS       250.4 ps / 259.0 ps                ``make four-lanes-1100mhz-check-clocks``
skew among unscheduled clk_core flops 80 ps                       14.7 ps                            ``make four-lanes-1100mhz-check-clocks``
clk_cfg against clk_core's mean       within 20 ps                +11.1 ps                           ``make four-lanes-1100mhz-check-clocks``
routed arrivals against the schedule  within 25 ps                74 of 74 at SS and at FF, within   ``make four-lanes-1100mhz-check-clocks``
                                                                  8.6 ps; every offset 0
hold-buffer area                      under 10% of cell area      3.06%                              ``make four-lanes-1100mhz-check-cells``
SLVT share                            at most 32% of cells        6.26%                              ``make four-lanes-1100mhz-check-cells``
static IR drop                        3% per rail                 VDD 1.95%, VSS 2.27%               sign-off ``ir``
power on the workload                 reported                    168.3 mW at TT (macros 145.2 mW)   sign-off ``power``
DRC, LVS, routing, antennas           clean                       clean; ASAP7 has no antenna rules  sign-off
placed cells                          about 50,000                83,460 routed (taps and fill       sign-off ``placement``
                                                                  apart)
scan chains                           32, by domain, shift passes 32 chains, shift passes            ``make four-lanes-1100mhz-shift``
four-state check after reset          no control output unknown   passes: RTL, both netlists,        ``make four-lanes-1100mhz-four-state``
                                                                  resets aligned and skewed
timing views at an empty top          agree with the block        every port timed alike; residual   ``make four-lanes-1100mhz-views-check``
                                                                  -21.7 to +21.8 ps
===================================== =========================== ================================== ===========================

Closed
~~~~~~

* Release 2.1, the four-lane derivative at 1.1 GHz, is built from release
  2.0's sources with one bench patch (``clk_rd``'s period by plusarg) in
  release 2.0's outline and pins, taken from a pin map of release 2.0's
  routed layout. Sign-off's ``frozen`` check holds pins, pin order and
  outline to release 2.0's routed layout, and passes.
* The plan (specification, section 1.1 GHz grade) screened release 2.0's
  routed paths at 909 ps: 120 ``clk_core`` endpoints under 100 ps, 88 of
  which would fail, in A5, M7 and G4. Synthesis mapped for 909 ps and the
  flow's repair closed every class, so no RTL change was made and the
  grade's RTL is release 2.0's (runs/, record 025).
* The skew schedule was weighed at 909 ps: +30 ps on the phase registers
  bought 40 ps into the loop, but its hold buffers left the loop less slack
  than no offset, and SRAM clock pins 40 ps early nearly tripled the hold
  buffers. Every offset stays 0 (record 026), and every scheduled sink lands
  within 8.6 ps at SS and FF.
* The flow's timer and sign-off differ in extraction and in how many corners
  a session holds; for setup the flow reads 12 to 16 ps pessimistic, and
  sign-off decides (specification, section 1.1 GHz grade).
* A fresh review of the grade's plan found DR51 to DR61, each with its fix
  and covering run in the review table.
* The locked limits now hold the four-lane outline's die area for releases
  2.0 and 2.1.

Open
~~~~

* Release 2.1's bench runs at 1 fs precision, since at 1 ps the 909.09 ps
  period rounds to 910 ps and the workload reads 15.99. Its runs take about
  4 s together.
* Release 2.1 keeps release 2.0's hold repair. Neither trial form served the
  short paths better: hold repair without the smallest delay cell chained a
  third fewer cells for the same area, and SRAM clock pins moved early cut
  the hold buffers on the macro inputs but raised all hold buffers from
  5,290 to 14,229 (runs/, records 026 and 027). The cell count is above the
  estimate here too, 83,460 routed.

Release 2.0
-----------

Release 2.0, the four-lane derivative, searches all four channels at once,
with the requirements' eight readout macros on the south edge under the four
lanes.

Release 2.0 is the four-lane derivative that the requirements plan: four
decode lanes and 17 macros, with eight readout macros on the south edge
under the lanes' replay slices, four carry-state, four symbol and the mark
queue. It is release 1.1's RTL and register map at ``LANES`` = 4, from the
same committed sources: ``make four-lanes-src`` applies the patches of
``eco/`` and then those of ``four_lanes/`` to a copy, which set ``LANES`` to
4, generate no channel choice registers when every channel has a lane
(DR48), and carry the bench, cases and four-state bench at four lanes. It is
built through the whole flow in its own outline, which the specification's
rule gave at its first synthesis (54.06% of the core less the keep-out,
1.6:1, goals in its sign-off configuration), by the block's own flow
scripts, which follow the configuration (``four_lanes/config.mk``). Its
skew schedule was planned again on its own routed layouts, and every offset
is 0 (runs/, records 020 and 021). A fresh review of its plan found DR44 to
DR50, each with a fix and a covering run (design review).

.. image:: layout_four_lanes.png
   :width: 50%
   :alt: routed layout of release 2.0

The picture is release 2.0's routed layout: standard cells in grey, the
macros hatched, the monitor keep-out in red and the M8 and M9 power straps,
made by ``make four-lanes-picture``.

Sign-off
~~~~~~~~

Release 2.0 was signed off from record 024's clean clone of commit 7a51999,
and signed off again, with its die-area goal in the lock, in release 2.1's
clean clone of commit b29fb56 (record 028, section Release 2.1).

Targets
~~~~~~~

Release 2.0's figures come from record 024's clean clone of commit 7a51999.

===================================== =========================== ================================== ===========================
target                                required                    measured                           from
===================================== =========================== ================================== ===========================
samples per lane per cycle            16.0                        16.00, two 8b/10b and two 64b/66b  bench run ``test=workload``
                                                                  lanes
bench runs                            pass, under 40 s together   12 of 12 pass in 6.2 s             sign-off ``bench``
gate simulation, both netlists        every run passes            24 of 24 items                     sign-off ``gatesim``
mutants caught, all / control         26 of 30 / 14 of 20         29 of 30 / 18 of 20                sign-off ``mutants``
line and branch coverage              90% each                    100% and 99.6%                     sign-off ``coverage``
project faults caught                 every one listed            9 of 9                             sign-off ``faults``
equivalence, routed netlist to RTL    proved                      equivalent                         sign-off ``equiv``, ``rtl``
setup at SS, every mode               met                         +34.6 ps (func), +106.7 ps (shift) sign-off ``slack``
hold at SS and FF, every mode         met                         +5.4 ps at FF, +12.2 ps at SS      sign-off ``slack``
outline                               54% in a 1.6:1 rectangle    54.06% at the first synthesis,     ``make four-lanes-check-floorplan``,
                                                                  core 250.992 x 156.870 um          sign-off goals
placed cells                          about 50,000                82,757 routed, 70,825 at placement ``make four-lanes-check-cells``,
                                                                  (taps and fill apart)              the placement step
clk_core insertion, mean / every sink 260 ps / 350 ps at SS       229.7 ps / 242.0 ps                ``make four-lanes-check-clocks``
skew among unscheduled clk_core flops 80 ps                       20.1 ps                            ``make four-lanes-check-clocks``
clk_cfg against clk_core's mean       within 20 ps                +9.5 ps                            ``make four-lanes-check-clocks``
routed arrivals against the schedule  within 25 ps                74 of 74 at SS and at FF, within   ``make four-lanes-check-clocks``
                                                                  10.5 ps; every offset 0
hold-buffer area                      under 10% of cell area      2.92%                              ``make four-lanes-check-cells``
SLVT share                            at most 32% of cells        6.23%                              ``make four-lanes-check-cells``
static IR drop                        3% per rail                 VDD 1.88%, VSS 2.20%               sign-off ``ir``
power on the workload                 reported                    161.1 mW at TT (macros 139.9 mW)   sign-off ``power``
DRC, LVS, routing, antennas           clean                       clean; ASAP7 has no antenna rules  sign-off
scan chains                           32, by domain, shift passes 32 chains of 461 to 492 flops      ``make four-lanes-shift``
four-state check after reset          no control output unknown   passes: RTL, both netlists,        ``make four-lanes-four-state``
                                                                  resets aligned and skewed
timing views at an empty top          agree with the block        every port timed alike; residual   ``make four-lanes-views-check``
                                                                  -7.2 to +22.2 ps
===================================== =========================== ================================== ===========================

Closed
~~~~~~

* The four-lane derivative is built through the whole flow from release
  1.1's sources at four lanes, in its own outline, by the block's scripts,
  which now follow the configuration (outline, scan split, constraints,
  schedule, margins, views). Release 1.1's routed DEF is unchanged by that
  work: its md5 was 43a222ad… before it and in record 024's clean clone.
* The outline by the specification's rule at the first synthesis (54.06%,
  core 250.992 x 156.870 um, 1.6:1), the floorplan from the data flow
  (eight readout macros under the lanes' replay shares, four carry-state
  columns, four symbol macros and the mark queue on the north edge), the
  pins with each channel in its lane's share, the power grid and 48 feed
  points, judged at placement and global route before the route (runs/,
  record 020). The floorplan and scan check passes on the routed layout.
* The skew schedule was planned on the derivative's routed layouts: the
  block's +60 ps on R3 bought 51 to 58 ps into the loop but its 18 to 23
  hold buffers a lane took more back, so every offset is 0, costs no hold
  buffer and lands within 10.5 ps at SS and FF (records 020, 021).
* Hold repair adds only what the corners need: no margin before the
  detailed route and 2 ps after it, against 10, 10 and 5 ps, which bought
  2.4 to 2.7 ps for 113 buffers (record 022).
* The bench at four lanes: the workload with two 8b/10b and two 64b/66b
  lanes at 16 samples per lane per cycle, the ``channel`` run with every
  lane on its own channel and the writes that must be ignored, and every
  reset alone, together, in mid-traffic and with an access in the first
  cycle after it, at its minimum length. Mutants and coverage pass on it,
  and two survivors got better tests.
* Sign-off judges the project's faults: nine committed bad inputs, each
  planted in the derivative's sources, fail the bench run or the four-state
  check that they name.
* The review of the derivative's plan (DR44 to DR50): each finding has its
  fix and a covering run or check in the review table.

Open
~~~~

* The derivative's sources are release 1.1's with two RTL patches: ``LANES``
  = 4, and no channel choice registers where no channel is spare (DR48). The
  second takes the other branch at three lanes, but release 1.1's sources
  stay as signed off, so it joins them at their next change. Release 1.1's
  four bad inputs of the channel rules have no logic to act on at four
  lanes and are not among the derivative's faults.
* Placed cells exceed the requirements' estimate of about 50,000, which was
  made for four lanes: the derivative has 70,825 at placement and 82,757
  routed (taps and fill apart), release 1.1 65,515 routed with three lanes.
  The locked ``cells`` limit of 100,000 is twice the estimate; it bounds
  only the size check.

Release 1.1
-----------

In release 1.1 each of the three lanes decodes its own channel or channel 3,
as software chooses, so any three of the four channels are searched at once.
Release 1.1 stays as it was: ``rtl/`` and the flow rebuild release 1.0's
layout, and ``make eco-route`` makes release 1.1's change on it.

.. image:: layout.png
   :width: 50%
   :alt: routed layout of release 1.1

The picture is release 1.1's routed layout: standard cells in grey, the
macros hatched, the monitor keep-out in red and the M8 and M9 power straps,
made by ``make picture``.

Targets
~~~~~~~

The figures come from the clean clone of commit 9f0dcf6 that signed
release 1.1 off (runs/, record 019).

===================================== =========================== ================================== ===========================
target                                required                    measured                           from
===================================== =========================== ================================== ===========================
samples per lane per cycle            16.0                        16.00                              bench run ``test=workload``
bench runs                            pass, under 40 s together   12 of 12 pass                      sign-off ``bench``
gate simulation, both netlists        every run passes            24 of 24 items                     sign-off ``gatesim``
mutants caught, all / control         26 of 30 / 14 of 20         30 of 30 / 19 of 20                sign-off ``mutants``
line and branch coverage              90% each                    100% and 99.8%                     sign-off ``coverage``
equivalence, routed netlist to RTL    proved                      equivalent                         sign-off ``equiv``, ``rtl``
setup at SS, every mode               met                         +46.5 ps (func), +101.7 ps (shift) sign-off ``slack``
hold at SS and FF, every mode         met                         +11.9 ps at FF, +30.9 ps at SS     sign-off ``slack``
starting utilization                  54% in a 1.6:1 rectangle    53.96% at freeze; 57.07% routed    ``make check-cells``
placed cells                          about 50,000                65,515 (taps and fill apart)       ``make check-cells``
clk_core insertion, mean / every sink 260 ps / 350 ps at SS       227.9 ps / 293.8 ps                ``make check-clocks``
skew among unscheduled clk_core flops 80 ps                       12.6 ps                            ``make check-clocks``
clk_cfg against clk_core's mean       within 20 ps                -3.3 ps                            ``make check-clocks``
routed arrivals against the schedule  within 25 ps                56 of 56 at SS, within 16.2 ps;    ``make check-clocks``
                                                                  56 of 56 at FF, within 16.2 ps
hold-buffer area                      under 10% of cell area      3.45%                              ``make check-cells``
SLVT share                            at most 32% of cells        6.20%                              ``make check-cells``
static IR drop                        3% per rail                 VDD 2.14%, VSS 2.26%               sign-off ``ir``
power on the workload                 reported                    124.1 mW at TT (macros 106.8 mW)   sign-off ``power``
DRC, LVS, routing, antennas           clean                       clean; ASAP7 has no antenna rules  sign-off
frozen outline, pins and cells        unchanged                   pins, order and outline kept, no   sign-off ``frozen``, goal
                                                                  frozen cell moved                  ``cells_moved``
scan chains                           32, by domain, shift passes 32 chains of 355 to 380 flops      ``make shift``
four-state check after reset          no control output unknown   passes: RTL, both netlists,        ``make four-state``
                                                                  resets aligned and skewed
===================================== =========================== ================================== ===========================

The block is one flat level in every configuration, so the flat-timing
script that a hierarchy needs does not apply: sign-off's own timing is
already flat.

Closed
~~~~~~

* Release 1.1's items stay closed as record 019 gives them: the channel
  select (DR34) and its review (DR35 to DR43), the change made on release
  1.0's frozen layout with no frozen cell moved, and its margins.

Open
~~~~

* The flush model does not hold release 1.1's channel choice. Its crossing
  is checked by the bench's ``channel`` run, sign-off's crossings check and
  the four-state check, but no model explores every interleaving of it; the
  review suggested one (DR35), which was not written. The derivative holds
  no choice.
* Two lanes (two spare channels) are not built; the RTL and the scripts
  keep the size.
* Release 1.1's R3 offset bought 59 to 65 ps into the phase loop at SS, but
  hold repair then put 22 or 23 hold buffers ahead of each lane's phase
  registers. Its tree is release 1.0's and is kept. The derivative's new
  tree weighed the offset again and takes none (runs/, records 020 and
  021).

Release 1.0
-----------

Release 1.0 is commit 3584ed0 (record 016). ``signoff/seychelles_sde.toml``
stays release 1.0's configuration.

Open
~~~~

* The minimum reset lengths and the PEND guard hold while neither clock's
  period exceeds 2.25 times the other's (DR29); nothing checks that beyond
  the statement.
* ``make model`` takes about six minutes on four threads; the flush model
  at four entries (``make model-depth4``, 15 minutes) is outside it.
  Neither runs in CI.
* The IR drop counts for each macro its Liberty power and the requirements'
  figure added together, as the sign-off configuration's macro powers are
  added to Liberty's, where the requirements give the figures alone; the
  drop is pessimistic on that basis. The kit has no antenna rules.

Building the releases
---------------------

``make signoff`` rebuilds release 1.0's layout and release 1.1's change on
it to GDS from a clean checkout, runs the whole ``signoff run`` of release
1.1's configuration and then the project's own checks: equivalence of the
routed netlist with the changed RTL, floorplan and scan targets, clock
insertion, skew and schedule at SS and FF, hold-buffer area and SLVT share,
the shift simulation on the routed netlist, the four-state check on the
changed RTL, the netlist that the layout took on and the routed netlist and
with skewed resets, the hand-off folder with its reports, and the views
read at an empty top. ``make four-lanes-signoff`` does the same for the
four-lane derivative: its whole flow to GDS, the whole ``signoff run`` of
its configuration, with its faults, and the same own checks on its routed
layout. ``make four-lanes-1100mhz-signoff`` does the same for the 1.1 GHz
grade, after building release 2.0's layout, against which its ``frozen``
check compares, and ``make four-lanes-1100mhz-spares-signoff`` for release
2.2 after building release 2.1's, with the spare check among its own
checks. ``make four-lanes-1100mhz-lock-lost-signoff`` builds release 2.2's
layout, makes release 2.3's change on it and synthesizes the patched RTL,
runs the whole ``signoff run`` of its configuration, and then the same own
checks on the changed layout, with the change list given to the spare and
floorplan checks, the shift simulation on the new chain order, and the
equivalence check with the used spare flops named as their registers. A failing own check whose key stands in signoff/pending is reported
as open; signoff/pending is empty. ``SIGNOFF_ARGS=--record`` renews
runs/signoff.csv.

``make four-lanes-TARGET`` makes any target below in the four-lane
configuration, in ``build/four_lanes``, after ``make four-lanes-src`` has
made its sources (release 1.1's with the patches of ``four_lanes/``), and
``make four-lanes-1100mhz-TARGET`` in the grade's, in
``build/four_lanes_1100mhz`` (release 2.0's sources with the patch of
``four_lanes_1100mhz/``), and ``make four-lanes-1100mhz-spares-TARGET`` in
release 2.2's, in ``build/four_lanes_1100mhz_spares`` (the grade's sources),
where ``make four-lanes-1100mhz-spares-spares`` places the spares, ``make
four-lanes-1100mhz-spares-check-spares`` checks them and ``make
four-lanes-1100mhz-spares-spare-plan`` writes the plan again from release
2.1's placement. ``make four-lanes-1100mhz-lock-lost-TARGET`` works in
release 2.3's configuration, in ``build/four_lanes_1100mhz_lock_lost``
(the grade's sources with the patches of ``four_lanes_1100mhz_lock_lost/``),
where ``change`` applies the change list to release 2.2's routed layout
with its reports at SS and FF in both modes and the chain order,
``change-list`` writes the list again from that layout, and
``equivalence-change`` proves the changed netlist. ``make
shift-order-broken`` shows the chain order failing on a broken chain.
``make spares-trial-signoff`` makes and judges the
metal-only trial on release 2.2's routed layout, and ``make
spares-trial-broken`` shows the stage refusing a wrong change list.
``make four-lanes-1100mhz-pin-map`` writes the
grade's pin map from release 2.0's routed layout, and ``make
report-classes`` lists the ``clk_core`` endpoints under a slack limit by the
units that they run between.
Targets: ``make synth``, ``make floorplan``, ``make place``, ``make cts``,
``make route`` (release 1.0's, or with ``four-lanes-`` the derivative's,
DEF, netlist, SPEF and GDS), ``make equivalence`` (the placed netlist),
``make equivalence-routed`` (the derivative's routed netlist), ``make
early``, ``make check-floorplan``, ``make eco-src`` (the sources with the
patches of ``eco/`` applied, in ``build/eco/src``), ``make eco-synth``,
``make eco-netlist``, ``make eco-route`` (release 1.1's change on the
routed layout), ``make eco-equivalence``, ``make eco-bench``, ``make
bench``, ``make views`` (the hand-off folder: GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF, constraints by mode, the skew schedule with
its routed-against-planned report at SS and FF, the hold-buffer report and a
manifest), ``make views-check`` (the views read at an empty top against the
routed block, at SS, TT and FF in both modes), ``make check-clocks``,
``make check-cells``, ``make shift``, ``make four-state``
(``FOUR_STATE_ROOT=build/eco/src`` for release 1.1), ``make
report-offsets`` (the R3 loops with and without the offset), ``make
congestion``, ``make bump-sources`` (the IR feed points), ``make picture``
(the routed layout and the lanes' floorplan), ``make units`` (cells by
unit), ``make model`` (the Murphi models, outside CI; needs Debian's
``rumur``). ``build/`` may be a link to a cache folder; each stage is redone
only when the content of its inputs changes. ``python3 model/gen_cases.py``
regenerates the cases in tests/cases from the reference model, for the
``LANES`` that the top's parameter sets.

The files of each release beside the common sources:

* eco/: release 1.1's change: the RTL, bench and four-state patches, the
  bench's design file, the changed registers and pins whose cones the
  netlist takes, the scripts that build that netlist and place, clock and
  stitch the new cells, the crossing and layout constraints and the skew
  schedule.
* four_lanes/: the four-lane derivative: its patches (``LANES``, the
  channel choice registers, bench, cases and four-state bench), its flow
  settings, mode constraints, skew schedule and the bench's design file.
* four_lanes_1100mhz/: the 1.1 GHz grade: its bench patch, flow settings,
  mode constraints, skew schedule, pin map and the bench's design file.
* four_lanes_1100mhz_spares/: release 2.2: its flow settings and spare
  plan, and in ``trial/`` the metal-only trial's RTL patch, change list and
  make rules.
* four_lanes_1100mhz_lock_lost/: release 2.3: its RTL, model, bench and
  four-state bench patches, flow settings, the change list and the register
  names with their generator, and the bench's design file.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make check``, which CI runs through ``.ci/run`` on 15 threads, runs its
steps in seven lanes side by side. Layout steps that
share a build folder stay in one lane and in order: releases 1.0 and 1.1
take a lane of two threads, and releases 2.0 and 2.1, whose two early
sign-off runs take longest, a lane of three. Each bench with its coverage
and mutants starts a lane of two threads, and release 2.2's layout steps
follow release 1.0's bench, the shortest. By configuration the steps are:

============================ ==============================================================================
configuration                steps
============================ ==============================================================================
release 1.0's sources        the reference model's tests, the bench with coverage and mutants, the flow
                             through global placement, equivalence of the placed netlist with the RTL, an
                             early sign-off on the placed layout, the floorplan and scan check, the shift
                             simulation, the four-state check on the RTL with the resets aligned and
                             skewed, and the floorplan check (on a grown outline), the shift simulation,
                             the four-state check (without a reset, and without the flush rule for both
                             resets) and the layout checks each failing on its committed bad input
release 1.1                  the patched reference model's tests, the bench with coverage and mutants on
                             the changed RTL, the change on the routed layout, equivalence of the routed
                             netlist with the changed RTL, the four-state check on the changed RTL, and
                             the four-state check failing on a copy that loads the channel copy only
                             while open
release 2.0 (four lanes)     the reference model's tests at four lanes, ``signoff run --only
                             lock,design,bench,coverage,mutants`` on its configuration, its synthesis and
                             flow through global placement, equivalence of that netlist with the RTL, an
                             early sign-off on the placed layout, the floorplan and scan check, the shift
                             simulation on the placed netlist and the four-state check on its RTL
release 2.1 (1.1 GHz)        ``signoff run --only lock,design,bench,coverage,mutants`` on its
                             configuration, its synthesis and flow through global placement in release
                             2.0's pins, equivalence of that netlist with the RTL, an early sign-off on the
                             placed layout, and the floorplan and scan check
release 2.2 (spare cells)    its flow through the spare stage, the spare check, the floorplan and scan
                             check and the shift simulation on the spared layout
release 2.3 (lock lost)      ``signoff run --only lock,design,bench,coverage,mutants`` on its
                             configuration, with the patched RTL
============================ ==============================================================================

It ends with a ``N passed, N failed`` line, and fails where a step started
and gave no result. On a clean clone of commit 9d61d85 with an empty HOME
and the machine otherwise idle, ``.ci/run`` passed 39 of 39 steps in 16.3
minutes on 15 threads, the longest lane being release 2.3's bench with its
mutants (14.6 minutes; runs/, record 034). Before the lanes, on a clean clone of commit
5442707 with an empty HOME, ``.ci/run`` passed 37 of 37 steps in 29.4
minutes on eight threads, with nothing else running, and on one of eefe01d,
before the spared netlist's shift step, 36 of 36 in 34.1 minutes at lower
priority beside release 2.2's sign-off (runs/, record 031). On a clean clone of commit 87ed6e5 it passed 33 of 33
steps in 31.5 minutes on eight threads (benches 29.7 minutes, layouts 31.1 minutes),
while release 2.1's sign-off run took the rest of the machine's 15 cores
and the CI run had the lower priority (runs/, record 028). That is over the
aim of about 25 minutes. The grade added 7.4 minutes of bench and mutants
and 7.5 minutes of layout steps to the two groups. On the commit that
copied the lock in, before the grade's steps, ``.ci/run`` passed 28 of 28
in 20.6 minutes while layout work shared the machine. Neither run was on a
quiet machine.
