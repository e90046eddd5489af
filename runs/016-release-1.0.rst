016: release 1.0
================

The release run rebuilt the layout of run 015 from a clean clone of commit
3584ed0, with ``build/`` empty and an empty HOME, by
``SIGNOFF_ARGS=--record make signoff`` on eight threads, and then ran
``signoff run signoff/seychelles_sde.toml --release``. The record option
wrote this run's figures to runs/signoff.csv, which the next commit holds.

``make signoff`` took 1,600 s (26.7 minutes) and ended:

::

  PASS  bench        17 of 17 items passed, 764 s
  PASS  ir           2 of 2 items passed, 971 s
  PASS  drc          3 of 3 items passed, 1255 s
  PASS  gatesim      24 of 24 items passed, 1267 s
  PASS  mutants      2 of 2 items passed, 1370 s
  PASS  goals        11 of 11 items passed, 0 s
  figures: bench_lane_samples_per_cycle=16 synth_cells=54687 die_area_um2=30988
    core_area_um2=30212 cell_area_um2=9255 wire_length_um=4.4718e+05 power_mw=123.02
    setup_slack_ns=0.043681 hold_slack_ns=0.009773 timed_endpoints=50686
  SIGNOFF PASS seychelles_sde: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks and sign-off: 0 failed, 0 open

Every own check passed: floorplan and scan targets, clock insertion, skew
and schedule (at SS; FF reported), hold-buffer area and SLVT share, the
shift simulation on the routed netlist, the four-state check on the RTL,
the synthesized and the routed netlist and with skewed resets, the hand-off
folder with its schedule and hold-buffer reports, and the views read at an
empty top. The routed layout and every figure equal those of run 015.

The release run took 1,252 s (20.9 minutes) and ended:

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS seychelles_sde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars passed, with nothing open: signoff/pending is empty and
the record of this run's figures matched within 2%. Together the two runs
took 47.5 minutes.

Not checked or not applicable: the lock (a clean clone has no copy of the
locked limits beside it; the copy in signoff/ was compared when the limits
were copied in), frozen views, antennas (the kit has no rules), rebuilt
views, levels (one flat block) and faults. The mutants' control draw has
one survivor, the register file's write-response delay without its reset,
which is equivalent at the ports under the minimum reset length (README,
Open). The schedule at FF is reported and not judged.

``make check`` at commit 3584ed0 fails the reference model's test that the
committed cases are current, because two test fixtures of the views check
were folders in tests/cases; the next commit made them files, and
``make check`` on a clean clone of it passed 14 of 14 steps in 8.5 minutes.
Nothing in the design or the layout changed.
