038: gate monitor and issue proof
=================================

Two hand-made variants of release 2.4's gate enables passed every check of
record 037, because the wrapper assertions only fail an access at a shut
gate and the locked workload has no cycle in which either variant opens a
gate it should not. This record adds the checks for the other direction. No
source of any layout changed, so release 2.4's sign-off (record 037) stands.

Gate monitor and gate cases
---------------------------

The gate monitor holds each of the 30 gate enables equal to its macro's
access enable at every edge of the port's clock (tb/README.rst, Macro clock
gates). Beside each of the bench's 12 runs on release 2.4's RTL it found no
mismatch, and on the workload its counts equal the duties of the
specification (3,900, 67, 436 to 1,241, 256 and 157 enabled cycles). The
directed gate cases ran 6,886 ns, sent 2,559 beats and compared 41 marks
exactly, and every gate was seen open and shut:

.. code-block:: text

   gate cases: lane 2: beats in I0 while disabled 166
   gate cases: lane 2: replay_first beats in I0 while disabled 5
   gate cases: lane 0: replay_first beat, then a beat of a segment never started 2
   gate cases: lane 1: replay_first beat, then a beat of a cleared segment 1
   gate cases: lane 0: beats in I0 with i0_flush set 0, replay_first beat with another tag in the next cycle 0
   gate cases: pins seen both open and shut 30 of 30
   GATE CASES PASS
   GATE EXACT PASS: 30 pins, gate enable equal to the access enable in every checked cycle

With the variant ``readout_read_unqualified`` the monitor failed at once:

.. code-block:: text

   ERROR: tb/gate_exact_monitor.sv:145: gate exact: lanes[2].u_readout_low read gate open without access

Beside the bench it also fails that variant in the ``disable``,
``reset_cfg`` and ``short_runs`` runs. The counts of the last line above
stayed 0 in every run, which the proof below explains.

Issue proof
-----------

``formal/issue_rules.sv`` states eight rules over the issue unit and one
lane, every input free, and PDR proves all eight in about 5 s, with the four
covers reached (steps 14 to 22):

.. code-block:: text

   issue proof: 8 of 8 assertions proved, 4 of 4 covers reached
   ISSUE PROOF PASS

Plain k-induction to depth 24 could not prove ``swap_on_change``, since
idle stretches can be of any length. On a copy with a swap hold of one cycle
the proof fails:

.. code-block:: text

   ISSUE PROOF FAIL: prove FAIL, cover PASS, counterexample to same_tag_after_first swap_spacing

In that trace a first beat of tag 0x39 is issued as a swap at step 13 and a
beat of tag 0x24 as a swap at step 14. Two more edits, run once outside the
targets, failed the rules they break: taking ``is_open`` out of the issue
condition failed both flush rules, and taking the first flag out of the swap
condition failed ``swap_on_change``. On the variant
``tag_ahead_set_any_tag`` all eight rules hold, ``lane_tag_ahead`` among
them, so that variant is equivalent to the design. On
``tag_ahead_old_tag`` ``lane_tag_ahead`` failed at step 23.

Variants
--------

``make four-lanes-1100mhz-low-power-gate-variants`` now runs the gate cases
after the bench on each variant's sources. On eight jobs:

.. code-block:: text

   unpatched: passes bench and gate cases (118 s)
   38 of 38 variants as expected

================================== ============= =========== ===============
variants                           bench         gate cases  before (037)
================================== ============= =========== ===============
shut, late, wrong term, look-ahead 28 fail       28 fail     28 caught
held open, opened at every swap    8 pass        8 fail      gated clocks
readout read for ``i0_valid``      pass          fail        none
look-ahead set after any first     pass          pass        none
================================== ============= =========== ===============

Clock tree step
---------------

The clock tree step's two walks toward the root became one procedure (commit
daf3571). In a scratch clone at eight threads, the routed DEFs of releases
1.0, 2.0, 2.1, 2.2 and 2.4 came out with their signed-off md5 sums
(a3701a1e, 18cf61c0, 6e0304a0, da368108 and beec563a), in 139 to 211 s each.
Release 1.1's change on release 1.0's routed layout and release 2.3's on
release 2.2's, made again in the same clone, kept theirs too (43a222ad and
52d5b311).

CI
--

``.ci/run`` ran on a clean clone of commit 5340ca4 with an empty HOME, only
``PATH`` kept in the environment, and nothing else on the machine. It
passed 49 of 49 steps in 17.4 minutes on 15 threads, in eight lanes:

.. code-block:: text

   === release 2.4: every gate open exactly in its access cycles, directed cases: passed in 1 s
   === release 2.4: gate cases fail on a readout read gate that ignores the lane's enable: passed in 1 s
   === release 2.4: every gate open exactly in its access cycles, in every bench run: passed in 6 s
   === release 2.4: issue unit rules proved, swap hold, tag after a first beat, no beat in a flush: passed in 5 s
   === release 2.4: issue unit proof fails on a swap hold of one cycle: passed in 3 s
   === release 2.4: issue unit proof holds for the look-ahead bit set for any tag: passed in 6 s
   49 passed, 0 failed

The longest lanes were release 1.0's layouts (1,030 s) and release 2.4's
bench with its coverage, mutants and the steps above (1,018 s).

Not run
-------

The gate cases and the monitor run on the RTL only, from registers at 0.
Neither runs on a netlist, which the gated-clock check covers for the
workload. The proof covers one lane of four, with its enable free of the
unit's ``lane_enabled``.
