019: release 1.1
================

Release 1.1 is release 1.0's block with the per-lane channel select made on
its routed layout (records 017 and 018). The release was built and signed
off from a clean clone of commit 9f0dcf6, placed beside the locked limits so
that sign-off's ``lock`` check judges them, with ``build/`` a link to an
empty cache folder and an empty HOME, on eight threads.

``SIGNOFF_ARGS=--record make signoff`` rebuilt release 1.0's layout (the
same DEF as record 016's flow gives: +29.7 ps setup at SS, +9.8 ps hold at
FF in the flow's report), made the change on it, ran the whole sign-off of
``signoff/seychelles_sde_eco.toml`` and then the project's own checks. It
took 1,969 s (32.8 minutes) and ended:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 218 s
  PASS  slack        36 of 36 items passed, 386 s
  PASS  bench        17 of 17 items passed, 697 s
  PASS  ir           2 of 2 items passed, 1153 s
  PASS  gatesim      24 of 24 items passed, 1330 s
  PASS  drc          3 of 3 items passed, 1346 s
  PASS  mutants      2 of 2 items passed, 1491 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF PASS seychelles_sde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks and sign-off: 0 failed, 0 open

Every own check passed: equivalence of the routed netlist with the changed
RTL, floorplan and scan targets on the changed layout, clock insertion,
skew and schedule at SS and FF, hold-buffer area and SLVT share, the shift
simulation through the 32 chains of the routed netlist, the four-state
check on the changed RTL, on the netlist that the layout took on and on the
routed netlist, with the resets skewed, the hand-off folder and the views
read at an empty top. The record option wrote the figures of
``seychelles_sde_eco`` to runs/signoff.csv.

Then ``signoff run signoff/seychelles_sde_eco.toml --release`` judged the
release bars on the same build in 1,469 s (24.5 minutes):

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        17 of 17 items passed, 344 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS seychelles_sde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock was judged and passed in both runs (record 016 had it not
applicable). The record of the figures matched; signoff/pending is empty.
The bench runs together took 34.8 s in the first run and 34.0 s in the
release run, against the 40 s guide (release 1.0: 42 s).

================================== ======================== ===============================
figure                             release 1.0 (record 016) release 1.1
================================== ======================== ===============================
setup at SS, func / shift          +43.7 / +101.4 ps        +46.5 / +101.7 ps
hold at FF / SS                    +9.8 / +19.8 ps          +11.9 / +30.9 ps
hold at the ports at FF            +3.4 ps                  +18.6 ps, ``replay_data[277]``
standard-cell area                 9,255 um2                9,482 um2
placed cells (taps and fill apart)                          65,515
synthesized cells                  54,687                   58,730
clk_core insertion, mean / latest  227.5 / 293.7 ps         227.9 / 293.8 ps
skew, unscheduled clk_core flops   11.9 ps                  12.6 ps
schedule, worst miss at SS / FF    7.4 ps / -28.3 ps        16.2 / -16.2 ps, 56 of 56 each
hold buffers                       2.73%                    3.45%
SLVT share                         6.39%                    6.20%
IR drop, VDD / VSS                 2.12% / 2.25%            2.14% / 2.26%
power on the workload at TT        123.0 mW                 124.1 mW (macros 106.8 mW)
line / branch coverage                                      100% / 99.8%
mutants, all / control                                      30 of 30 / 19 of 20
================================== ======================== ===============================

Timing, power and IR drop through the SRAMs rest on their typical-only
views and are estimates. The port hold of release 1.0 is the figure its
README gives; release 1.1's is sign-off's timing at FF.

Not applicable: antennas (the kit has no rules), rebuilt views, levels (one
flat block) and faults (no fault case is listed for sign-off; the project's
own bad inputs run through ``make check`` and the own checks). The control
draw's one survivor is the register file's write-response delay without its
reset, as in release 1.0. Of the draw, one mutant fell in the new logic
(the CHANNEL write's legality) and the ``channel`` run caught it.

The next commits change two of release 1.1's reference-model tests (they
still expected an enable written while a choice was pending to stand, which
the specification refuses) and documents; nothing that the layout or
sign-off reads.
