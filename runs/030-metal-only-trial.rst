030: the metal-only stage, tried once on release 2.2's routed layout
====================================================================

Release 2.2 is the 1.1 GHz grade with spare-cell groups, so that a fix after
tape-out can be made in the metal layers alone. The stage that makes such a
fix, ``flow/metal_change.tcl``, was written and tried once on a scratch
configuration, which is not released: a change of the register file made by
spare cells and new wires on release 2.2's routed database, and judged by
sign-off against that database. It ran twice: first on the route of the
first, 70-group plan, and then on release 2.2's final route with 75 groups
(record 029), whose groups g00 to g69, g64 among them, are the same. Both
passed every check asked of them. The figures below are the second run's
unless stated.

The change
----------

The trial delays the write response by one ``clk_cfg`` cycle, so that
``axi_bvalid`` rises three cycles after the write instead of two
(``four_lanes_1100mhz_spares/trial/regfile_response_rtl.patch``). It is a
qualifier registered one cycle later, the kind of fix that is made after
tape-out, and was chosen because its register, gate and hold delay fit
spare group g64 (register file, centre 116.08, 150.08 um), 5.3 um from
``response_delay[1]`` and 6.5 um from ``axi_bvalid``. No fault of release
2.2 calls for it. The changed RTL synthesizes (72,230 cells and 15,265
registers, against 71,887 and 15,264 for the grade), and the bench's twelve
runs each print BENCH PASS on it when run by hand with the simulator. Each
of those runs also prints four assertion messages (``carry_port_free``, at
0.5 ns, before the reset is known), and the grade's own RTL prints the same
four in the ``axi`` run made the same way, the only run compared. The bench
was not run through sign-off on the trial.

The change list (``four_lanes_1100mhz_spares/trial/changes.csv``) was
derived by hand from the routed netlist. ``response_delay[1]`` appears there
as its inverted output ``_009439_``, which reaches ``axi_bvalid``'s next
state on A1 and B1 of ``_097464_`` (AO221), and ``net3402`` is the inverted
unit reset on the same gate:

=========================== === ========================= ==========================
instance                    pin new net                   old net
=========================== === ========================= ==========================
``spare_g64_nor2_0``        A   ``_009439_``              ``spare_g64_tie_lo_1_low``
``spare_g64_nor2_0``        B   ``net3402``               ``spare_g64_tie_lo_1_low``
``spare_g64_nor2_0``        Y   ``response_delay_2_next`` open
``spare_g64_delay_short_0`` A   ``response_delay_2_next`` ``spare_g64_tie_lo_2_low``
``spare_g64_delay_short_0`` Y   ``response_delay_2_held`` open
``spare_g64_flop_cfg_0``    D   ``response_delay_2_held`` ``spare_g64_tie_lo_0_low``
``spare_g64_flop_cfg_0``    QN  ``response_delay_2_n``    open
``_097464_``                A1  ``response_delay_2_n``    ``_009439_``
``_097464_``                B1  ``response_delay_2_n``    ``_009439_``
=========================== === ========================= ==========================

The spare flop's clock pin was already on the ``clk_cfg`` tree, and its SE
and SI stay tied low, so it joins no scan chain.

The stage
---------

``flow/metal_change.tcl`` reads the routed database, makes the list's edits
between ``global_route -start_incremental`` and ``-end_incremental``,
lifting dont_touch for each edit and setting it again, destroys the wires
of every touched net, routes in detail with the route step's settings and
ends on ``finish_route``. It then compares every instance's master, place,
orientation and status with those read at the start, and stops if any
differ or if the count changed, before anything is written. The database,
DEF, Verilog and SPEF are written as in the route step, the changed paths
are reported at SS and at FF in a session each (``flow/report_change.tcl``),
and the GDS is made by ``flow/gds.py``.

.. code-block:: text

   metal change: 561244 cells, none added, moved or resized
   metal change: 8 nets touched: _009439_ net3402 response_delay_2_held response_delay_2_n response_delay_2_next spare_g64_tie_lo_0_low spare_g64_tie_lo_1_low spare_g64_tie_lo_2_low
   metal change: wall 16.9 s

The detailed route ended with no violation. In the first run (26.0 s) the
router also rewired two neighbours (``net3574``, ``net4261``); in the
second, sign-off counted the eight touched nets as the only ones rerouted.
In the first run the stage was seen to fail twice: on a change list that
names the wrong old net for a pin (``tests/cases/metal_change_wrong_net.csv``,
``make spares-trial-broken``), and with one placed cell moved a site after
the route by a scratch copy of the script:

