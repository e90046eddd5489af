033: release 2.3's change, the committed list on the working build
===================================================================

The committed change list (``four_lanes_1100mhz_lock_lost/changes.csv``,
106 pins and 31 spares, generated after the review) was applied by ``make
four-lanes-1100mhz-lock-lost-change`` to release 2.2's routed database in
the working build, and judged there before the release run.

The stage took 14.8 s, moved no cell and rerouted 81 nets; the router's
violations fell from 11 to 0 in three passes:

.. code-block:: text

   metal change: 561244 cells, none added, moved or resized
   metal change: 81 nets touched: _000164_ _007432_ _007690_ _008715_ ...
   shift: chain 5 now holds 480 flops, 1 added (spare_g30_flop_core_0), 0 removed
   shift: chain 16 now holds 480 flops, 1 added (spare_g53_flop_core_0), 0 removed

The change reports, each corner and mode in a session of its own, against
release 2.2's slacks at the same points (specification, Metal-only change
of release 2.3):

================================================= ============ ============ ============ ============
worst slack (ps)                                  setup SS     setup SS     hold FF      hold FF
                                                  func         shift        func         shift
================================================= ============ ============ ============ ============
paths through a changed pin                       +353.9       +9,059.8     +19.8        +19.8
paths through a rerouted net                      +123.0       +9,059.8     +19.8        +19.8
================================================= ============ ============ ============ ============

The least setup is the unit reset copy ``net3702`` of lane 0, 7.2 ps less
than in release 2.2, and the least hold the scan hop into lane 0's flag
through its HB1. The stage's own whole-block report reads ``clk_core``
setup +18.6 ps at SS and hold +8.4 ps at FF.

``signoff run --only`` with every check that needs no bench (lock, size,
equiv, rtl, structure, crossings, frozen, the layout and deck checks and the
timing checks) passed all 21 that ran; goals failed only for want of the
bench's figure, which that run left out. ``frozen`` found no change to the
base layers, pins, pin order or outline, and ``slack`` gave setup +30.5 ps
at SS and hold +6.2 ps at FF, as release 2.2.

The project's equivalence check first ended inconclusive: with no name in
common, it found no relation between the four flags and the RTL's
``status_lock_lost`` registers, and with all three resets named it ran out
of its 1,200 s. The generator now writes ``registers.csv``, each used spare
flop and the register that it holds, and ``scripts/register_names.py`` gives
them synthesis's names in a copy of the changed netlist. The checker then
proved the copy equal to the patched RTL's netlist in about a minute
(EQUIVALENT, mode replace, scan_en at 0).

The bench, on the patched RTL, passed all twelve runs in 5.2 s. Both new
faults fail the ``disable`` run, the flag never set with 22 failed checks
and the flag cleared by a disable with 8. Eight hand-made variants of the
flag were each caught as well, as the review's finding DR75 asked:

====================================== ==========================================
variant                                caught by
====================================== ==========================================
8b/10b code error sets the flag        10 runs
any invalid 64b/66b header sets it     10 runs
no ``rst_core_n`` clear                ``disable``, ``reset_min``
flush clears it                        ``reset_rd``, ``disable``
swap clears it                         7 runs
SEGMENT_CLEAR clears it                ``disable``
``rst_cfg_n`` clears it                ``disable``
no enabling clear                      ``disable``
====================================== ==========================================

The bench checks the flag to the beat, not to the ``clk_core`` edge: a flag
set one edge early (from A5's pulse) or late would pass it, and the exact
cycle rests on ``equiv`` and ``rtl`` against the patched RTL. It does not
meet a loss with the edge of a disable or a flush, which needs an exact
coincidence, and ``rst_core_n``'s own clear shows only on a disabled lane,
since on an enabled one the enable's first cycle also clears the flag.
Sign-off's mutant draw (seed 1) put no mutant in the new logic; its three
survivors are release 2.1's.
