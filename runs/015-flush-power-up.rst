015: a known readout crossing after power-up, in the frozen outline
===================================================================

The four-state check on the netlist of run 014 left ``replay_active`` and
``replay_credit`` unknown after a power-up reset. The flush requester chose
its reset state from its own state, and the acknowledgers, synchronizers and
pointers have no reset, so nothing in that loop was ever known (DR22). Each
side now sees the other's unit reset through a two-flop synchronizer, and a
side in reset that sees it takes PEND and clears its pointers. PEND trusts a
low acknowledge only after twelve cycles, because a request that such a
reset drops may still be answered late (doc/models.rst). The minimum lengths
of ``rst_core_n`` and ``rst_rd_n`` rose from 4 and 3 cycles to 8.

The change adds six synchronizer flops and a bit of the PEND count. The flow
now takes the outline of the RTL freeze as fixed settings, where it used to
size the core from the netlist. In that outline the new netlist fills 53.87%
of the core less the keep-out, against 53.96% at freeze. The layout was
rebuilt from synthesis with the same scripts and settings otherwise.

Results
-------

A run of every sign-off check except the bench, coverage, mutants and gate
simulation (those ran with the bench changes, in the release run) passed
all 23 checks that ran. The goals check failed only because the bench's
figure was not measured in that run.

::

  PASS  slack        36 of 36 items passed, 234 s
  PASS  crossings    6 of 6 items passed, 267 s
  PASS  ir           2 of 2 items passed, 889 s
  PASS  drc          3 of 3 items passed, 890 s

=================================== ======================== ========================
figure                              run 014                  this run
=================================== ======================== ========================
setup slack, func SS                +46.6 ps                 +43.7 ps
setup slack, shift SS               +106.7 ps                +101.4 ps
hold slack, FF / SS                 +7.0 ps / +22.9 ps       +9.8 ps / +19.8 ps
flow's own setup slack, clk_core SS +31.3 ps                 +29.7 ps
IR drop, VDD / VSS                  2.12% / 2.25%            2.12% / 2.25%
power at TT                         123.0 mW                 123.0 mW
wire length                         442.9 mm                 447.2 mm
placed cells, cell area             63,940, 9,328 um2        63,282, 9,255 um2
hold buffers                        3.03% of cell area       2.73% (3,568 cells)
SLVT share                          5.50%                    6.39% of standard cells
clk_core insertion mean / latest    232.3 / 297.3 ps         227.5 / 293.7 ps
skew, unscheduled clk_core          15.9 ps                  11.9 ps
clk_cfg against clk_core            +13.2 ps                 -2.5 ps
schedule, worst miss at SS          8.6 ps                   7.4 ps
schedule at FF (reported)           36 of 56 within 25 ps    35 of 56, worst -28.3 ps
=================================== ======================== ========================

Setup lost 2.9 ps in func at SS, and hold at FF gained 2.8 ps. The worst
setup paths are still the lanes' loops into the R3 phase registers, which
the route step reports with 53.5 to 74.4 ps of slack at the flow's own
extraction. No path through the new synchronizers comes near: they are
timed as crossings, and the synchronized reset feeds only the flush logic.

The four-state check now passes on the RTL, the synthesized and the routed
netlist, with the resets aligned and with either reset asserted 4 ns late,
and the flush requesters, acknowledgers, synchronizers and pointers are
known from the end of each side's unit reset. ``replay_active`` first rises
30 ``clk_core`` cycles after the resets end. A copy of the RTL without the
both-resets rule fails the check: on the RTL with the requesters at REQ
where PEND is required, and on a netlist synthesized from it with the
requesters and pointers unknown.

Each lane's swap path (route step, SS, flow extraction):

::

  lanes[0]   swap register to R3            slack   136.6 ps
  lanes[0]   macro pin to R3                length 12.6 to 49.2 um (median 31.7) over 54 bits
  lanes[1]   swap register to R3            slack   145.2 ps
  lanes[1]   macro pin to R3                length 13.9 to 84.7 um (median 36.6) over 54 bits
  lanes[2]   swap register to R3            slack   123.4 ps
  lanes[2]   macro pin to R3                length 20.0 to 94.4 um (median 53.7) over 54 bits

The carry read data goes into the swap register first, so the path into
R3 has two legs, each with hundreds of ps or over 120 ps to spare. Two
other places for lane 1's carry macro were tried at placement on the
earlier netlist: over its readout pair with the pins west, and in the empty
upper east slot with lane 2 moved. Each shortened lane 1's wire but broke a
loop path or a C1 to H2 route elsewhere (clk_core WNS -11.5 and +10.4 ps
against +56.1 ps), so the arrangement stays (specification, Floorplan).

Not run here: the bench, coverage, mutants and gate simulation, which the
release run covers. The schedule at FF is reported and not judged.
