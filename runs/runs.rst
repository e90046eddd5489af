Runs
====

Figures are at the slow corner (SS, 0.63 V, 100 C), with ideal clocks and
placement estimates of the wires up to run 011, propagated clocks from run 012
on, and the flow's own extraction from run 013 on. WNS and TNS are the setup
slack of ``clk_core``, the clock with the least margin; ``clk_rd`` and
``clk_cfg`` meet in every run, with the margins given in the records. A
positive WNS is the worst slack. Up to run 011, hold is read before the clock
tree, so it only shows the exposure; from run 012 on it is the worst at SS and
FF. Overflow is that of global routing, where it was run. The DRC count is
that of the router's checker after detailed routing (before run 013, of a
trial route of the placed design without a clock tree). Area is standard-cell
area, macros aside. Runs 001 to 005 have four lanes, runs 006 to 009 two, and
runs from 010 to 019 three. Runs from 017 to 019 make release 1.1's change
on release 1.0's routed layout; their overflow is that of the change's
incremental global route once the new cells are placed. Runs from 020 on
build the four-lane derivative (release 2.0) through the whole flow in its
own outline; their overflow is that of the route step's global route.
Runs from 025 on build release 2.1, the four-lane derivative at 1.1 GHz
(``clk_core`` at 909.09 ps), in release 2.0's outline and pins. Runs from
029 on build release 2.2, release 2.1 with spare-cell groups, in release
2.1's outline and pins; run 030 makes a metal-only change on release 2.2's
routed layout, and its incremental global route reports no overflow
figure. Runs from 032 on make release 2.3's metal-only change on release
2.2's routed layout, with the same incremental route. Run 035 measures release
2.3's routed layout for power. Runs from 036 on build release 2.4, release
2.3's function with a clock gate on each macro clock pin, through the whole
flow in release 2.3's outline and pins. Run 038 checks release 2.4's gates
on the RTL and proves the issue unit's rules, with no layout.