.. code-block:: text

   metal change: spare_g64_nor2_0/B is on 'spare_g64_tie_lo_1_low', and the list says 'spare_g64_tie_lo_2_low'
   metal change: _086209_ was INVx1_ASAP7_75t_R 113778 153900 R0 PLACED and is INVx1_ASAP7_75t_R 113832 153900 R0 PLACED

Timing
------

The changed paths, on the trial's extracted wires, one corner a session:

================================================= ========== ========= ========== =========
path, to the pin                                  setup SS   hold SS   setup FF   hold FF
================================================= ========== ========= ========== =========
``response_delay[1]`` to the NOR2 (A)             +1537.4 ps +158.2 ps +1653.7 ps +66.4 ps
unit reset to the NOR2 (B)                        +1389.6 ps +248.0 ps +1554.5 ps +124.6 ps
through the delay cell to the spare flop's D      +1389.6 ps +158.2 ps +1554.5 ps +66.4 ps
spare flop to ``axi_bvalid``'s gate (A1)          +1479.9 ps +160.6 ps +1626.4 ps +64.5 ps
spare flop to ``axi_bvalid``'s gate (B1)          +1480.3 ps +156.9 ps +1626.5 ps +62.0 ps
================================================= ========== ========= ========== =========

Each pin's figure is the worst path through it. In the first run, release
2.2's own path from ``response_delay[1]`` to ``axi_bvalid`` kept +1466.7 ps
of setup at SS and +71.0 ps of hold at FF.

The delay cell added 17.3 ps at FF to the hold of the new register's input
in the first run. The stage's own summary of every clock is unchanged from
release 2.2's route (``clk_core`` setup +18.7 ps at SS, hold +6.2 ps at FF
on ``clk_rd``).

Base layers
-----------

The COMPONENTS sections of release 2.2's routed DEF and the trial's are
byte for byte equal (md5 0146a0f6…), as is everything ahead of NETS, PINS
and SPECIALNETS included. In the first run, ten nets of NETS differed: the
eight touched and the two neighbours above, three of them new.

Sign-off
--------

``make spares-trial-signoff`` (``signoff run
signoff/seychelles_sde_four_lanes_1100mhz_spares_trial.toml --only
frozen,equiv,slack,routing,drc,lvs``) took 16.7 minutes on eight threads
(the first run 24.5 minutes on four):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 156 s
   PASS  frozen       3 of 3 items passed, 224 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  routing      5 of 5 items passed, 808 s
   PASS  drc          3 of 3 items passed, 851 s
   figures: wire_length_um=5.8363e+05 period_ns=0.90909 setup_slack_ns=0.030561 hold_slack_ns=0.006192
   SIGNOFF PARTIAL seychelles_sde_four_lanes_1100mhz_spares_trial (not signed off): 6 passed; not run: lock, design, bench, ...

``frozen`` reported 0 cells added, removed, resized or moved and 8 nets
rerouted.

``frozen`` held the base layers (every cell, its place and the fill), the
pins and the outline to release 2.2's routed DEF, which agrees with the
comparison of the COMPONENTS sections above. ``equiv`` proved the routed
netlist, with its unused spares, equal to the changed RTL's netlist, in
which the spare flop stands for ``response_delay[2]``.
Sign-off's worst slacks are +30.6 ps setup at SS and +6.2 ps hold at FF
(+55.6 and +6.1 ps in the first run), and the changed paths are not among
the worst paths that it reports.

Not checked
-----------

The trial was judged only by the checks above: the bench, gate simulation,
crossings, clocks, power and IR drop were not run on it through sign-off.
The DRC deck draws windows, and whether one of the 84 covers group g64 was
not checked; the router's own check found no violation there. The second
run's base is release 2.2's final route (route stamp 05689eab…), the
layout that record 031 signs off. The trial's flop was left off the scan
chains, which the specification's rule for a released fix does not allow
(section Spare cells).

Files
-----

The trial's files are ``four_lanes_1100mhz_spares/trial/`` (the patch, the
change list, its make rules and a README), ``flow/metal_change.tcl``,
``flow/report_change.tcl`` and
``signoff/seychelles_sde_four_lanes_1100mhz_spares_trial.toml``, which
holds the grade's limits and modes, no faults, and ``[frozen]`` with
``base_layers``, ``pins`` and ``outline`` against release 2.2's routed DEF.
The outputs are in ``build/four_lanes_1100mhz_spares_trial/``.