====================================== =============== ========== ========== ================ ======== ===== ===============
run                                    stage reached   WNS (ps)   TNS (ps)   hold (ps)        overflow DRC   area (um2)
====================================== =============== ========== ========== ================ ======== ===== ===============
:doc:`001-first-synthesis`             synthesis       -201 (est) n/a        n/a              n/a      n/a   11,373 after scan mapping
:doc:`002-first-placement`             placement       -34.0      -252.0     n/a              n/a      n/a   13,080
:doc:`003-placement`                   placement       -28.8      -126.0     -5.6 (366 ends)  n/a      n/a   13,050
:doc:`004-met-at-placement`            global route    +18.0      0          -4.7 (362 ends)  0        n/a   12,378
:doc:`005-ci`                          placement       +50.4      0          -4.7 (341 ends)  n/a      n/a   12,933
:doc:`006-two-lanes`                   trial route     +58.7      0          -6.7 (298 ends)  2        0     6,122
:doc:`007-scan-placeholders`           placement       +39.6      0          -6.7 (215 ends)  n/a      n/a   6,811 with tied placeholders
:doc:`008-macro-pins-on-tracks`        trial route     +58.7      0          -6.7 (298 ends)  2        0     6,122; 3 and 4 lanes also route with 0 DRC
:doc:`009-ci-two-lanes`                placement       +58.7      0          -6.7 (298 ends)  n/a      n/a   6,122
:doc:`010-three-lanes`                 placement       +49.8      0          -6.7 (298 ends)  n/a      n/a   8,799
:doc:`011-scan-chains`                 placement       +56.1      0          +9.4             n/a      n/a   8,847
:doc:`012-clock-trees`                 clock tree      +11.2      0          +10.0 (FF)       n/a      n/a   9,199
:doc:`013-first-signoff`               GDS, sign-off   +57.9      0          +7.7 (FF)        0        0     9,298
:doc:`014-power-grid`                  GDS, sign-off   +31.3      0          +9.2 (FF)        0        0     9,328; sign-off PASS
:doc:`015-flush-power-up`              GDS, sign-off   +29.7      0          +9.8 (FF)        0        0     9,255; physical checks pass
:doc:`016-release-1.0`                 release         +29.7      0          +9.8 (FF)        0        0     9,255; SIGNOFF PASS
:doc:`017-channel-network`             change, route   +29.5      0          +8.1 (FF)        142      0     two-input network kept; four-input +12.1 ps, overflow 5,417
:doc:`018-channel-select-change`       change, GDS     +32.5      0          +12.3 (FF)       38       0     9,482; frozen cells unmoved
:doc:`019-release-1.1`                 release         +32.5      0          +12.3 (FF)       38       0     9,482; SIGNOFF PASS, lock judged
:doc:`020-four-lanes-first-layout`     GDS             +25.0      0          +6.8 (FF)        0        0     12,135; four lanes, +60 ps on R3
:doc:`021-four-lanes-schedule`         GDS             +26.7      0          +7.6 (FF)        0        0     12,096; schedule without offsets
:doc:`022-four-lanes-hold-margins`     GDS, sign-off   +22.2      0          +5.2 (FF)        0        0     12,085; no hold margin before the route
:doc:`023-four-lanes-no-spare-channel` GDS             +22.7      0          +6.6 (FF)        0        0     12,098; no channel choice registers
:doc:`024-release-2.0`                 release         +22.7      0          +6.6 (FF)        0        0     12,098; SIGNOFF PASS, faults judged
:doc:`025-grade-first-layout`          GDS, timing     +19.2      0          +7.4 (FF)        0        0     12,157; 1.1 GHz, release 2.0's pins
:doc:`026-grade-schedule`              GDS             +19.4      0          +6.4 (FF)        0        0     12,112; phase registers +30 ps
:doc:`026-grade-schedule`              GDS             +14.8      0          +8.7 (FF)        0        0     13,041; SRAM clock pins 40 ps early
:doc:`027-grade-hold-repair`           GDS             +19.5      0          +8.5 (FF)        0        0     12,149; hold repair without HB1
:doc:`028-release-2.1`                 release         +19.2      0          +7.4 (FF)        0        0     12,157; SIGNOFF PASS, frozen judged
:doc:`029-spares-first-layout`         GDS, sign-off   +45.1      0          +7.0 (FF)        0        0     12,447; 70 spare groups, reach missed by 0.6 um
:doc:`029-spares-first-layout`         GDS             +18.7      0          +6.2 (FF)        0        0     12,375; 75 spare groups, spares 2.06%
:doc:`030-metal-only-trial`            GDS, sign-off   +18.7      0          +6.2 (FF)        n/a      0     12,375; metal-only change, 8 nets, frozen base layers
:doc:`031-release-2.2`                 release         +18.7      0          +6.2 (FF)        0        0     12,375; SIGNOFF PASS, frozen and faults judged
:doc:`032-lock-lost-probe`             change, GDS     +18.6      0          +4.1 (FF)        n/a      0     12,375; dry-run list, the hop into lane 0's flag at +4.1 ps
:doc:`033-lock-lost-change`            change, GDS     +18.6      0          +8.4 (FF)        n/a      0     12,375; committed list, 31 spares, 81 nets, frozen base
:doc:`034-release-2.3`                 release         +18.6      0          +8.4 (FF)        n/a      0     12,375; SIGNOFF PASS, frozen and faults judged
:doc:`035-power-screen`                power           +18.6      0          +8.4 (FF)        n/a      0     12,375; 168.8 mW at TT, readout reads 20.8% of cycles
:doc:`036-low-power-first-layout`      GDS, sign-off   +58.7      0          +7.1 (FF)        0        0     12,485; 30 macro clock gates, 94.2 mW at TT
:doc:`037-release-2.4`                 release         +58.7      0          +7.1 (FF)        0        0     12,485; SIGNOFF PASS, frozen, faults and power goal judged
:doc:`038-gate-monitor`                RTL, proof      n/a        n/a        n/a              n/a      n/a   gate monitor, gate cases and issue proof; 37 of 38 variants caught, 1 equivalent
:doc:`039-mark-space`                  GDS, sign-off   +32.5      0          +5.7 (FF)        0        0     12,477; mark-space mend, scan_en timed in shift, walk bounded, port loads buffered
:doc:`040-release-2.4-mended`          release         +32.5      0          +5.7 (FF)        0        0     12,477; SIGNOFF PASS, frozen, faults (14) and power goal judged
====================================== =============== ========== ========== ================ ======== ===== ===============
